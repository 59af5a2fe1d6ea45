#!/usr/bin/env python3
"""Scan shift simulation through every chain of the fit_engine and chinook_acq netlists."""

import argparse
import fnmatch
import math
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
BENCH = ROOT / "tb" / "gate" / "scan_shift_tb.sv"
OWN_CELLS = ROOT / "tb" / "gate" / "cells.v"
BOND_PAD = ROOT / "tb" / "gate" / "bondpad.v"
VERILATOR = "verilator"
YOSYS = "yosys"
THREADS = 4
BUILD_SECONDS = 1800
RUN_SECONDS = 600

# Shift mode at the pins, and the chains from input to output port
CONTROLS = {"test_mode": 1, "scan_en": 1, "rst_n": 1}
LEVELS = {
    "fit_engine": {
        "clock": "clk",
        "controls": CONTROLS,
        "chain_prefix": "scan",
        "chains": [(f"scan_in[{index}]", f"scan_out[{index}]") for index in range(2)],
    },
    "chinook_acq": {
        "clock": "core_clk",
        "controls": CONTROLS,
        "chain_prefix": "chain",
        "chains": [(f"adc_data[{index}]", f"out_data[{index}]") for index in range(8)],
    },
}


# Netlist reading
TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|`[^\n]*"
    r"|\\(?P<escaped>\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<symbol>[()\[\]{},;.:=#])",
    re.S,
)

CONSTANT_NETS = ("1'b0", "1'b1")


class NetlistError(Exception):
    pass


class Token:
    __slots__ = ("kind", "text", "start", "end")

    def __init__(self, kind, text, start, end):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = end


def tokenize(text, source):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{source}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        if kind is not None:
            tokens.append(Token(kind, match.group(kind), match.start(), match.end()))
        position = match.end()
    return tokens


class Instance:
    __slots__ = ("master", "name", "connections", "start", "end", "name_span")

    def __init__(self, master, name, connections, start, end, name_span):
        self.master = master
        self.name = name
        self.connections = connections
        self.start = start
        self.end = end
        self.name_span = name_span


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.wires = set()
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self):
        return {name: self.bits(name) for name in self.ports}


class Parser:
    def __init__(self, text, source):
        self.source = source
        self.text = text
        self.tokens = tokenize(text, source)
        self.index = 0

    def error(self, message):
        token = self.tokens[min(self.index, len(self.tokens) - 1)]
        line = self.text.count("\n", 0, token.start) + 1
        return NetlistError(f"{self.source}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, text=None):
        token = self.peek()
        if token is None:
            raise self.error("unexpected end of file")
        if text is not None and token.text != text:
            raise self.error(f"expected {text!r}, found {token.text!r}")
        self.index += 1
        return token

    def identifier(self):
        token = self.take()
        if token.kind not in ("name", "escaped"):
            raise self.error(f"expected a name, found {token.text!r}")
        return token.text

    def number(self):
        token = self.take()
        if token.kind != "number" or "'" in token.text:
            raise self.error(f"expected an index, found {token.text!r}")
        return int(token.text)

    def modules(self):
        found = {}
        while self.peek() is not None:
            keyword = self.take()
            if keyword.text != "module":
                raise self.error(f"expected module, found {keyword.text!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.identifier())
        if self.peek().text == "(":
            self.take("(")
            while self.peek().text != ")":
                module.ports.append(self.identifier())
                if self.peek().text == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token is None:
                raise self.error(f"module {module.name} has no endmodule")
            if token.text == "endmodule":
                self.take()
                return module
            if token.text in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif token.text == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif token.kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise self.error(f"unexpected {token.text!r} in module {module.name}")

    def declaration(self, module):
        kind = self.take().text
        bit_range = None
        if self.peek().text == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bit_range = (msb, lsb)
        while True:
            name = self.identifier()
            module.wires.add(name)
            if bit_range is not None:
                module.ranges[name] = bit_range
            if kind != "wire":
                module.directions[name] = kind
            if self.peek().text == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        start = self.peek().start
        master = self.identifier()
        if self.peek().text == "#":
            raise self.error(f"parameters on instance of {master} are not expected in a netlist")
        name_token = self.peek()
        name = self.identifier()
        connections = {}
        self.take("(")
        while self.peek().text != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            if self.peek().text == ")":
                connections[pin] = []
            else:
                connections[pin] = self.expression(module)
            self.take(")")
            if self.peek().text == ",":
                self.take(",")
        self.take(")")
        end = self.take(";").end
        module.instances.append(Instance(master, name, connections, start, end, (name_token.start, name_token.end)))

    # Bits of an expression, most significant first
    def expression(self, module):
        token = self.peek()
        if token.text == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek().text == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token.kind == "number":
            return self.constant(self.take().text)
        name = self.identifier()
        if self.peek() is not None and self.peek().text == "[":
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek().text == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(name)

    def constant(self, text):
        if "'" not in text:
            raise self.error(f"unsized constant {text}")
        width, value = text.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        if base != "b" or not width or len(digits) > int(width) or set(digits) - {"0", "1"}:
            raise self.error(f"constant {text} is not a plain binary constant")
        digits = digits.rjust(int(width), "0")
        return [CONSTANT_NETS[int(digit)] for digit in digits]


def read_netlist(path):
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"{path}: no such netlist")
    text = path.read_text()
    return Parser(text, str(path)).modules(), text


# Port directions and widths of library modules, from their headers
LIBRARY_MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
LIBRARY_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+)\s*:\s*(\d+)\]\s*)?([\w\s,]+?)\s*[;,)]", re.M)
ANSI_PORT = re.compile(r"(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[(\d+)\s*:\s*(\d+)\]\s*)?(\w+)")


def read_library_ports(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    found = {}
    for match in LIBRARY_MODULE.finditer(text):
        name, header, body = match.groups()
        module = Module(name)
        if re.search(r"\b(input|output|inout)\b", header):
            declarations = ANSI_PORT.findall(header)
            for kind, msb, lsb, port in declarations:
                module.ports.append(port)
                module.directions[port] = kind
                if msb:
                    module.ranges[port] = (int(msb), int(lsb))
        else:
            module.ports = [port.strip() for port in header.split(",") if port.strip()]
            body = re.sub(r"`ifdef.*", "", body, flags=re.S)
            for kind, msb, lsb, names in LIBRARY_PORT.findall(body):
                for port in names.replace(" ", "").split(","):
                    if port in module.ports:
                        module.directions[port] = kind
                        if msb:
                            module.ranges[port] = (int(msb), int(lsb))
        missing = [port for port in module.ports if port not in module.directions]
        if missing:
            raise NetlistError(f"{path}: module {name} has ports without a direction: {missing}")
        found[name] = module
    return found


