#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

CORNER = "typ_1p20V_25C"
RUNS = {"workload": "+test=workload +seed=1", "video": "+test=video +seed=2"}
REGIONS = ("trunk", "ingress", "build", "sched", "reverse", "always-on", "mac_clk", "rev_clk")
ROOTS = {"mac_clk": "mac_clk", "rev_clk": "rev_clk"}
GATE_SIZES = (2, 4, 8, 16, 32)
CLOCK_SLEW_NS = 0.17  # input slew at which Liberty energies are read
PROBE_LOAD_PF = 0.005
PROBE_TCL = Path(__file__).resolve().parent / "power_breakdown.tcl"
LEAF_SLEW_LIMIT_NS = 0.25  # output slew a resized leaf buffer must keep
TOP_NETS = 20
TOP_BANKS = 25


class Failure(Exception):
    pass


# LIBERTY
def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"kind": "", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("}", ";"):
            if token == "}":
                stack.pop()
            index += 1
            continue
        following = tokens[index + 1]
        if following == ":":
            stack[-1]["attrs"][token] = tokens[index + 2].strip('"')
            index += 3
            continue
        if following != "(":
            raise Failure(f"{path}: cannot read the statement at '{token} {following}'")
        close = tokens.index(")", index)
        args = "".join(tokens[index + 2:close])
        if tokens[close + 1] == "{":
            group = {"kind": token, "name": args.strip('"'), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            index = close + 2
        else:
            stack[-1]["attrs"].setdefault(token, [part.strip('"') for part in tokens[index + 2:close] if part != ","])
            index = close + 1
    return root["groups"][0]


def expand_bus(name):
    found = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not found:
        return [name]
    low, high = sorted((int(found.group(2)), int(found.group(3))))
    return [f"{found.group(1)}[{bit}]" for bit in range(low, high + 1)]


def read_cells(paths):
    cells = {}
    voltage = None
    for path in paths:
        library = parse_liberty(path)
        voltage = voltage or float(library["attrs"].get("nom_voltage", 0))
        for cell in library["groups"]:
            if cell["kind"] != "cell":
                continue
            pins = {}

            def collect(group, inherited):
                for child in group["groups"]:
                    if child["kind"] not in ("pin", "bus"):
                        continue
                    attrs = {**inherited, **child["attrs"]}
                    for name in expand_bus(child["name"]):
                        entry = pins.setdefault(name, {"groups": []})
                        entry.update({key: attrs[key] for key in ("direction", "capacitance", "clock") if key in attrs})
                        entry["groups"] += child["groups"]
                    collect(child, {key: attrs[key] for key in ("direction", "capacitance") if key in attrs})

            collect(cell, {})
            sequential = any(group["kind"] in ("ff", "latch", "memory") for group in cell["groups"])
            cells[cell["name"]] = {"pins": pins, "sequential": sequential or cell["name"].startswith("RM_")}
    return cells, voltage


def numbers(values):
    return [float(value) for value in ",".join(values).split(",") if value.strip()]


def lookup(table, first, second=None):
    def bracket(axis, value):
        upper = next((i for i, point in enumerate(axis) if point >= value), len(axis) - 1)
        lower = max(upper - 1, 0)
        span = axis[upper] - axis[lower]
        return lower, upper, (value - axis[lower]) / span if span else 0.0

    axis_1 = numbers(table["attrs"]["index_1"])
    values = numbers(table["attrs"]["values"])
    if "index_2" not in table["attrs"]:
        low, high, weight = bracket(axis_1, first)
        return values[low] + weight * (values[high] - values[low])
    axis_2 = numbers(table["attrs"]["index_2"])
    row_low, row_high, row_weight = bracket(axis_1, first)
    column_low, column_high, column_weight = bracket(axis_2, second)
    width = len(axis_2)

    def at(row, column):
        return values[row * width + column]

    low = at(row_low, column_low) + column_weight * (at(row_low, column_high) - at(row_low, column_low))
    high = at(row_high, column_low) + column_weight * (at(row_high, column_high) - at(row_high, column_low))
    return low + row_weight * (high - low)


def toggle_energy(cells, cell, pin, related, load):
    """Mean of rise and fall internal energy (pJ) of one transition."""
    for group in cells[cell]["pins"][pin]["groups"]:
        if group["kind"] != "internal_power" or group["attrs"].get("related_pin") != related:
            continue
        tables = [table for table in group["groups"] if table["kind"] in ("rise_power", "fall_power")]
        return sum(lookup(table, CLOCK_SLEW_NS, load) for table in tables) / len(tables)
    raise Failure(f"no internal power of {cell}/{pin} in the Liberty")


def output_slew(cells, cell, load):
    for group in cells[cell]["pins"]["X"]["groups"]:
        if group["kind"] == "timing":
            tables = [table for table in group["groups"] if table["kind"] in ("rise_transition", "fall_transition")]
            return max(lookup(table, CLOCK_SLEW_NS, load) for table in tables)
    raise Failure(f"no transition table of {cell} in the Liberty")


def pin_cap(cells, cell, pin):
    return float(cells.get(cell, {"pins": {}})["pins"].get(pin, {}).get("capacitance", 0.0))


# NETLIST
def read_netlist(path, cells):
    instances = {}
    loads = defaultdict(list)
    drivers = {}
    outputs = set()
    text = path.read_text()
    for direction, bus, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+:\d+)\]\s*)?(\w+)\s*;", text, flags=re.M):
        for port in expand_bus(f"{name}[{bus}]") if bus else [name]:
            if direction == "input":
                drivers[port] = ("port", port)
            else:
                outputs.add(port)
    for master, instance, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.M | re.S):
        if master == "module":
            continue
        name = instance.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\").strip()
                for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s)|[^()]*?)\s*\)", body)}
        pins = {pin: net for pin, net in pins.items() if net}
        instances[name] = {"master": master, "pins": pins}
        library_pins = cells.get(master, {"pins": {}})["pins"]
        for pin, net in pins.items():
            if library_pins.get(pin, {}).get("direction") == "output":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if len(instances) < 1000:
        raise Failure(f"{path} holds only {len(instances)} instances")
    return instances, drivers, loads, outputs


