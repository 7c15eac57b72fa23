#!/usr/bin/env python3
# Power breakdown by level and group

import argparse
import collections
import glob
import gzip
import json
import os
import re
import shlex
import sys

BANDS = ["u_band0", "u_band1", "u_band2", "u_band3"]
LEVELS = BANDS + ["u_synth", "top"]
CHANGE_LIMIT = 0.5
THRESHOLDS = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT"}
MEMORY_SHARE_MW = {"fakeram7_128x64": 3.0, "fakeregfile_64x64": 3.0, "fakeram7_64x28": 1.5}

UNITS = {
    "band": [("u_filter", "filter branches"), ("u_transform", "band transform"), ("u_gain", "gain"),
             ("u_history", "history"), ("u_config", "config"), ("u_input", "input")],
    "synth": [("u_comb", "band combiner"), ("u_twiddle", "twiddle"), ("g_fft", "inverse transforms"),
              ("u_branch", "synthesis branches"), ("u_seq", "commutator and sequencer"), ("u_hist", "history"),
              ("u_coef", "coefficient")],
    "top": [("u_decoder", "decoder"), ("u_align", "alignment"), ("u_pack", "pack"), ("u_sub_stage", "sub stage"),
            ("u_timer", "timer"), ("u_gating", "gating"), ("u_band0_gate", "gating"), ("u_band1_gate", "gating"),
            ("u_band2_gate", "gating"), ("u_band3_gate", "gating"), ("u_synth_gate", "gating"),
            ("u_ack_queue", "acknowledge queue"), ("u_cfg_buffer", "configuration buffer"),
            ("u_drain", "drain"), ("u_reset", "reset"), ("scan_lockup", "scan lockup")],
}

REPAIR_PREFIXES = ("rebuffer", "wire", "place", "split", "input", "output", "load_slew", "max_length",
                   "partition_input")


def fail(message):
    print(f"POWER BREAKDOWN ERROR {message}", flush=True)
    sys.exit(1)


def say(message):
    print(message, flush=True)


def need(path):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing file {path}")
    return path


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clock_pins = set()
        self.functions = {}
        self.kind = "logic"
        self.gate_pins = {}

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def is_buffer(self):
        ins, outs = self.inputs(), self.outputs()
        if len(ins) != 1 or len(outs) != 1:
            return False
        function = self.functions.get(outs[0], "").replace(" ", "").strip('"()')
        return function in (ins[0], "!" + ins[0], "(!" + ins[0] + ")")


def read_liberty(paths):
    cells = {}
    group_line = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
    attribute_line = re.compile(r"^\s*(\w+)\s*:\s*(.*?);?\s*$")
    for path in paths:
        stack = []
        cell = None
        pin = None
        with open_text(need(path)) as handle:
            for line in handle:
                opens, closes = line.count("{"), line.count("}")
                if opens:
                    group = group_line.match(line)
                    kind = group.group(1) if group else ""
                    name = group.group(2).strip().strip('"') if group else ""
                    stack.append(kind)
                    depth = len(stack)
                    if kind == "cell" and depth == 2:
                        cell = Cell(name)
                        cells[name] = cell
                    elif kind in ("pin", "bus") and cell and depth == 3:
                        pin = name
                    elif kind in ("ff", "ff_bank", "latch", "latch_bank") and cell and cell.kind != "icg":
                        cell.kind = "register"
                    for _ in range(opens - 1):
                        stack.append("")
                for _ in range(closes):
                    if not stack:
                        fail(f"{path}: unbalanced braces")
                    kind = stack.pop()
                    if len(stack) == 2 and kind in ("pin", "bus"):
                        pin = None
                    elif len(stack) == 1 and kind == "cell":
                        cell = None
                if opens or closes or not cell:
                    continue
                attribute = attribute_line.match(line)
                if not attribute:
                    continue
                key, value = attribute.group(1), attribute.group(2).strip().rstrip(";").strip()
                if key == "clock_gating_integrated_cell":
                    cell.kind = "icg"
                elif pin and len(stack) == 3:
                    if key == "direction":
                        cell.pins[pin] = value
                    elif key == "clock" and value == "true":
                        cell.clock_pins.add(pin)
                    elif key == "function":
                        cell.functions[pin] = value
                    elif key in ("clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin",
                                 "clock_gate_out_pin") and value == "true":
                        cell.gate_pins[key] = pin
        if stack:
            fail(f"{path}: unbalanced braces")
    if not cells:
        fail("no Liberty cells read")
    for cell in cells.values():
        if cell.name.startswith("fake"):
            cell.kind = "memory"
        if cell.kind == "icg" and len(cell.gate_pins) < 3:
            fail(f"clock gate {cell.name} lacks its clock_gate pin attributes")
    return cells


# Verilog netlist

class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def plain_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def split_top(text, separator=","):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def expand_net(text, widths):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        for part in split_top(text[1:-1]):
            bits.extend(expand_net(part, widths))
        return bits
    if re.match(r"^\d+'[bhd]", text):
        width = int(text.split("'")[0])
        return [None] * width
    if text.startswith("\\"):
        return [plain_name(text)]
    ranged = re.match(r"^([\w$.]+)\s*\[(\d+):(\d+)\]$", text)
    if ranged:
        name, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if text in widths:
        high, low = widths[text]
        step = -1 if high >= low else 1
        return [f"{text}[{bit}]" for bit in range(high, low + step, step)]
    return [text]


