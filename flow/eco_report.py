#!/usr/bin/env python3
# ============================================================================
# eco_report.py : cells, nets and timing of the ECO against its base
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter

FILL = re.compile(r"__(decap|fill)_\d+$")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
DRIVE = re.compile(r"_\d+$")


HARD_BLOCKAGE = re.compile(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")

# Bands of distance from the nearest freed area, in um, for new cells
# outside both
BANDS = (25, 50, 100, 200)


def read_def(path):
    """Cells with master and place, each net's routing as text, the hard
    placement blockages and the database units."""
    cells = {}
    nets = {}
    blockages = []
    units = 1000
    section = None
    name = None
    with open(path) as handle:
        for line in handle:
            found = UNITS.match(line)
            if found:
                units = int(found.group(1))
            if line.startswith("COMPONENTS"):
                section = "cells"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("BLOCKAGES"):
                section = "blockages"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "blockages":
                found = HARD_BLOCKAGE.search(line)
                if found:
                    blockages.append(tuple(int(value) for value in found.groups()))
            elif section == "cells" and line.lstrip().startswith("- "):
                words = line.split()
                found = PLACEMENT.search(line)
                cells[words[1]] = (words[2], found.groups() if found else None)
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    nets[name] = []
                elif name is not None and not stripped.startswith("("):
                    nets[name].append(stripped)
    return cells, {name: "\n".join(lines) for name, lines in nets.items()}, blockages, units


def distance(point, box):
    x, y = point
    x0, y0, x1, y1 = box
    return max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1)


def kind(master):
    short = master.replace("sky130_fd_sc_hd__", "")
    if re.match(r"s?df|s?dl", short):
        return "registers"
    if re.match(r"(buf|clkbuf|dlygate|inv|clkinv)", short):
        return "buffers and inverters"
    if short.startswith("tap"):
        return "taps"
    if short.startswith("diode"):
        return "antenna diodes"
    if short.startswith("conb"):
        return "ties"
    return "logic gates"


def read_timing(folder, stage, corners):
    rows = {}
    for corner in corners:
        path = os.path.join(folder, f"{stage}_{corner}.txt")
        if not os.path.isfile(path):
            sys.exit(f"eco_report: no timing of the {stage} at {corner} ({path})")
        with open(path) as handle:
            words = handle.read().split()
        if len(words) != 5 or words[0] != corner:
            sys.exit(f"eco_report: {path} holds no timing row")
        rows[corner] = [float(word) for word in words[1:]]
    return rows