def read_wire_caps(path):
    names = {}
    caps = {}
    with path.open() as lines:
        for line in lines:
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                caps[names.get(key, key).replace("\\", "")] = float(total)
            elif line[:2] == "*N" or not line.startswith("*") or caps:
                continue
            else:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
    if not caps:
        raise Failure(f"{path} holds no D_NET")
    return caps


def read_power(path):
    power = {}
    for line in path.read_text().splitlines():
        name, internal, switching, leakage, total = line.split("\t")
        power[name.replace("\\", "")] = (float(internal) * 1e3, float(switching) * 1e3, float(leakage) * 1e3, float(total) * 1e3)
    return power


def read_activity(path):
    pins, ports = {}, {}
    for line in path.read_text().splitlines():
        kind, name, density, duty = line.split("\t")
        (ports if kind == "port" else pins)[name] = (float(density), float(duty))
    return pins, ports


# CLOCK TREE CLASSES
def clock_kind(name, master, leaf):
    base = name.rsplit("/", 1)[-1]
    if master.startswith("sg13g2_antenna"):
        return "antenna diodes"
    if "lgcp" in master:
        return "regional gates"
    if re.match(r"u_(link|mac|rev)_root", base):
        return "clock root muxes"
    if base.startswith(("clock_trunk_", "clock_root")):
        return "trunk repeaters"
    if base.startswith("clock_delay_"):
        return "balancing delay cells"
    if base.startswith("clock_split"):
        return "split buffers"
    if base.startswith(("clkbuf_", "clkload")):
        return "tree builder cells (rev_clk)"
    if "_level" in base:
        size = master.replace("sg13g2_", "")
        return f"leaf buffers, {size}" if leaf else f"upper tree buffers, {size}"
    return "region roots, branch heads, repeaters"


def tree_region(region, name):
    if region == "trunk" and ("always_on" in name or "delay_enable" in name):
        return "always-on"
    return region


def branch_of(driver):
    found = re.search(r"clock_(\w+?)_level\d", driver.rsplit("/", 1)[-1])
    return found.group(1) if found else driver


# REGISTER NAMES
def split_register(name):
    plain = re.sub(r"\$_\w+_$", "", name)
    depth = 0
    cut = -1
    for position, char in enumerate(plain):
        depth += {"[": 1, "]": -1}.get(char, 0)
        if depth == 0 and char in "./":
            cut = position
    module, register = (plain[:cut], plain[cut + 1:]) if cut >= 0 else ("(top)", plain)
    bank = re.sub(r"\[\d+\]$", "", register)
    return module, bank