def read_verilog(path):
    text = open(need(path)).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    module = None
    declaration = re.compile(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)
    instance_head = re.compile(r"^([\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)$", re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "module":
            module = Module(statement.split()[1].split("(")[0])
            modules[module.name] = module
            continue
        if word == "endmodule":
            rest = statement[len("endmodule"):].strip()
            module = None
            if not rest:
                continue
            statement = rest
            word = statement.split(None, 1)[0]
            if word == "module":
                module = Module(statement.split()[1].split("(")[0])
                modules[module.name] = module
                continue
        if module is None:
            fail(f"{path}: statement outside a module: {statement[:80]}")
        declared = declaration.match(statement)
        if declared:
            kind = declared.group(1)
            names = [plain_name(name) for name in split_top(declared.group(5))]
            for name in names:
                if declared.group(2):
                    module.widths[name] = (int(declared.group(3)), int(declared.group(4)))
                if kind != "wire":
                    module.ports[name] = kind
            continue
        if word == "assign":
            lhs, rhs = statement[len("assign"):].split("=", 1)
            module.aliases.append((expand_net(lhs, module.widths), expand_net(rhs, module.widths)))
            continue
        head = instance_head.match(statement)
        if not head:
            fail(f"{path}: unparsed statement: {statement[:120]}")
        instance = Instance(head.group(1), plain_name(head.group(2)))
        for connection in split_top(head.group(3)):
            connection = connection.strip()
            pin = re.match(r"^\.([\w$]+)\s*\((.*)\)$", connection, re.S)
            if not pin:
                fail(f"{path}: unparsed connection of {instance.name}: {connection[:80]}")
            instance.pins[pin.group(1)] = expand_net(pin.group(2), module.widths)
        module.instances.append(instance)
    if module is not None:
        fail(f"{path}: module {module.name} has no endmodule")
    return modules


class Graph:
    """Drivers and loads of one module's nets, with its assigns merged."""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for lhs, rhs in module.aliases:
            for left, right in zip(lhs, rhs):
                if left and right:
                    parent[find(left)] = find(right)
        self.find = find
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.by_name = {}
        for port, direction in module.ports.items():
            for bit in expand_net(port, module.widths):
                if direction == "input":
                    self.driver[find(bit)] = ("port", port)
                else:
                    self.loads[find(bit)].append(("port", port))
        for instance in module.instances:
            self.by_name[instance.name] = instance
            directions = self.directions(instance.cell)
            for pin, nets in instance.pins.items():
                direction = directions.get(pin)
                if direction is None:
                    continue
                for bit in nets:
                    if bit is None:
                        continue
                    net = find(bit)
                    if direction == "output":
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))

    def directions(self, cell_name):
        if cell_name in self.cells:
            return self.cells[cell_name].pins
        if cell_name in self.blocks:
            return self.blocks[cell_name]
        if cell_name.startswith("TAPCELL") or cell_name.startswith("FILLER"):
            return {}
        fail(f"cell {cell_name} of module {self.module.name} has no Liberty view")

    def net(self, instance, pin):
        nets = instance.pins.get(pin) or [None]
        return self.find(nets[0]) if nets[0] else None

    def input_nets(self, instance):
        directions = self.directions(instance.cell)
        for pin, nets in instance.pins.items():
            if directions.get(pin) == "input":
                for bit in nets:
                    if bit:
                        yield pin, self.find(bit)

    def output_nets(self, instance):
        directions = self.directions(instance.cell)
        for pin, nets in instance.pins.items():
            if directions.get(pin) == "output":
                for bit in nets:
                    if bit:
                        yield pin, self.find(bit)


# Naming

def unit_of(name, level_kind):
    head = name.split(".", 1)[0] if "." in name else name
    for prefix, label in UNITS[level_kind]:
        if head == prefix or re.match(re.escape(prefix) + r"(\d+|\[\d+\]|_\w+)$", head):
            return label
    return None


def word_of(name):
    word = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]$", "[*]", word)


def threshold_of(cell_name):
    for suffix, label in THRESHOLDS.items():
        if cell_name.endswith("_ASAP7_75t" + suffix):
            return label
    return None


# Clock network

class ClockTree:
    def __init__(self, graph, root):
        self.cells = {}
        self.sinks = {}
        self.other = []
        cells = graph.cells
        start = graph.find(root)
        queue = [(start, ())]
        seen = set()
        while queue:
            net, gates = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in graph.loads.get(net, []):
                if instance == "port":
                    self.other.append(("port", pin))
                    continue
                cell = cells.get(instance.cell)
                if cell is None:
                    self.sinks[instance.name] = gates
                    continue
                if cell.kind == "icg" and pin == cell.gate_pins.get("clock_gate_clock_pin"):
                    self.cells[instance.name] = "icg"
                    out = graph.net(instance, cell.gate_pins["clock_gate_out_pin"])
                    if out:
                        queue.append((out, gates + (instance.name,)))
                elif cell.kind in ("register", "memory") and pin in cell.clock_pins:
                    self.sinks[instance.name] = gates
                elif cell.kind == "logic" and cell.is_buffer():
                    delay = instance.name.startswith(("clk_delay", "delaybuf"))
                    self.cells[instance.name] = "delay" if delay else "cts"
                    for _out_pin, out in graph.output_nets(instance):
                        queue.append((out, gates))
                else:
                    self.other.append((instance.name, pin))


# STA tables

def read_power_table(path):
    table = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path} line {number}: unparsed line: {line.strip()[:100]}")
            try:
                table[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))
            except ValueError:
                fail(f"{path} line {number}: unparsed line: {line.strip()[:100]}")
    if not table:
        fail(f"{path}: no instances")
    return table


# Activity from the VCD

