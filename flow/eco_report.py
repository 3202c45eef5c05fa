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


UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")

# Bands of distance, in um, from a new cell to the nearest cell of the
# base that it connects to. Nets of more pins than WIDE_NET_PINS, such as
# resets, do not count, as in the ECO stage's placement.
BANDS = (10, 25, 50, 100, 200)
WIDE_NET_PINS = 16

# Cells of rx_eep under the names that the ECO stage gives them, against
# branch, scan-link and repair cells
SPLICED = re.compile(r"^eco_gate_|\.u_eep\.")
GROUPS = ("rx_eep", "other")


def read_def(path):
    """Cells with master and place, each net's routing as text and its
    cells, and the database units."""
    cells = {}
    nets = {}
    members = {}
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
            if line.startswith("END "):
                section = None
                continue
            if section == "cells" and line.lstrip().startswith("- "):
                words = line.split()
                found = PLACEMENT.search(line)
                cells[words[1]] = (words[2], found.groups() if found else None)
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    nets[name] = []
                    members[name] = []
                if name is None:
                    continue
                if stripped.startswith("- ") or stripped.startswith("("):
                    members[name] += [cell for cell, _ in CONNECTION.findall(stripped.split(" + ")[0]) if cell != "PIN"]
                else:
                    nets[name].append(stripped)
    return cells, {name: "\n".join(lines) for name, lines in nets.items()}, members, units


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

    base_cells, base_nets, _, units = read_def(args.base)
    eco_cells, eco_nets, eco_members, _ = read_def(args.eco)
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
    # New cells by their origin against the nearest cell of the base that
    # they connect to. New buffers and inverters, branch and repair buffers
    # among them, are looked through.
    nets_of = {}
    for net, cells in eco_members.items():
        if len(cells) <= WIDE_NET_PINS:
            for cell in cells:
                nets_of.setdefault(cell, []).append(net)

    def base_neighbours(name):
        found = set()
        seen = {name}
        pending = [name]
        while pending:
            cell = pending.pop()
            for net in nets_of.get(cell, []):
                for other in eco_members[net]:
                    if other in seen or other not in eco_logic or not eco_logic[other][1]:
                        continue
                    seen.add(other)
                    if other in base_logic:
                        if eco_logic[other][0].startswith("sky130_fd_sc_"):
                            found.add(other)
                    elif kind(eco_logic[other][0]) == "buffers and inverters":
                        pending.append(other)
        return found

    placed = [name for name in eco_logic
              if name not in base_logic and eco_logic[name][1] and kind(eco_logic[name][0]) not in ("taps", "ties")]
    bands = {group: Counter() for group in GROUPS}
    gaps = {group: [] for group in GROUPS}
    for name in placed:
        group = "rx_eep" if SPLICED.search(name) else "other"
        x, y = (int(value) for value in eco_logic[name][1][:2])
        others = base_neighbours(name)
        if not others:
            bands[group]["new"] += 1
            continue
        gap = min(abs(x - int(eco_logic[other][1][0])) + abs(y - int(eco_logic[other][1][1]))
                  for other in others) / units
        gaps[group].append(gap)
        bands[group][next((limit for limit in BANDS if gap <= limit), None)] += 1
    print("New cells, taps and ties aside, by the distance to the nearest cell of the base that they connect to:")
    print()
    print(f"  {'Distance':<28} {'rx_eep':>8} {'Other':>8}")
    rows = [(f"up to {limit} um", limit) for limit in BANDS]
    rows += [("further", None), ("connected to new cells only", "new")]
    for label, key in rows:
        print(f"  {label:<28} {bands['rx_eep'][key]:>8} {bands['other'][key]:>8}")
    print(f"  {'total':<28} {sum(bands['rx_eep'].values()):>8} {sum(bands['other'].values()):>8}")
    for group in GROUPS:
        values = sorted(gaps[group])
        if values:
            print(f"  {group}: median {values[len(values) // 2]:.1f} um, farthest {values[-1]:.0f} um")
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