# ANALYSIS
def analyse(data, run):
    cells, instances, drivers, loads = data["cells"], data["instances"], data["drivers"], data["loads"]
    power = data["power"][run]
    pins, ports = data["activity"][run]
    zero = (0.0, 0.0, 0.0, 0.0)
    root_density = {key: ports[key][0] for key in ("link_clk", "mac_clk", "rev_clk")}
    result = {"total": [sum(values[i] for values in power.values()) for i in range(4)], "root": root_density}

    # clock tree
    tree = {}
    for name, (region, kind) in data["regions"].items():
        if kind == "tree":
            outputs = [net for pin, net in instances[name]["pins"].items()
                       if cells[instances[name]["master"]]["pins"].get(pin, {}).get("direction") == "output"]
            leaf = any(cells[instances[cell]["master"]]["sequential"] for net in outputs for cell, _ in loads[net])
            tree[name] = (tree_region(region, name), clock_kind(name, instances[name]["master"], leaf))
    by_region, by_kind = defaultdict(lambda: [0, 0.0, 0.0, 0.0]), defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (region, kind) in tree.items():
        internal, switching, _, total = power.get(name, zero)
        for row in (by_region[region], by_kind[kind]):
            row[0] += 1
            row[1] += internal
            row[2] += switching
            row[3] += total
    result.update(tree=tree, clock_region=by_region, clock_kind=by_kind,
                  clock_total=sum(row[3] for row in by_region.values()))

    # registers and banks
    banks = {}
    modules = defaultdict(lambda: {"flops": 0, "internal": 0.0, "clock_pin": 0.0, "total": 0.0})
    probe = data["probe"][run]
    for name, (region, kind) in data["regions"].items():
        master = instances[name]["master"]
        if kind != "sink" or master.startswith("RM_"):
            continue
        clock_pin = next(pin for pin, entry in cells[master]["pins"].items() if entry.get("clock") == "true")
        root = ROOTS.get(region, "link_clk")
        clock_density = pins.get(f"{name}/{clock_pin}", (0.0, 0.0))[0]
        q_density = pins.get(f"{name}/Q", (0.0, 0.0))[0]
        internal, _, _, total = power.get(name, zero)
        clock_only, full = probe[name]
        clock_power = internal * clock_only / full if full else 0.0

        leaf = drivers.get(instances[name]["pins"].get(clock_pin, ""), ("", ""))[0]
        leaf_power = 0.0
        if tree.get(leaf, ("", ""))[1].startswith("leaf buffers"):
            leaf_power = power.get(leaf, zero)[3] / len(loads[instances[leaf]["pins"]["X"]])

        enable = None
        d_driver = drivers.get(instances[name]["pins"].get("D", ""), ("", ""))[0]
        q_net = instances[name]["pins"].get("Q")
        if d_driver in instances and instances[d_driver]["master"].startswith("sg13g2_mux2"):
            mux = instances[d_driver]["pins"]
            select = pins.get(f"{d_driver}/S")
            if select and mux.get("A0") == q_net:
                enable = select[1]
            elif select and mux.get("A1") == q_net:
                enable = 1 - select[1]

        module, bank = split_register(name)
        key = f"{module}.{bank}"
        entry = banks.setdefault(key, {"module": module, "flops": 0, "clocked": 0.0, "load": 0.0, "enables": [],
                                       "internal": 0.0, "clock_pin": 0.0, "leaf": 0.0, "root": root, "region": region})
        cycle_rate = root_density[root] / 2
        entry["flops"] += 1
        entry["clocked"] += clock_density / 2 / cycle_rate
        entry["load"] = max(entry["load"], q_density / cycle_rate)
        entry["enables"].append(enable)
        entry["internal"] += internal
        entry["clock_pin"] += clock_power
        entry["leaf"] += leaf_power
        row = modules[module]
        row["flops"] += 1
        row["internal"] += internal
        row["clock_pin"] += clock_power
        row["total"] += total
    for entry in banks.values():
        entry["clocked"] /= entry["flops"]
        known = [value for value in entry["enables"] if value is not None]
        entry["enable"] = sum(known) / len(known) if len(known) == entry["flops"] else None
    result.update(banks=banks, modules=modules,
                  register_total=sum(row["total"] for row in modules.values()))

    # regional gate as the cost of a bank gate
    gates = [name for name, (_, kind) in tree.items() if kind == "regional gates"]
    per_toggle = [power[name][0] / pins[f"{name}/CLK"][0] for name in gates if pins.get(f"{name}/CLK", (0,))[0]]
    if len(per_toggle) != 4:
        raise Failure(f"found {len(per_toggle)} regional gates with a clock, expected 4")
    gate_per_toggle = sum(per_toggle) / 4
    result["gate_power"] = gate_per_toggle * root_density["link_clk"]

    savings = []
    for size in GATE_SIZES:
        upper = enabled = 0.0
        count = 0
        for entry in banks.values():
            if entry["flops"] < size or entry["clocked"] < 0.01:
                continue
            clocked_power = entry["clock_pin"] + entry["leaf"]
            cost = gate_per_toggle * root_density[entry["root"]] * entry["clocked"]
            bound = clocked_power * (1 - min(entry["load"] / entry["clocked"], 1)) - cost
            duty = entry["enable"] if entry["enable"] is not None else entry["load"]
            estimate = clocked_power * (1 - min(max(duty, entry["load"]) / entry["clocked"], 1)) - cost
            if bound > 0:
                count += 1
                upper += bound
                enabled += max(estimate, 0.0)
        savings.append((size, count, upper, enabled))
    result["gating"] = savings

    # leaf buffer sizing
    voltage = data["voltage"]
    resize = defaultdict(lambda: [0, 0.0])
    leaf_loads = []
    for name, (region, kind) in tree.items():
        if kind != "leaf buffers, buf_8":
            continue
        net = instances[name]["pins"]["X"]
        load = data["wire"].get(net, 0.0) + sum(pin_cap(cells, instances[cell]["master"], pin) for cell, pin in loads[net])
        leaf_loads.append(load)
        smaller = "sg13g2_buf_2" if output_slew(cells, "sg13g2_buf_2", load) <= LEAF_SLEW_LIMIT_NS else "sg13g2_buf_4"
        ratio = toggle_energy(cells, smaller, "X", "A", load) / toggle_energy(cells, "sg13g2_buf_8", "X", "A", load)
        input_density = pins.get(f"{name}/A", (0.0, 0.0))[0]
        input_saving = 0.5 * (pin_cap(cells, "sg13g2_buf_8", "A") - pin_cap(cells, smaller, "A")) \
            * voltage ** 2 * input_density  # pF V^2 per ns is mW
        row = resize[smaller]
        row[0] += 1
        row[1] += power.get(name, zero)[0] * (1 - ratio) + input_saving
    result["resize"] = dict(resize)
    mean_load = sum(leaf_loads) / len(leaf_loads)
    result["leaf_load"] = (mean_load, max(leaf_loads))
    result["buffer_energy"] = {size: (toggle_energy(cells, f"sg13g2_buf_{size}", "X", "A", mean_load),
                                      pin_cap(cells, f"sg13g2_buf_{size}", "A"),
                                      output_slew(cells, f"sg13g2_buf_{size}", max(leaf_loads)))
                               for size in (2, 4, 8, 16)}

    # delay cells and hold buffers are removed with their input pins
    def removal(names):
        saving = 0.0
        for name in names:
            internal, _, leakage, _ = power.get(name, zero)
            input_density = pins.get(f"{name}/A", (0.0, 0.0))[0]
            saving += internal + leakage + 0.5 * pin_cap(cells, instances[name]["master"], "A") * voltage ** 2 * input_density
        return saving

    delay_cells = [name for name, (_, kind) in tree.items() if kind == "balancing delay cells"]
    result["delay_saving"] = removal(delay_cells)

    # hold buffers
    holds = defaultdict(lambda: {"count": 0, "total": 0.0, "scan": 0, "cross": False, "names": []})
    for name, placement in data["holds"].items():
        row = holds[placement["key"]]
        row["count"] += 1
        row["total"] += power.get(name, zero)[3]
        row["scan"] += placement["scan"]
        row["cross"] = placement["cross"]
        row["names"].append(name)
    result["holds"] = holds
    result["hold_saving"] = removal([name for row in holds.values() if row["cross"] for name in row["names"]])

    # data nets
    clock_nets = {instances[name]["pins"][pin] for name in tree for pin, entry in
                  cells[instances[name]["master"]]["pins"].items()
                  if entry.get("direction") == "output" and pin in instances[name]["pins"]}
    nets = []
    for net, (driver, pin) in drivers.items():
        if net in clock_nets or driver in tree or net in ROOTS.values() or net == "link_clk":
            continue
        density = (ports if driver == "port" else pins).get(net if driver == "port" else f"{driver}/{pin}", (0.0, 0.0))[0]
        load = data["wire"].get(net, 0.0) + sum(pin_cap(cells, instances[cell]["master"], name) for cell, name in loads.get(net, []))
        nets.append((load * density, net, driver, load, density, len(loads.get(net, []))))
    nets.sort(reverse=True)
    result["nets"] = nets[:TOP_NETS]
    result["net_switching"] = sum(0.5 * load * voltage ** 2 * density for _, _, _, load, density, _ in nets)
    result["data_switching"] = sum(power[name][1] for name in power if name not in tree)

    result["srams"] = {name: power.get(name, zero) for name in instances if instances[name]["master"].startswith("RM_")}
    return result