def scan_vcd(path, scope_path, gates, words):
    """Clock gate edges and register word changes per cycle of the root clock."""
    codes = {}
    scope = []
    top = scope_path.split("/")
    clock_key = ("", "clk")
    handle = open(need(path))
    for line in handle:
        line = line.strip()
        if line.startswith("$scope"):
            scope.append(line.split()[2].replace("\\[", "[").replace("\\]", "]"))
        elif line.startswith("$upscope"):
            scope.pop()
        elif line.startswith("$var"):
            fields = line.split()
            if fields[2] == "1" and scope[:len(top)] == top:
                codes.setdefault(("/".join(scope[len(top):]), fields[4]), fields[3])
        elif line.startswith("$enddefinitions"):
            break
    else:
        fail(f"{path}: no $enddefinitions")

    def code_of(key):
        if key not in codes:
            fail(f"{path}: pin {key[0]}/{key[1]} is not in the dump")
        return codes[key]

    watched = collections.defaultdict(list)
    watched[code_of(clock_key)].append(("root", 0, ""))
    for number, gate in enumerate(gates):
        for role, pin in gate["pins"].items():
            watched[code_of((gate["path"], pin))].append(("gate", number, role))
    for number, (_word, pins) in enumerate(words):
        for key in pins:
            watched[code_of(key)].append(("word", number, ""))
    state = [dict.fromkeys(("CLK", "ENA", "SE", "GCLK")) for _ in gates]
    passed = [0] * len(gates)
    gclk_rises = [0] * len(gates)
    clk_rises = [0] * len(gates)
    changed = [0] * len(words)
    last_cycle = [-1] * len(words)
    root = None
    cycles = 0
    first = None
    now = None
    pending = []

    def settle():
        nonlocal root, cycles
        counted = now != first
        for code, bit in pending:
            for kind, number, role in watched[code]:
                if kind == "root":
                    if counted and root == "0" and bit == "1":
                        cycles += 1
                    root = bit
                elif kind == "gate" and counted and state[number][role] == "0" and bit == "1":
                    if role == "CLK":
                        clk_rises[number] += 1
                        if state[number]["ENA"] == "1" or state[number]["SE"] == "1":
                            passed[number] += 1
                    elif role == "GCLK":
                        gclk_rises[number] += 1
        for code, bit in pending:
            for kind, number, role in watched[code]:
                if kind == "gate":
                    state[number][role] = bit
                elif kind == "word" and counted and last_cycle[number] != cycles:
                    last_cycle[number] = cycles
                    changed[number] += 1
        pending.clear()

    for line in handle:
        head = line[:1]
        if head == "#":
            if pending:
                settle()
            now = int(line[1:])
            if first is None:
                first = now
        elif head in "01xzXZ" and head:
            code = line[1:].rstrip("\n")
            if code in watched:
                pending.append((code, head))
        elif head in ("b", "B", "r", "R", "$", "\n", " "):
            continue
        else:
            fail(f"{path}: unparsed line: {line.strip()[:80]}")
    if pending:
        settle()
    handle.close()
    if first is None or now is None or now <= first or cycles == 0:
        fail(f"{path}: no clock cycles in the dump")
    for number, gate in enumerate(gates):
        if passed[number] != gclk_rises[number]:
            fail(f"clock gate {gate['path']}: ENA and SE pass {passed[number]} edges, GCLK rises {gclk_rises[number]} times")
    return {"first": first, "last": now, "cycles": cycles, "passed": passed, "clk_rises": clk_rises,
            "changed": changed}


# Classification of one hardened module

class Design:
    def __init__(self, module, cells, blocks, kind, wired=()):
        self.module = module
        self.kind = kind
        self.graph = Graph(module, cells, blocks)
        self.tree = ClockTree(self.graph, "clk")
        self.category = {}
        self.unit = {}
        self.registers = []
        self.gates = []
        for instance in module.instances:
            name = instance.name
            cell = cells.get(instance.cell)
            if instance.cell in blocks:
                category = "block"
            elif cell is None:
                category = "tap"
            elif name in wired:
                category = "wired"
                if cell.kind == "register":
                    self.registers.append(instance)
            elif name.startswith("spare_") or name.startswith("sparetie_"):
                category = "spare"
            elif cell.kind == "memory":
                category = "memory"
            elif cell.kind == "register":
                category = "register"
                self.registers.append(instance)
            elif cell.kind == "icg":
                category = "icg"
                self.gates.append(instance)
            elif name in self.tree.cells:
                category = self.tree.cells[name]
            elif name.startswith("hold"):
                category = "hold"
            elif name.startswith(REPAIR_PREFIXES) and cell.is_buffer():
                category = "repair"
            elif name.startswith("clkload") or name.startswith("clkbuf"):
                fail(f"{module.name}: {name} looks like a clock tree cell but is not on the clock network")
            else:
                category = "logic"
            self.category[name] = category
        if self.tree.other:
            sample = ", ".join(f"{name}/{pin}" for name, pin in self.tree.other[:5])
            say(f"{module.name}: clock reaches {len(self.tree.other)} pins that are no clock pins: {sample}")
        missing = set(wired) - set(self.category)
        if missing:
            fail(f"{module.name}: wired spares not in the netlist: {sorted(missing)[:5]}")
        for instance in self.registers:
            if instance.name not in self.tree.sinks:
                fail(f"{module.name}: register {instance.name} is not clocked from clk")
        self.assign_units()

    def assign_units(self):
        graph = self.graph
        for instance in self.registers + [i for i in self.module.instances if self.category[i.name] == "memory"]:
            self.unit[instance.name] = unit_of(instance.name, self.kind) or (
                "wired spares" if self.category[instance.name] == "wired" else "unnamed")
        behind = collections.defaultdict(set)
        for name, gates in self.tree.sinks.items():
            if gates and name in self.unit:
                behind[gates[-1]].add(self.unit[name])
        for instance in self.gates:
            units = behind.get(instance.name, set())
            self.unit[instance.name] = unit_of(instance.name, self.kind) or (
                units.pop() if len(units) == 1 else "shared")
        passable = ("logic", "hold", "repair", "wired")
        starts = collections.defaultdict(list)
        for instance in self.registers + self.gates:
            cell = graph.cells[instance.cell]
            starts[self.unit[instance.name]].extend(
                net for pin, net in graph.input_nets(instance) if pin not in cell.clock_pins)
        fanout = collections.defaultdict(set)
        for unit, stack in starts.items():
            seen = set()
            while stack:
                net = stack.pop()
                driver = graph.driver.get(net)
                if not driver or driver[0] == "port":
                    continue
                source = driver[0]
                if source.name in seen or self.category.get(source.name) not in passable:
                    continue
                seen.add(source.name)
                fanout[source.name].add(unit)
                stack.extend(net for _pin, net in graph.input_nets(source))
        starts = collections.defaultdict(list)
        registers = set(self.registers)
        for instance in self.module.instances:
            if instance in registers or self.category[instance.name] == "memory":
                starts[self.unit[instance.name]].extend(net for _pin, net in graph.output_nets(instance))
        fanin = collections.defaultdict(set)
        for unit, stack in starts.items():
            seen = set()
            while stack:
                net = stack.pop()
                for load, _pin in graph.loads.get(net, []):
                    if load == "port" or load.name in seen or self.category.get(load.name) not in passable:
                        continue
                    seen.add(load.name)
                    fanin[load.name].add(unit)
                    stack.extend(net for _pin, net in graph.output_nets(load))
        self.rule = collections.Counter()
        for instance in self.module.instances:
            if self.category[instance.name] != "logic":
                continue
            units = fanout.get(instance.name) or fanin.get(instance.name)
            how = "fan-out" if instance.name in fanout else "fan-in" if units else "ports"
            self.rule[how] += 1
            if not units:
                self.unit[instance.name] = "ports and constants"
            elif len(units) == 1:
                self.unit[instance.name] = next(iter(units))
            else:
                self.unit[instance.name] = "shared"

    def gate_of(self, name):
        gates = self.tree.sinks.get(name, ())
        return gates[-1] if gates else None


