#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : changed register cones between two netlists
# ============================================================================

"""Compare the synthesized netlist of the patched RTL with the netlist of the
base's routed database and write the edit that the ECO stage makes on it.

Registers, clock gates, macros and ports are matched by name, since gate and
net names differ between two runs of synthesis, which also rebuilds logic
far from the change. Both netlists are simulated from the same random values
on every register output, macro output and input port, under several input
biases, and each input of a register, clock gate or macro, and each output
port, is compared by its value pattern and its support. An input that
differs, and every input of a new register, gets its cone from the patched
netlist. The copy stops at a net of the routed netlist with the same pattern
and support. A rare condition can hide a difference from simulation, so the
equivalence check of the ECO netlist against the patched RTL is what proves
the edit.
"""

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^(){},\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*$")
DRIVE = re.compile(r"_\d+$")
LIB_CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)')
LIB_PIN = re.compile(r'^\s*pin\s*\(\s*"?([\w]+)"?\s*\)')
LIB_FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"')

# Cells that hold state: flip-flops, latches and clock gates
SEQUENTIAL = re.compile(r"^sky130_fd_sc_hd__(s?df|s?edf|dlx|dlr|s?dlclkp)")
TIE = "sky130_fd_sc_hd__conb_1"
CLOCK_PINS = {"CLK", "GATE_N", "clk0", "clk1"}
REPEATER = re.compile(r"__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)\w*_\d+$")

# Simulation: rounds of patterns with a 1 at probabilities 1/2, 1/4, 3/4,
# 1/16, 15/16, 1/64 and 63/64, made by AND or OR of random words
PATTERN_BITS = 1024
BIASES = (("and", 1), ("and", 1), ("and", 2), ("or", 2), ("and", 4), ("or", 4), ("and", 6), ("or", 6))
FULL = (1 << (PATTERN_BITS * len(BIASES))) - 1

# Chain outputs, which synthesis leaves at a constant until the layout
# stitches the chains
SCAN_OUTPUT = "scan_out"

# Inputs held in functional mode
HELD_PORTS = {"scan_en": 0, "scan_mode": 0}

# A net whose pattern has fewer ones or zeros than this is too rare to pair
# with another net by its pattern alone
MIN_MINORITY = 64

# Salt of the random values, which the check after the ECO changes so that
# it does not share the blind spots of the simulation that made the edit
SALT = ""

# Register outputs and ports by bit of the support masks, shared by both
# netlists
SOURCES = {}


def source_bit(name):
    return 1 << SOURCES.setdefault(name, len(SOURCES))