# Pad pins that the models declare inout, by the way the signal goes in each pad
PAD_PIN_DIRECTIONS = {
    "sg13g2_IOPadIn": {"pad": "input"},
    "sg13g2_IOPadOut*": {"pad": "output"},
}


def pin_direction(master, pin, library):
    direction = library[master].directions[pin]
    if direction == "inout":
        for pattern, pins in PAD_PIN_DIRECTIONS.items():
            if fnmatch.fnmatchcase(master, pattern) and pin in pins:
                return pins[pin]
    return direction


class Pin:
    __slots__ = ("path", "master", "name", "direction", "net")

    def __init__(self, path, master, name, direction, net):
        self.path = path
        self.master = master
        self.name = name
        self.direction = direction
        self.net = net


class Cell:
    __slots__ = ("path", "master", "pins")

    def __init__(self, path, master):
        self.path = path
        self.master = master
        self.pins = {}


class FlatNetlist:
    """The design with every netlist module opened, as leaf cells on nets."""

    def __init__(self, top, modules, library):
        self.top = modules[top]
        self.parent = {}
        self.cells = {}
        self.top_ports = {}
        for name in self.top.ports:
            for bit in self.top.bits(name):
                self.top_ports[bit] = self.top.directions[name]
        self.open(self.top, "", {}, modules, library)
        self.drivers = {}
        self.loads = {}
        for cell in self.cells.values():
            for pin in cell.pins.values():
                pin.net = self.find(pin.net)
                if pin.direction == "output":
                    self.drivers.setdefault(pin.net, []).append(pin)
                elif pin.direction == "input":
                    self.loads.setdefault(pin.net, []).append(pin)
        self.port_nets = {bit: self.find(bit) for bit in self.top_ports}
        self.net_ports = {}
        for bit, net in self.port_nets.items():
            self.net_ports.setdefault(net, []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if first in CONSTANT_NETS and second in CONSTANT_NETS:
            raise NetlistError("a net is tied both high and low")
        # Constants and top-level names win, so that nets keep readable names
        if second in CONSTANT_NETS or "/" not in second and "/" in first:
            first, second = second, first
        self.parent[second] = first

    def open(self, module, prefix, binding, modules, library):
        def net(bit):
            if bit in CONSTANT_NETS:
                return bit
            return binding.get(bit, prefix + bit)

        for left, right in module.assigns:
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                self.join(net(target), net(source))
        for instance in module.instances:
            path = prefix + instance.name
            if instance.master in modules:
                child = modules[instance.master]
                child_binding = {}
                child_bits = child.port_bits()
                for pin, bits in instance.connections.items():
                    if pin not in child_bits:
                        raise NetlistError(f"{path}: {instance.master} has no port {pin}")
                    if len(bits) != len(child_bits[pin]):
                        raise NetlistError(f"{path}: {pin} has {len(bits)} bits, {instance.master} has {len(child_bits[pin])}")
                    for inner, outer in zip(child_bits[pin], bits):
                        child_binding[inner] = net(outer)
                for pin, bits in child_bits.items():
                    for inner in bits:
                        child_binding.setdefault(inner, f"{path}/{inner}")
                self.open(child, path + "/", child_binding, modules, library)
                continue
            if instance.master not in library:
                raise NetlistError(f"{path}: no model for {instance.master}")
            model = library[instance.master]
            cell = Cell(path, instance.master)
            model_bits = model.port_bits()
            for pin, bits in instance.connections.items():
                if pin not in model_bits:
                    raise NetlistError(f"{path}: {instance.master} has no pin {pin}")
                if not bits:
                    continue
                if len(bits) != len(model_bits[pin]):
                    raise NetlistError(f"{path}: {pin} has {len(bits)} bits, {instance.master} has {len(model_bits[pin])}")
                direction = pin_direction(instance.master, pin, library)
                for pin_bit, bit in zip(model_bits[pin], bits):
                    cell.pins[pin_bit] = Pin(path, instance.master, pin_bit, direction, net(bit))
            self.cells[path] = cell

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) > 1:
            names = ", ".join(f"{pin.path}/{pin.name}" for pin in found)
            raise NetlistError(f"net {net} has several drivers: {names}")
        return found[0] if found else None

    def pin_net(self, cell, pin):
        if pin not in cell.pins:
            raise NetlistError(f"{cell.path}: pin {pin} is not connected")
        return cell.pins[pin].net


