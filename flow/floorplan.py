#!/usr/bin/env python3
"""Macro places and channel blockages of the Zamora-TM core.

macros.tcl runs this with the core's size and the macros' sizes from the
database, and reads back one line per macro and per blockage, in um from the
core's lower left corner.
"""
import argparse
import math
import sys

SITE_WIDTH = 0.48

# The macros' pins lie on one long edge. MX turns them up, R0 leaves them down.
# R270 turns them west, where R90 would turn them east.
PINS_UP = "MX"
PINS_DOWN = "R0"
PINS_WEST = "R270"

# Facing pairs share a channel for both capture registers and both collars.
# Global routing overflowed at the channel mouths with 140 um channels and
# the capture registers at the pins, so the channels are 150 um.
# Pairs and the link row stand 10 um apart, so no row fits between them.
CHANNEL = 150.0
SOUTH_STRIP = 110.0
PAIR_GAP = 10.0
LINK_GAP = 10.0
ENGINE_CHANNEL_MIN = 250.0
HEADER_LANE = 30.0

# Soft blockages keep the placer from packing the mouths of the channels,
# where the global router overflowed.
MOUTH_DEPTH = 20.0
MOUTH_DENSITY = 40


def snap_down(value):
    return math.floor(round(value / SITE_WIDTH, 6)) * SITE_WIDTH


def snap_near(value):
    return round(value / SITE_WIDTH) * SITE_WIDTH


def place(core_width, core_height, row_height, sizes):
    payload_width, height = sizes["512x64"]
    rows_top = math.floor(round(core_height / row_height, 6)) * row_height
    east_edge = snap_down(core_width)
    macros = []
    blockages = []

    # The payload column is centred and stands on the south strip. The north
    # row is flush with the last full row, and the engine channel below it
    # takes whatever height the column and the link row leave.
    pair_height = 2 * height + CHANNEL
    column_x = snap_near((core_width - payload_width) / 2)
    column_top = SOUTH_STRIP + 3 * pair_height + 2 * PAIR_GAP
    link_row_y = column_top + LINK_GAP
    north_row_y = rows_top - height
    engine_channel = north_row_y - (link_row_y + height)
    if engine_channel < ENGINE_CHANNEL_MIN:
        sys.exit(f"floorplan: the engine channel is {engine_channel:.2f} um, "
                 f"at least {ENGINE_CHANNEL_MIN} needed")

    # payload column: three facing pairs
    x = column_x
    for pair in range(3):
        bottom = SOUTH_STRIP + pair * (pair_height + PAIR_GAP)
        top = bottom + height + CHANNEL
        macros.append((f"u_payload_{2 * pair}", x, bottom, PINS_UP, "512x64"))
        macros.append((f"u_payload_{2 * pair + 1}", x, top, PINS_DOWN, "512x64"))
        channel_bottom = bottom + height
        blockages.append((x, channel_bottom, x + MOUTH_DEPTH, channel_bottom + CHANNEL,
                          MOUTH_DENSITY))
        blockages.append((x + payload_width - MOUTH_DEPTH, channel_bottom,
                          x + payload_width, channel_bottom + CHANNEL, MOUTH_DENSITY))

    # calendar and link row, centred on the column, pins up to the engine
    link_names = (("u_calendar", "512x32"), ("u_slot_link", "512x16"), ("u_buffer_link", "512x16"))
    spacing = 10.0
    row_width = sum(sizes[kind][0] for _, kind in link_names) + spacing * (len(link_names) - 1)
    x = snap_near(column_x + payload_width / 2 - row_width / 2)
    for name, kind in link_names:
        macros.append((name, x, link_row_y, PINS_UP, kind))
        x = snap_near(x + sizes[kind][0] + spacing)

    # north row, pins down to the engine, flush with the west and east edges
    macros.append(("u_state", 0.0, north_row_y, PINS_DOWN, "512x64"))
    macros.append(("u_descriptor", snap_down(east_edge - payload_width), north_row_y, PINS_DOWN, "512x64"))

    # Header in the east band at mid height, beside the egress assembly. It
    # stands on end with its pins to the west: lying flat it left only 41 um
    # between it and the payload column for all the east band's north-south
    # wiring, which global routing could not fit. On end, its supply vias
    # close Metal5 across it, so it keeps a lane to the east edge for the
    # wires to the egress pads behind it.
    header_length, header_depth = sizes["512x32"]
    header_x = snap_down(east_edge - header_depth - HEADER_LANE)
    header_y = (core_height - header_length) / 2
    macros.append(("u_header", header_x, header_y, PINS_WEST, "512x32"))
    # The lane holds wires only. Its row stubs start off the site grid
    # beside the turned macro, so the placer is kept out of it.
    blockages.append((header_x + header_depth, header_y - 10.0, east_edge,
                      header_y + header_length + 10.0, 0))

    boxes = []
    for name, x, y, orient, kind in macros:
        width, height = sizes[kind]
        if orient in ("R90", "R270"):
            width, height = height, width
        if abs(x / SITE_WIDTH - round(x / SITE_WIDTH)) > 1e-6:
            sys.exit(f"floorplan: {name} at x {x} is off the site grid")
        if x < 0 or y < 0 or x + width > east_edge + 1e-6 or y + height > rows_top + 1e-6:
            sys.exit(f"floorplan: {name} leaves the rows of the core")
        for other, box in boxes:
            if x < box[2] and box[0] < x + width and y < box[3] and box[1] < y + height:
                sys.exit(f"floorplan: {name} overlaps {other}")
        boxes.append((name, (x, y, x + width, y + height)))
    return macros, blockages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--core", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--row-height", type=float, required=True)
    parser.add_argument("--macro", action="append", required=True, metavar="KIND=WIDTHxHEIGHT")
    args = parser.parse_args()

    sizes = {}
    for entry in args.macro:
        kind, size = entry.split("=")
        width, height = size.split("x")
        sizes[kind] = (float(width), float(height))

    macros, blockages = place(args.core[0], args.core[1], args.row_height, sizes)
    for name, x, y, orient, _ in macros:
        print(f"macro {name} {x:.3f} {y:.3f} {orient}")
    for x1, y1, x2, y2, density in blockages:
        print(f"blockage {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} {density}")


if __name__ == "__main__":
    main()
