import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.environ["PLATFORM_DIR"]

# Overflow per bin of 5.4 um, in classes of increasing colour
BIN_UM = 5.4
CLASSES = [(1, 0xFFE082), (4, 0xFFB300), (16, 0xF4511E), (64, 0xB71C1C)]


def read_overflow(report):
    bins = {}
    text = open(report).read()
    entries = text.split("violation type: ")[1:]
    if not entries and "violation type" not in text:
        return bins
    for entry in entries:
        overflow = re.search(r"overflow:(\d+)", entry)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry)
        if not overflow or not box:
            raise SystemExit(f"congestion_image: unreadable entry in {report}: {entry[:80]!r}")
        x = (float(box.group(1)) + float(box.group(3))) / 2
        y = (float(box.group(2)) + float(box.group(4))) / 2
        key = (int(x // BIN_UM), int(y // BIN_UM))
        bins[key] = bins.get(key, 0) + int(overflow.group(1))
    return bins


def main():
    def_file, report, png_file = sys.argv[1:4]
    macro_lefs = [os.path.abspath(path) for path in sys.argv[4:]]
    bins = read_overflow(report)

    # MACROS AND DIE
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [f"{PLATFORM}/lef/asap7_tech_1x_201209.lef"] + [
        f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")
    ] + macro_lefs
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (100/0)"
    options.lefdef_config = config
    placed = db.Layout()
    placed.read(def_file, options)
    top = placed.top_cell()

    picture = db.Layout()
    picture.dbu = placed.dbu
    canvas = picture.create_cell(top.name)
    macro_layer = picture.layer(1, 0)
    die_layer = picture.layer(2, 0)
    class_layers = [picture.layer(10 + index, 0) for index in range(len(CLASSES))]
    for instance in top.each_inst():
        name = placed.cell(instance.cell_index).name
        if re.match(r"^(fakeram|fakeregfile|vsa_)", name):
            canvas.shapes(macro_layer).insert(instance.bbox())
    die = top.bbox()
    canvas.shapes(die_layer).insert(db.Path([db.Point(die.left, die.bottom), db.Point(die.right, die.bottom),
                                             db.Point(die.right, die.top), db.Point(die.left, die.top),
                                             db.Point(die.left, die.bottom)], die.width() // 800 + 1))

    # OVERFLOW BINS
    size = int(BIN_UM / placed.dbu)
    for (bx, by), overflow in bins.items():
        level = 0
        for index, (floor, _) in enumerate(CLASSES):
            if overflow >= floor:
                level = index
        canvas.shapes(class_layers[level]).insert(db.Box(bx * size, by * size, (bx + 1) * size, (by + 1) * size))

    # RENDER
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(picture, False)
    view.clear_layers()
    entries = [(macro_layer, 0xD0D0D0), (die_layer, 0x000000)] + list(zip(class_layers, [c for _, c in CLASSES]))
    for layer, colour in entries:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{picture.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    width = 1000
    height = max(200, int(width * die.height() / die.width()))
    view.save_image(png_file, width, height)
    print(f"congestion_image: {sum(bins.values())} overflow in {len(bins)} bins of {BIN_UM} um")


if __name__ == "__main__":
    main()
