# klayout -zz -r flow/scripts/layout_picture.py -rd boxes=BOXES -rd out=PNG [-rd width=900]
import pya

colors = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x7f7f7f, 0xbcbd22, 0x17becf,
          0x393b79, 0x637939, 0x8c6d31, 0x843c39, 0x7b4173, 0x3182bd]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
pin_layer = layout.layer(3, 0)
partition_layer = layout.layer(4, 0)
group_layers = {}

for line in open(boxes):
    fields = line.split()
    if fields[0] == "die":
        x0, y0, x1, y1 = map(int, fields[1:5])
        top.shapes(die_layer).insert(pya.Box(x0, y0, x1, y1))
        continue
    kind, name = fields[0], fields[1]
    x0, y0, x1, y1 = map(int, fields[2:6])
    if kind == "macro":
        target = macro_layer
    elif kind == "pin":
        target = pin_layer
    elif kind == "partition":
        target = partition_layer
    else:
        if name not in group_layers:
            group_layers[name] = layout.layer(10 + len(group_layers), 0)
        target = group_layers[name]
    top.shapes(target).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()


def add(layer_index, color, dither, label):
    info = layout.get_info(layer_index)
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = dither
    props.name = label
    view.insert_layer(view.end_layers(), props)


add(die_layer, 0x000000, 1, "die")
legend = []
for number, (name, layer_index) in enumerate(sorted(group_layers.items())):
    add(layer_index, colors[number % len(colors)], 0, name)
    legend.append(f"{name} #{colors[number % len(colors)]:06x}")
add(partition_layer, 0xb0b0b0, 0, "partitions")
add(macro_layer, 0x404040, 0, "macros")
add(pin_layer, 0xff0000, 0, "pins")

view.max_hier()
view.zoom_fit()
size = int(globals().get("width", "900"))
box = layout.top_cell().bbox()
view.save_image(out, size, max(1, int(size * box.height() / box.width())))
print("colours:", ", ".join(legend))