# Cells by their part in a chain or a clock tree
def is_scan_flop(master):
    return master.startswith("sg13g2_sdf")


def is_lockup_latch(master):
    return master.startswith("sg13g2_dllrq")


def is_buffer(master):
    return master.startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def is_inverter(master):
    return master.startswith("sg13g2_inv_")


def is_mux(master):
    return master.startswith("sg13g2_mux2_")


def is_clock_gate(master):
    return master in ("sg13g2_slgcp_1", "sg13g2_lgcp_1")


class TraceError(Exception):
    pass


class ShiftMode:
    """Values and paths of a flattened netlist while it shifts."""

    def __init__(self, netlist, controls, clock, outputs):
        self.netlist = netlist
        self.controls = controls
        self.clock = clock
        self.outputs = set(outputs)
        self.values = {}

    # Constant value of a net in shift mode, or None
    def value(self, net, depth=0):
        if net in self.values:
            return self.values[net]
        result = None
        if net in CONSTANT_NETS:
            result = CONSTANT_NETS.index(net)
        elif depth < 64:
            inputs = [port for port in self.ports_on(net) if self.netlist.top_ports[port] == "input"]
            driver = self.netlist.driver(net)
            if inputs:
                result = self.controls.get(inputs[0])
            elif driver is not None:
                result = self.cell_value(self.netlist.cells[driver.path], depth)
        self.values[net] = result
        return result

    def cell_value(self, cell, depth):
        master = cell.master
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            return int(master == "sg13g2_tiehi")
        if master == "sg13g2_IOPadIn":
            return self.value(self.netlist.pin_net(cell, "pad"), depth + 1)
        if is_buffer(master):
            return self.value(self.netlist.pin_net(cell, "A"), depth + 1)
        if is_inverter(master):
            value = self.value(self.netlist.pin_net(cell, "A"), depth + 1)
            return None if value is None else 1 - value
        if is_mux(master):
            select = self.value(self.netlist.pin_net(cell, "S"), depth + 1)
            if select is None:
                return None
            return self.value(self.netlist.pin_net(cell, "A1" if select else "A0"), depth + 1)
        return None

    def ports_on(self, net):
        return self.netlist.net_ports.get(net, [])

    # Chain cells and output ports that a net reaches through buffers, selected muxes and pads
    def successors(self, net, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = [("port", port) for port in self.ports_on(net) if port in self.outputs]
        for pin in self.netlist.loads.get(net, []):
            cell = self.netlist.cells[pin.path]
            master = cell.master
            onward = None
            if is_scan_flop(master) and pin.name == "SCD":
                found.append(("flop", cell))
            elif is_lockup_latch(master) and pin.name == "D":
                found.append(("latch", cell))
            elif is_buffer(master) and pin.name == "A":
                onward = "X"
            elif master == "sg13g2_IOPadIn" and pin.name == "pad":
                onward = "p2c"
            elif master.startswith("sg13g2_IOPadOut") and pin.name == "c2p":
                onward = "pad"
            elif is_mux(master) and pin.name in ("A0", "A1"):
                select = self.value(self.netlist.pin_net(cell, "S"))
                if select is not None and pin.name == ("A1" if select else "A0"):
                    onward = "X"
            if onward is not None and onward in cell.pins:
                found.extend(self.successors(cell.pins[onward].net, seen))
        return found

    def trace(self, input_port, output_port):
        if input_port not in self.netlist.port_nets:
            raise TraceError(f"no port {input_port}")
        net = self.netlist.port_nets[input_port]
        elements = []
        visited = set()
        while True:
            found = self.successors(net)
            if not found:
                raise TraceError(f"chain from {input_port} stops at net {net} after {len(elements)} cells")
            if len(found) > 1:
                names = ", ".join(item[1] if item[0] == "port" else item[1].path for item in found)
                raise TraceError(f"chain from {input_port} forks at net {net} to {names}")
            kind, item = found[0]
            if kind == "port":
                if item != output_port:
                    raise TraceError(f"chain from {input_port} leaves on {item}, not on {output_port}")
                return elements
            if item.path in visited:
                raise TraceError(f"chain from {input_port} loops at {item.path}")
            visited.add(item.path)
            clock_pin = "CLK" if kind == "flop" else "GATE_N"
            elements.append((kind, item.path, self.clock_inverted(item, clock_pin)))
            net = self.netlist.pin_net(item, "Q")

    # Whether a clock pin sees the shift clock inverted, through the tree back to the port
    def clock_inverted(self, cell, pin):
        net = self.netlist.pin_net(cell, pin)
        inverted = False
        for _ in range(256):
            if self.clock in self.ports_on(net):
                return inverted
            driver = self.netlist.driver(net)
            if driver is None:
                raise TraceError(f"{cell.path}/{pin}: clock net {net} has no driver")
            source = self.netlist.cells[driver.path]
            master = source.master
            if is_buffer(master):
                net = self.netlist.pin_net(source, "A")
            elif is_inverter(master):
                net = self.netlist.pin_net(source, "A")
                inverted = not inverted
            elif master == "sg13g2_IOPadIn":
                net = self.netlist.pin_net(source, "pad")
            elif is_clock_gate(master):
                enables = [self.value(self.netlist.pin_net(source, enable)) for enable in ("GATE", "SCE") if enable in source.pins]
                if 1 not in enables:
                    raise TraceError(f"{cell.path}: clock gate {source.path} is not held open in shift mode")
                net = self.netlist.pin_net(source, "CLK")
            elif is_mux(master):
                select = self.value(self.netlist.pin_net(source, "S"))
                if select is None:
                    raise TraceError(f"{cell.path}: clock mux {source.path} has no fixed select in shift mode")
                net = self.netlist.pin_net(source, "A1" if select else "A0")
            else:
                raise TraceError(f"{cell.path}/{pin}: clock passes {master} {source.path}")
        raise TraceError(f"{cell.path}/{pin}: clock tree deeper than 256 cells")


# Shift cycles from a bit applied just after rising edge 0 to the strobe that sees it at the
# output, with time in half cycles. A flop takes its input on the first edge of its own after
# the bit arrives, and a latch passes it while open or from its next opening.
APPLY = 0.2
STROBE = 1.6


def shift_cycles(elements):
    time = APPLY
    for kind, _, inverted in elements:
        if kind == "flop":
            parity = 1 if inverted else 0
        else:
            parity = 0 if inverted else 1
        edge = math.floor(time)
        if kind == "latch" and edge % 2 == parity:
            continue
        edge += 1
        if edge % 2 != parity:
            edge += 1
        time = edge + APPLY
    return math.ceil((time - STROBE) / 2)


# Models
def liberty_models(work):
    """Kit cells as Yosys reads them from Liberty, less those that tb/gate/cells.v models."""
    liberty = PDK / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    if not liberty.is_file():
        raise NetlistError(f"{liberty}: no Liberty file")
    models = work / "models"
    models.mkdir(parents=True, exist_ok=True)
    raw = models / "sg13g2_stdcell_liberty_all.v"
    run([YOSYS, "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {raw}"], "yosys", 300)
    own = set(read_library_ports(OWN_CELLS))
    blocks = re.findall(r"^module .*?^endmodule\n", raw.read_text(), re.S | re.M)
    if len(blocks) < 50:
        raise NetlistError(f"{raw}: Yosys wrote only {len(blocks)} cell models")
    target = models / "sg13g2_stdcell_liberty.v"
    target.write_text("".join(block for block in blocks if block.split("(")[0].split()[1] not in own))
    return target


def sram_stubs(work, masters):
    """Macros with their kit ports and outputs held low. Shift never reads a macro."""
    lines = []
    for master in sorted(masters):
        source = PDK / "sg13g2_sram" / "verilog" / f"{master}.v"
        if not source.is_file():
            raise NetlistError(f"{source}: no model for macro {master}")
        module = read_library_ports(source)[master]
        declarations = []
        for port in module.ports:
            width = module.ranges.get(port)
            bits = f"[{width[0]}:{width[1]}] " if width else ""
            declarations.append(f"  {module.directions[port]} {bits}{port}")
        lines.append(f"module {master} (\n" + ",\n".join(declarations) + "\n);")
        for port in module.ports:
            if module.directions[port] == "output":
                lines.append(f"  assign {port} = '0;")
        lines.append("endmodule\n")
    target = work / "models" / "sram_stubs.v"
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("\n".join(lines))
    return target


def without_name_clashes(path, modules, text, folder):
    """The netlist, or a copy in which instances that share a net's name are renamed.

    Verilog forbids an instance and a net of the same name in one module, which OpenROAD
    writes without complaint. The simulator is given the copy."""
    spans = []
    for module in modules.values():
        for instance in module.instances:
            if instance.name in module.wires:
                spans.append(instance.name_span)
                print(f"note: {path}: instance {instance.name} in {module.name} has a net's name, renamed for simulation")
    if not spans:
        return path
    for start, end in sorted(spans, reverse=True):
        text = text[:start] + "\\" + text[start:end].lstrip("\\") + "__instance " + text[end:]
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / Path(path).name
    copy.write_text(text)
    return copy


def run(command, tool, seconds, cwd=None):
    if shutil.which(command[0]) is None:
        raise NetlistError(f"{tool}: {command[0]} is not on PATH")
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise NetlistError(f"{tool} ran past {seconds} s")
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-30:])
        raise NetlistError(f"{tool} failed with status {result.returncode}\n{tail}")
    return result.stdout


