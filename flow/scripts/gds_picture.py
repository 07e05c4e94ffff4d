# klayout -zz -r flow/scripts/gds_picture.py -rd gds=GDS -rd lyp=LYP -rd out=PNG [-rd width=1200]
import pya

width = int(globals().get("width", "1200"))
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
