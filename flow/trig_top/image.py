import pya

# Groups of instances by name, drawn in their own colours; the rest of the
# top's cells are grey.
GROUPS = [
    ("u_stripe", 0xc8c8c8),
    ("u_macro", 0x9bb7d4),
    ("u_buffer", 0x1f77b4),
    ("u_matcher", 0xd62728),
    ("u_select", 0xff7f0e),
    ("u_control", 0x2ca02c),
    ("u_readout", 0x9467bd),
    ("u_timebase", 0x8c564b),
    ("u_port", 0xe377c2),
    ("u_bank", 0xbcbd22),
    ("", 0x7f7f7f),
]

# LAYOUT
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.instance_property_name = "name"
lefdef.produce_routing = False
lefdef.produce_special_routing = False
source = pya.Layout()
source.read(def_file, options)
design = source.top_cell()

# Sizes from the LEF files, since the cells read from them hold no shapes
# on mapped layers.
sizes = {}
for path in lefs.split():
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = pya.Box(0, 0, round(float(words[1]) / source.dbu), round(float(words[3]) / source.dbu))

# PICTURE
# A fresh layout holds one box per placed instance on its group's layer.
# Vias of the power grid come in as instances without a component name.
picture = pya.Layout()
picture.dbu = source.dbu
top = picture.create_cell("placement")
layers = [picture.layer(number, 0) for number in range(len(GROUPS) + 1)]
for instance in design.each_inst():
    name = instance.property("name")
    if name is None or instance.cell.name.startswith(("sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__fill")):
        continue
    for number, (pattern, colour) in enumerate(GROUPS):
        if pattern in name:
            top.shapes(layers[number]).insert(instance.trans * sizes[instance.cell.name])
            break

die = top.bbox()
bar = max(1, die.height() // 200)
for edge in (pya.Box(die.left, die.bottom, die.right, die.bottom + bar),
             pya.Box(die.left, die.top - bar, die.right, die.top),
             pya.Box(die.left, die.bottom, die.left + bar, die.top),
             pya.Box(die.right - bar, die.bottom, die.right, die.top)):
    top.shapes(layers[-1]).insert(edge)

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for number, colour in enumerate([colour for pattern, colour in GROUPS] + [0x000000]):
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0"
    props.fill_color = props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
view.save_image(output, int(width), int(int(width) * float(aspect)))
