#!/usr/bin/env python3
# ============================================================================
# break_chain.py : netlist copy with one scan chain fault
# ============================================================================

"""Copy a netlist with one fault at a given chain and bit.

cut      the flop's SCD is tied low
swap     the flop and the next one exchange their SCD nets
enable   the flop's SCE is tied low, so it captures D while shifting
"""

import argparse
import re
import sys


def chain_flops(map_path, chain):
    flops = []
    with open(map_path) as chain_map:
        next(chain_map)
        for line in chain_map:
            fields = line.split()
            if int(fields[0]) == chain:
                flops.append(fields[3])
    return flops


def statement_span(text, name):
    start = text.find(" \\%s " % name)
    if start < 0:
        raise SystemExit("break_chain: instance %s not found" % name)
    return start, text.index(";", start)


def pin_net(text, name, pin):
    start, end = statement_span(text, name)
    found = re.search(r"\.%s\((\\\S+ |[^()]+)\)" % pin, text[start:end])
    if not found:
        raise SystemExit("break_chain: %s has no %s connection" % (name, pin))
    return found.group(1)


def connect(text, name, pin, net):
    start, end = statement_span(text, name)
    body, count = re.subn(r"\.%s\((\\\S+ |[^()]+)\)" % pin, lambda _: ".%s(%s)" % (pin, net), text[start:end])
    if count != 1:
        raise SystemExit("break_chain: %s has %d %s connections" % (name, count, pin))
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--fault", choices=("cut", "swap", "enable"), required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    flops = chain_flops(args.map, args.chain)
    if args.bit + 1 >= len(flops):
        raise SystemExit("break_chain: chain %d has %d flops" % (args.chain, len(flops)))
    name = flops[args.bit]
    with open(args.netlist) as netlist:
        text = netlist.read()

    if args.fault == "cut":
        text = connect(text, name, "SCD", "1'b0")
    elif args.fault == "swap":
        following = flops[args.bit + 1]
        first = pin_net(text, name, "SCD")
        second = pin_net(text, following, "SCD")
        text = connect(text, name, "SCD", second)
        text = connect(text, following, "SCD", first)
    else:
        text = connect(text, name, "SCE", "1'b0")

    with open(args.output, "w") as output:
        output.write(text)
    print("break_chain: %s at chain %d bit %d (%s)" % (args.fault, args.chain, args.bit, name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