def count_fillers(def_path):
    fillers = collections.Counter()
    with open(need(def_path)) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                if len(fields) > 2 and ("FILLER" in fields[2] or "DECAP" in fields[2]):
                    fillers[fields[2]] += 1
    return sum(fillers.values())


# Accounting

def level_of(path):
    head = path.split("/", 1)[0]
    if "/" in path and head in LEVELS:
        return head, path.split("/", 1)[1]
    return "top", path


def account(designs, powers, clock_only):
    groups = {level: collections.defaultdict(float) for level in LEVELS}
    leakage = {level: collections.defaultdict(float) for level in LEVELS}
    totals = collections.defaultdict(float)
    memories = []
    details = []
    seen = set()
    for path, (cell_name, internal, switching, leak) in powers.items():
        level, name = level_of(path)
        design = designs["band" if level in BANDS else "synth" if level == "u_synth" else "top"]
        category = design.category.get(name)
        if category is None:
            fail(f"instance {path} of the power table is not in the {design.module.name} netlist")
        seen.add(path)
        if category == "memory":
            memories.append((path, cell_name, internal + switching + leak))
            continue
        if category == "block":
            fail(f"partition {path} reported as a leaf instance")
        group = groups[level]
        totals[level] += internal + switching + leak
        if category != "tap":
            threshold = threshold_of(cell_name)
            if threshold is None:
                fail(f"{path}: cell {cell_name} has no threshold-voltage suffix")
            leakage[level][threshold] += leak
        if category in ("cts", "delay", "icg"):
            group[category] += internal
            group["wire"] += switching
            row = category
        elif category == "register":
            if path not in clock_only:
                fail(f"register {path} has no clock-pin power")
                continue
            clock_internal, clock_switching = clock_only[path][1], clock_only[path][2]
            if clock_switching > 1e-15:
                fail(f"register {path} still switches {clock_switching} W with its data stopped")
            group["clock_pin"] += clock_internal
            group["data"] += internal - clock_internal + switching
            row = "register"
        elif category in ("hold", "repair"):
            group[category] += internal + switching
            row = category
        elif category == "spare":
            group["spares"] += internal + switching
            row = "spare"
        elif category == "wired":
            group["wired"] += internal + switching
            row = "wired"
        elif category == "tap":
            group["taps"] += internal + switching
            row = "tap"
        else:
            unit = design.unit[name]
            group["logic:" + unit] += internal + switching
            row = "logic:" + unit
        details.append((path, cell_name, row, design.unit.get(name, ""), internal, switching, leak))
    for level_kind, design in designs.items():
        instances = [i for i in design.module.instances if design.category[i.name] not in ("block",)]
        levels = BANDS if level_kind == "band" else ["u_synth"] if level_kind == "synth" else ["top"]
        for level in levels:
            prefix = "" if level == "top" else level + "/"
            for instance in instances:
                if design.category[instance.name] == "tap":
                    continue
                if prefix + instance.name not in seen:
                    fail(f"instance {prefix}{instance.name} has no power in the STA table")
    for level in LEVELS:
        summed = sum(groups[level].values()) + sum(leakage[level].values())
        if abs(summed - totals[level]) > 1e-9 + 1e-6 * totals[level]:
            fail(f"{level}: groups add up to {summed} W against {totals[level]} W")
    return groups, leakage, totals, memories, details


# Tables

def family_of(word):
    return re.sub(r"^u_(align|band)\d+\.", r"u_\1*.", re.sub(r"\[\d+\]", "[*]", word))


class Writer:
    def __init__(self, path, command, title):
        self.path = path
        self.lines = [f"Written by scripts/power_breakdown.py: {command}", title, ""]

    def add(self, line=""):
        self.lines.append(line.rstrip())

    def table(self, header, rows, widths, align=None):
        align = align or ["<"] + [">"] * (len(header) - 1)
        def form(cells):
            return "  ".join(f"{str(cell):{a}{w}}" for cell, w, a in zip(cells, widths, align))
        self.add(form(header))
        self.add("  ".join("-" * w for w in widths))
        for row in rows:
            self.add(form(row))
        self.add()

    def close(self):
        with open(self.path, "w") as handle:
            handle.write("\n".join(self.lines).rstrip() + "\n")
        say(f"wrote {self.path} ({len(self.lines)} lines)")


def mw(watts):
    return f"{watts * 1e3:.3f}"


