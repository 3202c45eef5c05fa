#!/usr/bin/env python3
# ============================================================================
# npc_pairs.py : decap abutments that break npc spacing
# ============================================================================

"""Write the abutments of a decap cell and another cell of the kit's layouts
whose npc shapes, merged, break the deck's npc spacing where neither cell
alone does. The route stage reads the list and turns such decap cells into
plain fill."""

import argparse
import os
import sys

import klayout.db as db

NPC_LAYER = (95, 20)
BOUNDARY_LAYER = (236, 0)
NPC_SPACING_NM = 270
PREFIX = "sky130_fd_sc_hd__"


def read_cells(gds):
    layout = db.Layout()
    layout.read(gds)
    npc = layout.layer(*NPC_LAYER)
    boundary = layout.layer(*BOUNDARY_LAYER)
    cells = {}
    for cell in layout.each_cell():
        if not cell.name.startswith(PREFIX):
            continue
        box = db.Region(cell.begin_shapes_rec(boundary)).bbox()
        if box.empty():
            continue
        shapes = db.Region(cell.begin_shapes_rec(npc))
        shapes.merge()
        cells[cell.name] = (box, shapes)
    return cells


def placed(cells, name, x, mirrored):
    box, shapes = cells[name]
    if mirrored:
        move = db.Trans(db.Trans.M90, db.Vector(x + box.right, 0))
    else:
        move = db.Trans(db.Vector(x - box.left, 0))
    return shapes.transformed(move)


def markers(region):
    return region.space_check(NPC_SPACING_NM, False, db.Metrics.Euclidian).count()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="the kit's cell layouts")
    parser.add_argument("--decap", action="append", required=True, help="decap master")
    parser.add_argument("--out", required=True, help="Tcl list of bad abutments")
    args = parser.parse_args()

    cells = read_cells(args.gds)
    for name in args.decap:
        if name not in cells:
            sys.exit(f"npc_pairs: no layout of {name} in {args.gds}")
    others = [name for name, (_, shapes) in cells.items() if not shapes.is_empty()]

    # Each decap with each cell, either side, either cell mirrored in x
    pairs = []
    for decap in args.decap:
        if cells[decap][1].is_empty():
            continue
        for other in others:
            for decap_mirrored in (0, 1):
                for other_mirrored in (0, 1):
                    for decap_side in ("left", "right"):
                        if decap_side == "left":
                            first = placed(cells, decap, 0, decap_mirrored)
                            second = placed(cells, other, cells[decap][0].width(), other_mirrored)
                        else:
                            first = placed(cells, other, 0, other_mirrored)
                            second = placed(cells, decap, cells[other][0].width(), decap_mirrored)
                        if markers(first + second) > markers(first) + markers(second):
                            pairs.append((decap, decap_mirrored, decap_side, other, other_mirrored))

    with open(args.out, "w") as out:
        out.write(f"# Written by flow/npc_pairs.py from {args.gds}\n")
        out.write("# decap, decap mirrored, decap side, other cell, other mirrored\n")
        out.write("set npc_pairs {\n")
        for pair in pairs:
            out.write("  {%s %d %s %s %d}\n" % pair)
        out.write("}\n")
    print(f"npc_pairs: {len(pairs)} bad abutments of {len(args.decap)} decap cells with "
          f"{len(others)} cells, in {sorted(set(p[3] for p in pairs))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