class Chain:
    def __init__(self, name, input_port, output_port):
        self.name = name
        self.input_port = input_port
        self.output_port = output_port
        self.elements = []
        self.expected = None
        self.measured = None
        self.checked = 0
        self.errors = 0
        self.capture_checked = 0
        self.capture_errors = 0
        self.captured = 0
        self.problem = None

    @property
    def flops(self):
        return sum(1 for kind, _, _ in self.elements if kind == "flop")

    @property
    def latches(self):
        return sum(1 for kind, _, _ in self.elements if kind == "latch")

    @property
    def passed(self):
        return self.problem is None and self.expected is not None and self.measured == self.expected \
            and self.errors == 0 and self.checked > 0 and self.capture_errors == 0 and self.capture_checked > 0 \
            and self.captured > 0


def check_level(level, netlists, work, seed):
    """Traces and shifts every chain of one level. Returns the chains, each with its verdict."""
    setup = LEVELS[level]
    work.mkdir(parents=True, exist_ok=True)
    chains = [Chain(f"{setup['chain_prefix']}{index}", input_port, output_port)
              for index, (input_port, output_port) in enumerate(setup["chains"])]

    # Netlists and models
    started = time.time()
    modules = {}
    readable = []
    for path in netlists:
        found, text = read_netlist(path)
        modules.update(found)
        readable.append(without_name_clashes(path, found, text, work / "netlists"))
    if level not in modules:
        raise NetlistError(f"no module {level} in {', '.join(map(str, netlists))}")
    liberty = liberty_models(work)
    io_models = PDK / "sg13g2_io" / "verilog" / "sg13g2_io.v"
    if not io_models.is_file():
        raise NetlistError(f"{io_models}: no pad models")
    library = {}
    for source in (liberty, io_models, OWN_CELLS, BOND_PAD):
        library.update(read_library_ports(source))
    macros = set()
    for module in modules.values():
        for instance in module.instances:
            if instance.master.startswith("RM_IHPSG13_"):
                macros.add(instance.master)
    model_files = [liberty, io_models, OWN_CELLS, BOND_PAD]
    if macros:
        stubs = sram_stubs(work, macros)
        library.update(read_library_ports(stubs))
        model_files.append(stubs)

    # Chains from the netlist
    netlist = FlatNetlist(level, modules, library)
    shift = ShiftMode(netlist, setup["controls"], setup["clock"], [output for _, output in setup["chains"]])
    for chain in chains:
        try:
            chain.elements = shift.trace(chain.input_port, chain.output_port)
            chain.expected = shift_cycles(chain.elements)
        except (TraceError, NetlistError) as error:
            chain.problem = str(error)
    print(f"{level}: {len(netlist.cells)} cells, chains traced in {time.time() - started:.0f} s")
    if any(chain.problem for chain in chains):
        for chain in chains:
            chain.problem = chain.problem or "not simulated, since a chain could not be traced"
        return chains

    # Pattern long enough to fill the longest chain and flush it out again, three times over, so
    # that the capture run has a full chain of known bits on either side of its capture cycle
    longest = max(chain.expected for chain in chains)
    cycles = 3 * longest + 32
    capture = longest + 16
    generator = random.Random(seed)
    pattern = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles)]
    pattern_file = work / "pattern.txt"
    pattern_file.write_text("".join("".join(str(row[index]) for index in reversed(range(len(chains)))) + "\n"
                                    for row in pattern))

    # Build and run
    started = time.time()
    build = work / "obj"
    if build.exists():
        shutil.rmtree(build)
    # The kit's input pads drive their inout pad pin, which Verilator takes for a write to a top
    # input, so ASSIGNIN is waived.
    command = [VERILATOR, "--binary", "--timing", "-j", str(THREADS), "--top-module", "scan_shift_tb",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN", "--Mdir", str(build),
               "-o", "scan_shift", f"-GCYCLES={cycles}"]
    if level == "chinook_acq":
        command.append("+define+CHIP")
    command += [str(path) for path in [BENCH, *model_files, *readable]]
    run(command, "verilator", BUILD_SECONDS)
    built = time.time() - started
    started = time.time()
    shifted = simulate(build, pattern_file, [], work / "simulation.log", len(chains), cycles)
    captured = simulate(build, pattern_file, [f"+capture={capture}"], work / "capture.log", len(chains), cycles)
    print(f"{level}: built in {built:.0f} s, {cycles} shift cycles simulated twice in {time.time() - started:.0f} s")

    # Samples against the pattern
    for index, chain in enumerate(chains):
        sent = "".join(str(row[index]) for row in pattern)
        seen = shifted[index]
        length = chain.expected
        chain.measured = next((delay for delay in range(cycles - 64) if seen[delay:] == sent[:cycles - delay]), None)
        chain.checked = cycles - length
        chain.errors = sum(1 for cycle in range(length, cycles) if seen[cycle] != sent[cycle - length])

        # The bits that left before the capture cycle and those applied after it come out as
        # shifted. The chain's contents at the capture edge come out in between, and a capture
        # that took nothing would show the shifted pattern there too. One cycle either side is
        # left out, where a falling-edge flop at the end of a chain makes the window half a cycle
        # wider.
        seen = captured[index]
        known = [cycle for cycle in range(length, cycles) if cycle < capture or cycle > capture + length + 1]
        chain.capture_errors = sum(1 for cycle in known if seen[cycle] != sent[cycle - length])
        chain.capture_checked = len(known)
        window = range(capture + 1, capture + length + 1)
        chain.captured = sum(1 for cycle in window if seen[cycle] != sent[cycle - length])
    return chains