def place_holds(data):
    cells, instances, drivers, loads = data["cells"], data["instances"], data["drivers"], data["loads"]
    sinks = {name: region for name, (region, kind) in data["regions"].items() if kind == "sink"}

    def clock_branch(name):
        master = instances[name]["master"]
        if master.startswith("RM_"):
            return "SRAM"
        clock_pin = next(pin for pin, entry in cells[master]["pins"].items() if entry.get("clock") == "true")
        return branch_of(drivers.get(instances[name]["pins"].get(clock_pin, ""), ("?", ""))[0])

    def region_of(name):
        region = sinks.get(name, "?")
        return "always-on" if region == "trunk" else region

    def walk(net, forward, limit=10):
        found, seen, frontier = set(), set(), [net]
        for _ in range(limit):
            following = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                if forward:
                    ends = loads.get(current, []) + ([("port", current)] if current in data["outputs"] else [])
                else:
                    ends = [drivers[current]] if current in drivers else []
                for cell, pin in ends:
                    if cell == "port":
                        found.add(("port", pin))
                        continue
                    master = instances[cell]["master"]
                    if cells.get(master, {}).get("sequential"):
                        found.add((cell, pin))
                        continue
                    if master.startswith(("sg13g2_tie", "sg13g2_antenna")):
                        continue
                    directions = cells[master]["pins"]
                    for other, other_net in instances[cell]["pins"].items():
                        if (directions.get(other, {}).get("direction") == "output") == forward:
                            following.append(other_net)
            frontier = following
        return found

    placements = {}
    for name, instance in instances.items():
        if not re.fullmatch(r"hold\d+", name.rsplit("/", 1)[-1]):
            continue
        launch = walk(instance["pins"]["A"], False)
        capture = walk(instance["pins"]["X"], True)
        if any(cell == "port" for cell, _ in launch | capture):
            key, cross = "from or to a port", False
        elif any(instances[cell]["master"].startswith("RM_") for cell, _ in launch | capture):
            key, cross = "from or to an SRAM", False
        else:
            branches = {clock_branch(cell) for cell, _ in launch | capture}
            regions = (sorted({region_of(cell) for cell, _ in launch}), sorted({region_of(cell) for cell, _ in capture}))
            cross = len(branches) > 1
            if not cross:
                key = f"one branch, {regions[0][0]}"
            elif regions[0] == regions[1] and len(regions[0]) == 1:
                key = f"across branches, {regions[0][0]}"
            else:
                key = f"{'+'.join(regions[0])} to {'+'.join(regions[1])}"
        scan = bool(capture) and all(pin in ("SCD", "SCE") for _, pin in capture)
        placements[name] = {"key": key, "cross": cross, "scan": scan}
    if not placements:
        raise Failure("no hold buffer (hold<N>) in the netlist")
    return placements


