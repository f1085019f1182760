#!/usr/bin/env python3
# ============================================================================
# reset_race.py : a late asynchronous clear at each load, for a formal model
# ============================================================================
"""Give every register a view of its own of the registers that a reset
clears asynchronously, in a flattened Yosys JSON netlist.

A register that a named reset clears asynchronously (a target) reaches the
registers that read it over paths of different delay. A reset that falls
just before a clock edge can therefore reach some of those registers before
the edge and others after it. Each register bit on the same clock without
that reset (a victim) gets its own view of every target in its input cone,
and its own copy of the logic between them. In each proof step, and for each victim
and target on their own, a free input chooses whether the view is the
target's value or its value one step before, as if the change had not yet
reached that victim. Within one clock domain a target changes between two
edges only when its reset falls, so the choice matters only then. A
register on the other clock takes a target through a synchronizer, whose
delay the proof models on its own, and registers on the proof's own clock
($ff) are left alone.

Not modelled: a glitch inside one victim's cone from two paths of one target.

    reset_race.py IN.json OUT.json RESET_NET [RESET_NET ...]

A reset net is a net name of the top module, such as u_fifo.ddc_reset_n.
"""

import json
import sys

FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff",
         "$aldffe", "$dffsr", "$dffsre"}
TARGETS = {"$adff", "$adffe"}
SOURCES = {"$ff", "$anyseq", "$anyconst", "$allseq", "$allconst", "$initstate"}
NOT_LOGIC = {"$check", "$assert", "$assume", "$cover", "$live", "$fair", "$print", "$scopeinfo"}


def width_param(value):
    return format(value, "032b")


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.next_bit = 1 + max(
            [b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int)]
            + [b for cell in self.cells.values() for bits in cell["connections"].values()
               for b in bits if isinstance(b, int)])
        self.serial = 0
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = name

    def new_bits(self, count):
        bits = list(range(self.next_bit, self.next_bit + count))
        self.next_bit += count
        return bits

    def new_name(self, stem):
        self.serial += 1
        return f"$reset_race${self.serial}${stem}"

    def add(self, name, cell):
        self.cells[name] = cell
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        self.driver[bit] = name


def input_ports(cell):
    return [port for port, direction in cell["port_directions"].items() if direction == "input"]


