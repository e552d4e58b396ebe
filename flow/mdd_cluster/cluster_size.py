#!/usr/bin/env python3
"""Die and core of mdd_cluster, from the size of the partition's abstract."""

import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


def partition_size(lef_path, macro):
    inside = False
    try:
        lef = open(lef_path)
    except OSError as error:
        raise SystemExit(f"{lef_path}: {error.strerror}")
    with lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words and words[0] == "SIZE":
                return float(words[1]), float(words[3])
            elif inside and words[:2] == ["END", macro]:
                break
    raise SystemExit(f"{lef_path}: no SIZE for MACRO {macro}")


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="mdd_decoder")
    parser.add_argument("--channel-x", type=float, required=True)
    parser.add_argument("--channel-y", type=float, required=True)
    parser.add_argument("--south", type=float, required=True)
    parser.add_argument("--band", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("what", choices=["die", "core"])
    arguments = parser.parse_args()

    width, height = partition_size(arguments.lef, arguments.macro)
    # Channels are snapped down to the placement grid, never wider than asked.
    pitch_x = snap_down(width + arguments.channel_x, SITE_WIDTH)
    pitch_y = snap_down(height + arguments.channel_y, ROW_HEIGHT)
    core_width = snap_up(3 * pitch_x + width, SITE_WIDTH)
    core_height = snap_up(arguments.south, ROW_HEIGHT) + pitch_y + snap_up(height + arguments.band, ROW_HEIGHT)
    margin = arguments.margin
    if arguments.what == "die":
        box = (0, 0, core_width + 2 * margin, core_height + 2 * margin)
    else:
        box = (margin, margin, margin + core_width, margin + core_height)
    print(" ".join(f"{value:.3f}" for value in box))
    return 0


if __name__ == "__main__":
    sys.exit(main())