def clock_pin_probe(data, work, flow_home, library):
    cells, instances = data["cells"], data["instances"]
    registers = [name for name, (_, kind) in data["regions"].items()
                 if kind == "sink" and not instances[name]["master"].startswith("RM_")]
    ports, body = [], []
    for index, name in enumerate(registers):
        master = instances[name]["master"]
        connections = []
        for pin in instances[name]["pins"]:
            direction = "output" if cells[master]["pins"][pin]["direction"] == "output" else "input"
            ports.append((direction, f"r{index}_{pin}"))
            connections.append(f".{pin}(r{index}_{pin})")
        body.append(f"  {master} r{index} ({', '.join(connections)});")
    netlist = work / "registers.v"
    netlist.write_text("module registers (" + ", ".join(port for _, port in ports) + ");\n"
                       + "".join(f"  {direction} {port};\n" for direction, port in ports)
                       + "\n".join(body) + "\nendmodule\n")
    passes = []
    for run in RUNS:
        pins = data["activity"][run][0]
        for mode in ("clock", "full"):
            activity = work / f"{run}.{mode}.activity"
            with activity.open("w") as table:
                for index, name in enumerate(registers):
                    master = instances[name]["master"]
                    for pin in instances[name]["pins"]:
                        density, duty = pins.get(f"{name}/{pin}", (0.0, 0.0))
                        if mode == "clock" and cells[master]["pins"][pin].get("clock") != "true":
                            density = 0.0
                        table.write(f"r{index}/{pin}\t{density}\t{duty}\n")
            passes += [activity, work / f"{run}.{mode}.power"]
    lef = Path(flow_home) / "platforms" / "ihp-sg13g2" / "lef"
    environment = dict(os.environ, BREAKDOWN_TECH_LEF=str(lef / "sg13g2_tech.lef"),
                       BREAKDOWN_CELL_LEF=str(lef / "sg13g2_stdcell.lef"), BREAKDOWN_LIBERTY=str(library),
                       BREAKDOWN_NETLIST=str(netlist), BREAKDOWN_SLEW=str(CLOCK_SLEW_NS),
                       BREAKDOWN_LOAD=str(PROBE_LOAD_PF), BREAKDOWN_PASSES=" ".join(str(path) for path in passes))
    done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(PROBE_TCL)],
                          cwd=work, env=environment, capture_output=True, text=True, timeout=1800)
    (work / "probe.log").write_text(done.stdout + done.stderr)
    if done.returncode != 0 or "BREAKDOWN PROBE DONE" not in done.stdout:
        raise Failure(f"the register probe failed (exit {done.returncode}), see {work / 'probe.log'}")
    probe = {}
    for run in RUNS:
        tables = []
        for mode in ("clock", "full"):
            values = dict(line.split("\t") for line in (work / f"{run}.{mode}.power").read_text().splitlines())
            tables.append(values)
        probe[run] = {name: (float(tables[0][f"r{index}"]) * 1e3, float(tables[1][f"r{index}"]) * 1e3)
                      for index, name in enumerate(registers)}
    return probe


# REPORT
def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def mw(value):
    return f"{value:.3f}"


def percent(value):
    return f"{100 * value:.1f}"


def literal(name):
    return f"``{name}``"


