# klayout -zz -r flow/scripts/gds_picture.py -rd gds=GDS -rd lyp=LYP -rd out=PNG [-rd width=1200]
# A picture of a layout, all levels of hierarchy shown, at the aspect ratio of its top cell.
import pya

width = int(globals().get("width", "1200"))
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
cell_view = view.active_cellview()
outline = cell_view.cell.dbbox()
height = max(1, int(round(width * outline.height() / outline.width())))
view.resize(width, height)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(outline.enlarged(outline.width() * 0.005, outline.width() * 0.005))
view.save_image(out, width, height)