def main():
    parser = argparse.ArgumentParser(description="ECO against its base")
    parser.add_argument("--base", required=True, help="routed DEF of the base")
    parser.add_argument("--eco", required=True, help="routed DEF of the ECO")
    parser.add_argument("--timing", required=True, help="folder of the timing rows")
    parser.add_argument("--corners", default="slow typical fast")
    parser.add_argument("--move-limit", type=int, default=300)
    args = parser.parse_args()

    base_cells, base_nets, reserved, units = read_def(args.base)
    eco_cells, eco_nets, _, _ = read_def(args.eco)
    if not reserved:
        sys.exit(f"eco_report: no hard blockage in {args.base}, so no freed area to place against")
    corners = args.corners.split()
    base_timing = read_timing(args.timing, "base", corners)
    eco_timing = read_timing(args.timing, "eco", corners)

    # Cells, fill aside
    def logic(cells):
        return {name: value for name, value in cells.items() if not FILL.search(value[0])}

    base_logic = logic(base_cells)
    eco_logic = logic(eco_cells)
    added = Counter(kind(eco_logic[name][0]) for name in eco_logic if name not in base_logic)
    removed = Counter(kind(base_logic[name][0]) for name in base_logic if name not in eco_logic)
    kept = [name for name in base_logic if name in eco_logic]
    resized = [name for name in kept
               if base_logic[name][0] != eco_logic[name][0]
               and DRIVE.sub("", base_logic[name][0]) == DRIVE.sub("", eco_logic[name][0])]
    replaced = [name for name in kept
                if DRIVE.sub("", base_logic[name][0]) != DRIVE.sub("", eco_logic[name][0])]
    moved = [name for name in kept if base_logic[name][1] != eco_logic[name][1]]
    fill_before = len(base_cells) - len(base_logic)
    fill_after = len(eco_cells) - len(eco_logic)

    # Nets whose routing differs, and nets that came or went
    rerouted = [name for name in eco_nets if name in base_nets and eco_nets[name] != base_nets[name]]
    new_nets = [name for name in eco_nets if name not in base_nets]
    gone_nets = [name for name in base_nets if name not in eco_nets]

    print("ECO against its base")
    print("====================")
    print()
    print(f"Base: {args.base}")
    print(f"ECO:  {args.eco}")
    print()
    print("Cells, fill and decap aside:")
    print()
    print(f"  {'Kind':<24} {'Added':>7} {'Removed':>8}")
    for name in sorted(set(added) | set(removed)):
        print(f"  {name:<24} {added[name]:>7} {removed[name]:>8}")
    print(f"  {'total':<24} {sum(added.values()):>7} {sum(removed.values()):>8}")
    print()
    print(f"  cells of the base resized      {len(resized)}")
    print(f"  cells of the base replaced     {len(replaced)}")
    print(f"  cells of the base moved        {len(moved)} (limit {args.move_limit})")
    print(f"  fill and decap cells           {fill_before} before, {fill_after} after")
    print()
    print("Nets:")
    print()
    print(f"  rerouted                       {len(rerouted)}")
    print(f"  new                            {len(new_nets)}")
    print(f"  removed                        {len(gone_nets)}")
    print()
    print("Timing, each corner on its own extraction rules (ns):")
    print()
    print(f"  {'Corner':<9} {'Setup WS':>9} {'':>9} {'Setup TNS':>10} {'':>10} {'Hold WS':>8} {'':>8} {'Hold TNS':>9} {'':>9}")
    print(f"  {'':<9} {'base':>9} {'ECO':>9} {'base':>10} {'ECO':>10} {'base':>8} {'ECO':>8} {'base':>9} {'ECO':>9}")
    for corner in corners:
        before, after = base_timing[corner], eco_timing[corner]
        print(f"  {corner:<9} {before[0]:>9.3f} {after[0]:>9.3f} {before[1]:>10.3f} {after[1]:>10.3f}"
              f" {before[2]:>8.3f} {after[2]:>8.3f} {before[3]:>9.3f} {after[3]:>9.3f}")
    print()
    # New cells by their origin against the areas that the ECO freed
    placed = [(name, tuple(int(value) for value in eco_logic[name][1][:2])) for name in eco_logic
              if name not in base_logic and eco_logic[name][1] and kind(eco_logic[name][0]) != "taps"]
    inside = [0] * len(reserved)
    bands = Counter()
    farthest = 0.0
    for name, point in placed:
        gaps = [distance(point, box) / units for box in reserved]
        nearest = min(range(len(reserved)), key=lambda index: gaps[index])
        if gaps[nearest] == 0:
            inside[nearest] += 1
            continue
        farthest = max(farthest, gaps[nearest])
        band = next((limit for limit in BANDS if gaps[nearest] <= limit), None)
        bands[band] += 1
    print("New cells, taps aside, against the freed areas:")
    print()
    for index, box in enumerate(reserved):
        corners = " ".join(f"{value / units:.1f}" for value in box)
        print(f"  inside area {index + 1} ({corners} um)   {inside[index]}")
    for limit in BANDS:
        print(f"  outside, up to {limit:>3} um away           {bands[limit]}")
    print(f"  outside, further                  {bands[None]} (farthest {farthest:.0f} um)")
    print(f"  total                             {len(placed)}")
    print()

    for name in sorted(moved)[:20]:
        print(f"moved {name} {base_logic[name][0]} {base_logic[name][1]} -> {eco_logic[name][1]}")
    for name in sorted(resized + replaced)[:20]:
        print(f"resized {name} {base_logic[name][0]} -> {eco_logic[name][0]}")

    if len(moved) > args.move_limit:
        print(f"eco_report: FAIL, {len(moved)} cells of the base moved, limit {args.move_limit}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
