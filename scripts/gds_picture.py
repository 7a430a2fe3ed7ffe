"""Picture of a finished level's GDS: the routing metals, each in a solid colour."""

import argparse

import klayout.db as db
import klayout.lay as lay

# ASAP7 drawing layers of the routing metals, bottom up, and their colours
METALS = [(20, 0x4060c0), (30, 0xc04040), (40, 0x40a040), (50, 0xc09030), (60, 0x8040b0), (70, 0x30a0a0)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--width", type=int, default=2000)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)
    view.clear_layers()
    for number, colour in METALS:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        props.transparent = False
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()

    box = view.cellview(0).cell.dbbox()
    height = max(200, int(args.width * box.height() / box.width()))
    view.save_image(args.output, args.width, height)
    print(f"{args.output}: {args.width} x {height} pixels of {box.width():.3f} x {box.height():.3f} um")


if __name__ == "__main__":
    main()