def pct(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def group_rows(groups, leakage, totals, levels):
    labels = [("cts", "clock buffers and inverters"), ("delay", "clock delay cells"), ("icg", "clock gates"),
              ("wire", "clock nets, switching"), ("clock_pin", "register clock pins"),
              ("data", "register data and outputs"), ("hold", "hold buffers"), ("repair", "other repair buffers")]
    units = collections.Counter()
    for level in levels:
        for key, value in groups[level].items():
            if key.startswith("logic:"):
                units[key] += value
    tail = ["logic:shared", "logic:ports and constants", "logic:unnamed"]
    ordered = [key for key, _value in units.most_common() if key not in tail] + [key for key in tail if key in units]
    labels += [(key, "logic, " + key.split(":", 1)[1]) for key in ordered]
    labels += [("wired", "spares wired by the change"), ("spares", "spares, unused")]
    rows = []
    for key, label in labels:
        if key == "wired" and not any(groups[level].get(key) for level in levels):
            continue
        rows.append((label, [groups[level].get(key, 0.0) for level in levels]))
    for threshold in ("RVT", "LVT", "SLVT"):
        rows.append((f"leakage, {threshold}", [leakage[level].get(threshold, 0.0) for level in levels]))
    rows.append(("standard cells", [totals[level] for level in levels]))
    return rows


def describe(result):
    scan = result["scan"]
    span = (scan["last"] - scan["first"]) / 1000.0
    return (f"{result['label']}: {result['vcd']}, {scan['cycles']} clock edges in {span:.3f} ns "
            f"from {scan['first'] / 1000.0:.3f} ns")


def write_groups(options, command, results, designs, fillers, cells):
    out = Writer(os.path.join(options.out, "groups.txt"), command,
                 "Standard-cell power at TT with the routed clock tree, by level and group")
    for result in results:
        out.add("Activity " + describe(result))
    out.add("Groups hold dynamic power (internal and switching), leakage has rows of its own, and the memories are")
    out.add("left out of every sum. Taps and fillers have no power views and take 0 mW. Band % is the mean of the")
    out.add("four instances.")
    out.add()
    first, second = results
    band = [group_rows(r["groups"], r["leakage"], r["totals"], BANDS) for r in results]
    rows = []
    for (label, values), (_label, others) in zip(*band):
        total_first = [first["totals"][level] for level in BANDS]
        total_second = [second["totals"][level] for level in BANDS]
        rows.append([label] + [mw(v) for v in values] +
                    [f"{100 * sum(v / t for v, t in zip(values, total_first)) / 4:.1f}"] +
                    [mw(v) for v in others] +
                    [f"{100 * sum(v / t for v, t in zip(others, total_second)) / 4:.1f}"])
    short = [level.replace("u_", "") for level in BANDS]
    out.add(f"Band partitions, mW ({first['label']} left, {second['label']} right)")
    out.table(["group"] + short + ["%"] + short + ["%"], rows, [31] + [6] * 4 + [5] + [6] * 4 + [5])
    for level, title in (("u_synth", "Synthesis partition"), ("top", "Top, its own cells")):
        tables = [group_rows(r["groups"], r["leakage"], r["totals"], [level]) for r in results]
        rows = []
        for (label, values), (_label, others) in zip(*tables):
            rows.append([label, mw(values[0]), pct(values[0], first["totals"][level]),
                         mw(others[0]), pct(others[0], second["totals"][level])])
        out.add(f"{title}, mW")
        out.table(["group", first["label"], "%", second["label"], "%"], rows, [31, 9, 5, 9, 5])
    out.add("All levels, mW: " + ", ".join(f"{r['label']} {sum(r['totals'].values()) * 1e3:.3f}" for r in results))
    out.add()

    # Repair buffers and clock delay cells by name
    rows = []
    prefixes = collections.OrderedDict()
    for kind, design in designs.items():
        for instance in design.module.instances:
            category = design.category[instance.name]
            if category in ("hold", "repair", "delay"):
                prefix = re.sub(r"[_\d].*$", "", instance.name) or instance.name
                if instance.name.startswith("clk_delay"):
                    prefix = "clk_delay"
                prefixes.setdefault((category, prefix), {}).setdefault(kind, []).append(instance.name)
    for (category, prefix), by_kind in sorted(prefixes.items()):
        row = [f"{prefix}*", category]
        for kind, level in (("band", BANDS[0]), ("synth", "u_synth"), ("top", "top")):
            names = by_kind.get(kind, [])
            row.append(len(names) if names else "")
            for result in results:
                watts = sum(sum(result["powers"][("" if level == "top" else level + "/") + name][1:3])
                            for name in names)
                row.append(mw(watts) if names else "")
        rows.append(row)
    out.add("Repair buffers and clock delay cells by name, dynamic mW (band: u_band0)")
    header = ["name", "group"]
    for title in ("band", "synth", "top"):
        header += [title, first["label"][:4], second["label"][:4]]
    out.table(header, rows, [11, 6] + [5, 6, 6] * 3)
    delay_cells = collections.Counter(i.cell for i in designs["top"].module.instances
                                      if designs["top"].category[i.name] == "delay")
    out.add(f"Top clock delay cells: {sum(delay_cells.values())} on the clock nets, " +
            ", ".join(f"{count} {cell}" for cell, count in delay_cells.most_common()) + ".")
    taps = {kind: sum(1 for c in design.category.values() if c == "tap") for kind, design in designs.items()}
    out.add(f"Taps and fillers: band {taps['band']} taps and {fillers['band']} fillers, synthesis "
            f"{taps['synth']} and {fillers['synth']}, top {taps['top']} and {fillers['top']}.")
    out.add()
    out.add("Memories (not in the sums), mW")
    rows = []
    by_path = [dict((path, watts) for path, _cell, watts in r["memories"]) for r in results]
    for path, cell_name, _watts in sorted(first["memories"]):
        rows.append([path, cell_name] + [mw(watts[path]) for watts in by_path])
    out.table(["instance", "cell"] + [r["label"] for r in results], rows, [40, 18, 9, 9], ["<", "<", ">", ">"])
    out.close()


def write_reconciliation(options, command, results):
    out = Writer(os.path.join(options.out, "reconciliation.txt"), command,
                 "Standard-cell totals against the sign-off command and the project's idle-power check (mW)")
    figures = {}
    for text in options.signoff_report:
        level, path = text.split("=", 1)
        report = json.load(open(need(path)))
        values = report.get("figures", {})
        keys = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
        if any(key not in values for key in keys):
            fail(f"{path}: figures lack one of {keys}")
        figures[level] = values
    if set(figures) != {"fbr_band", "fbr_synth", "top"}:
        fail("give --signoff-report for fbr_band, fbr_synth and top")
    workload = results[0]
    totals = workload["totals"]
    rows = []
    pairs = [(level, "fbr_band") for level in BANDS] + [("u_synth", "fbr_synth"), ("top", "top")]
    ours_sum = command_sum = 0.0
    for level, name in pairs:
        values = figures[name]
        cells_mw = values["clock_power_mw"] + values["sequential_power_mw"] + values["combinational_power_mw"]
        ours = totals[level] * 1e3
        ours_sum += ours
        command_sum += cells_mw
        rows.append([level, f"{values['power_mw']:.3f}", f"{values['macro_power_mw']:.3f}", f"{cells_mw:.3f}",
                     f"{ours:.3f}", f"{ours - cells_mw:+.3f}", f"{100 * (ours - cells_mw) / cells_mw:+.1f}%"])
    rows.append(["sum", "", "", f"{command_sum:.3f}", f"{ours_sum:.3f}", f"{ours_sum - command_sum:+.3f}",
                 f"{100 * (ours_sum - command_sum) / command_sum:+.1f}%"])
    out.add("Activity " + describe(workload))
    out.add("The command's standard cells are the sum of its clock, sequential and combinational groups. Its macro")
    out.add("group holds the memory models' own power and the specification's fixed share, and at the top the")
    out.add("partitions' totals.")
    out.add()
    out.table(["level", "command total", "command macro", "command cells", "this run", "residual", ""],
              rows, [8, 13, 13, 13, 9, 9, 7])
    out.add(f"This run with an ideal clock: {workload['summary']['ideal'] * 1e3:.3f} mW; "
            f"with the routed tree: {workload['summary']['propagated'] * 1e3:.3f} mW.")
    out.add()
    sustained = results[1]
    project = None
    for line in open(need(options.project_log)):
        match = re.match(r"^POWER total (\S+) memories (\S+) standard_cells (\S+)$", line.strip())
        if match:
            project = float(match.group(3)) * 1e3
    if project is None:
        fail(f"{options.project_log}: no POWER total line")
    ideal = sustained["summary"]["ideal"] * 1e3
    routed = sustained["summary"]["propagated"] * 1e3
    out.add("Activity " + describe(sustained))
    out.add()
    out.table(["measurement", "mW", "against the project"],
              [["project's idle-power check, ideal clock", f"{project:.3f}", ""],
               ["this run, ideal clock", f"{ideal:.3f}", f"{ideal - project:+.3f}"],
               ["this run, routed clock tree", f"{routed:.3f}", f"{routed - project:+.3f}"]],
              [40, 9, 20])
    out.add("Sum of the command's power_mw less the specification's memory share (3 mW a 128x64 or 64x64 macro,")
    out.add("1.5 mW a 64x28 macro):")
    band, synth, top_level = figures["fbr_band"], figures["fbr_synth"], figures["top"]
    share = collections.defaultdict(float)
    for path, cell_name, _watts in workload["memories"]:
        if cell_name not in MEMORY_SHARE_MW:
            fail(f"memory {path} of cell {cell_name} has no specified share")
        share[level_of(path)[0]] += MEMORY_SHARE_MW[cell_name]
    quoted = 4 * (band["power_mw"] - share["u_band0"]) + (synth["power_mw"] - share["u_synth"]) + (
        top_level["power_mw"] - top_level["macro_power_mw"])
    models = 4 * (band["macro_power_mw"] - share["u_band0"]) + (synth["macro_power_mw"] - share["u_synth"])
    out.add(f"  {quoted:.3f} mW, of which {models:.3f} mW is the memory models' own power and "
            f"{quoted - models:.3f} mW standard cells.")
    out.add(f"  The workload's standard cells are {ours_sum:.3f} mW in this run, the sustained window's {routed:.3f} mW.")
    out.close()


def name_ranges(names):
    numbers = sorted(int(match.group(1)) for match in (re.match(r"^_(\d+)_$", n) for n in names) if match)
    if len(numbers) != len(names):
        return ", ".join(sorted(names))
    runs = []
    for number in numbers:
        if runs and number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return ", ".join(f"_{low}_" if low == high else f"_{low}_.._{high}_" for low, high in runs)


def span(values):
    low, high = f"{min(values):.3f}", f"{max(values):.3f}"
    return low if low == high else f"{low}-{high}"


def write_gates(options, command, results, gates, designs, root_gate):
    out = Writer(os.path.join(options.out, "clock_gates.txt"), command,
                 "Clock gates: share of the clock cycles in which each gate passes the edge")
    for result in results:
        out.add("Activity " + describe(result))
    out.add("A gate passes the edge when ENA or SE is high before the rising edge of its CLK, counted in the dump")
    out.add("and checked against the rising edges of its GCLK. The share is of the run's clock cycles, so a")
    out.add("partition's gates include its root gate's share. Gates with the same unit and registers are one row,")
    out.add("with the range over gates and band instances. Registers are those clocked straight from each gate.")
    out.add()
    index = {(gate["level"], gate["name"]): number for number, gate in enumerate(gates)}
    for kind, levels in (("band", BANDS), ("synth", ["u_synth"]), ("top", ["top"])):
        design = designs[kind]
        grouped = collections.OrderedDict()
        for instance in sorted(design.gates, key=lambda i: (design.unit[i.name], i.name)):
            behind = [n for n, chain in design.tree.sinks.items() if chain and chain[-1] == instance.name]
            registers = [n for n in behind if n in design.unit]
            families = collections.Counter(family_of(word_of(n)) for n in registers)
            blocks = [n for n in behind if design.category.get(n) == "block"]
            if kind == "top":
                families = collections.Counter(re.sub(r"u_(align|band)\d", r"u_\1N", f) for f in families.elements())
            words = ", ".join(f"{family} {count}" for family, count in families.most_common(2))
            if blocks:
                words = ", ".join(blocks) + ", " + words
            key = (design.unit[instance.name], len(registers), words if kind != "top" else instance.name)
            entry = grouped.setdefault(key, {"names": [], "duty": [[] for _ in results], "words": words})
            entry["names"].append(instance.name)
            for position, result in enumerate(results):
                for level in levels:
                    number = index[(level, instance.name)]
                    entry["duty"][position].append(result["scan"]["passed"][number] / result["scan"]["cycles"])
        rows = []
        for (unit, count, _key), entry in grouped.items():
            rows.append([name_ranges(entry["names"]), unit, len(entry["names"]), count] +
                        [span(values) for values in entry["duty"]] + [entry["words"]])
        out.add({"band": "Band partitions", "synth": "Synthesis partition", "top": "Top"}[kind])
        out.table(["gates", "unit", "n", "regs"] + [r["label"] for r in results] + ["registers behind each gate"],
                  rows, [44, 24, 3, 4, 11, 11, 50], ["<", "<", ">", ">", ">", ">", "<"])
    out.close()
    for result in results:
        with open(os.path.join(options.detail, f"{result['label']}.clock_gates.tsv"), "w") as handle:
            handle.write("gate\tunit\tpassed\tclock_edges_in\tcycles\n")
            for number, gate in enumerate(gates):
                handle.write(f"{gate['path']}\t{gate['design'].unit[gate['name']]}\t{result['scan']['passed'][number]}"
                             f"\t{result['scan']['clk_rises'][number]}\t{result['scan']['cycles']}\n")


def word_figures(results, word_list, designs, root_gate, gates):
    """Edges received, change rate and clock-pin power of every register word."""
    gate_index = {gate["path"]: number for number, gate in enumerate(gates)}
    figures = []
    for number, ((level, word, gate), pins) in enumerate(word_list):
        kind = "band" if level in BANDS else "synth" if level == "u_synth" else "top"
        design = designs[kind]
        prefix = "" if level == "top" else level + "/"
        names = sorted({path[len(prefix):] for path, _pin in pins})
        entry = {"level": level, "kind": kind, "word": word, "bits": len(names), "gate": gate,
                 "unit": "spares" if word == "spare flops" else design.unit[names[0]],
                 "rate": [], "edges": [], "clock": []}
        for result in results:
            if gate:
                edges = result["scan"]["passed"][gate_index[prefix + gate]]
            elif level == "top":
                edges = result["scan"]["cycles"]
            else:
                edges = result["scan"]["passed"][gate_index[root_gate[level]]]
            entry["edges"].append(edges / result["scan"]["cycles"])
            entry["rate"].append(result["scan"]["changed"][number] / edges if edges else 0.0)
            entry["clock"].append(sum(result["clock_only"][prefix + name][1] for name in names))
        figures.append(entry)
    return figures


def write_ungated(options, command, results, word_list, designs, root_gate, gates):
    out = Writer(os.path.join(options.out, "ungated_registers.txt"), command,
                 f"Registers behind no clock gate of their own level that take a new value in fewer than "
                 f"{CHANGE_LIMIT:.0%} of the edges they receive")
    for result in results:
        out.add("Activity " + describe(result))
    out.add("Rate is the share of the clock edges reaching the word in which any of its bits changes. A partition's")
    out.add("edges are those its root gate in the top passes. A word is listed when its rate is below "
            f"{CHANGE_LIMIT} in either")
    out.add("activity. Band rates give the range over the four instances, band power is per instance. Words under")
    out.add("5 uW of clock-pin power in both activities are summed in the last row of each table.")
    out.add()
    figures = word_figures(results, word_list, designs, root_gate, gates)
    floor = 5e-6
    for kind in ("band", "synth", "top"):
        instances = 4 if kind == "band" else 1
        families = collections.OrderedDict()
        for entry in figures:
            if entry["kind"] != kind or entry["gate"] or min(entry["rate"]) >= CHANGE_LIMIT:
                continue
            family = family_of(entry["word"]) if entry["word"] != "spare flops" else entry["word"]
            group = families.setdefault(family, {"unit": entry["unit"], "bits": 0, "words": 0,
                                                 "rate": [[] for _ in results], "clock": [0.0 for _ in results]})
            if entry["level"] in (BANDS[0], "u_synth", "top"):
                group["bits"] += entry["bits"]
                group["words"] += 1
            for position in range(len(results)):
                group["rate"][position].append(entry["rate"][position])
                group["clock"][position] += entry["clock"][position] / instances
        rows = []
        rest = {"bits": 0, "words": 0, "clock": [0.0 for _ in results]}
        total = {"bits": 0, "clock": [0.0 for _ in results]}
        for family, group in sorted(families.items(), key=lambda item: -item[1]["clock"][-1]):
            total["bits"] += group["bits"]
            for position in range(len(results)):
                total["clock"][position] += group["clock"][position]
            if max(group["clock"]) < floor:
                rest["bits"] += group["bits"]
                rest["words"] += group["words"]
                for position in range(len(results)):
                    rest["clock"][position] += group["clock"][position]
                continue
            rows.append([family[:44], group["unit"], group["bits"]] + [span(v) for v in group["rate"]] +
                        [mw(v) for v in group["clock"]])
        if rest["words"]:
            rows.append([f"{rest['words']} other words", "", rest["bits"]] + [""] * len(results) +
                        [mw(v) for v in rest["clock"]])
        rows.append(["all listed", "", total["bits"]] + [""] * len(results) + [mw(v) for v in total["clock"]])
        header = ["word", "unit", "bits"] + [f"rate {r['label']}" for r in results] + \
                 [f"clock mW {r['label'][:4]}" for r in results]
        out.add({"band": "Band partitions", "synth": "Synthesis partition", "top": "Top"}[kind])
        out.table(header, rows, [44, 24, 5, 13, 14, 13, 13])

    # Clock-pin power on edges that change nothing, every register
    families = collections.OrderedDict()
    for entry in figures:
        family = family_of(entry["word"]) if entry["word"] != "spare flops" else entry["word"]
        key = (entry["kind"], family)
        instances = 4 if entry["kind"] == "band" else 1
        group = families.setdefault(key, {"unit": entry["unit"], "gate": entry["gate"] or "none", "bits": 0,
                                          "edges": [[] for _ in results], "rate": [[] for _ in results],
                                          "idle": [0.0 for _ in results]})
        if entry["level"] in (BANDS[0], "u_synth", "top"):
            group["bits"] += entry["bits"]
        for position in range(len(results)):
            group["edges"][position].append(entry["edges"][position])
            group["rate"][position].append(entry["rate"][position])
            group["idle"][position] += entry["clock"][position] * (1 - entry["rate"][position]) / instances
    ranked = sorted(families.items(), key=lambda item: -item[1]["idle"][-1])[:15]
    rows = []
    for (kind, family), group in ranked:
        rows.append([kind, family[:40], group["bits"], "yes" if group["gate"] != "none" else "no",
                     span(group["edges"][-1]), span(group["rate"][-1]), mw(group["idle"][0]), mw(group["idle"][-1])])
    out.add("Every register: clock-pin power on the edges in which the word keeps its value, largest 15 in the")
    out.add(f"{results[-1]['label']} activity. Edges is the share of cycles reaching the word, rate as above, "
            "band power per instance.")
    out.table(["level", "word", "bits", "gated", "edges", "rate", f"idle mW {results[0]['label'][:4]}",
               f"idle mW {results[-1]['label'][:4]}"], rows, [5, 40, 5, 5, 11, 11, 12, 12])
    out.close()


def main():
    parser = argparse.ArgumentParser(description="Power breakdown by level and group")
    parser.add_argument("--band-netlist", required=True)
    parser.add_argument("--synth-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--band-def", required=True)
    parser.add_argument("--synth-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--spares-used", default="")
    parser.add_argument("--activity", action="append", required=True, metavar="LABEL=VCD=TABLES",
                        help="a label, its VCD and the folder of its STA tables; give the workload first")
    parser.add_argument("--signoff-report", action="append", default=[], metavar="LEVEL=JSON")
    parser.add_argument("--project-log", required=True)
    parser.add_argument("--scope", default="fbr_tb/dut", help="the design's scope in the VCD")
    parser.add_argument("--out", required=True)
    parser.add_argument("--detail", required=True)
    options = parser.parse_args()
    command = "scripts/power_breakdown.py " + " ".join(shlex.quote(arg) for arg in sys.argv[1:])

    # Check the inputs
    for path in (options.band_netlist, options.synth_netlist, options.top_netlist, options.band_def,
                 options.synth_def, options.top_def, options.project_log):
        need(path)

    activities = []
    for text in options.activity:
        parts = text.split("=")
        if len(parts) != 3:
            fail(f"--activity {text}: give LABEL=VCD=TABLES")
        need(parts[1])
        for table in ("instances.tsv", "registers_clock.tsv", "sta.log"):
            need(os.path.join(parts[2], table))
        activities.append(parts)
    if len(activities) != 2:
        fail("give two activities, the workload and the sustained window")

    # Read the libraries and netlists
    nldm = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        found = sorted(glob.glob(os.path.join(nldm, f"asap7sc7p5t_*_{vt}_TT_nldm_2[012]*.lib*")))
        if len(found) != 5:
            fail(f"expected 5 {vt} TT libraries in {nldm}, found {len(found)}")
        libraries += found
    libraries += [os.path.join(nldm, f"{master}.lib") for master in ("fakeram7_128x64", "fakeram7_64x28",
                                                                     "fakeregfile_64x64")]
    say(f"reading {len(libraries)} Liberty files")
    cells = read_liberty(libraries)

    modules = {}
    for path in (options.band_netlist, options.synth_netlist, options.top_netlist):
        say(f"reading {path}")
        modules.update(read_verilog(path))
    for name in ("fbr_band", "fbr_synth", "fbr_top"):
        if name not in modules:
            fail(f"no module {name} in the netlists")
    blocks = {name: {port: ("input" if direction == "input" else "output")
                     for port, direction in modules[name].ports.items()} for name in ("fbr_band", "fbr_synth")}
    wired = []
    if options.spares_used:
        wired = [line.strip() for line in open(need(options.spares_used)) if line.strip()]
    # Classify every instance of each level
    designs = {}
    for kind, name in (("band", "fbr_band"), ("synth", "fbr_synth"), ("top", "fbr_top")):
        design = Design(modules[name], cells, blocks, kind, wired if kind == "top" else ())
        designs[kind] = design
        counts = collections.Counter(design.category.values())
        say(f"{name}: " + ", ".join(f"{count} {category}" for category, count in sorted(counts.items())) +
            "; logic assigned by " + ", ".join(f"{how} {count}" for how, count in sorted(design.rule.items())))
    fillers = {"band": count_fillers(options.band_def), "synth": count_fillers(options.synth_def),
               "top": count_fillers(options.top_def)}

    # Clock gates and register words to watch
    top = designs["top"]
    root_gate = {}
    for name, gates in top.tree.sinks.items():
        if top.category.get(name) == "block":
            root_gate[name] = gates[-1] if gates else None
    for level in LEVELS[:-1]:
        if level not in root_gate:
            fail(f"{level} is not reached by the top's clock tree")
    gates = []
    for level in LEVELS:
        design = designs["band" if level in BANDS else "synth" if level == "u_synth" else "top"]
        prefix = "" if level == "top" else level + "/"
        for instance in design.gates:
            cell = cells[instance.cell]
            pins = {"CLK": cell.gate_pins["clock_gate_clock_pin"], "ENA": cell.gate_pins["clock_gate_enable_pin"],
                    "SE": cell.gate_pins["clock_gate_test_pin"], "GCLK": cell.gate_pins["clock_gate_out_pin"]}
            gates.append({"level": level, "name": instance.name, "path": prefix + instance.name, "pins": pins,
                          "design": design})
    words = collections.OrderedDict()
    for level in LEVELS:
        design = designs["band" if level in BANDS else "synth" if level == "u_synth" else "top"]
        prefix = "" if level == "top" else level + "/"
        for instance in design.registers + [i for i in design.module.instances
                                            if design.category[i.name] == "spare"
                                            and cells[i.cell].kind == "register"]:
            cell = cells[instance.cell]
            # A word whose bits sit behind several gates is an array gated entry by entry, so it is split by gate.
            word = word_of(instance.name) if design.category[instance.name] != "spare" else "spare flops"
            key = (level, word, design.gate_of(instance.name))
            words.setdefault(key, []).extend((prefix + instance.name, pin) for pin in cell.outputs())
    word_list = list(words.items())

    # Account for each activity
    results = []
    for label, vcd, tables in activities:
        say(f"{label}: reading the STA tables in {tables}")
        powers = read_power_table(os.path.join(tables, "instances.tsv"))
        clock_only = read_power_table(os.path.join(tables, "registers_clock.tsv"))
        summary = {}
        log = need(os.path.join(tables, "sta.log"))
        for line in open(log):
            if line.startswith("TOTAL "):
                fields = line.split()
                summary[fields[1]] = float(fields[7])
            elif line.startswith(("POWER BREAKDOWN ERROR", "Error")):
                fail(f"{log}: {line.strip()}")
        if set(summary) != {"ideal", "propagated"}:
            fail(f"{log}: no TOTAL lines for both clock modes")
        groups, leakage, totals, memories, details = account(designs, powers, clock_only)
        say(f"{label}: standard cells {sum(totals.values()) * 1e3:.3f} mW in the breakdown, "
            f"{summary['propagated'] * 1e3:.3f} mW from STA")
        # STA adds its design total in single precision, so 0.01% is allowed.
        if abs(sum(totals.values()) - summary["propagated"]) > 1e-4 * summary["propagated"]:
            fail(f"{label}: breakdown total differs from the STA total")
        say(f"{label}: scanning {vcd}")
        scan = scan_vcd(vcd, options.scope, gates, word_list)
        say(f"{label}: {scan['cycles']} clock cycles from {scan['first']} to {scan['last']} ps")
        os.makedirs(options.detail, exist_ok=True)
        with open(os.path.join(options.detail, f"{label}.instances.tsv"), "w") as handle:
            handle.write("instance\tcell\tgroup\tunit\tinternal_w\tswitching_w\tleakage_w\n")
            for row in details:
                handle.write("\t".join(str(field) for field in row) + "\n")
        results.append({"label": label, "vcd": vcd, "groups": groups, "leakage": leakage, "totals": totals,
                        "memories": memories, "summary": summary, "scan": scan, "clock_only": clock_only,
                        "powers": powers})

    # Write the tables
    os.makedirs(options.out, exist_ok=True)
    write_groups(options, command, results, designs, fillers, cells)
    write_reconciliation(options, command, results)
    write_gates(options, command, results, gates, designs, root_gate)
    write_ungated(options, command, results, word_list, designs, root_gate, gates)
    say("POWER BREAKDOWN DONE")


if __name__ == "__main__":
    main()
