import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_special_routing = False
config.produce_routing = False

view = pya.LayoutView()
index = view.load_layout(globals()["def"], options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# gcells by the larger of their horizontal and vertical use, in four classes
classes = [(0.7, "USE70", 0xf0e060), (0.8, "USE80", 0xf0a030), (0.9, "USE90", 0xe03020), (1.0, "USE100", 0x800080)]
layers = {name: layout.layer(pya.LayerInfo(1000 + number, 0, name)) for number, (_, name, _) in enumerate(classes)}
with open(globals()["map"]) as table:
    for line in table:
        if line.startswith("#"):
            continue
        fields = line.split()
        x0, y0, x1, y1 = (float(value) for value in fields[:4])
        use_h, capacity_h, use_v, capacity_v = (float(value) for value in fields[4:8])
        ratio = max(use_h / capacity_h if capacity_h else 0, use_v / capacity_v if capacity_v else 0)
        chosen = None
        for limit, name, _ in classes:
            if ratio >= limit:
                chosen = name
        if chosen:
            top.shapes(layers[chosen]).insert(pya.DBox(x0, y0, x1, y1))

view.max_hier()
view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# sectors grey, cells light blue, congestion on top
styles = {
    "Metal5.OBS": (0xd8d8d8, 0x909090, 0),
    "OUTLINE": (0x000000, 0x606060, 1),
    "Metal1.OBS": (0xa0b8e0, 0xa0b8e0, 0),
}
for _, name, colour in classes:
    styles[name] = (colour, colour, 0)
for layer in view.each_layer():
    name = layer.source.split(" ")[0]
    layer.visible = name in styles
    if name in styles:
        fill, frame, dither = styles[name]
        layer.fill_color = fill
        layer.frame_color = frame
        layer.dither_pattern = dither
view.zoom_fit()
area = pya.DBox(*(float(value) for value in box.split(","))) if "box" in globals() else pya.DBox()
view.save_image_with_options(out, int(globals().get("width", "1300")), int(globals().get("height", "1360")), 0, 3, 0, area, False)