def simulate(build, pattern_file, extra, log, width, cycles):
    """Runs the built bench and returns the samples of each chain as a string of bits."""
    output = run([str(build / "scan_shift"), f"+patterns={pattern_file}", *extra], "simulation", RUN_SECONDS)
    log.write_text(output)
    samples = {}
    done = False
    for line in output.splitlines():
        match = re.fullmatch(r"SAMPLE (\d+) ([01]+)", line.strip())
        if match and len(match.group(2)) == width:
            samples[int(match.group(1))] = match.group(2)[::-1]
        elif line.strip() == "SHIFT DONE":
            done = True
        elif line.strip() and not line.startswith("- "):
            raise NetlistError(f"simulation printed a line that is not understood: {line.strip()}")
    if not done or sorted(samples) != list(range(cycles)):
        raise NetlistError(f"simulation gave {len(samples)} of {cycles} samples{'' if done else ' and did not finish'}")
    return ["".join(samples[cycle][index] for cycle in range(cycles)) for index in range(width)]


# Chinook-ACQ interface, section Test modes: the chip's chains are balanced within 10%. They are
# counted in flops, the engines' flops included.
BALANCE_LIMIT = 0.10


def report(level, chains, lines=None):
    lines = [] if lines is None else lines
    first = len(lines)
    header = (f"{'chain':<8} {'flops':>6} {'latches':>7} {'expected':>8} {'measured':>8} {'checked':>7} {'errors':>6} "
              f"{'captured':>8} {'after':>6} {'errors':>6}  result")
    lines.append(header)
    for chain in chains:
        measured = "-" if chain.measured is None else chain.measured
        expected = "-" if chain.expected is None else chain.expected
        result = "PASS" if chain.passed else "FAIL"
        lines.append(f"{chain.name:<8} {chain.flops:>6} {chain.latches:>7} {expected:>8} {measured:>8} "
                     f"{chain.checked:>7} {chain.errors:>6} {chain.captured:>8} {chain.capture_checked:>6} "
                     f"{chain.capture_errors:>6}  {result}")
        if chain.problem:
            lines.append(f"  {chain.problem}")
    passed = all(chain.passed for chain in chains)
    flops = [chain.flops for chain in chains]
    if level == "chinook_acq" and min(flops) > 0:
        balance = (max(flops) - min(flops)) / min(flops)
        balanced = balance <= BALANCE_LIMIT
        passed &= balanced
        lines.append(f"balance: {min(flops)} to {max(flops)} flops, {100 * balance:.1f}% against "
                     f"{100 * BALANCE_LIMIT:.0f}%, {'PASS' if balanced else 'FAIL'}")
    elif level == "chinook_acq":
        passed = False
        lines.append("balance: a chain has no flops, FAIL")
    lines.append(f"{level}: scan shift {'PASS' if passed else 'FAIL'}")
    for line in lines[first:]:
        print(line)
    return passed


