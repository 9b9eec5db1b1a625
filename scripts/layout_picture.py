#!/usr/bin/env python3
# ============================================================================
# layout_picture.py
# Small picture of a layout from its GDS
# ============================================================================

import argparse
import sys

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Small picture of a layout from its GDS")
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--height", type=int, default=220)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(arguments.gds, True)
    view.max_hier()
    view.zoom_fit()
    view.set_config("background-color", "#ffffff")
    view.save_image(arguments.out, arguments.width, arguments.height)
    print(f"layout_picture: wrote {arguments.out}")


if __name__ == "__main__":
    sys.exit(main())