def split_flop(netlist, name):
    """A multi-bit register as one cell a bit"""
    cell = netlist.cells[name]
    width = int(cell["parameters"]["WIDTH"], 2)
    if width == 1:
        return [name]
    del netlist.cells[name]
    names = []
    for index in range(width):
        part = json.loads(json.dumps(cell))
        part["parameters"]["WIDTH"] = width_param(1)
        for key in ("ARST_VALUE", "SRST_VALUE"):
            if key in part["parameters"]:
                value = part["parameters"][key]
                part["parameters"][key] = value[len(value) - 1 - index]
        for port in ("D", "Q", "AD", "SET", "CLR"):
            if port in part["connections"]:
                part["connections"][port] = [cell["connections"][port][index]]
        part_name = f"{name}$bit{index}"
        netlist.add(part_name, part)
        names.append(part_name)
    return names


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    source, target_file, resets = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        design = json.load(handle)
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"reset_race.py: {len(tops)} top modules, not 1 (flatten first)")
    netlist = Netlist(tops[0])
    module = netlist.module

    reset_bits = {}
    for reset in resets:
        if reset not in module["netnames"] or len(module["netnames"][reset]["bits"]) != 1:
            sys.exit(f"reset_race.py: no one-bit net {reset}")
        reset_bits[module["netnames"][reset]["bits"][0]] = reset
    for name, cell in netlist.cells.items():
        if cell["type"] in {"$mem", "$mem_v2", "$memwr", "$memwr_v2", "$memrd", "$memrd_v2"}:
            sys.exit(f"reset_race.py: memory cell {name}: run memory_map first")
        if cell["type"].startswith("$_"):
            sys.exit(f"reset_race.py: gate-level cell {name} ({cell['type']}) is not read")

    def target_reset(cell):
        if cell["type"] in TARGETS:
            bit = cell["connections"]["ARST"][0]
            if bit in reset_bits:
                return bit
        return None

    held = {}
    victims = []
    for name in sorted(netlist.cells):
        if netlist.cells[name]["type"] in FLOPS:
            victims.extend(split_flop(netlist, name))

    report = []
    for victim in victims:
        cell = netlist.cells[victim]
        own_reset = cell["connections"]["ARST"][0] if cell["type"] in TARGETS else None
        traced = [p for p in input_ports(cell) if p not in ("CLK", "ARST")]

        # Input cone up to registers, inputs and sources
        logic = set()
        targets = set()
        stack = [b for p in traced for b in cell["connections"][p] if isinstance(b, int)]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            driver = netlist.driver.get(bit)
            if driver is None:
                continue
            dcell = netlist.cells[driver]
            reset = target_reset(dcell)
            if reset is not None:
                if reset != own_reset and dcell["connections"]["CLK"] == cell["connections"]["CLK"]:
                    targets.add(driver)
                continue
            if dcell["type"] in FLOPS or dcell["type"] in SOURCES or dcell["type"] in NOT_LOGIC:
                continue
            if driver not in logic:
                logic.add(driver)
                for port in input_ports(dcell):
                    stack.extend(b for b in dcell["connections"][port] if isinstance(b, int))
        if not targets:
            continue

        # A view of each target: its value, or its value one step before
        remap = {}
        for target in sorted(targets):
            tcell = netlist.cells[target]
            if target not in held:
                q = netlist.new_bits(1)
                netlist.add(netlist.new_name("held"), {
                    "hide_name": 1, "type": "$ff", "parameters": {"WIDTH": width_param(1)},
                    "attributes": {}, "port_directions": {"D": "input", "Q": "output"},
                    "connections": {"D": tcell["connections"]["Q"], "Q": q}})
                module["netnames"][f"reset_race.held.{target}"] = {
                    "hide_name": 0, "bits": q, "attributes": {"init": tcell["parameters"]["ARST_VALUE"]}}
                held[target] = q[0]
            late = netlist.new_bits(1)
            netlist.add(netlist.new_name("late"), {
                "hide_name": 1, "type": "$anyseq", "parameters": {"WIDTH": width_param(1)},
                "attributes": {}, "port_directions": {"Y": "output"}, "connections": {"Y": late}})
            view = netlist.new_bits(1)
            netlist.add(netlist.new_name("view"), {
                "hide_name": 1, "type": "$mux", "parameters": {"WIDTH": width_param(1)},
                "attributes": {}, "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": tcell["connections"]["Q"], "B": [held[target]], "S": late, "Y": view}})
            name = f"reset_race.{len(report)}.{target}"
            module["netnames"][name] = {"hide_name": 0, "bits": view, "attributes": {}}
            module["netnames"][name + ".late"] = {"hide_name": 0, "bits": late, "attributes": {}}
            remap[tcell["connections"]["Q"][0]] = view[0]

        # A copy of the logic on a path from a target
        changed = True
        tainted = set()
        while changed:
            changed = False
            for name in logic - tainted:
                lcell = netlist.cells[name]
                inputs = [b for p in input_ports(lcell) for b in lcell["connections"][p]]
                if any(b in remap or netlist.driver.get(b) in tainted for b in inputs if isinstance(b, int)):
                    tainted.add(name)
                    changed = True
        copies = {}
        for name in sorted(tainted):
            lcell = netlist.cells[name]
            copy = json.loads(json.dumps(lcell))
            for port, direction in lcell["port_directions"].items():
                if direction == "output":
                    copy["connections"][port] = netlist.new_bits(len(lcell["connections"][port]))
                    for old, new in zip(lcell["connections"][port], copy["connections"][port]):
                        if isinstance(old, int):
                            remap[old] = new
            copies[name] = copy
        for name, copy in copies.items():
            for port in input_ports(copy):
                copy["connections"][port] = [remap.get(b, b) for b in copy["connections"][port]]
            netlist.add(netlist.new_name("logic"), copy)
        for port in traced:
            cell["connections"][port] = [remap.get(b, b) for b in cell["connections"][port]]
        report.append(f"{victim}: views of {len(targets)} register bits with a reset, {len(tainted)} cells of logic")

    with open(target_file, "w") as handle:
        json.dump(design, handle)
    for line in report:
        print(line)
    print(f"reset_race.py: {len(report)} register bits given their own view of "
          f"{', '.join(resets)}")
    if not report:
        sys.exit("reset_race.py: no register reads one of the resets' registers")


if __name__ == "__main__":
    main()
