#!/usr/bin/env python3
# ============================================================================
# trace_chains.py : scan chain order traced from a netlist
# ============================================================================

"""Trace every scan chain of a flat netlist from scan_in[i] to scan_out[i].

Each link runs from a flop's Q (or the scan input) through buffers and
inverters to the SCD pin of the next scan flop. The chains are written as a
testbench include and as a plain map. A link that reaches no scan data pin,
or more than one, stops the trace with the chain and bit where it broke.
Spare scan flops (spare_<group>_...) stay off the chains and must number
exactly as many as --spare-flops gives.
"""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf[a-z]*_\d+$")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){},\s]+)\s*\)")
PORT = re.compile(r"^\s*output\s+\[(\d+):(\d+)\]\s+scan_out\s*$")
SPARE = re.compile(r"spare_\d+_")


class ChainError(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    cells = {}
    loads = defaultdict(list)
    chain_count = None
    with open(path) as netlist:
        text = netlist.read()
    for statement in text.split(";"):
        port = PORT.match(statement)
        if port:
            chain_count = int(port.group(1)) - int(port.group(2)) + 1
            continue
        found = INSTANCE.match(statement)
        if not found or found.group(1) in ("module", "input", "output", "wire"):
            continue
        master, name, body = found.group(1), plain(found.group(2)), found.group(3)
        if not (SCAN_FLOP.match(master) or BUFFER.match(master) or INVERTER.match(master)):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in ("A", "SCD"):
                loads[net].append((name, pin))
    if chain_count is None:
        raise ChainError("no scan_out port in " + path)
    return cells, loads, chain_count


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

def next_stop(net, cells, loads, scan_out):
    """Scan data pins and the scan output reached from net through buffers."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == scan_out:
            stops.append((None, parity))
        for name, pin in loads.get(current, []):
            master, pins = cells[name]
            if pin == "SCD":
                stops.append((name, parity))
            elif BUFFER.match(master) and "X" in pins:
                pending.append((pins["X"], parity))
            elif INVERTER.match(master) and "Y" in pins:
                pending.append((pins["Y"], parity ^ 1))
    return stops


def trace(cells, loads, chain_count, spare_flops):
    chains = []
    owner = {}
    for chain in range(chain_count):
        scan_out = "scan_out[%d]" % chain
        net = "scan_in[%d]" % chain
        parity = 0
        flops = []
        while True:
            stops = next_stop(net, cells, loads, scan_out)
            where = "chain %d bit %d" % (chain, len(flops))
            after = flops[-1][0] if flops else "scan_in[%d]" % chain
            if not stops:
                raise ChainError("%s: %s reaches no scan data input and not %s" % (where, after, scan_out))
            if len(stops) > 1:
                targets = ", ".join(name or scan_out for name, _ in stops)
                raise ChainError("%s: %s reaches %d scan data inputs (%s)" % (where, after, len(stops), targets))
            name, link_parity = stops[0]
            parity ^= link_parity
            if name is None:
                break
            if name in owner:
                raise ChainError("%s: %s is already bit %d of chain %d" % (where, name, owner[name][1], owner[name][0]))
            owner[name] = (chain, len(flops))
            flops.append((name, parity))
            net = cells[name][1].get("Q")
            if net is None:
                raise ChainError("%s: %s has no Q connection" % (where, name))
        chains.append((flops, parity))

    scan_flops = sorted(name for name, (master, _) in cells.items() if SCAN_FLOP.match(master))
    spares = [name for name in scan_flops if SPARE.match(name)]
    orphans = [name for name in scan_flops if name not in owner and not SPARE.match(name)]
    if orphans:
        raise ChainError("%d scan flops on no chain, first %s" % (len(orphans), orphans[0]))
    for name in spares:
        if name in owner:
            raise ChainError("spare flop %s is bit %d of chain %d" % (name, owner[name][1], owner[name][0]))
    if len(spares) != spare_flops:
        raise ChainError("%d spare scan flops off the chains, %d expected" % (len(spares), spare_flops))
    return chains, len(spares)


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write_include(path, chains):
    lengths = [len(flops) for flops, _ in chains]
    offsets = [sum(lengths[:index]) for index in range(len(lengths))]
    total = sum(lengths)
    invert = "".join(str(parity) for flops, _ in reversed(chains) for _, parity in reversed(flops))
    out_invert = "".join(str(parity) for _, parity in reversed(chains))
    with open(path, "w") as include:
        include.write("localparam int CHAIN_COUNT = %d;\n" % len(chains))
        include.write("localparam int FLOP_COUNT  = %d;\n" % total)
        include.write("localparam int MAX_LENGTH  = %d;\n" % max(lengths))
        include.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{%s};\n" % ", ".join(map(str, lengths)))
        include.write("localparam int CHAIN_OFFSET [CHAIN_COUNT] = '{%s};\n" % ", ".join(map(str, offsets)))
        include.write("localparam logic [FLOP_COUNT-1:0] FLOP_INVERT = %d'b%s;\n" % (total, invert))
        include.write("localparam logic [CHAIN_COUNT-1:0] OUT_INVERT = %d'b%s;\n" % (len(chains), out_invert))
        include.write("\nlogic [FLOP_COUNT-1:0] flop_q;\n\n")
        for chain, (flops, _) in enumerate(chains):
            for bit, (name, _) in enumerate(flops):
                include.write("assign flop_q[%d] = dut.\\%s .Q;\n" % (offsets[chain] + bit, name))
        include.write("\nfunction automatic string flop_name(int index);\n  case (index)\n")
        for chain, (flops, _) in enumerate(chains):
            for bit, (name, _) in enumerate(flops):
                include.write("    %d: return \"%s\";\n" % (offsets[chain] + bit, name))
        include.write("    default: return \"?\";\n  endcase\nendfunction\n")


def write_map(path, chains):
    with open(path, "w") as chain_map:
        chain_map.write("%-6s %-6s %-7s %s\n" % ("chain", "bit", "invert", "instance"))
        for chain, (flops, _) in enumerate(chains):
            for bit, (name, parity) in enumerate(flops):
                chain_map.write("%-6d %-6d %-7d %s\n" % (chain, bit, parity, name))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--include", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--spare-flops", type=int, default=0)
    args = parser.parse_args()

    try:
        cells, loads, chain_count = read_netlist(args.netlist)
        chains, spares = trace(cells, loads, chain_count, args.spare_flops)
    except ChainError as error:
        print("trace_chains: FAIL %s" % error)
        return 1

    write_include(args.include, chains)
    write_map(args.map, chains)
    for chain, (flops, parity) in enumerate(chains):
        print("trace_chains: chain %2d  %5d flops  %s" % (chain, len(flops), "inverting" if parity else "direct"))
    print("trace_chains: %d flops in %d chains, %d spare flops off them"
          % (sum(len(flops) for flops, _ in chains), len(chains), spares))
    return 0


if __name__ == "__main__":
    sys.exit(main())