def report(data, results, command, source):
    work, video = results["workload"], results["video"]
    lines = ["Power breakdown of the released layout", "=" * 38, "",
             f"Generated by scripts/power_breakdown.py from the power tables of {source}. Every figure is at "
             f"{CORNER} with the sign-off SPEF, for the whole of each testbench run. The command was::", "",
             f"  {command}", ""]

    lines += ["Totals", "------", ""]
    rows = []
    for label, key in (("Total (sum of instances)", "total"), ("Clock network", "clock_total"),
                       ("Registers", "register_total")):
        values = [results[run][key][3] if key == "total" else results[run][key] for run in RUNS]
        rows.append([label] + [mw(value) for value in values])
    share = [(results[run]["clock_total"] + results[run]["register_total"]) / results[run]["total"][3] for run in RUNS]
    rows.append(["Clock network and registers (%)"] + [percent(value) for value in share])
    lines += list_table("Power by group (mW)", ["Group"] + [RUNS[run] for run in RUNS], rows, [40, 30, 30])

    lines += ["Clock network", "-------------", "",
              "Each clock cell carries the switching power of the nets that it drives. The trunk holds the "
              "root mux, the root buffer and the trunk repeaters. The always-on tree and the delayed branches "
              "of the enable registers are listed as always-on.", ""]
    rows = []
    for region in REGIONS:
        row, other = work["clock_region"][region], video["clock_region"][region]
        rows.append([region, row[0], mw(row[1]), mw(row[2]), mw(row[3]), mw(other[3])])
    lines += list_table("Clock tree by region (mW)", ["Region", "Cells", "Internal", "Switching", "Total, workload",
                                                      "Total, video"], rows)
    rows = []
    for kind in sorted(work["clock_kind"], key=lambda kind: -work["clock_kind"][kind][3]):
        row, other = work["clock_kind"][kind], video["clock_kind"].get(kind, [0, 0, 0, 0])
        rows.append([kind, row[0], mw(row[1]), mw(row[2]), mw(row[3]), mw(other[3])])
    lines += list_table("Clock tree by kind of cell (mW)", ["Kind", "Cells", "Internal", "Switching",
                                                            "Total, workload", "Total, video"], rows)

    lines += ["Registers", "---------", "",
              f"The clock pin's share is found with OpenSTA on a netlist of the registers alone, each on its "
              f"own ports with {CLOCK_SLEW_NS} ns input slew and {PROBE_LOAD_PF * 1e3:.0f} fF on Q. Every "
              f"pin keeps its duty from the run. The internal power with the clock pin's activity alone is "
              f"divided by that with the activity of every pin. The rest is the energy of D, Q and scan "
              f"transitions.", ""]
    rows = []
    for module in sorted(work["modules"], key=lambda module: -work["modules"][module]["internal"]):
        row = work["modules"][module]
        other = video["modules"][module]
        rows.append([literal(module), row["flops"], mw(row["internal"]),
                     percent(row["clock_pin"] / row["internal"]) if row["internal"] else "-",
                     mw(row["total"]), mw(other["total"])])
    lines += list_table("Registers by module (mW)", ["Module", "Registers", "Internal, workload",
                                                     "Clock pin share (%)", "Total, workload", "Total, video"], rows)

    lines += ["The SAIF gives toggle counts per bit only, so the load share of a bank is given as its largest "
              "per-bit Q toggle rate per clock cycle of its root clock. That is a lower bound, because a load "
              "that keeps a bit's value is not seen. Where every flop of a bank takes its D input from a "
              "mux2 that holds the flop's own Q, the mean duty of the mux select is also given. Clocked power "
              "is the clock pins' power plus each register's share of its leaf buffer. A bank is the register "
              "name without its last bit index.", ""]
    for run in RUNS:
        result = results[run]
        candidates = [entry | {"name": name} for name, entry in result["banks"].items()
                      if entry["flops"] >= 8 and entry["clocked"] >= 0.99 and entry["load"] < 0.10]
        candidates.sort(key=lambda entry: (not entry["name"].startswith("u_transmit/u_scheduler.u_video_buffer.entry"),
                                           -(entry["clock_pin"] + entry["leaf"])))
        video_buffer = [entry for entry in candidates
                        if entry["name"].startswith("u_transmit/u_scheduler.u_video_buffer.entry")]
        rows = []
        if video_buffer:
            rows.append([literal("u_transmit/u_scheduler.u_video_buffer.entry[0..27]"),
                         sum(entry["flops"] for entry in video_buffer),
                         percent(max(entry["load"] for entry in video_buffer)),
                         percent(sum(entry["enable"] or 0 for entry in video_buffer) / len(video_buffer)),
                         mw(sum(entry["clock_pin"] + entry["leaf"] for entry in video_buffer)),
                         mw(sum(entry["internal"] for entry in video_buffer))])
        others = [entry for entry in candidates if entry not in video_buffer]
        for entry in others[:TOP_BANKS]:
            rows.append([literal(entry["name"]), entry["flops"], percent(entry["load"]),
                         percent(entry["enable"]) if entry["enable"] is not None else "-",
                         mw(entry["clock_pin"] + entry["leaf"]), mw(entry["internal"])])
        rows.append([f"all {len(candidates)} such banks", sum(entry["flops"] for entry in candidates), "", "",
                     mw(sum(entry["clock_pin"] + entry["leaf"] for entry in candidates)),
                     mw(sum(entry["internal"] for entry in candidates))])
        lines += list_table(f"Banks of 8 or more registers clocked in every cycle that load in under 10 % of "
                            f"cycles, {RUNS[run]} (mW, first {TOP_BANKS} after the video buffer)",
                            ["Bank", "Registers", "Load share, lower bound (%)", "Enable duty (%)",
                             "Clocked power", "Internal"], rows)

    lines += ["Hold buffers", "------------", "",
              "Each hold buffer is traced through the netlist, back from its input to the launching registers "
              "and forward from its output to the capturing ones, through at most 10 cells each way. A "
              "branch is the leaf level of one clock tree branch. Scan-only counts the buffers whose every "
              "capture is a scan input (SCD or SCE), which shift mode needs.", ""]
    rows = []
    for key in sorted(work["holds"], key=lambda key: -work["holds"][key]["count"]):
        row = work["holds"][key]
        rows.append([key, row["count"], row["scan"], mw(row["total"]), mw(video["holds"][key]["total"])])
    rows.append(["all", sum(row["count"] for row in work["holds"].values()),
                 sum(row["scan"] for row in work["holds"].values()),
                 mw(sum(row["total"] for row in work["holds"].values())),
                 mw(sum(row["total"] for row in video["holds"].values()))])
    lines += list_table("Hold buffers by launch and capture (mW)", ["Where", "Buffers", "Scan-only", "Total, workload",
                                                                    "Total, video"], rows)

    lines += ["Data nets and SRAMs", "-------------------", "",
              "Net capacitance is the SPEF's wire capacitance plus the Liberty capacitance of the load pins. "
              "Clock tree nets are left out.", ""]
    rows = []
    for _, net, driver, load, density, fanout in work["nets"]:
        master = "port" if driver == "port" else data["instances"][driver]["master"]
        rows.append([literal(net), master, fanout, f"{load * 1e3:.1f}", f"{density * 7.142:.3f}",
                     f"{0.5 * load * data['voltage'] ** 2 * density * 1e3:.2f}"])
    lines += list_table(f"Top {TOP_NETS} data nets by switched capacitance, {RUNS['workload']}",
                        ["Net", "Driver", "Loads", "Capacitance (fF)", "Toggles per link cycle",
                         "Switching (uW)"], rows)
    lines += [f"These nets add up to {sum(0.5 * row[3] * data['voltage'] ** 2 * row[4] for row in work['nets']):.3f} "
              f"mW. The same sum over every data net is {work['net_switching']:.3f} mW, against "
              f"{work['data_switching']:.3f} mW of switching power in the instance table outside the clock tree.", ""]
    rows = []
    for name in sorted(work["srams"]):
        row = work["srams"][name]
        rows.append([literal(name), data["instances"][name]["master"].replace("RM_IHPSG13_", ""),
                     mw(row[0]), f"{row[2] * 1e3:.2f}", mw(row[3]), mw(video["srams"][name][3])])
    lines += list_table("SRAM power from the SRAM Liberty (mW, leakage uW)",
                        ["Instance", "Macro", "Internal, workload", "Leakage", "Total, workload", "Total, video"],
                        rows)
    lines += ["The SRAM figures are the kit's Liberty tables as they stand. These hold one energy per pin "
              "transition for each pin, with no table by slew or load and no separate read and write energy, "
              "so they are an estimate that no silicon or circuit simulation here confirms.", ""]

    lines += ["Expected savings", "----------------", "",
              f"A bank gate is costed as one sg13g2_slgcp_1 clocked at the bank's clock rate, from the mean "
              f"internal power per clock toggle of the four regional gates ({work['gate_power'] * 1e3:.2f} uW "
              f"each at full rate on the workload). A gated bank's registers and its share of the leaf "
              f"buffers stop in the cycles in which it does not load. Only banks that save more than their "
              f"gate costs are counted. The bound uses the Q toggle lower bound of the load share, so it is "
              f"the most that gating can save. The estimate uses the enable duty where it is known.", ""]
    rows = []
    for index, (size, count, upper, enabled) in enumerate(work["gating"]):
        other = video["gating"][index]
        rows.append([f"gate banks of {size} or more", count, mw(upper), mw(enabled), mw(other[2]), mw(other[3])])
    resize_rows = []
    for cell in ("sg13g2_buf_2", "sg13g2_buf_4"):
        count = work["resize"].get(cell, [0, 0.0])[0]
        resize_rows.append(f"{count} to {cell.replace('sg13g2_', '')}")
    rows.append([f"leaf buf_8 sized to load ({', '.join(resize_rows)})",
                 sum(row[0] for row in work["resize"].values()),
                 mw(sum(row[1] for row in work["resize"].values())), "",
                 mw(sum(row[1] for row in video["resize"].values())), ""])
    delay_count = work["clock_kind"]["balancing delay cells"][0]
    rows.append(["remove balancing delay cells", delay_count, mw(work["delay_saving"]), "",
                 mw(video["delay_saving"]), ""])
    cross = sum(row["count"] for row in work["holds"].values() if row["cross"])
    rows.append(["remove hold buffers between clock branches", cross, mw(work["hold_saving"]), "",
                 mw(video["hold_saving"]), ""])
    lines += list_table("Expected saving per fix (mW)", ["Fix", "Cells or banks", "Workload, bound",
                                                         "Workload, estimate", "Video, bound", "Video, estimate"], rows)
    mean_load, max_load = work["leaf_load"]
    rows = [[f"buf_{size}", f"{energy * 1e3:.2f}", f"{cap * 1e3:.2f}", f"{slew:.3f}"]
            for size, (energy, cap, slew) in work["buffer_energy"].items()]
    lines += list_table(f"Buffer sizes in the typ Liberty at the mean leaf load of {mean_load * 1e3:.1f} fF "
                        f"(largest {max_load * 1e3:.1f} fF)",
                        ["Cell", "Internal energy per toggle (fJ)", "Input capacitance (fF)",
                         "Output slew at the largest leaf load (ns)"], rows)
    lines += [f"A leaf buffer goes to buf_2 where the buf_2 output slew at the net's load stays within "
              f"{LEAF_SLEW_LIMIT_NS} ns with {CLOCK_SLEW_NS} ns at its input, else to buf_4. Its saving is "
              f"its internal power scaled by the ratio of the Liberty energy per toggle of the two sizes at "
              f"that load, plus the smaller input pin on the level above. A removed delay cell or hold buffer "
              f"saves its internal and leakage power and its input pin's switching. The net that it drove "
              f"stays, driven by the cell before it.", ""]

    lines += ["Left out", "--------", "",
              "* Every saving is taken from this layout's power. No fix was built, so the tree's new "
              "insertion delays, the hold repair that each fix needs and the timing of the new gate enables "
              "are not known. Resized leaves and removed delay cells change the skew that the balancing "
              "delay cells were placed for.",
              "* Bank gates add enable logic, a placement change and wire, none of which is costed. A "
              "gated bank's upper tree levels keep running.",
              "* Savings of different fixes overlap (a gated bank's leaves are also the ones resized) and "
              "must not be added.",
              "* The register banks stand in for the registers of one enable. Banks that share an enable "
              "would share a gate.",
              "* Glitch power (the bench runs without cell delays), other corners and the shift mode.",
              "* The SRAM power beyond the Liberty tables.", ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a routed build from its power tables")
    parser.add_argument("build", help="build folder holding flow/ and signoff/")
    parser.add_argument("power", help="folder with the instance, activity and region tables of video_power.py")
    parser.add_argument("--variant", default="base_eco2")
    parser.add_argument("--source", default="the build", help="run named in the record")
    parser.add_argument("--work", default="build/scripts/power_breakdown", help="folder for the register probe")
    parser.add_argument("--output", help="reStructuredText file to write")
    args = parser.parse_args()
    build, folder = Path(args.build), Path(args.power)
    flow_home, pdk_root = os.environ.get("FLOW_HOME"), os.environ.get("PDK_ROOT")

    try:
        if not flow_home or not pdk_root:
            raise Failure("FLOW_HOME or PDK_ROOT is not set")
        platform = Path(flow_home) / "platforms" / "ihp-sg13g2" / "lib"
        kit = Path(pdk_root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
        libraries = [platform / f"sg13g2_stdcell_{CORNER}.lib",
                     platform / f"RM_IHPSG13_1P_256x64_c2_bm_bist_{CORNER}.lib",
                     kit / f"RM_IHPSG13_2P_256x32_c2_bm_bist_{CORNER}.lib"]
        spef = build / "signoff" / "full" / "parasitics" / f"{CORNER}.spef"
        odb = build / "flow" / "results" / "ihp-sg13g2" / "castle_elp" / args.variant / "6_final.odb"
        tables = [folder / "final.v", folder / "regions.tsv"] + \
            [folder / f"{run}.{kind}.tsv" for run in RUNS for kind in ("instances", "activity")]
        missing = [str(path) for path in libraries + tables + [spef, odb] if not path.is_file()]
        if missing:
            raise Failure("missing input: " + ", ".join(missing))

        cells, voltage = read_cells(libraries)
        instances, drivers, loads, outputs = read_netlist(folder / "final.v", cells)
        data = {"cells": cells, "voltage": voltage, "instances": instances, "drivers": drivers, "loads": loads,
                "outputs": outputs,
                "wire": read_wire_caps(spef), "power": {}, "activity": {}, "regions": {}}
        for line in (folder / "regions.tsv").read_text().splitlines():
            region, kind, name = line.split("\t")
            data["regions"][name.replace("\\", "")] = (region, kind)
        absent = [name for name in data["regions"] if name not in instances]
        if absent:
            raise Failure(f"{len(absent)} cells of regions.tsv are not in final.v, first {absent[0]}")
        for run in RUNS:
            data["power"][run] = read_power(folder / f"{run}.instances.tsv")
            data["activity"][run] = read_activity(folder / f"{run}.activity.tsv")
            unmatched = [name for name in instances if name not in data["power"][run]]
            if unmatched:
                raise Failure(f"{len(unmatched)} cells of final.v are not in {run}.instances.tsv, first {unmatched[0]}")
        data["holds"] = place_holds(data)
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        data["probe"] = clock_pin_probe(data, work, flow_home, libraries[0])
        results = {run: analyse(data, run) for run in RUNS}
    except (Failure, OSError, KeyError, ValueError, StopIteration, subprocess.TimeoutExpired) as error:
        print(f"power_breakdown: FAIL ({type(error).__name__}: {error})")
        return 1

    command = shlex.join(["python3", "scripts/power_breakdown.py", *sys.argv[1:]])
    text = "\n".join(report(data, results, command, args.source)) + "\n"
    print(text)
    if args.output:
        Path(args.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
