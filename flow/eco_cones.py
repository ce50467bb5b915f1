#!/usr/bin/env python3
"""Functional patch of a routed block from two synthesized netlists.

ABC restructures the whole netlist after any change of the RTL, so gate and net
names, and much of the structure, differ between the old and new netlists. The
changed registers are therefore found on the netlists before ABC, where a change
stays local: an endpoint whose fan-in differs in structure there is changed. The
patch is then taken from the mapped new netlist. Each net of a changed
endpoint's fan-in cone is matched by simulation against the nets of the mapped
old netlist, which the routed database still holds by driver name, and the
cone is copied down to the nets that match. Simulation matches are not proofs;
the sign-off equivalence check proves the patched layout against the new
netlist.
"""

import argparse
import hashlib
import random
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SYMMETRIC = re.compile(r"^(sg13g2_(n?and|n?or|xn?or)\d|\$_(N?AND|N?OR|XN?OR)_)$")
SEQUENTIAL = re.compile(r"^(sg13g2_(s?dfr|dll|slgcp|lgcp)|\$_.*(DFF|DLATCH|SR_))")
CONSTANT = re.compile(r"^\d*'[bh]?([01])$")
PATTERNS = 8192
RARE = 64


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def family(master):
    return re.sub(r"_\d+$", "", master) if master.startswith("sg13g2_") else master


def clean(net):
    net = net.strip()
    return net[1:].strip() if net.startswith("\\") else net


def split_bits(expression):
    expression = expression.strip()
    if not expression.startswith("{"):
        return [expression]
    return [part for part in (bit.strip() for bit in re.findall(r"\\\S+\s|[^,\s{}][^,{}]*", expression[1:-1] + " ")) if part]