# Self-test
def pin_span(text, instance, pin):
    """Start and end of the expression on one pin of an instance in the netlist text."""
    statement = text[instance.start:instance.end]
    match = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(", statement)
    if not match:
        raise NetlistError(f"{instance.name}: no pin {pin} in the netlist text")
    position = match.end()
    while statement[position] != ")":
        if statement[position] == "\\":
            while not statement[position].isspace():
                position += 1
        position += 1
    return instance.start + match.end(), instance.start + position


def broken_copies(netlists, level, work, seed):
    """Two copies of the level's netlist, each with its first chain broken in the middle. Further
    netlists (the engine under the chip) are read as they are."""
    netlist_path = netlists[0]
    modules, text = read_netlist(netlist_path)
    instances = {instance.name: instance for instance in modules[level].instances}
    good = check_level(level, netlists, work / "good", seed)
    chain = good[0]
    flops = [path for kind, path, _ in chain.elements if kind == "flop" and path in instances]
    if not report(level, good) or len(flops) < 8:
        raise NetlistError(f"the netlist {netlist_path} must pass with a chain of 8 flops or more before it is broken")
    middle = len(flops) // 2
    target = instances[flops[middle]]
    earlier = instances[flops[middle - 2]]

    copies = []
    start, end = pin_span(text, target, "SCD")
    source_start, source_end = pin_span(text, earlier, "Q")
    rewired = text[:start] + text[source_start:source_end] + text[end:]
    copies.append(("trace", f"SCD of {target.name} moved to the Q of {earlier.name}", rewired))
    start, end = pin_span(text, target, "SCE")
    disabled = text[:start] + "1'b0" + text[end:]
    copies.append(("simulation", f"SCE of {target.name} tied low", disabled))

    for index, (catcher, change, copy) in enumerate(copies):
        path = work / f"broken_{index}" / netlist_path.name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(copy)
        yield catcher, change, [path, *netlists[1:]]


def self_test(netlists, level, work, seed, lines):
    detected = 0
    copies = 0
    for catcher, change, broken in broken_copies(netlists, level, work, seed):
        copies += 1
        lines.append(f"self-test: {change}")
        print(lines[-1])
        chains = check_level(level, broken, broken[0].parent, seed)
        report(level, chains, lines)
        if catcher == "trace":
            caught = any(chain.problem for chain in chains)
        else:
            caught = not any(chain.problem for chain in chains) and any(chain.errors for chain in chains)
        lines.append(f"self-test: the {catcher} {'caught' if caught else 'did not catch'} it")
        print(lines[-1])
        detected += caught
    passed = copies == 2 and detected == copies
    lines.append(f"self-test {'PASS' if passed else 'FAIL'}: {detected} of {copies} broken netlists failed")
    print(lines[-1])
    return passed


def main():
    global THREADS
    build_root = Path(os.environ.get("BUILD_ROOT", "build"))
    parser = argparse.ArgumentParser(description="Scan shift simulation of the final netlists.")
    parser.add_argument("--level", choices=["fit_engine", "chinook_acq", "all"], default="all")
    parser.add_argument("--engine", type=Path, default=build_root / "fit_engine" / "final.v", help="fit_engine netlist")
    parser.add_argument("--chip", type=Path, default=build_root / "chinook_acq" / "final.v", help="chinook_acq netlist")
    parser.add_argument("--work", type=Path, default=build_root / "gate" / "scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=THREADS)
    parser.add_argument("--record", action="store_true", help="copy the summary to runs/handoff/")
    parser.add_argument("--self-test", action="store_true",
                        help="break chain 0 of the level's netlist in two ways and expect both caught")
    arguments = parser.parse_args()
    from gate_sim import command_text, write_summary
    command_line = command_text("scripts/scan_shift.py", sys.argv[1:])
    os.chdir(ROOT)
    THREADS = arguments.threads
    for tool in (VERILATOR, YOSYS):
        if shutil.which(tool) is None:
            print(f"scan shift FAIL: {tool} is not on PATH")
            return 1

    started = time.time()
    lines = []
    try:
        if arguments.self_test:
            levels = ["fit_engine", "chinook_acq"] if arguments.level == "all" else [arguments.level]
            passed = True
            for level in levels:
                netlists = [arguments.engine] if level == "fit_engine" else [arguments.chip, arguments.engine]
                passed &= self_test(netlists, level, arguments.work / "self_test" / level, arguments.seed, lines)
        else:
            levels = ["fit_engine", "chinook_acq"] if arguments.level == "all" else [arguments.level]
            passed = True
            for level in levels:
                netlists = [arguments.engine] if level == "fit_engine" else [arguments.chip, arguments.engine]
                for path in netlists:
                    if not path.is_file():
                        raise NetlistError(f"{path}: no such netlist")
                chains = check_level(level, netlists, arguments.work / level, arguments.seed)
                lines.append(f"{level}: {', '.join(map(str, netlists))}")
                passed &= report(level, chains, lines)
                lines.append("")
    except NetlistError as error:
        print(f"scan shift FAIL: {error}")
        lines.append(f"scan shift FAIL: {error}")
        passed = False
    name = "scan shift self-test" if arguments.self_test else "scan shift"
    result = f"{name} {'PASS' if passed else 'FAIL'} in {time.time() - started:.0f} s"
    print(result)

    summary = "scan_self_test_summary.txt" if arguments.self_test else "scan_summary.txt"
    title = "Scan shift self-test on broken copies of the final netlists" if arguments.self_test else \
        "Scan shift and one capture cycle on the final netlists"
    write_summary(arguments.work / summary, [title, "", *lines, result, f"command: {command_line}"], arguments.record)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