class EcoError(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\").strip()


def register_name(instance):
    """A register's RTL name, without the suffix that synthesis appends."""
    return instance.split("$")[0]


def function(master):
    return DRIVE.sub("", master)


# ----------------------------------------------------------------------------
# Library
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


def read_functions(liberty):
    """Output functions of the combinational cells, as Python callables."""
    functions = defaultdict(dict)
    cell = pin = None
    with open(liberty) as lib:
        for line in lib:
            found = LIB_CELL.match(line)
            if found:
                cell, pin = found.group(1), None
                continue
            found = LIB_PIN.match(line)
            if found:
                pin = found.group(1)
                continue
            found = LIB_FUNCTION.match(line)
            if found and cell and pin:
                expression = found.group(1)
                names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
                code = re.sub(r"[A-Za-z_]\w*", lambda m: f"v[{m.group(0)!r}]", expression)
                code = code.replace("!", "~").replace("+", "|")
                functions[cell][pin] = (names, eval(f"lambda v: ({code})"))
    return functions


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.directions = directions
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            port = PORT.match(statement)
            if port:
                direction, high, low, name = port.groups()
                names = [name] if high is None else [
                    f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                (self.inputs if direction == "input" else self.outputs).extend(names)
                continue
            found = INSTANCE.match(statement)
            if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master, name, body = found.group(1), plain(found.group(2)), found.group(3)
            if master not in directions:
                raise EcoError(f"{path}: cell {name} of unknown master {master}")
            pins = {}
            for pin, net in PIN.findall(body):
                if not net:
                    continue
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    pins[pin] = plain(net)
            self.cells[name] = (master, pins)
        # Spare cells, every output open and every input tied but a clock,
        # drive nothing and are left out
        ties = {net for master, pins in self.cells.values() if master == TIE for net in pins.values()}
        self.spares = [name for name, (master, pins) in self.cells.items()
                       if master != TIE and pins and "OUTPUT" in self.directions[master].values()
                       and all(self.direction(master, pin) != "OUTPUT" and (net in ties or pin in CLOCK_PINS)
                               for pin, net in pins.items())
                       and any(net in ties for net in pins.values())]
        for name in self.spares:
            del self.cells[name]
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    if net in self.driver:
                        raise EcoError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.values = {}
        self.support = {}

    def direction(self, master, pin):
        return self.directions[master].get(pin, "INPUT")

    def is_state(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or not master.startswith("sky130_fd_sc_hd__")

    def input_pins(self, name):
        master, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items() if self.direction(master, pin) != "OUTPUT")

    def registers(self):
        return {register_name(name): name for name in self.cells if self.is_state(name)}

    # ------------------------------------------------------------------------
    # Simulation
    # ------------------------------------------------------------------------

    def simulate(self, functions):
        """Values of every net, and its support: the register outputs and
        ports in its fan-in, as a mask over SOURCES."""
        for net in self.inputs:
            self.values[net] = HELD_PORTS[net] * FULL if net in HELD_PORTS else source_pattern("port " + net)
            self.support[net] = 0 if net in HELD_PORTS else source_bit("port " + net)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) != "OUTPUT":
                    continue
                if master == TIE:
                    self.values[net] = FULL if pin == "HI" else 0
                    self.support[net] = 0
                elif self.is_state(name):
                    source = f"state {register_name(name)} {pin[:-2] if pin.endswith('_N') else pin}"
                    self.values[net] = source_pattern(source)
                    if pin.endswith("_N"):
                        self.values[net] = FULL & ~self.values[net]
                    self.support[net] = source_bit(source)
        for net in list(self.driver):
            self.value(net, functions)

    def value(self, net, functions):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = 0
                self.support[current] = 0
                stack.pop()
                continue
            name, out_pin = self.driver[current]
            master, pins = self.cells[name]
            pending = [pin_net for _, pin_net in self.input_pins(name) if pin_net not in self.values]
            if pending:
                stack.extend(pending)
                if len(stack) > 500000:
                    raise EcoError(f"{self.path}: combinational loop behind {net}")
                continue
            if out_pin not in functions.get(master, {}):
                raise EcoError(f"{self.path}: no function for {master}/{out_pin}")
            names, evaluate = functions[master][out_pin]
            inputs = {pin: self.values[pins[pin]] if pin in pins else 0 for pin in names}
            self.values[current] = evaluate(inputs) & FULL
            support = 0
            for pin in names:
                if pin in pins:
                    support |= self.support[pins[pin]]
            self.support[current] = support
            stack.pop()
        return self.values[net]


def source_pattern(name):
    """Random values of one register output or port, the same in both
    netlists, a round at each bias of BIASES."""
    generator = random.Random(hashlib.sha1((SALT + name).encode()).digest())
    pattern = 0
    for index, (operator, count) in enumerate(BIASES):
        word = generator.getrandbits(PATTERN_BITS)
        for _ in range(count - 1):
            other = generator.getrandbits(PATTERN_BITS)
            word = word & other if operator == "and" else word | other
        pattern |= word << (index * PATTERN_BITS)
    return pattern


def rare(pattern):
    ones = bin(pattern).count("1")
    return min(ones, PATTERN_BITS * len(BIASES) - ones) < MIN_MINORITY


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def endpoints(netlist):
    """Inputs of registers, clock gates and macros by the RTL name of their
    instance, and output ports, each with the net that drives it."""
    points = {}
    for name in netlist.cells:
        if not netlist.is_state(name):
            continue
        for pin, net in netlist.input_pins(name):
            points[(register_name(name), pin)] = net
    for port in netlist.outputs:
        if not port.startswith(SCAN_OUTPUT):
            points[("port", port)] = port
    return points


def tcl(value):
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if re.fullmatch(r"[\w.:/-]+", text):
        return text
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the base's routed database")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, for pin directions")
    parser.add_argument("--liberty", required=True, help="cell Liberty, for cell functions")
    parser.add_argument("--out", required=True, help="Tcl file of the edit")
    parser.add_argument("--points", help="netlist plan of the ECO, whose registers the edit must match")
    parser.add_argument("--salt", default="", help="salt of the random values")
    parser.add_argument("--check", action="store_true",
                        help="fail unless the two netlists already match, as after the ECO")
    args = parser.parse_args()

    global SALT
    SALT = args.salt
    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    patched = Netlist(args.patched, directions)
    routed = Netlist(args.routed, directions)
    patched.simulate(functions)
    routed.simulate(functions)

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------

    patched_registers = patched.registers()
    routed_registers = routed.registers()
    added = sorted(set(patched_registers) - set(routed_registers))
    removed = sorted(set(routed_registers) - set(patched_registers))
    for key in sorted(set(patched_registers) & set(routed_registers)):
        old = function(routed.cells[routed_registers[key]][0])
        new = function(patched.cells[patched_registers[key]][0])
        if old != new and old != "sky130_fd_sc_hd__s" + new[len("sky130_fd_sc_hd__"):]:
            raise EcoError(f"register {key} changes from {old} to {new}")
    for key in added:
        if not SEQUENTIAL.match(patched.cells[patched_registers[key]][0]):
            raise EcoError(f"new cell {key} is a macro, which the ECO cannot place")

    # ------------------------------------------------------------------------
    # Changed inputs
    # ------------------------------------------------------------------------

    one_sided = 0
    for key in added:
        one_sided |= sum(source_bit(f"state {key} {pin}") for pin, net in patched.cells[patched_registers[key]][1].items()
                         if patched.direction(patched.cells[patched_registers[key]][0], pin) == "OUTPUT")
    for key in removed:
        one_sided |= sum(source_bit(f"state {key} {pin}") for pin, net in routed.cells[routed_registers[key]][1].items()
                         if routed.direction(routed.cells[routed_registers[key]][0], pin) == "OUTPUT")

    patched_points = endpoints(patched)
    routed_points = endpoints(routed)
    changed = []
    unsure = 0
    for point, net in sorted(patched_points.items()):
        if point[0] in added:
            continue
        if point not in routed_points:
            raise EcoError(f"{point[0]}/{point[1]} is new on a register that the base has")
        new_value = patched.values.get(net, 0)
        old_value = routed.values.get(routed_points[point], 0)
        # A rare state that only a new or removed register reaches can hide
        # a change from the values, but not from the support
        exclusive = (patched.support.get(net, 0) ^ routed.support.get(routed_points[point], 0)) & one_sided
        if new_value == old_value and not exclusive:
            unsure += rare(new_value) and point[1] not in CLOCK_PINS
            continue
        if point[1] in CLOCK_PINS:
            raise EcoError(f"clock input {point[0]}/{point[1]} changes, and the clock tree is frozen")
        changed.append(point)
    for point in routed_points:
        if point[0] not in removed and point not in patched_points and point[1] not in ("SCD", "SCE"):
            raise EcoError(f"{point[0]}/{point[1]} of the base has no counterpart in the patched netlist")

    # ------------------------------------------------------------------------
    # Nets of the routed netlist to build on
    # ------------------------------------------------------------------------

    # A base net stands for a patched one only with the same values and the
    # same support. Two functions can agree on every random value and still
    # differ in a rare state, which then involves a source that one of them
    # lacks, such as a new or removed register.
    clock_values = {routed.values[port] for port in routed.inputs if "clk" in port}
    reusable = {}
    for net, (name, pin) in routed.driver.items():
        value = routed.values.get(net, 0)
        if routed.is_state(name) or rare(value) or value in clock_values:
            continue
        # Logic gates are preferred over the repeaters behind them
        key = (value, routed.support.get(net, 0))
        held = reusable.get(key)
        if held is None or (REPEATER.search(routed.cells[routed.driver[held][0]][0])
                            and not REPEATER.search(routed.cells[name][0])):
            reusable[key] = net

    # ------------------------------------------------------------------------
    # Cones to copy
    # ------------------------------------------------------------------------

    gates = {}

    def reference(net):
        value = (patched.values.get(net, 0), patched.support.get(net, 0))
        if net in patched.inputs:
            if net in HELD_PORTS:
                return ["port", net]
            return ["net", reusable[value]] if value in reusable else ["port", net]
        if net not in patched.driver:
            return ["tie", "0"]
        name, pin = patched.driver[net]
        master = patched.cells[name][0]
        if master == TIE:
            return ["tie", "1" if pin == "HI" else "0"]
        if patched.is_state(name):
            key = register_name(name)
            return ["new_register" if key in added else "register", key, pin]
        if value in reusable:
            return ["net", reusable[value]]
        if net not in gates:
            gates[net] = [len(gates), master, pin, []]
            gates[net][3] = [[in_pin, reference(in_net)] for in_pin, in_net in patched.input_pins(name)]
        return ["new", gates[net][0]]

    sys.setrecursionlimit(100000)
    rewire = []
    for register, pin in changed:
        source = reference(patched_points[(register, pin)])
        if register == "port":
            rewire.append(["port", pin, source])
        else:
            rewire.append([routed_registers[register], pin, source])

    new_registers = []
    for key in added:
        name = patched_registers[key]
        master, pins = patched.cells[name]
        connections = []
        clock = None
        for pin, net in patched.input_pins(name):
            if pin in CLOCK_PINS:
                clock = clock_root(patched, net)
            else:
                connections.append([pin, reference(net)])
        if clock is None:
            raise EcoError(f"new register {key} has no clock")
        new_registers.append([name, master, clock, connections])

    ordered = sorted(gates.values(), key=lambda gate: gate[0])
    mismatches = check_plan(args.points, routed, routed_registers, added, removed, changed) if args.points else []

    with open(args.out, "w") as out:
        out.write(f"# Edit of the routed netlist towards {args.patched}, written by eco_cones.py\n")
        out.write("set eco_gates {\n")
        for gate in ordered:
            out.write("  " + tcl(gate) + "\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for entry in new_registers:
            out.write("  " + tcl(entry) + "\n")
        out.write("}\n")
        out.write("set eco_rewire {\n")
        for entry in rewire:
            out.write("  " + tcl(entry) + "\n")
        out.write("}\n")
        out.write("set eco_removed " + tcl([routed_registers[key] for key in removed]) + "\n")

    print(f"eco_cones: {len(added)} registers added, {len(removed)} removed, "
          f"{len(changed)} inputs changed, {len(gates)} gates to copy")
    print(f"eco_cones: {unsure} unchanged inputs with rare patterns, left to the equivalence check")
    print(f"eco_cones: {len(routed.spares)} spare cells of {args.routed} left out")
    for register, pin in changed:
        print(f"eco_cones: changed {register}/{pin}")
    for key in added:
        print(f"eco_cones: added {key}")
    for key in removed:
        print(f"eco_cones: removed {key}")
    for message in mismatches:
        print(f"eco_cones: FAIL plan: {message}")
    if args.points:
        print(f"eco_cones: {'FAIL' if mismatches else 'PASS'}, plan of {args.points}, {len(mismatches)} mismatches")
        if mismatches:
            return 1
    if args.check:
        differences = len(added) + len(removed) + len(changed)
        print(f"eco_cones: {'FAIL' if differences else 'PASS'}, {differences} differences")
        return 1 if differences else 0
    return 0


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

def read_points(path):
    """Lists of the netlist plan, each name[a:b] taken as bits a to b."""
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    lists = {}
    for name, body in re.findall(r"set\s+(\w+)\s+\{(.*?)\}\s*$", text, flags=re.S | re.M):
        lists[name] = body.split()
    for name, value in re.findall(r"set\s+(\w+)\s+([^{\s]\S*)", text):
        lists[name] = [value]
    return lists


def expand(token):
    found = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", token)
    if not found:
        return [token]
    stem, first, last = found.group(1), int(found.group(2)), int(found.group(3))
    return [f"{stem}[{bit}]" for bit in range(first, last + 1)]


def check_plan(path, routed, routed_registers, added, removed, changed):
    """The registers that the edit adds, removes and changes against the
    plan: the same new and removed flops, a changed D pin at every register
    that the plan drives, and no changed input that the plan's cut points,
    removals and masks cannot reach in the base netlist."""
    lists = read_points(path)
    for name in ("eco_instance", "eco_d_cuts", "eco_q_cuts", "eco_new_flops", "eco_removed_flops", "eco_masked"):
        if name not in lists:
            raise EcoError(f"{path} has no list {name}")
    instance = lists["eco_instance"][0]
    mismatches = []

    planned_new = {f"{instance}.{bit}" for token in lists["eco_new_flops"] for bit in expand(token)}
    planned_removed = {bit for token in lists["eco_removed_flops"] for bit in expand(token)}
    for key in sorted(set(added) - planned_new):
        mismatches.append(f"register {key} added, not in the plan")
    for key in sorted(planned_new - set(added)):
        mismatches.append(f"planned register {key} not added")
    for key in sorted(set(removed) - planned_removed):
        mismatches.append(f"register {key} removed, not in the plan")
    for key in sorted(planned_removed - set(removed)):
        mismatches.append(f"planned removal of {key} not made")

    driven = {bit for token in lists["eco_d_cuts"] for bit in expand(token)}
    changed_points = set(changed)
    for key in sorted(driven):
        if key not in routed_registers:
            mismatches.append(f"planned register {key} is not in the base")
        elif (key, "D") not in changed_points:
            mismatches.append(f"planned D pin of {key} unchanged")

    # Inputs that the taken-over Q nets, the removed flops and the masked
    # registers reach through logic of the base
    sources = [bit for token in lists["eco_q_cuts"] for bit in expand(token)]
    sources += sorted(planned_removed) + [bit for token in lists["eco_masked"] for bit in expand(token)]
    pending = []
    for key in sources:
        if key not in routed_registers:
            mismatches.append(f"planned register {key} is not in the base")
            continue
        master, pins = routed.cells[routed_registers[key]]
        pending += [net for pin, net in pins.items() if routed.direction(master, pin) == "OUTPUT"]
    reached = set()
    seen = set(pending)
    while pending:
        net = pending.pop()
        if net in routed.outputs:
            reached.add(("port", net))
        for name, pin in routed.loads.get(net, []):
            if routed.is_state(name):
                if pin not in ("SCD", "SCE"):
                    reached.add((register_name(name), pin))
                continue
            master, pins = routed.cells[name]
            for out_pin, out_net in pins.items():
                if routed.direction(master, out_pin) == "OUTPUT" and out_net not in seen:
                    seen.add(out_net)
                    pending.append(out_net)
    for key, pin in sorted(changed_points):
        if key not in driven and (key, pin) not in reached:
            mismatches.append(f"{key}/{pin} changes, and no cut point of the plan reaches it")
    return mismatches


def clock_root(netlist, net):
    """The clock port or clock gate behind a register's clock net."""
    for _ in range(64):
        if net in netlist.inputs:
            return ["port", net]
        if net not in netlist.driver:
            break
        name, pin = netlist.driver[net]
        if SEQUENTIAL.match(netlist.cells[name][0]):
            return ["gate", name]
        pins = dict(netlist.input_pins(name))
        if "A" not in pins:
            break
        net = pins["A"]
    raise EcoError(f"no clock root behind {net}")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except EcoError as error:
        sys.exit(f"eco_cones: {error}")