def cell_function(kind, inputs, ones):
    """output of a standard cell on bit-parallel patterns"""
    get = inputs.get
    invert = lambda value: ones ^ value
    table = {
        "sg13g2_inv": lambda: invert(get("A")),
        "sg13g2_buf": lambda: get("A"),
        "sg13g2_and2": lambda: get("A") & get("B"),
        "sg13g2_and3": lambda: get("A") & get("B") & get("C"),
        "sg13g2_and4": lambda: get("A") & get("B") & get("C") & get("D"),
        "sg13g2_or2": lambda: get("A") | get("B"),
        "sg13g2_or3": lambda: get("A") | get("B") | get("C"),
        "sg13g2_or4": lambda: get("A") | get("B") | get("C") | get("D"),
        "sg13g2_nand2": lambda: invert(get("A") & get("B")),
        "sg13g2_nand3": lambda: invert(get("A") & get("B") & get("C")),
        "sg13g2_nand4": lambda: invert(get("A") & get("B") & get("C") & get("D")),
        "sg13g2_nor2": lambda: invert(get("A") | get("B")),
        "sg13g2_nor3": lambda: invert(get("A") | get("B") | get("C")),
        "sg13g2_nor4": lambda: invert(get("A") | get("B") | get("C") | get("D")),
        "sg13g2_nand2b": lambda: invert(invert(get("A_N")) & get("B")),
        "sg13g2_nand3b": lambda: invert(invert(get("A_N")) & get("B") & get("C")),
        "sg13g2_nor2b": lambda: invert(get("A") | invert(get("B_N"))),
        "sg13g2_xor2": lambda: get("A") ^ get("B"),
        "sg13g2_xnor2": lambda: invert(get("A") ^ get("B")),
        "sg13g2_mux2": lambda: (get("A1") & get("S")) | (get("A0") & invert(get("S"))),
        "sg13g2_a21o": lambda: (get("A1") & get("A2")) | get("B1"),
        "sg13g2_a21oi": lambda: invert((get("A1") & get("A2")) | get("B1")),
        "sg13g2_o21ai": lambda: invert((get("A1") | get("A2")) & get("B1")),
        "sg13g2_a22oi": lambda: invert((get("A1") & get("A2")) | (get("B1") & get("B2"))),
        "sg13g2_a221oi": lambda: invert((get("A1") & get("A2")) | (get("B1") & get("B2")) | get("C1")),
    }
    if kind not in table:
        fail(f"no function for {kind}")
    return table[kind]()


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.driver = {}
        self.inputs = []
        self.outputs = []
        text = Path(path).read_text()
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = clean(name)
                bits = [name]
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(low, high + 1)]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        for master, name, body in re.findall(r"^\s*(\\\$_\w+|sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);\s*$", text, re.M | re.S):
            master = clean(master)
            name = clean(name)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^)]*)\)", body):
                bits = [clean(bit) for bit in split_bits(expression)]
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.add(name, master, pins)
        for index, (target, source) in enumerate(re.findall(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", text, re.M)):
            self.add(f"assign {index}", "$_BUF_", {"A": clean(source), "Y": clean(target)})
        if not self.cells:
            fail(f"{path}: no cell read")
        self.hashes = {}
        self.values = {}

    def add(self, name, master, pins):
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if self.is_output(master, pin):
                if net in self.driver:
                    fail(f"{self.path}: net {net} has two drivers")
                self.driver[net] = (name, pin)

    @staticmethod
    def is_output(master, pin):
        base = pin.split("[")[0]
        if master.startswith("RM_"):
            return base == "A_DOUT"
        return base in OUTPUT_PINS

    def is_source(self, name):
        master = self.cells[name][0]
        return master.startswith("RM_") or bool(SEQUENTIAL.match(master)) or "tie" in master

    def inputs_of(self, name):
        return {pin: net for pin, net in self.cells[name][1].items() if not self.is_output(self.cells[name][0], pin)}

    def structure(self, net):
        """structural hash, with registers, ports, macros and constants as leaves"""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.hashes:
                stack.pop()
                continue
            constant = CONSTANT.match(top)
            if constant:
                self.hashes[top] = f"const {constant.group(1)}"
            elif top in self.driver:
                name, pin = self.driver[top]
                master = self.cells[name][0]
                if self.is_source(name):
                    self.hashes[top] = f"state {name} {pin}" if "tie" not in master else f"const {int('tiehi' in master)}"
                else:
                    pending = [input_net for input_net in self.inputs_of(name).values() if input_net not in self.hashes]
                    if pending:
                        if len(stack) > 500000:
                            fail(f"{self.path}: combinational loop near {top}")
                        stack.extend(pending)
                        continue
                    kind = family(master)
                    inputs = sorted((pin_name, self.hashes[input_net]) for pin_name, input_net in self.inputs_of(name).items())
                    if kind in ("sg13g2_buf", "$_BUF_"):
                        self.hashes[top] = inputs[0][1]
                    else:
                        if SYMMETRIC.match(kind):
                            inputs = [("*", digest) for digest in sorted(digest for _, digest in inputs)]
                        text = kind + ":" + ",".join(f"{pin_name}={digest}" for pin_name, digest in inputs)
                        self.hashes[top] = hashlib.sha1(text.encode()).hexdigest()
            elif top in self.inputs:
                self.hashes[top] = f"port {top}"
            else:
                self.hashes[top] = f"undriven {top}"
            stack.pop()
        return self.hashes[net]

    def simulate(self, source_value):
        """bit-parallel values of every net, with sources given by name"""
        ones = (1 << PATTERNS) - 1
        stack = list(self.driver) + self.inputs
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            constant = CONSTANT.match(top)
            if constant:
                self.values[top] = ones if constant.group(1) == "1" else 0
            elif top in self.driver:
                name, pin = self.driver[top]
                master = self.cells[name][0]
                if "tie" in master:
                    self.values[top] = ones if "tiehi" in master else 0
                elif self.is_source(name):
                    self.values[top] = source_value(f"state {name} {pin}")
                else:
                    pending = [input_net for input_net in self.inputs_of(name).values() if input_net not in self.values]
                    if pending:
                        stack.extend(pending)
                        continue
                    inputs = {pin_name: self.values[input_net] for pin_name, input_net in self.inputs_of(name).items()}
                    self.values[top] = cell_function(family(master), inputs, ones)
            elif top in self.inputs:
                self.values[top] = source_value(f"port {top}")
            else:
                self.values[top] = 0
            stack.pop()


def source_patterns(key):
    """random values of a source, the same in both netlists, with a bias that changes along the patterns"""
    generator = random.Random(key)
    chunk = PATTERNS // 8
    value = 0
    for index in range(8):
        words = [generator.getrandbits(chunk) for _ in range(3)]
        part = [words[0], words[0], words[0] & words[1], words[0] | words[1],
                words[0] & words[1] & words[2], words[0] | words[1] | words[2], words[0], words[1]][index]
        value |= part << (index * chunk)
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-generic", required=True)
    parser.add_argument("--new-generic", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--patch", required=True, help="Tcl file that the patch stage sources")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # changed endpoints, by structure before ABC
    old_generic = Netlist(args.old_generic)
    new_generic = Netlist(args.new_generic)
    changed_cells = set()
    changed_ports = set()
    for name, (master, pins) in new_generic.cells.items():
        if not new_generic.is_source(name) or "tie" in master:
            continue
        if name not in old_generic.cells or family(old_generic.cells[name][0]) != family(master):
            changed_cells.add(name)
            continue
        old_pins = old_generic.inputs_of(name)
        for pin, net in new_generic.inputs_of(name).items():
            if pin not in old_pins or new_generic.structure(net) != old_generic.structure(old_pins[pin]):
                changed_cells.add(name)
    for port in new_generic.outputs:
        if port not in old_generic.outputs or new_generic.structure(port) != old_generic.structure(port):
            changed_ports.add(port)

    # the mapped netlists by simulation
    old = Netlist(args.old)
    new = Netlist(args.new)
    for name in changed_cells:
        if name not in new.cells:
            fail(f"{name} changed before ABC but is not in {args.new}")
    old.simulate(source_patterns)
    new.simulate(source_patterns)
    ones = (1 << PATTERNS) - 1
    known = {}
    for net, value in old.values.items():
        if net in old.driver or net in old.inputs:
            known.setdefault(value, []).append(net)

    def references(net):
        """the old nets that carry the same values as this new one, as the patch names them"""
        value = new.values[net]
        if value == 0 or value == ones:
            return [["const", "1" if value else "0"]]
        if bin(value).count("1") < RARE or bin(value).count("1") > PATTERNS - RARE:
            return []
        found = []
        for match in known.get(value, []):
            if match in old.inputs:
                found.append(["port", match])
            else:
                name, pin = old.driver[match]
                found.append(["pin", name, pin])
        return found

    endpoints = []
    added = sorted(name for name in changed_cells if name not in old.cells)
    for name in sorted(changed_cells):
        if name in added:
            continue
        old_pins = old.inputs_of(name)
        for pin, net in sorted(new.inputs_of(name).items()):
            if pin == "CLK":
                continue
            if new.values[net] != old.values[old_pins[pin]]:
                endpoints.append((name, pin, net))
    for port in sorted(changed_ports):
        if new.values[port] != old.values[port]:
            endpoints.append(("", port, port))
    if not endpoints and not added:
        fail("no endpoint changed its function")

    # cones of the changed endpoints down to nets that the old netlist has
    gates = {}
    new_nets = {}
    boundary = {}
    stack = [net for _, _, net in endpoints]
    for name in added:
        stack.extend(net for pin, net in new.inputs_of(name).items() if pin != "CLK")
    top_nets = {net for _, _, net in endpoints}
    while stack:
        net = stack.pop()
        if net in new_nets or net in boundary:
            continue
        found = references(net) if net not in top_nets else []
        if found:
            boundary[net] = found
            continue
        if net not in new.driver:
            fail(f"net {net} of a changed cone has no driver and no match")
        name, _ = new.driver[net]
        if new.is_source(name):
            if name not in added:
                found = references(net)
                if not found:
                    fail(f"register output {net} has no match in the old netlist")
                boundary[net] = found
                continue
            new_nets[net] = len(new_nets)
            continue
        new_nets[net] = len(new_nets)
        gates[name] = new.cells[name]
        stack.extend(new.inputs_of(name).values())

    def term(net):
        if net in new_nets:
            return "{{new {%s}}}" % net
        found = boundary.get(net) or references(net)
        if not found:
            fail(f"net {net} has no match in the old netlist")
        return "{" + " ".join("{" + " ".join("{%s}" % part for part in item) + "}" for item in found) + "}"

    def cell_line(name, master):
        pins = new.cells[name][1]
        inputs = " ".join(f"{{{pin} {term(net)}}}" for pin, net in sorted(pins.items()) if pin not in OUTPUT_PINS)
        outputs = " ".join(f"{{{pin} {{{net}}}}}" for pin, net in sorted(pins.items()) if pin in OUTPUT_PINS)
        return f"  {{{{{name}}} {master} {{{inputs}}} {{{outputs}}}}}\n"

    with open(args.patch, "w") as stream:
        stream.write("# generated by flow/eco_cones.py\n")
        stream.write("set patch_registers {\n")
        for name in added:
            stream.write(cell_line(name, new.cells[name][0]))
        stream.write("}\nset patch_gates {\n")
        for name, (master, _) in sorted(gates.items()):
            stream.write(cell_line(name, master))
        stream.write("}\nset patch_endpoints {\n")
        for name, pin, net in endpoints:
            stream.write(f"  {{{{{name}}} {pin} {term(net)}}}\n")
        stream.write("}\n")

    with open(args.report, "w") as stream:
        stream.write(f"netlists before ABC: {args.old_generic} ({len(old_generic.cells)} cells), "
                     f"{args.new_generic} ({len(new_generic.cells)} cells)\n")
        stream.write(f"mapped netlists: {args.old} ({len(old.cells)} cells), {args.new} ({len(new.cells)} cells)\n")
        stream.write(f"changed before ABC: {len(changed_cells)} cells, {len(changed_ports)} output ports\n")
        for name in sorted(changed_cells):
            stream.write(f"  {name}{'  (added)' if name in added else ''}\n")
        stream.write(f"changed endpoints after simulation of {PATTERNS} patterns: {len(endpoints)}\n")
        for name, pin, _ in endpoints:
            stream.write(f"  {name or '(port)'} {pin}\n")
        stream.write(f"added registers: {len(added)}\n")
        stream.write(f"gates to add: {len(gates)}\n")
        for name, (master, _) in sorted(gates.items()):
            stream.write(f"  {name} {master}\n")
        stream.write(f"cone inputs matched to old nets: {len(boundary)}\n")
    print(Path(args.report).read_text())


if __name__ == "__main__":
    main()
