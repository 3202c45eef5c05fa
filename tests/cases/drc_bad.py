#!/usr/bin/env python3
# ============================================================================
# drc_bad.py : GDS copy with two shapes below minimum width
# ============================================================================

"""Copy the block's GDS with two shapes below the minimum width.

A met2 sliver 0.10 um wide goes into the logic rows above an SRAM, and a
met4 square of 0.20 um inside that SRAM's outline, where only a shape of
the block can break the rule. Each is put where its metal is free within
2 um.
"""

import argparse

import klayout.db as db

FREE_UM = 2.0


def free_spot(layout, top, layer, area, size):
    index = layout.find_layer(layer, 20)
    step = 1.5
    y = area.bottom
    while y < area.top:
        x = area.left
        while x < area.right:
            spot = db.DBox(x, y, x + size[0], y + size[1])
            near = db.Region(top.begin_shapes_rec_touching(index, spot.enlarged(FREE_UM, FREE_UM).to_itype(layout.dbu)))
            if near.is_empty():
                return spot
            x += step
        y += step
    raise SystemExit(f"drc_bad: no free place for layer {layer} in {area}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("output")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    sram = min((inst for inst in top.each_inst() if inst.cell.name.startswith("sky130_sram_")),
               key=lambda inst: (inst.dbbox().bottom, -inst.dbbox().left))
    outline = sram.dbbox()

    # Logic rows just above the SRAM, and a strip just inside its top edge
    above = db.DBox(outline.left + 50, outline.top + 10, outline.left + 150, outline.top + 60)
    inside = db.DBox(outline.left + 50, outline.top - 6, outline.left + 150, outline.top - 1)
    sliver = free_spot(layout, top, 69, above, (0.10, 1.00))
    square = free_spot(layout, top, 71, inside, (0.20, 0.20))
    top.shapes(layout.layer(69, 20)).insert(sliver)
    top.shapes(layout.layer(71, 20)).insert(square)

    layout.write(args.output)
    window = sliver + square
    print(f"drc_bad: met2 {sliver}, met4 {square}")
    print(f"drc_bad: window {window.left - 10:.3f} {window.bottom - 10:.3f} {window.right + 10:.3f} {window.top + 10:.3f}")


if __name__ == "__main__":
    main()
