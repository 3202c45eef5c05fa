#!/usr/bin/env python3
# ============================================================================
# eco_splice.py : rx_eep spliced into the routed base netlist
# ============================================================================

"""Write the ECO edit that splices the synthesized rx_eep into the base's
routed netlist at the cut points of the plan."""

import argparse
import re
import sys
from collections import defaultdict

CELL_PREFIX = "sky130_fd_sc_hd__"
FLOP = re.compile(r"^sky130_fd_sc_hd__(s?)(df[rsx]tp)_(\d+)$")
STATE = re.compile(r"^sky130_fd_sc_hd__(s?df|s?edf|dlx|dlr|s?dlclkp)")
REPEATER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|bufinv|clkinv)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|bufinv|clkinv)_\d+$")
TIE = "sky130_fd_sc_hd__conb_1"
MASK_GATE = "sky130_fd_sc_hd__or2_1"
INVERTER_GATE = "sky130_fd_sc_hd__inv_1"
SCAN_PINS = ("SCD", "SCE")

# Inputs of rx_eep that read registers of the receive manager, by the
# register's name in that module
MANAGER_REGISTERS = ("start_at_write", "committed", "head_slot", "frame_vc", "frame_slot")

# Inputs that read the Q nets of eco_q_cuts, in its order, and the outputs
# that take over those nets' loads
Q_CUT_INPUTS = ("rxw_commit", "out_ready")
Q_CUT_OUTPUTS = ("commit_seen", "drain_ready")

# Next-state inputs and register inputs, with the registers of eco_d_cuts
# that they stand for, in the order of both
D_CUTS = (
    ("frame_open_next",      "frame_open_d",      ["frame_open"]),
    ("frame_vc_next",        "frame_vc_d",        ["frame_vc"]),
    ("frame_slot_next",      "frame_slot_d",      ["frame_slot"]),
    ("frame_count_next",     "frame_count_d",     ["frame_count"]),
    ("frame_end_next",       "frame_end_d",       ["frame_end"]),
    ("frame_end_index_next", "frame_end_index_d", ["frame_end_index"]),
    ("wr_en_next",           "wr_en_d",           ["wr_en"]),
    ("wr_addr_next",         "wr_addr_d",         ["wr_addr"]),
    ("wr_side_next",         "wr_side_d",         ["wr_data"]),
    ("wr_types_next",        "wr_types_d",        ["wr_data"]),
    ("free_next",            "free_d",            ["free_count"]),
    ("fct_low_next",         "fct_low_d",         ["fct"]),
)

CLOCK_INPUT = "clk"
RESET_INPUT = "rst_n"
RESTART_INPUT = "link_restart"


class SpliceError(Exception):
    pass


def fail(message):
    raise SpliceError(message)


# ----------------------------------------------------------------------------
# Library and netlists
# ----------------------------------------------------------------------------

def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_liberty_cells(path):
    with open(path) as lib:
        return set(re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', lib.read(), flags=re.M))


TOKEN = re.compile(r"\\\S+|\d+'[bh][0-9a-fA-F]+|\d+|[A-Za-z_][\w$]*(?:\[\d+\])?|[{}(),.\[\]:=]")


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    """A flat gate-level netlist: ports, cells with their pin nets, assigns,
    and each net's driver and loads."""

    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        self.ports = {}
        self.port_order = []
        self.cells = {}
        self.aliases = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens or tokens[0] in ("module", "endmodule", "wire"):
                continue
            if tokens[0] in ("input", "output"):
                self.read_port(tokens)
            elif tokens[0] == "assign":
                self.read_assign(tokens)
            else:
                self.read_cell(tokens)
        self.port_bits = {bit for _, bits in self.ports.values() for bit in bits}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.direction(master, pin) == "OUTPUT":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def read_port(self, tokens):
        direction = tokens[0]
        width = None
        rest = tokens[1:]
        if rest and rest[0] == "[":
            high, low = int(rest[1]), int(rest[3])
            width = (high, low)
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            name = net_name(name)
            bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
            self.ports[name] = (direction, bits)
            self.port_order.append(name)

    def read_assign(self, tokens):
        if len(tokens) != 4 or tokens[2] != "=":
            fail(f"{self.path}: assign statement {' '.join(tokens)} is not a single bit")
        self.aliases[net_name(tokens[1])] = constant(tokens[3]) or net_name(tokens[3])

    def read_cell(self, tokens):
        master, name = tokens[0], net_name(tokens[1])
        if master not in self.directions:
            fail(f"{self.path}: cell {name} of unknown master {master}")
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] != ".":
                index += 1
                continue
            pin = tokens[index + 1]
            index += 3
            if tokens[index] == "{":
                end = tokens.index("}", index)
                bits = [token for token in tokens[index + 1:end] if token != ","]
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = constant(bit) or net_name(bit)
                index = end + 1
                continue
            if tokens[index] == ")":
                pins[pin] = None
                continue
            pins[pin] = constant(tokens[index]) or net_name(tokens[index])
            index += 1
        self.cells[name] = (master, pins)

    def direction(self, master, pin):
        return self.directions[master].get(pin, "INPUT")

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                fail(f"{self.path}: assign loop at {net}")
            seen.add(net)
            net = self.aliases[net]
        return net

    def output_pins(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if self.direction(master, pin) == "OUTPUT"}

    def input_pins(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if self.direction(master, pin) != "OUTPUT"}


