#!/usr/bin/env python3
# Picture of the LEF abstract
import argparse

import klayout.db as db
import klayout.lay as lay

# Layer, fill, frame, stipple, frame width; later entries are drawn on top
STYLE = [
    ("OUTLINE", 0x000000, 0x808080, 1, 1),
    ("M7.OBS", 0x5a5a78, 0x5a5a78, 2, 1),
    ("M8.OBS", 0x304060, 0x304060, 0, 1),
    ("M9.OBS", 0x304060, 0x304060, 0, 1),
    ("M8.PIN", 0xff8c00, 0xff8c00, 0, 1),
    ("M9.PIN", 0xff8c00, 0xff8c00, 0, 1),
    ("M4.PIN", 0xffff00, 0xffff00, 0, 5),
    ("M5.PIN", 0xffff00, 0xffff00, 0, 5),
    ("OVERLAP.OBS", 0x000000, 0xffffff, 1, 2),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--size", type=int, default=600)
    parser.add_argument("--margin", type=float, default=12.0, help="um around the outline")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.lef, True)
    layout = view.cellview(index).layout()
    view.clear_layers()

    # Draw only the styled layers, each with its own colours
    names = {layout.get_info(layer).name: layout.get_info(layer) for layer in layout.layer_indexes()}
    for name, fill, frame, stipple, width in STYLE:
        if name not in names:
            raise SystemExit(f"abstract_picture: FAIL, no layer {name} in {args.lef}")
        properties = lay.LayerPropertiesNode()
        info = names[name]
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = stipple
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    view.max_hier()
    box = layout.top_cell().dbbox()
    view.zoom_box(box.enlarged(args.margin, args.margin))
    view.save_image(args.out, args.size, args.size)
    print(f"abstract_picture: wrote {args.out}")


if __name__ == "__main__":
    main()
