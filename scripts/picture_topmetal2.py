"""Draw the top's TopMetal2 straps, TopVia2 cuts and TopMetal1 in a window of one or more GDS files.

Each GDS gives one panel, left to right in the order given, with a white gap between panels, so the
grid as laid and the final layout can be compared at the same place. TopMetal1 is blue, TopMetal2
orange, TopVia2 black and the TopMetal2 pins red. Writes the PNG that make picture-topmetal2 commits.

    python3 scripts/picture_topmetal2.py --window X0 Y0 X1 Y1 --out OUT.png TITLE=IN.gds [TITLE=IN.gds ...]
"""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = [  # (layer, datatype, name, fill colour, stipple)
    (126, 0, "TopMetal1", 0x4080ff, 0),
    (134, 0, "TopMetal2", 0xff8000, 2),
    (133, 0, "TopVia2", 0x000000, 0),
    (134, 2, "TopMetal2 pin", 0xff0000, 5),
]


def panel(path, window, width, height):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(path, True)
    layout = view.cellview(index).layout()
    view.clear_layers()
    for layer, datatype, name, colour, stipple in LAYERS:
        if layout.find_layer(layer, datatype) is None:
            continue
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@{index + 1}"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = stipple
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(*window))
    return view.get_pixels(width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--window", nargs=4, type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("panels", nargs="+")
    args = parser.parse_args()
    x0, y0, x1, y1 = args.window
    height = round(args.width * (y1 - y0) / (x1 - x0))
    images = []
    for item in args.panels:
        title, _, path = item.partition("=")
        if not path:
            print(f"picture_topmetal2: {item} is not TITLE=PATH")
            return 1
        images.append((title, panel(path, args.window, args.width, height)))
    gap = 20
    sheet = lay.PixelBuffer(args.width * len(images) + gap * (len(images) - 1), height)
    sheet.fill(0xffffff)
    for number, (title, image) in enumerate(images):
        for y in range(height):
            for x in range(args.width):
                sheet.set_pixel(number * (args.width + gap) + x, y, image.pixel(x, y))
        print(f"picture_topmetal2: panel {number + 1}, {title}")
    sheet.write_png(args.out)
    print(f"picture_topmetal2: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
