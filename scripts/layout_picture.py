"""Picture of a placed DEF: cells, flops, blocks and pins drawn by KLayout."""

import sys

import klayout.db as db
import klayout.lay as lay

from check_floorplan import read_def, read_lef

# Layer, fill colour and frame colour of each kind of object
KINDS = {
    "cell": (1, 0x9090a0, 0x9090a0),
    "flop": (2, 0x3070d0, 0x3070d0),
    "tap": (3, 0x505050, 0x505050),
    "block": (4, 0x206020, 0x40c040),
    "pin": (5, 0xe04040, 0xe04040),
    "die": (6, 0x000000, 0xffffff),
}


def kind_of(master, macros):
    if macros.get(master, {}).get("class") == "BLOCK":
        return "block"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith(("SDF", "DFF")):
        return "flop"
    return "cell"


def main():
    def_file, png_file = sys.argv[1], sys.argv[2]
    macros = read_lef(sys.argv[3:])
    design = read_def(def_file)
    unit = design["unit"]

    layout = db.Layout()
    layout.dbu = 1.0 / unit
    top = layout.create_cell("placed")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in KINDS.items()}

    x0, y0, x1, y1 = design["die"]
    top.shapes(layers["die"]).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))
    for component in design["components"].values():
        if component["x"] is None:
            continue
        width, height = macros.get(component["master"], {}).get("size", (0.0, 0.0))
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = component["x"] * unit, component["y"] * unit
        box = db.Box(int(left), int(bottom), int(left + width * unit), int(bottom + height * unit))
        top.shapes(layers[kind_of(component["master"], macros)]).insert(box)
    size = (x1 - x0) / 400
    for pin in design["pins"].values():
        if pin["x"] is not None and pin["use"] not in ("POWER", "GROUND"):
            x, y = pin["x"] * unit, pin["y"] * unit
            top.shapes(layers["pin"]).insert(db.Box(int(x - size), int(y - size), int(x + size), int(y + size)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.show_layout(layout, False)
    for kind, (number, fill, frame) in KINDS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if kind == "die" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    width = 1600
    height = int(width * (y1 - y0) / (x1 - x0))
    view.zoom_box(db.DBox(x0 / unit, y0 / unit, x1 / unit, y1 / unit).enlarged((x1 - x0) / unit * 0.01, (y1 - y0) / unit * 0.01))
    view.save_image(png_file, width, height)


if __name__ == "__main__":
    main()
