"""Picture of a placed level from its DEF: $PYTHON_EXE flow/lib/picture.py DEF PNG [WIDTH]"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("L", "R", "SL")
] + [os.path.join(PLATFORM, "lef", "fakeram_256x64.lef")]

# name pattern, legend, fill colour; the first match wins
GROUPS = [
    (r"^fakeram", "SRAM", 0x3060c0),
    (r"^dvu_lane$", "lane", 0x3060c0),
    (r"^SDF", "scan flop", 0xd04040),
    (r"^(DFF|ICG)", "other sequential", 0xe0a020),
    (r"^TAPCELL", "tap", 0x505050),
    (r"^(BUF|INV|HB)", "buffer", 0x40a060),
    (r".", "logic", 0xa0a0a0),
]


def main():
    def_file, png_file = sys.argv[1], sys.argv[2]
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = LEFS
    options.lefdef_config.read_lef_with_def = False
    # Cells take their size from the LEF, since no GDS is loaded here.
    options.lefdef_config.macro_resolution_mode = 1
    source = db.Layout()
    source.read(def_file, options)
    top = source.top_cell()

    picture = db.Layout()
    picture.dbu = source.dbu
    cell = picture.create_cell(top.name)
    layers = [picture.layer(index + 1, 0, name) for index, (_, name, _) in enumerate(GROUPS)]
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith("VIA"):
            continue
        for index, (pattern, _, _) in enumerate(GROUPS):
            if re.search(pattern, name):
                cell.shapes(layers[index]).insert(inst.bbox())
                break

    straps = source.find_layer(db.LayerInfo("M5"))
    pins = [index for index in source.layer_indexes() if source.get_info(index).name.endswith(".PIN")]
    strap_layer = picture.layer(20, 0, "M5 power")
    pin_layer = picture.layer(21, 0, "pins")
    if straps is not None:
        cell.shapes(strap_layer).insert(top.shapes(straps))
    for index in pins:
        for shape in top.shapes(index).each():
            if shape.property(1) not in ("VDD", "VSS"):
                cell.shapes(pin_layer).insert(shape)
    outline = picture.layer(30, 0, "die")
    cell.shapes(outline).insert(top.bbox())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, True)
    colours = {picture.get_info(layer).layer: colour for layer, (_, _, colour) in zip(layers, GROUPS)}
    colours.update({20: 0x8060c0, 21: 0x000000, 30: 0x000000})
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        colour = colours.get(properties.source_layer, 0x000000)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if properties.source_layer == 30 else 0
        view.set_layer_properties(node, properties)
        node.next()
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
    height = max(200, int(width * box.height() / box.width()))
    view.save_image(png_file, width, height)


if __name__ == "__main__":
    main()
