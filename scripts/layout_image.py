import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.environ["PLATFORM_DIR"]

# Cell classes in drawing order, with their fill colours
CLASSES = [
    ("logic", r".", 0xB0B0B0),
    ("buffers", r"^(BUF|INV|HB)", 0x4A90D9),
    ("flops", r"^(SDF|DFF)", 0xD94A4A),
    ("clock gates", r"^ICG", 0x2CA02C),
    ("taps", r"^TAPCELL", 0x303030),
    ("macros", r"^(fakeram|fakeregfile|vsa_)", 0xE0A020),
]


def classify(name):
    for index in range(len(CLASSES) - 1, -1, -1):
        if re.search(CLASSES[index][1], name):
            return index
    return 0


def main():
    def_file, png_file = sys.argv[1:3]
    macro_lefs = [os.path.abspath(path) for path in sys.argv[3:]]

    # READ THE PLACEMENT
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [f"{PLATFORM}/lef/asap7_tech_1x_201209.lef"] + [
        f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")
    ] + macro_lefs
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (100/0)"
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "BLOCKAGE (102/0)"
    options.lefdef_config = config
    placed = db.Layout()
    placed.read(def_file, options)
    top = placed.top_cell()

    # REDRAW BY CELL CLASS
    picture = db.Layout()
    picture.dbu = placed.dbu
    canvas = picture.create_cell(top.name)
    layers = [picture.layer(index + 1, 0) for index in range(len(CLASSES))]
    die_layer = picture.layer(50, 0)
    pin_layer = picture.layer(51, 0)
    blockage_layer = picture.layer(52, 0)

    for instance in top.each_inst():
        name = placed.cell(instance.cell_index).name
        if name.startswith("VIA"):
            continue
        canvas.shapes(layers[classify(name)]).insert(instance.bbox())

    die = top.bbox()
    canvas.shapes(die_layer).insert(db.Path([db.Point(die.left, die.bottom), db.Point(die.right, die.bottom),
                                             db.Point(die.right, die.top), db.Point(die.left, die.top),
                                             db.Point(die.left, die.bottom)], die.width() // 800 + 1))
    # Supply pins are long straps and are left out with the rest of the wiring.
    pin_limit = int(2.0 / placed.dbu)
    for layer_info in placed.layer_infos():
        index = placed.find_layer(layer_info)
        name = layer_info.name or ""
        if "BLOCKAGE" in name:
            canvas.shapes(blockage_layer).insert(top.shapes(index))
        elif name.endswith(".PIN"):
            for shape in top.shapes(index).each():
                box = shape.bbox()
                if box.width() < pin_limit and box.height() < pin_limit:
                    canvas.shapes(pin_layer).insert(box.enlarged(pin_limit // 8))

    # RENDER
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(picture, False)
    view.clear_layers()
    colours = [colour for _, _, colour in CLASSES] + [0x000000, 0x8E24AA, 0x000000]
    all_layers = layers + [die_layer, pin_layer, blockage_layer]
    for layer, colour in zip(all_layers, colours):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{picture.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        if layer == blockage_layer:
            properties.dither_pattern = 5
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    width = 1000
    height = max(200, int(width * die.height() / die.width()))
    view.save_image(png_file, width, height)


if __name__ == "__main__":
    main()