def constant(token):
    found = re.fullmatch(r"1'[bh]([01])", token)
    return f"1'b{found.group(1)}" if found else None


def register_key(name):
    return name.split("$")[0]


def expand(token):
    found = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", token)
    if not found:
        return [token]
    stem, first, last = found.group(1), int(found.group(2)), int(found.group(3))
    step = 1 if last >= first else -1
    return [f"{stem}[{bit}]" for bit in range(first, last + step, step)]


def read_points(path):
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    lists = {}
    for name, body in re.findall(r"set\s+(\w+)\s+\{(.*?)\}\s*$", text, flags=re.S | re.M):
        lists[name] = [bit for token in body.split() for bit in expand(token)]
    for name, value in re.findall(r"set\s+(\w+)\s+([^{\s]\S*)", text):
        lists[name] = [value]
    for name in ("eco_instance", "eco_d_cuts", "eco_q_cuts", "eco_new_flops", "eco_removed_flops",
                 "eco_masked", "eco_link_restart"):
        if name not in lists:
            fail(f"{path} has no list {name}")
    return lists


def tcl(value):
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if re.fullmatch(r"[\w.:/-]+", text):
        return text
    return "{" + text + "}"


# ----------------------------------------------------------------------------
# Base netlist queries
# ----------------------------------------------------------------------------

class Base:
    def __init__(self, netlist):
        self.netlist = netlist
        self.registers = {}
        for name, (master, _) in netlist.cells.items():
            if STATE.match(master):
                key = register_key(name)
                if key in self.registers:
                    fail(f"{netlist.path}: two cells for register {key}")
                self.registers[key] = name

    def register(self, key):
        if key not in self.registers:
            fail(f"register {key} is not in the base netlist")
        return self.registers[key]

    def pin_net(self, key, pin):
        name = self.register(key)
        net = self.netlist.cells[name][1].get(pin)
        if net is None or net.startswith("1'b"):
            fail(f"register {key} has no net on pin {pin}")
        return net

    def root(self, net, limit=64):
        """The port or sequential cell behind a net, through single-input
        buffers and inverters, with the parity of the inversions."""
        inverted = 0
        for _ in range(limit):
            if net in self.netlist.port_bits:
                return ("port", net, inverted)
            if net not in self.netlist.driver:
                return ("none", net, inverted)
            name, pin = self.netlist.driver[net]
            master = self.netlist.cells[name][0]
            if STATE.match(master) or not master.startswith(CELL_PREFIX):
                return ("cell", name, inverted)
            if not REPEATER.match(master):
                return ("gate", name, inverted)
            inverted ^= bool(INVERTER.match(master))
            net = self.netlist.cells[name][1]["A"]
        fail(f"no root behind {net} within {limit} cells")

    def clock_root(self, key):
        kind, name, _ = self.root(self.pin_net(key, "CLK"))
        if kind == "port":
            return ["port", name]
        if kind == "cell":
            return ["gate", register_key(name)]
        fail(f"clock of {key} comes from {kind} {name}")

    def load_groups(self, net, inverted=0, through=False):
        """Loads of a net as the subtrees to move: a pin outside the scan
        path, or a repeater whose own loads hold none of it. Repeaters that
        lead to a scan-data pin or a port are followed, and with through
        every repeater is. Each entry is (cell, pin, inverted)."""
        groups = []
        for name, pin in self.netlist.loads.get(net, []):
            master = self.netlist.cells[name][0]
            if pin in SCAN_PINS:
                continue
            if REPEATER.match(master) and (through or self.reaches_scan(name)):
                out = next(iter(self.netlist.output_pins(name).values()))
                groups += self.load_groups(out, inverted ^ bool(INVERTER.match(master)), through)
            else:
                groups.append((name, pin, inverted))
        return groups

    def reaches_scan(self, name):
        out = next(iter(self.netlist.output_pins(name).values()))
        if out in self.netlist.port_bits:
            return True
        for load, pin in self.netlist.loads.get(out, []):
            if pin in SCAN_PINS:
                return True
            if REPEATER.match(self.netlist.cells[load][0]) and self.reaches_scan(load):
                return True
        return False

    def dead_cells(self, removed):
        """Logic cells of the base that only removed registers read, as the
        ECO stage's sweep will find them."""
        dead = set(removed)
        changed = True
        while changed:
            changed = False
            for name, (master, pins) in self.netlist.cells.items():
                if name in dead or STATE.match(master) or not master.startswith(CELL_PREFIX):
                    continue
                outputs = [net for net in self.netlist.output_pins(name).values() if net]
                if not outputs or any(net in self.netlist.port_bits for net in outputs):
                    continue
                if all(load in dead for net in outputs for load, _ in self.netlist.loads.get(net, [])):
                    dead.add(name)
                    changed = True
        return dead - set(removed)


# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--unit", required=True, help="synthesized netlist of rx_eep alone")
    parser.add_argument("--routed", required=True, help="netlist of the base's routed database")
    parser.add_argument("--points", required=True, help="cut points of the ECO plan")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, for pin directions")
    parser.add_argument("--liberty", required=True, help="cell Liberty of the synthesis")
    parser.add_argument("--out", required=True, help="Tcl file of the edit")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    liberty_cells = read_liberty_cells(args.liberty)
    unit = Netlist(args.unit, directions)
    base = Base(Netlist(args.routed, directions))
    points = read_points(args.points)
    instance = points["eco_instance"][0]
    manager = instance.rsplit(".", 1)[0]

    # ------------------------------------------------------------------------
    # Unit netlist
    # ------------------------------------------------------------------------

    for name, (master, pins) in unit.cells.items():
        if master not in liberty_cells:
            fail(f"{args.unit}: cell {name} is a {master}, which the Liberty lacks")
    flops = [name for name, (master, _) in unit.cells.items() if STATE.match(master)]
    for name in flops:
        master, pins = unit.cells[name]
        found = FLOP.match(master)
        if not found or found.group(1) or found.group(2) != "dfrtp":
            fail(f"{args.unit}: register {name} is a {master}, not a plain flop with asynchronous reset")
        if unit.resolve(pins.get("CLK")) != CLOCK_INPUT or unit.resolve(pins.get("RESET_B")) != RESET_INPUT:
            fail(f"{args.unit}: register {name} is not clocked by {CLOCK_INPUT} and reset by {RESET_INPUT}")
        if {pin for pin, net in pins.items() if net} != {"CLK", "RESET_B", "D", "Q"}:
            fail(f"{args.unit}: register {name} uses pins beyond D, CLK, RESET_B and Q")
    planned = sorted(f"{instance}.{bit}" for bit in points["eco_new_flops"])
    found_flops = sorted(f"{instance}.{register_key(name)}" for name in flops)
    if planned != found_flops:
        fail(f"unit registers {found_flops} differ from the plan's new flops {planned}")

    inputs = {port: bits for port, (direction, bits) in unit.ports.items() if direction == "input"}
    outputs = {port: bits for port, (direction, bits) in unit.ports.items() if direction == "output"}
    known_inputs = set(MANAGER_REGISTERS) | set(Q_CUT_INPUTS) | {CLOCK_INPUT, RESET_INPUT, RESTART_INPUT} | \
        {cut[0] for cut in D_CUTS}
    known_outputs = set(Q_CUT_OUTPUTS) | {cut[1] for cut in D_CUTS}
    for port in inputs:
        if port not in known_inputs:
            fail(f"{args.unit}: input {port} has no cut point")
    for port in outputs:
        if port not in known_outputs:
            fail(f"{args.unit}: output {port} has no cut point")
    for port in sorted(known_inputs - set(inputs)):
        fail(f"{args.unit}: no input {port}")
    for port in sorted(known_outputs - set(outputs)):
        fail(f"{args.unit}: no output {port}")

    read_nets = {unit.resolve(net) for name in unit.cells for net in unit.input_pins(name).values() if net}
    read_nets |= {unit.resolve(bit) for bits in outputs.values() for bit in bits}
    for port, bits in inputs.items():
        for bit in bits:
            if bit not in read_nets:
                fail(f"{args.unit}: input {bit} is read by nothing")
    for net in read_nets:
        if net.startswith("1'b") or net in unit.driver:
            continue
        if not any(net in bits for bits in inputs.values()):
            fail(f"{args.unit}: net {net} is read but not driven")
    clock_loads = [(name, pin) for name, pin in unit.loads.get(CLOCK_INPUT, []) if pin != "CLK"]
    if clock_loads:
        fail(f"{args.unit}: {CLOCK_INPUT} reaches logic at {clock_loads[0]}")

    # ------------------------------------------------------------------------
    # Base registers at the cut points
    # ------------------------------------------------------------------------

    d_bits = points["eco_d_cuts"]
    pairs = []
    for next_port, d_port, stems in D_CUTS:
        for index, bit in enumerate(inputs[next_port]):
            pairs.append((next_port, bit, outputs[d_port][index] if index < len(outputs[d_port]) else None, stems))
        if len(inputs[next_port]) != len(outputs[d_port]):
            fail(f"{args.unit}: {next_port} has {len(inputs[next_port])} bits and {d_port} {len(outputs[d_port])}")
    if len(pairs) != len(d_bits):
        fail(f"rx_eep takes {len(pairs)} next-state bits and the plan cuts {len(d_bits)} D pins")
    cuts = []
    for (next_port, next_bit, d_bit, stems), register in zip(pairs, d_bits):
        stem = register[len(manager) + 1:].split("[")[0] if register.startswith(manager + ".") else None
        if stem not in stems:
            fail(f"{next_bit} stands for {register} in the plan's order, not for a register of {stems}")
        name = base.register(register)
        master = base.netlist.cells[name][0]
        if not FLOP.match(master):
            fail(f"{register} is a {master}, whose D pin is not its whole next state")
        clock = base.clock_root(register)
        if clock[0] != "port":
            fail(f"{register} is clocked through gate {clock[1]}, so its D pin is not its whole next state")
        cuts.append((next_bit, d_bit, register, name, base.pin_net(register, "D")))

    clock = None
    for _, _, register, _, _ in cuts:
        root = base.clock_root(register)
        if clock not in (None, root):
            fail(f"registers of the cut points have clock roots {clock} and {root}")
        clock = root

    # Reset net of the manager's registers, which all trace to one root
    reset_net = None
    reset_root = None
    for register in sorted(base.registers):
        if not register.startswith(manager + ".") or register.startswith(instance + "."):
            continue
        name = base.registers[register]
        if base.netlist.cells[name][0].find("dfrtp") < 0:
            continue
        net = base.pin_net(register, "RESET_B")
        root = base.root(net)
        if reset_root not in (None, root[:2]):
            fail(f"reset of {register} comes from {root[:2]}, others from {reset_root}")
        reset_root = root[:2]
        if reset_net is None and register.startswith(f"{manager}.frame_open"):
            reset_net = net
    if reset_net is None:
        fail(f"no register {manager}.frame_open with asynchronous reset")

    # link_restart: the restart register, read on the branch of its repeater
    # tree that the cut registers' next state already reads, if any
    restart_key = points["eco_link_restart"][0]
    restart_net = base.pin_net(restart_key, "Q")
    tree = {restart_net: 0}
    pending = [restart_net]
    while pending:
        net = pending.pop()
        for name, pin in base.netlist.loads.get(net, []):
            master = base.netlist.cells[name][0]
            if REPEATER.match(master) and not INVERTER.match(master):
                out = next(iter(base.netlist.output_pins(name).values()))
                if out and out not in tree:
                    tree[out] = tree[net] + 1
                    pending.append(out)
    cone_hits = defaultdict(int)
    for _, _, _, _, d_net in cuts:
        seen = {d_net}
        frontier = [d_net]
        for _ in range(12):
            following = []
            for net in frontier:
                if net in tree:
                    cone_hits[net] += 1
                    continue
                driver = base.netlist.driver.get(net)
                if driver is None or STATE.match(base.netlist.cells[driver[0]][0]):
                    continue
                for in_net in base.netlist.input_pins(driver[0]).values():
                    if in_net and in_net not in seen:
                        seen.add(in_net)
                        following.append(in_net)
            frontier = following
    restart_reference = ["register", restart_key, "Q"]
    if cone_hits:
        branch = max(cone_hits, key=lambda net: (cone_hits[net], tree[net]))
        if branch != restart_net:
            restart_reference = ["net", branch]

    # ------------------------------------------------------------------------
    # References of the unit's nets
    # ------------------------------------------------------------------------

    fixed = {}
    for bit in inputs[RESTART_INPUT]:
        fixed[bit] = restart_reference
    for bit in inputs[RESET_INPUT]:
        fixed[bit] = ["net", reset_net]
    for port in MANAGER_REGISTERS:
        for index, bit in enumerate(inputs[port]):
            key = f"{manager}.{port}[{index}]" if len(inputs[port]) > 1 else f"{manager}.{port}"
            base.register(key)
            fixed[bit] = ["register", key, "Q"]
    q_cuts = []
    q_bits = points["eco_q_cuts"]
    q_inputs = [bit for port in Q_CUT_INPUTS for bit in inputs[port]]
    q_outputs = [bit for port in Q_CUT_OUTPUTS for bit in outputs[port]]
    if not (len(q_bits) == len(q_inputs) == len(q_outputs)):
        fail(f"the plan takes over {len(q_bits)} Q nets, rx_eep reads {len(q_inputs)} and drives {len(q_outputs)}")
    for register, in_bit, out_bit in zip(q_bits, q_inputs, q_outputs):
        base.register(register)
        fixed[in_bit] = ["register", register, "Q"]
        q_cuts.append((register, out_bit))
    for next_bit, _, register, _, d_net in cuts:
        fixed[next_bit] = ["net", d_net]

    new_registers = {unit.cells[name][1]["Q"]: name for name in flops}
    gates = {}
    order = []

    def reference(net):
        net = unit.resolve(net)
        if net.startswith("1'b"):
            return ["tie", net[-1]]
        if net in fixed:
            return fixed[net]
        if net in new_registers:
            return ["new_register", f"{instance}.{register_key(new_registers[net])}"]
        if net not in unit.driver:
            fail(f"{args.unit}: net {net} has no driver")
        name, pin = unit.driver[net]
        if len([n for n in unit.output_pins(name).values() if n]) > 1:
            fail(f"{args.unit}: cell {name} drives two nets, which the ECO stage cannot copy")
        if net not in gates:
            gates[net] = [len(gates), unit.cells[name][0], pin, None]
            order.append(net)
            gates[net][3] = [[in_pin, reference(in_net)]
                             for in_pin, in_net in sorted(unit.input_pins(name).items()) if in_net]
            missing = [pin for pin, direction in directions[unit.cells[name][0]].items()
                       if direction == "INPUT" and pin not in unit.cells[name][1]]
            if missing:
                fail(f"{args.unit}: cell {name} leaves input {missing[0]} open")
        return ["new", gates[net][0]]

    sys.setrecursionlimit(20000)
    registers = []
    for name in sorted(flops):
        master, pins = unit.cells[name]
        registers.append([f"{instance}.{name}", master, clock,
                          [["D", reference(pins["D"])], ["RESET_B", fixed[unit.resolve(pins["RESET_B"])]]]])

    # ------------------------------------------------------------------------
    # Rewiring
    # ------------------------------------------------------------------------

    # A load behind an inverter of the base's scan path reads the new
    # signal through a new inverter of its own
    def polarity(source, inverted, label):
        if not inverted:
            return source
        key = f"inverse {label}"
        if key not in gates:
            gates[key] = [len(gates), INVERTER_GATE, "Y", [["A", source]]]
            order.append(key)
        return ["new", gates[key][0]]

    rewire = []
    counts = defaultdict(int)
    for _, d_bit, register, name, _ in cuts:
        rewire.append([name, "D", reference(d_bit)])
        counts["D pins"] += 1

    # The loads of a taken-over register are the logic behind its repeater
    # tree, which the sweep then removes. That tree was built from the
    # register's place, and the new driver stands where its other inputs
    # meet, so the tree's first buffers could lie hundreds of um behind it.
    for register, out_bit in q_cuts:
        source = reference(out_bit)
        groups = base.load_groups(base.pin_net(register, "Q"), through=True)
        if not groups:
            fail(f"register {register} has no load to take over")
        for name, pin, inverted in groups:
            rewire.append([name, pin, polarity(source, inverted, register)])
            counts["taken-over loads"] += 1

    masks = []
    for register in points["eco_masked"]:
        groups = base.load_groups(base.pin_net(register, "Q"))
        if not groups:
            fail(f"register {register} has no load to mask")
        index = len(gates)
        gates[f"mask {register}"] = [index, MASK_GATE, "X",
                                     [["A", ["register", register, "Q"]], ["B", restart_reference]]]
        order.append(f"mask {register}")
        masks.append(register)
        for name, pin, inverted in groups:
            rewire.append([name, pin, polarity(["new", index], inverted, register)])
            counts["masked loads"] += 1

    removed = []
    for register in points["eco_removed_flops"]:
        removed.append(base.register(register))
    dead = base.dead_cells(removed)
    ties = 0
    for register, name in zip(points["eco_removed_flops"], removed):
        groups = [group for group in base.load_groups(base.pin_net(register, "Q"))
                  if group[0] not in dead and group[0] not in removed]
        by_value = defaultdict(list)
        for load, pin, inverted in groups:
            by_value[inverted].append((load, pin))
        for value, loads in sorted(by_value.items()):
            index = len(gates)
            gates[f"tie {register} {value}"] = [index, TIE, "HI" if value else "LO", []]
            order.append(f"tie {register} {value}")
            ties += 1
            for load, pin in loads:
                rewire.append([load, pin, ["new", index]])
                counts["tied loads"] += 1

    targets = defaultdict(int)
    for name, pin, _ in rewire:
        targets[(name, pin)] += 1
        if targets[(name, pin)] > 1:
            fail(f"pin {name}/{pin} is rewired twice")

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------

    ordered = sorted(gates.values(), key=lambda gate: gate[0])
    with open(args.out, "w") as out:
        out.write(f"# Splice of {args.unit} into {args.routed}, written by flow/eco_splice.py\n")
        out.write("set eco_gates {\n")
        for gate in ordered:
            out.write("  " + tcl(gate) + "\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for entry in registers:
            out.write("  " + tcl(entry) + "\n")
        out.write("}\n")
        out.write("set eco_rewire {\n")
        for entry in rewire:
            out.write("  " + tcl(entry) + "\n")
        out.write("}\n")
        out.write("set eco_removed " + tcl(removed) + "\n")

    inverters = len([key for key in gates if str(key).startswith("inverse ")])
    unit_gates = len(ordered) - len(masks) - ties - inverters
    print(f"eco_splice: {unit_gates} gates and {len(registers)} registers of rx_eep, "
          f"{len(masks)} masks, {inverters} inverters, {ties} ties, {len(removed)} registers removed")
    print("eco_splice: " + ", ".join(f"{count} {what}" for what, count in counts.items()) + " rewired")
    print(f"eco_splice: clock {' '.join(clock)}, reset net {reset_net}, "
          f"link_restart {' '.join(restart_reference[1:])}")
    print(f"eco_splice: {len(dead)} cells of the base read only by removed registers")
    for next_bit, d_bit, register, name, d_net in cuts:
        print(f"eco_splice: cut {register} D {d_net} -> {next_bit}, {d_bit} -> D")
    for name, pin, source in rewire[len(cuts):]:
        print(f"eco_splice: load {name}/{pin} -> {' '.join(map(str, source))}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SpliceError as error:
        sys.exit(f"eco_splice: FAIL {error}")
