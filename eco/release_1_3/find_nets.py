#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# find_nets.py: nets, spares, clock leaf and scan link for CFG_ERR
# ---------------------------------------------------------------------------
"""Finds in the released top's DEF the objects that the CFG_ERR fix connects.

Each tapped net is found by its function: every net near the register block
is simulated over values of the registers that it depends on, and the net
whose values equal those of the wanted function is taken. The result is a Tcl
file of bindings for the fix and a report of every match.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys

VECTORS = 4096
MASK = (1 << VECTORS) - 1
SEED = 13

REGISTER = "u_registers."
ISLAND_CELLS = ["nand1", "nor1", "nor2", "ao1", "aoi", "oai", "dff1", "inv1", "ao2"]

# register numbers and states of the register block
ADDR_STATUS = 0x01
ADDR_CODE_LEN = 0x02
ADDR_SHIFT = 0x03
STATE_EXECUTE = 1
STATE_TAP_WAIT = 2


def unescape(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------------------
# Cell library
# ---------------------------------------------------------------------------
def read_liberty(paths):
    """Output pin functions and input pins of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = cell_match.group(1)
            following_cell = re.compile(r"\n\s*cell\s*\(").search(text, cell_match.end())
            body = text[cell_match.end(): following_cell.start() if following_cell else len(text)]
            pins = {}
            for pin_match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                following = body[pin_match.end():]
                next_pin = re.search(r"\n\s*pin\s*\(", following)
                block = following[: next_pin.start() if next_pin else len(following)]
                direction = re.search(r"direction\s*:\s*(\w+)", block)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", block)
                pins[pin_match.group(1)] = (direction.group(1) if direction else "",
                                            function.group(1) if function else None)
            cells[name] = pins
    return cells


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)


# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
def read_def(path):
    """Components with master and place, and the pins of every net."""
    components = {}
    nets = {}
    units = 1000.0
    section = None
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED|FIRM|COVER) \( (-?\d+) (-?\d+) \)",
                                 stripped)
                if match:
                    components[unescape(match.group(1))] = (match.group(2), int(match.group(3)) / units,
                                                            int(match.group(4)) / units)
            elif section == "nets":
                if stripped.startswith("- "):
                    current = unescape(stripped.split()[1])
                    text = [stripped]
                elif current is not None:
                    text.append(stripped)
                if current is not None and ("+" in stripped or stripped.endswith(";")):
                    joined = " ".join(text)
                    head = joined.split("+")[0]
                    nets[current] = [(unescape(inst), pin)
                                     for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                    current = None
    return components, nets


class Netlist:
    def __init__(self, components, nets, library):
        self.components = components
        self.library = library
        self.driver = {}
        self.loads = {}
        self.pins_of = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    continue
                master = components[inst][0]
                direction = library.get(master, {}).get(pin, ("", None))[0]
                self.pins_of.setdefault(inst, {})[pin] = net
                if direction == "output":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.components[inst][0]

    def place(self, inst):
        return self.components[inst][1:]

    def is_register(self, inst):
        return self.master(inst).startswith(("SDFH", "DFF", "ASYNC", "DHL", "DLL"))


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
class Simulator:
    """Bit-parallel values of nets, from values of register outputs."""

    def __init__(self, netlist, register_values):
        self.netlist = netlist
        self.register_values = register_values
        self.values = {}
        self.free = random.Random(SEED + 1)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        self.values[net] = None
        driver = self.netlist.driver.get(net)
        if driver is None:
            result = self.free.getrandbits(VECTORS)
        else:
            inst, pin = driver
            master = self.netlist.master(inst)
            if self.netlist.is_register(inst):
                stored = self.register_values.get(inst)
                if stored is None:
                    stored = self.free.getrandbits(VECTORS)
                    self.register_values[inst] = stored
                result = (~stored & MASK) if pin == "QN" else stored
            else:
                function = self.netlist.library.get(master, {}).get(pin, ("", None))[1]
                if function is None:
                    result = self.free.getrandbits(VECTORS)
                elif function.strip() in ("0", "1"):
                    result = MASK if function.strip() == "1" else 0
                else:
                    pins = {}
                    for input_pin, input_net in self.netlist.pins_of[inst].items():
                        if input_pin != pin and self.netlist.library[master].get(input_pin, ("",))[0] == "input":
                            pins[input_pin] = self.value(input_net)
                    if any(v is None for v in pins.values()):
                        result = self.free.getrandbits(VECTORS)
                    else:
                        result = eval(python_expression(function), {}, {"pins": pins}) & MASK
        self.values[net] = result
        return result


def bits(values):
    word = 0
    for index, bit in enumerate(values):
        if bit:
            word |= 1 << index
    return word


def register_name(netlist, stem):
    """The register of the RTL name stem, as synthesis named it."""
    found = [inst for inst in netlist.components if inst.startswith(stem + "$") and netlist.is_register(inst)]
    if len(found) != 1:
        sys.exit(f"find_nets: {len(found)} registers for {stem}")
    return found[0]


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    components, nets = read_def(args.def_path)
    netlist = Netlist(components, nets, library)
    report = []

    # Register values of the test vectors
    # Addresses and write data are drawn mostly from the values that the wanted functions decide on.
    rng = random.Random(SEED)
    vectors = []
    for _ in range(VECTORS):
        vectors.append({
            "addr": rng.choice([rng.randrange(16), rng.randrange(256)]),
            "wdata": rng.choice([rng.randrange(256), rng.choice([0, 4, 12, 16, 17, 18, 19, 124, 128, 132, 255]),
                                 rng.randrange(16)]) | (rng.getrandbits(24) << 8),
            "state": rng.randrange(4),
            "write": rng.randrange(2),
            "tap_done": rng.randrange(2),
            "reset": rng.choice([0, 0, 0, 1]),
        })

    registers = {}
    for bit in range(8):
        registers[register_name(netlist, f"{REGISTER}command_addr[{bit}]")] = bits(v["addr"] >> bit & 1 for v in vectors)
    for bit in range(32):
        registers[register_name(netlist, f"{REGISTER}command_wdata[{bit}]")] = bits(v["wdata"] >> bit & 1 for v in vectors)
    for bit in range(2):
        registers[register_name(netlist, f"{REGISTER}state[{bit}]")] = bits(v["state"] >> bit & 1 for v in vectors)
    registers[register_name(netlist, f"{REGISTER}command_write")] = bits(v["write"] for v in vectors)
    registers[register_name(netlist, "u_tap_store.tap_done")] = bits(v["tap_done"] for v in vectors)
    reset_register = register_name(netlist, "u_core_reset.pipe2_n")
    registers[reset_register] = bits(not v["reset"] for v in vectors)

    # Wanted functions
    def write_strobe(v):
        return v["state"] == STATE_EXECUTE and v["write"]

    def tap_step(v):
        return v["state"] == STATE_TAP_WAIT and v["tap_done"]

    def code_len_legal(v):
        return v["wdata"] & 3 == 0 and 16 <= v["wdata"] & 0xFF <= 128

    def shift_legal(v):
        return v["wdata"] & 0xF <= 10

    wanted = {
        "write_strobe": write_strobe,
        "addr_status": lambda v: v["addr"] == ADDR_STATUS,
        "addr_code_len": lambda v: v["addr"] == ADDR_CODE_LEN,
        "addr_shift": lambda v: v["addr"] == ADDR_SHIFT,
        "code_len_kept": lambda v: not (v["reset"] or (v["addr"] == ADDR_CODE_LEN and not tap_step(v)
                                                          and code_len_legal(v))),
        "shift_kept": lambda v: not (v["reset"] or (v["addr"] == ADDR_SHIFT and not tap_step(v)
                                                       and shift_legal(v))),
        "wdata_5_n": lambda v: not v["wdata"] >> 5 & 1,
        "rst": lambda v: v["reset"],
    }
    targets = {name: bits(function(v) for v in vectors) for name, function in wanted.items()}
    for name, word in targets.items():
        ones = bin(word).count("1")
        if ones == 0 or ones == VECTORS:
            sys.exit(f"find_nets: the vectors leave {name} constant")

    # Candidate nets: within six cells of the registers' outputs
    candidates = set()
    frontier = set()
    for inst in registers:
        frontier.update(net for pin, net in netlist.pins_of[inst].items() if pin in ("QN", "Q"))
    for _ in range(7):
        candidates |= frontier
        following = set()
        for net in frontier:
            for inst, _pin in netlist.loads.get(net, []):
                if netlist.is_register(inst) or inst.startswith("spare_"):
                    continue
                for pin, out in netlist.pins_of.get(inst, {}).items():
                    if netlist.library.get(netlist.master(inst), {}).get(pin, ("",))[0] == "output":
                        following.add(out)
        frontier = following - candidates

    simulator = Simulator(netlist, dict(registers))
    matches = {}
    for name, word in targets.items():
        matches[name] = [net for net in sorted(candidates) if simulator.value(net) == word]
        if not matches[name]:
            sys.exit(f"find_nets: no net carries {name}")

    # Read multiplexer bit 5
    held = register_name(netlist, f"{REGISTER}held_rdata[5]")
    read_5_before = netlist.pins_of[held]["D"]

    # Island nearest the logic that the fix joins
    # The anchor is the mean place of the read register and, for each function, of the driver nearest the
    # register block's centre.
    block_cells = [inst for inst in components if inst.startswith(REGISTER)]
    centre_x = sum(netlist.place(inst)[0] for inst in block_cells) / len(block_cells)
    centre_y = sum(netlist.place(inst)[1] for inst in block_cells) / len(block_cells)

    def distance_to(net, x, y):
        px, py = netlist.place(netlist.driver[net][0])
        return abs(px - x) + abs(py - y)

    anchors = [netlist.place(held)]
    for name in targets:
        nearest = min(matches[name], key=lambda net: (distance_to(net, centre_x, centre_y), net))
        anchors.append(netlist.place(netlist.driver[nearest][0]))
    anchor_x = sum(x for x, _ in anchors) / len(anchors)
    anchor_y = sum(y for _, y in anchors) / len(anchors)
    islands = sorted({inst.split("_")[1] for inst in components if re.match(r"spare_x\d+y\d+_dff1$", inst)})

    def island_distance(island):
        x, y = netlist.place(f"spare_{island}_dff1")
        return abs(x - anchor_x) + abs(y - anchor_y)

    island = min(islands, key=island_distance)
    island_x, island_y = netlist.place(f"spare_{island}_dff1")
    for kind in ISLAND_CELLS:
        name = f"spare_{island}_{kind}"
        if name not in components:
            sys.exit(f"find_nets: {name} is missing")
        for pin, net in netlist.pins_of.get(name, {}).items():
            if library[netlist.master(name)][pin][0] == "input" and not net.startswith(f"spare_{island}_"):
                sys.exit(f"find_nets: {name}/{pin} is already in use on {net}")
    report.append(f"register block centre ({centre_x:.2f}, {centre_y:.2f}) um, {len(block_cells)} cells; "
                  f"anchor of the fix ({anchor_x:.2f}, {anchor_y:.2f}) um")
    report.append(f"island spare_{island} at ({island_x:.2f}, {island_y:.2f}) um, "
                  f"{island_distance(island):.2f} um from the anchor")

    # Taps nearest the island
    bindings = {}
    for name in targets:
        ranked = sorted(matches[name], key=lambda net: (distance_to(net, island_x, island_y),
                                                        len(netlist.loads.get(net, [])), net))
        bindings[name] = ranked[0]
        for net in ranked:
            inst = netlist.driver[net][0]
            report.append(f"{name:16s} {net:24s} {netlist.master(inst):22s} {inst:40s} "
                          f"{distance_to(net, island_x, island_y):7.2f} um  fanout {len(netlist.loads.get(net, []))}"
                          f"{'  taken' if net == ranked[0] else ''}")
    bindings["read_5_before"] = read_5_before
    report.append(f"read_5_before    {read_5_before:24s} D of {held}")

    # Settings clock leaf nearest the island
    gate = f"{REGISTER}u_settings_gate.u_icg"
    gate_pins = netlist.pins_of.get(gate)
    if gate_pins is None or "GCLK" not in gate_pins:
        sys.exit(f"find_nets: {gate} has no gated clock")
    leaves = []
    pending = [gate_pins["GCLK"]]
    while pending:
        net = pending.pop()
        sinks = netlist.loads.get(net, [])
        registers_on = [inst for inst, pin in sinks if pin == "CLK" and netlist.is_register(inst)]
        if registers_on:
            leaves.append((net, registers_on))
        for inst, pin in sinks:
            if netlist.master(inst).startswith(("BUF", "CKINV", "INV")):
                pending.append(netlist.pins_of[inst]["Y"])

    def leaf_distance(leaf):
        points = [netlist.place(inst) for inst in leaf[1]]
        return sum(abs(x - island_x) + abs(y - island_y) for x, y in points) / len(points)

    leaves.sort(key=leaf_distance)
    clock_leaf, leaf_registers = leaves[0]
    report.append(f"clock leaf       {clock_leaf:24s} {len(leaf_registers)} registers, mean distance "
                  f"{leaf_distance(leaves[0]):.2f} um, of {len(leaves)} leaves of {gate}")

    # Scan link between two registers of that leaf
    links = []
    for inst in leaf_registers:
        scan_in = netlist.pins_of[inst].get("SI")
        source = netlist.driver.get(scan_in)
        if source and source[1] == "QN" and source[0] in leaf_registers:
            links.append((source[0], inst))
    if not links:
        sys.exit(f"find_nets: no scan link joins two registers of {clock_leaf}")

    def link_distance(link):
        return sum(abs(netlist.place(inst)[0] - island_x) + abs(netlist.place(inst)[1] - island_y) for inst in link)

    links.sort(key=link_distance)
    scan_from, scan_to = links[0]
    report.append(f"scan link        {scan_from} -> {scan_to}, {link_distance(links[0]):.2f} um to the island")

    # Bindings
    digest = hashlib.sha256(open(args.def_path, "rb").read()).hexdigest()
    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco/find_nets.py from the start DEF, sha256 " + digest + "\n")
        out.write(f"set fix_island spare_{island}\n")
        for name in list(wanted) + ["read_5_before"]:
            out.write(f"set fix_net({name}) {{{bindings[name]}}}\n")
        out.write(f"set fix_read_register {{{held}}}\n")
        out.write(f"set fix_clock_leaf {{{clock_leaf}}}\n")
        out.write(f"set fix_scan_from {{{scan_from}}}\n")
        out.write(f"set fix_scan_to {{{scan_to}}}\n")
        out.write(f"set fix_scan_enable {{{netlist.pins_of[scan_to]['SE']}}}\n")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
