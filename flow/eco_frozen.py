#!/usr/bin/env python3
# ============================================================================
# eco_frozen.py : macros and power grid of the ECO against its base
# ============================================================================

"""The ECO may add cells and signal wires only. Every macro must keep its
master, place, orientation and status, and every shape and via of the
supply nets must stand as in the base, with no shape added."""

import argparse
import sys
from collections import Counter


def read_frozen(path):
    macros = {}
    shapes = Counter()
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("SPECIALNETS"):
                section = "special"
                continue
            if line.startswith("END "):
                section = None
                continue
            stripped = line.strip()
            if section == "components" and stripped.startswith("- "):
                words = stripped.rstrip(";").split()
                if words[2].startswith("sky130_fd_sc_"):
                    continue
                macros[words[1]] = " ".join(words[2:])
            elif section == "special":
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    continue
                for keyword in ("+ ROUTED", "NEW"):
                    if stripped.startswith(keyword):
                        shapes[(net, stripped[len(keyword):].strip().rstrip(";").strip())] += 1
    return macros, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="routed DEF of the base")
    parser.add_argument("eco", help="routed DEF of the ECO")
    args = parser.parse_args()

    base_macros, base_shapes = read_frozen(args.base)
    eco_macros, eco_shapes = read_frozen(args.eco)
    failures = 0

    if not base_macros or not base_shapes:
        print(f"eco_frozen: FAIL, no macros or no supply shapes in {args.base}")
        return 1

    for name in sorted(set(base_macros) | set(eco_macros)):
        before = base_macros.get(name, "missing")
        after = eco_macros.get(name, "missing")
        if before != after:
            print(f"eco_frozen: FAIL macro {name}: base {before}, ECO {after}")
            failures += 1
    if failures == 0:
        print(f"eco_frozen: {len(base_macros)} macros as in the base")

    missing = base_shapes - eco_shapes
    added = eco_shapes - base_shapes
    for (net, shape), count in sorted(missing.items())[:10]:
        print(f"eco_frozen: FAIL {net} shape missing: {shape}")
    for (net, shape), count in sorted(added.items())[:10]:
        print(f"eco_frozen: FAIL {net} shape added: {shape}")
    if missing or added:
        print(f"eco_frozen: FAIL supply shapes: {sum(missing.values())} missing, {sum(added.values())} added")
        failures += 1
    else:
        print(f"eco_frozen: {sum(base_shapes.values())} supply shapes and vias as in the base")

    print(f"eco_frozen: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
