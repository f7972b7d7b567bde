#!/usr/bin/env python3
import argparse
import collections
import itertools
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT_CLOCKS = ("link_clk", "mac_clk", "rev_clk")
RESET_PINS = ("link_rst_n", "mac_rst_n", "rev_rst_n")
FUNCTION_MODE = {"test_mode": 0}
MACRO_PREFIX = "RM_IHPSG13_"
NETLIST = "build/flow/results/ihp-sg13g2/castle_elp/base/1_2_yosys.v"


class Undecided(Exception):
    pass


# LIBERTY
def liberty_dir():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Undecided("PDK_ROOT is not set")
    return os.path.join(pdk, "ihp-sg13g2", "libs.ref")


def stdcell_liberty():
    return os.path.join(liberty_dir(), "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")


def macro_liberties(types):
    paths = []
    for name in sorted(types):
        path = os.path.join(liberty_dir(), "sg13g2_sram", "lib", name + "_slow_1p08V_125C.lib")
        if not os.path.isfile(path):
            raise Undecided(f"no Liberty file for macro {name} ({path})")
        paths.append(path)
    return paths


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def body():
        nonlocal position
        attributes, groups = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[name] = value(tokens[position + 1])
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                continue
            if tokens[position] != "(":
                raise Undecided(f"Liberty parse error near {name!r}")
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(value(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                inner_attributes, inner_groups = body()
                position += 1
                groups.append((name, arguments, inner_attributes, inner_groups))
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
        return attributes, groups

    return body()[1]


# Liberty functions as Python expressions
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'()&*|+^])")


def compile_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise Undecided(f"cannot read function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0
    names = set()

    def peek():
        return tokens[index] if index < len(tokens) else None

    def primary():
        nonlocal index
        token = peek()
        if token is None:
            raise Undecided(f"cannot read function {text!r}")
        index += 1
        if token == "!":
            result = f"(1^{primary()})"
        elif token == "(":
            result = either()
            if peek() != ")":
                raise Undecided(f"cannot read function {text!r}")
            index += 1
        elif token in ("0", "1"):
            result = token
        elif re.match(r"[A-Za-z_]", token):
            names.add(token)
            result = f"v[{token!r}]"
        else:
            raise Undecided(f"cannot read function {text!r}")
        while peek() == "'":
            index += 1
            result = f"(1^{result})"
        return result

    def both():
        nonlocal index
        result = primary()
        while True:
            token = peek()
            if token in ("&", "*"):
                index += 1
            elif token is None or token in ("|", "+", "^", ")"):
                return result
            result = f"({result}&{primary()})"

    def exclusive():
        nonlocal index
        result = both()
        while peek() == "^":
            index += 1
            result = f"({result}^{both()})"
        return result

    def either():
        nonlocal index
        result = exclusive()
        while peek() in ("|", "+"):
            index += 1
            result = f"({result}|{exclusive()})"
        return result

    code = either()
    if index != len(tokens):
        raise Undecided(f"cannot read function {text!r}")
    return eval(f"lambda v: {code}"), frozenset(names)


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "unknown"  # comb, flop, latch, gate, blank
        self.inputs = []
        self.outputs = {}  # output pin -> (function, names) or None
        self.clear = None  # (function, pins) of the state clear and preset
        self.preset = None
        self.clock = None
        self.gate_clock = None
        self.gate_out = None


def read_liberty(path):
    with open(path) as handle:
        groups = liberty_groups(handle.read())
    cells = {}
    for library in groups:
        for name, arguments, attributes, members in library[3]:
            if name != "cell":
                continue
            cell = Cell(arguments[0])
            cells[cell.name] = cell
            pins = {}
            for group, group_arguments, group_attributes, _ in members:
                if group == "pin":
                    pins[group_arguments[0]] = group_attributes
            storage = [m for m in members if m[0] in ("ff", "latch", "ff_bank", "latch_bank", "statetable")]
            for pin, pin_attributes in pins.items():
                direction = pin_attributes.get("direction")
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction == "output":
                    function = pin_attributes.get("function")
                    tristate = "three_state" in pin_attributes
                    cell.outputs[pin] = None if function is None or tristate else compile_function(function)
                if pin_attributes.get("clock_gate_clock_pin") == "true":
                    cell.gate_clock = pin
                if pin_attributes.get("clock_gate_out_pin") == "true":
                    cell.gate_out = pin
            if "clock_gating_integrated_cell" in attributes:
                cell.kind = "gate"
            elif storage:
                group, group_arguments, group_attributes, _ = storage[0]
                if len(storage) == 1 and group in ("ff", "latch"):
                    cell.kind = "flop" if group == "ff" else "latch"
                    if "clear" in group_attributes:
                        cell.clear = compile_function(group_attributes["clear"])
                    if "preset" in group_attributes:
                        cell.preset = compile_function(group_attributes["preset"])
                    clock = group_attributes.get("clocked_on") or group_attributes.get("enable")
                    if clock:
                        cell.clock = compile_function(clock)
            elif not cell.outputs:
                cell.kind = "blank"
            elif all(cell.outputs.values()) and all(
                    names <= set(cell.inputs) for _, names in cell.outputs.values()):
                cell.kind = "comb"
    return cells


# Pins that a function still depends on once the known pins are fixed. The second value is the
# constant level if there are none, and the inversion if there is one.
def dependence(function, names, known):
    free = sorted(n for n in names if n not in known)
    rows = {}
    for values in itertools.product((0, 1), repeat=len(free)):
        assignment = dict(known)
        assignment.update(zip(free, values))
        rows[values] = function(assignment) & 1
    depends = []
    for position, name in enumerate(free):
        if any(rows[row] != rows[row[:position] + (1 - row[position],) + row[position + 1:]] for row in rows):
            depends.append(name)
    if not depends:
        return [], next(iter(rows.values()))
    if len(depends) == 1:
        position = free.index(depends[0])
        inverted = all(rows[row] != row[position] for row in rows)
        return depends, int(inverted)
    return depends, None


# NETLIST
# Every cell is kept, so that opt_clean only joins the nets that assigns and flattened ports connect.
YOSYS_SCRIPT = """
{liberties}
read_verilog -sv {netlist}
hierarchy {top}
setattr -mod -unset keep_hierarchy *
flatten -noscopeinfo
setattr -set keep 1 t:*
opt_clean
write_json {output}
"""


def netlist_macros(path):
    with open(path) as handle:
        return set(re.findall(r"\b(" + MACRO_PREFIX + r"\w+)\s", handle.read()))


def read_netlist(path, top, folder):
    liberties = [stdcell_liberty()] + macro_liberties(netlist_macros(path))
    output = os.path.join(folder, "netlist.json")
    script = os.path.join(folder, "netlist.ys")
    with open(script, "w") as handle:
        handle.write(YOSYS_SCRIPT.format(
            liberties="\n".join(f"read_liberty -lib {p}" for p in liberties),
            netlist=path, top=f"-top {top}" if top else "-auto-top", output=output))
    run = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
    if run.returncode != 0:
        raise Undecided("yosys could not read the netlist: " + (run.stderr or run.stdout).strip()[-800:])
    with open(output) as handle:
        design = json.load(handle)
    tops = [n for n, m in design["modules"].items() if m.get("attributes", {}).get("top")]
    tops = [n for n in tops if "cells" in design["modules"][n]] or tops
    if len(tops) != 1:
        raise Undecided(f"cannot tell the top module ({', '.join(tops) or 'none'})")
    return design["modules"][tops[0]]


# ANALYSIS
class Design:
    def __init__(self, module, library):
        self.library = library
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
            for offset, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else f"{name}[{offset}]"
                self.names.setdefault(bit, label)
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for name, port in self.ports.items():
            if port["direction"] in ("input", "inout"):
                for offset, bit in enumerate(port["bits"]):
                    self.drivers[bit].append(("port", name if len(port["bits"]) == 1 else f"{name}[{offset}]"))
        self.unknown = set()
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            kit = library.get(cell["type"])
            if kit is None and not cell["type"].startswith(MACRO_PREFIX):
                self.unknown.add(cell["type"])
            for pin, bits in cell["connections"].items():
                direction = directions.get(pin)
                if kit is not None:
                    direction = "output" if pin in kit.outputs else "input" if pin in kit.inputs else direction
                for bit in bits:
                    if direction == "output":
                        self.drivers[bit].append(("cell", name, pin))
                    else:
                        self.loads[bit].append((name, pin))
        self.constants = self.propagate()
        self.clock_roots = {}
        self.clear_drivers = {}

    def name(self, bit):
        return self.names.get(bit, str(bit))

    def pin_bit(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin)
        if not bits or len(bits) != 1:
            raise Undecided(f"pin {pin} of {cell} is not connected")
        return bits[0]

    def value(self, bit):
        if bit in ("0", "1"):
            return int(bit)
        return self.constants.get(bit)

    def known(self, cell, pins):
        known = {}
        for pin in pins:
            bits = self.cells[cell]["connections"].get(pin)
            if bits and len(bits) == 1 and self.value(bits[0]) is not None:
                known[pin] = self.value(bits[0])
        return known

    def propagate(self):
        constants = {}
        for name, port in self.ports.items():
            if name in FUNCTION_MODE and port["direction"] == "input":
                for bit in port["bits"]:
                    constants[bit] = FUNCTION_MODE[name]
        self.constants = constants
        pending = [name for name, cell in self.cells.items()
                   if cell["type"] in self.library and not self.library[cell["type"]].inputs]
        for bit in list(constants):
            pending += [load for load, _ in self.loads[bit]]
        pending += [name for name, cell in self.cells.items()
                    if any(b in ("0", "1") for bits in cell["connections"].values() for b in bits)]
        while pending:
            name = pending.pop()
            kit = self.library.get(self.cells[name]["type"])
            if kit is None or kit.kind != "comb":
                continue
            known = self.known(name, kit.inputs)
            for pin, (function, names) in kit.outputs.items():
                depends, level = dependence(function, names, known)
                bits = self.cells[name]["connections"].get(pin) or []
                if depends or len(bits) != 1 or bits[0] in constants or bits[0] in ("0", "1"):
                    continue
                constants[bits[0]] = level
                pending += [load for load, _ in self.loads[bits[0]]]
        return constants

    def source(self, bit):
        drivers = self.drivers.get(bit, [])
        if not drivers:
            raise Undecided(f"net {self.name(bit)} is undriven")
        if len(drivers) > 1:
            raise Undecided(f"net {self.name(bit)} has {len(drivers)} drivers")
        return drivers[0]

    # Source of a net behind buffers, inverters and multiplexers whose select is known, with the count
    # of inversions. Clock gates are passed on clock nets only, because on a clear they are a fault.
    def walk(self, bit, purpose):
        inversions = 0
        visited = set()
        while True:
            if bit in visited:
                raise Undecided(f"loop through net {self.name(bit)}")
            visited.add(bit)
            driver = self.source(bit)
            if driver[0] == "port":
                return driver, inversions
            _, cell, pin = driver
            kind = self.library.get(self.cells[cell]["type"])
            if kind is None:
                return driver, inversions
            if kind.kind == "gate" and purpose == "clock" and pin == kind.gate_out:
                bit = self.pin_bit(cell, kind.gate_clock)
                continue
            if kind.kind != "comb":
                return driver, inversions
            function, names = kind.outputs[pin]
            depends, inverted = dependence(function, names, self.known(cell, names))
            if len(depends) != 1:
                return driver, inversions
            inversions += inverted
            bit = self.pin_bit(cell, depends[0])

    def describe(self, driver):
        if driver[0] == "port":
            return f"port {driver[1]}"
        return f"{driver[1]} ({self.cells[driver[1]]['type']} {driver[2]})"

    def root_clock(self, cell):
        kind = self.library[self.cells[cell]["type"]]
        _, names = kind.clock
        if len(names) != 1:
            raise Undecided(f"{cell} has clock function on {sorted(names)}")
        pin = next(iter(names))
        bit = self.pin_bit(cell, pin)
        if bit not in self.clock_roots:
            try:
                self.clock_roots[bit] = self.trace_clock(bit)
            except Undecided as error:
                self.clock_roots[bit] = error
        result = self.clock_roots[bit]
        if isinstance(result, Undecided):
            raise Undecided(f"clock not traced, {result}")
        root, inversions = result
        edge_inverted = (kind.clock[0]({pin: 1}) ^ 1) ^ (inversions & 1)
        return root, "fall" if edge_inverted else "rise"

    def trace_clock(self, bit):
        driver, inversions = self.walk(bit, "clock")
        if driver[0] == "port" and driver[1] in ROOT_CLOCKS:
            return driver[1], inversions
        raise Undecided(f"clock net {self.name(bit)} comes from {self.describe(driver)}")

    def trace_clear(self, bit):
        if bit not in self.clear_drivers:
            try:
                driver, _ = self.walk(bit, "clear")
                self.clear_drivers[bit] = (driver, self.judge_source(driver))
            except Undecided as error:
                self.clear_drivers[bit] = (("net", self.name(bit)), str(error))
        return self.clear_drivers[bit]

    def judge_source(self, driver):
        if driver[0] == "port":
            if driver[1] in RESET_PINS:
                return f"reset pin {driver[1]} reaches the clear directly"
            return f"input port {driver[1]} reaches the clear"
        _, cell, pin = driver
        kind = self.library.get(self.cells[cell]["type"])
        if kind is None:
            if self.cells[cell]["type"].startswith(MACRO_PREFIX):
                return "driven by a macro output"
            return f"unknown cell type {self.cells[cell]['type']}"
        if kind.kind == "comb":
            function, names = kind.outputs[pin]
            known = self.known(cell, names)
            inputs = [self.name(self.pin_bit(cell, n)) for n in sorted(names) if n not in known]
            return "logic joins " + ", ".join(inputs)
        if kind.kind != "flop":
            return f"driven by a {kind.kind} cell"
        for pin_set, what in ((kind.clear, "clear"), (kind.preset, "preset")):
            if pin_set and self.active(cell, pin_set) is not False:
                return f"driver flop has an asynchronous {what} of its own"
        return None

    # False for a clear or preset held off, True for one held on, None for one that moves
    def active(self, cell, storage_function):
        function, names = storage_function
        depends, level = dependence(function, names, self.known(cell, names))
        if depends:
            return None
        return bool(level)


def check(design):
    cleared = collections.Counter()
    drivers = set()
    failures = []
    for cell in sorted(design.cells):
        type_name = design.cells[cell]["type"]
        kind = design.library.get(type_name)
        if kind is None:
            if not type_name.startswith(MACRO_PREFIX):
                failures.append((cell, "-", f"unknown cell type {type_name}"))
            continue
        if kind.kind in ("comb", "gate", "blank"):
            continue
        if kind.kind == "unknown":
            failures.append((cell, "-", f"cell type {type_name} is not understood"))
            continue
        for storage, what in ((kind.clear, "clear"), (kind.preset, "preset")):
            if storage is None:
                continue
            held = design.active(cell, storage)
            if held is False:
                continue
            if held is True:
                failures.append((cell, "-", f"{what} is held asserted"))
                continue
            if kind.kind == "latch":
                failures.append((cell, "-", f"latch with an asynchronous {what}"))
                continue
            try:
                root, edge = design.root_clock(cell)
            except Undecided as error:
                failures.append((cell, "-", str(error)))
                continue
            cleared[root] += 1
            _, names = storage
            for pin in sorted(names):
                bit = design.pin_bit(cell, pin)
                if design.value(bit) is not None:
                    continue
                driver, reason = design.trace_clear(bit)
                drivers.add(driver)
                label = design.describe(driver) if driver[0] != "net" else f"net {driver[1]}"
                if reason is None:
                    try:
                        driver_root, driver_edge = design.root_clock(driver[1])
                    except Undecided as error:
                        reason = str(error)
                    else:
                        if driver_root != root:
                            reason = f"driver flop is clocked from {driver_root}, the flop from {root}"
                        elif driver_edge != edge:
                            reason = f"driver flop takes the {driver_edge} edge of {root}, the flop the {edge} edge"
                if reason:
                    failures.append((cell, label, reason))
    return cleared, drivers, failures


def report(netlist, top=None):
    library = read_liberty(stdcell_liberty())
    with tempfile.TemporaryDirectory() as folder:
        design = Design(read_netlist(netlist, top, folder), library)
    cleared, drivers, failures = check(design)
    print(f"netlist {netlist}")
    for root in ROOT_CLOCKS:
        print(f"  cleared flops on {root}: {cleared[root]}")
    for root in sorted(set(cleared) - set(ROOT_CLOCKS)):
        print(f"  cleared flops on {root}: {cleared[root]}")
    print(f"  distinct clear drivers: {len(drivers)}")
    if not sum(cleared.values()) and not failures:
        failures.append(("-", "-", "no flop with an asynchronous clear or preset found"))
    for cell, driver, reason in failures:
        print(f"  failure: {cell}  driver {driver}: {reason}")
    if failures:
        by_reason = collections.Counter((driver, reason) for _, driver, reason in failures)
        print(f"  failures: {len(failures)} flops, {len(by_reason)} distinct drivers and reasons")
        for (driver, reason), count in by_reason.most_common():
            print(f"    {count:6d}  {driver}: {reason}")
    print("  result: FAIL" if failures else "  result: PASS")
    return failures


# SELF-TEST
SELF_TEST_HEAD = """
module top (input link_clk, input mac_clk, input scan_clk, input test_mode, input link_rst_n, input mac_rst_n,
            input d, output q, output r);
  wire clk_link, clk_mac, gclk, rst_a, rst_b, rst_q, rst_buf, rst_mux, rst_mac, rst_mac_q;
  sg13g2_mux2_1 root_link (.A0(link_clk), .A1(scan_clk), .S(test_mode), .X(clk_link));
  sg13g2_mux2_1 root_mac (.A0(mac_clk), .A1(scan_clk), .S(test_mode), .X(clk_mac));
  sg13g2_slgcp_1 gate (.CLK(clk_link), .GATE(d), .SCE(1'b0), .GCLK(gclk));
  sg13g2_dfrbp_1 target (.CLK(gclk), .D(d), .RESET_B(rst_buf), .Q(q), .Q_N());
  sg13g2_dfrbpq_1 mac_target (.CLK(clk_mac), .D(d), .RESET_B(rst_mac_q), .Q(r));
"""

SELF_TEST_CASES = {
    "good": (None, """
  sg13g2_dfrbpq_1 sync1 (.CLK(clk_link), .D(link_rst_n), .RESET_B(1'b1), .Q(rst_a));
  sg13g2_dfrbpq_1 sync2 (.CLK(clk_link), .D(rst_a), .RESET_B(1'b1), .Q(rst_b));
  sg13g2_mux2_1 scan_mux (.A0(rst_b), .A1(link_rst_n), .S(test_mode), .X(rst_mux));
  sg13g2_inv_1 inv1 (.A(rst_mux), .Y(rst_q));
  sg13g2_inv_2 inv2 (.A(rst_q), .Y(rst_buf));
  sg13g2_and2_1 both (.A(link_rst_n), .B(mac_rst_n), .X(rst_mac));
  sg13g2_dfrbpq_1 mac_sync1 (.CLK(clk_mac), .D(rst_mac), .RESET_B(1'b1), .Q(rst_a_mac));
  sg13g2_dfrbpq_1 mac_sync2 (.CLK(clk_mac), .D(rst_a_mac), .RESET_B(1'b1), .Q(rst_mac_q));
"""),
    "reset pin into a clear": ("reset pin link_rst_n reaches the clear", """
  sg13g2_buf_1 buf1 (.A(link_rst_n), .X(rst_buf));
  sg13g2_dfrbpq_1 mac_sync1 (.CLK(clk_mac), .D(mac_rst_n), .RESET_B(1'b1), .Q(rst_a_mac));
  sg13g2_dfrbpq_1 mac_sync2 (.CLK(clk_mac), .D(rst_a_mac), .RESET_B(1'b1), .Q(rst_mac_q));
"""),
    "asynchronous-assert synchronizer": ("driver flop has an asynchronous clear", """
  sg13g2_dfrbpq_1 sync1 (.CLK(clk_link), .D(1'b1), .RESET_B(link_rst_n), .Q(rst_a));
  sg13g2_dfrbpq_1 sync2 (.CLK(clk_link), .D(rst_a), .RESET_B(link_rst_n), .Q(rst_b));
  sg13g2_mux2_1 scan_mux (.A0(rst_b), .A1(link_rst_n), .S(test_mode), .X(rst_buf));
  sg13g2_dfrbpq_1 mac_sync1 (.CLK(clk_mac), .D(mac_rst_n), .RESET_B(1'b1), .Q(rst_a_mac));
  sg13g2_dfrbpq_1 mac_sync2 (.CLK(clk_mac), .D(rst_a_mac), .RESET_B(1'b1), .Q(rst_mac_q));
"""),
    "clear from another clock": ("clocked from mac_clk, the flop from link_clk", """
  sg13g2_dfrbpq_1 mac_sync1 (.CLK(clk_mac), .D(mac_rst_n), .RESET_B(1'b1), .Q(rst_a_mac));
  sg13g2_dfrbpq_1 mac_sync2 (.CLK(clk_mac), .D(rst_a_mac), .RESET_B(1'b1), .Q(rst_mac_q));
  sg13g2_buf_1 buf1 (.A(rst_mac_q), .X(rst_buf));
"""),
    "undriven clear": ("net rst_buf is undriven", """
  sg13g2_dfrbpq_1 mac_sync1 (.CLK(clk_mac), .D(mac_rst_n), .RESET_B(1'b1), .Q(rst_a_mac));
  sg13g2_dfrbpq_1 mac_sync2 (.CLK(clk_mac), .D(rst_a_mac), .RESET_B(1'b1), .Q(rst_mac_q));
"""),
    "loop on the clear": ("loop through net", """
  sg13g2_inv_1 inv1 (.A(rst_buf), .Y(rst_q));
  sg13g2_inv_1 inv2 (.A(rst_q), .Y(rst_buf));
  sg13g2_dfrbpq_1 mac_sync1 (.CLK(clk_mac), .D(mac_rst_n), .RESET_B(1'b1), .Q(rst_a_mac));
  sg13g2_dfrbpq_1 mac_sync2 (.CLK(clk_mac), .D(rst_a_mac), .RESET_B(1'b1), .Q(rst_mac_q));
"""),
    "unknown cell": ("unknown cell type mystery_buffer", """
  mystery_buffer buf1 (.A(link_rst_n), .X(rst_buf));
  sg13g2_dfrbpq_1 mac_sync1 (.CLK(clk_mac), .D(mac_rst_n), .RESET_B(1'b1), .Q(rst_a_mac));
  sg13g2_dfrbpq_1 mac_sync2 (.CLK(clk_mac), .D(rst_a_mac), .RESET_B(1'b1), .Q(rst_mac_q));
"""),
}


def self_test():
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for number, (case, (expected, body)) in enumerate(SELF_TEST_CASES.items()):
            path = os.path.join(folder, f"case{number}.v")
            with open(path, "w") as handle:
                if case == "unknown cell":
                    handle.write("(* blackbox *) module mystery_buffer (input A, output X); endmodule\n")
                handle.write(SELF_TEST_HEAD + "  wire rst_a_mac;\n" + body + "endmodule\n")
            print(f"--- {case}: expect {'PASS' if expected is None else 'FAIL, ' + expected}")
            try:
                reasons = [reason for _, _, reason in report(path, "top")]
            except Undecided as error:
                print(f"  cannot decide: {error}\nFAIL")
                reasons = [str(error)]
            if bool(reasons) if expected is None else not any(expected in r for r in reasons):
                failed += 1
                print(f"--- {case}: expectation not met")
    print(f"self-test: {len(SELF_TEST_CASES) - failed} of {len(SELF_TEST_CASES)} cases as expected")
    print(f"reset_assertion self-test: {'FAIL' if failed else 'PASS'}")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Every asynchronous clear and preset asserts synchronously "
                                     "to the clock of the flop it acts on.")
    parser.add_argument("--netlist", default=NETLIST)
    parser.add_argument("--top")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test() else 1
    if not os.path.isfile(arguments.netlist):
        print(f"netlist {arguments.netlist} not found\nreset_assertion: FAIL")
        return 1
    try:
        failures = report(arguments.netlist, arguments.top)
    except Undecided as error:
        print(f"cannot decide: {error}\nreset_assertion: FAIL")
        return 1
    print(f"reset_assertion: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
