#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build/flow/results/ihp-sg13g2/castle_elp/base")
ALLOWED_ORIENTS = ("R0", "MX")
PIN_EDGE = {"R0": "south", "MX": "north"}
SIDES = [
    ("mac_", "west"),
    ("phy_", "east"),
    ("rc_", "east"),
    ("link_", "east"),
    ("rev_", "east"),
    ("vid_", "north"),
    ("scan_", "south"),
    ("test_mode", "south"),
]
SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
SCAN_CHAINS = 8
UTIL_TOLERANCE = 1.5   # starting utilization, points either side of the setting
UTIL_GROWTH = 10.0     # allowance for repair buffers at placement, in points
POSITION_TOLERANCE = 4.0
MIN_COLUMN_GAP = 40.0


# SETTINGS

def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and "$(" not in match.group(2):
                settings[match.group(1)] = match.group(2)
    return settings


# EXTRACTION (runs inside openroad -python)

def extract(odb_path, synth_path, out_path):
    import odb

    def load(path):
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        return database.getChip().getBlock()

    def box_um(box, dbu):
        return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]

    block = load(odb_path)
    dbu = block.getDbUnitsPerMicron()
    facts = {
        "die": box_um(block.getDieArea(), dbu),
        "core": box_um(block.getCoreArea(), dbu),
        "macros": [],
        "rows": [],
        "cells": [],
        "blockages": [],
        "pins": [],
        "supply_layers": [],
        "signal_layers": [],
        "scan_chains": 0,
    }
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        box = box_um(inst.getBBox(), dbu)
        if master.getType() == "BLOCK":
            facts["macros"].append({"name": inst.getName(), "master": master.getName(),
                                    "orient": inst.getOrient(), "box": box,
                                    "status": inst.getPlacementStatus()})
        elif inst.isPlaced():
            cell_area += (box[2] - box[0]) * (box[3] - box[1])
            facts["cells"].append([round(value, 2) for value in box])
    facts["cell_area"] = cell_area
    for row in block.getRows():
        facts["rows"].append(box_um(row.getBBox(), dbu))
    for blockage in block.getBlockages():
        facts["blockages"].append({"box": box_um(blockage.getBBox(), dbu),
                                   "max_density": blockage.getMaxDensity(),
                                   "soft": blockage.isSoft()})
    for bterm in block.getBTerms():
        layers = set()
        boxes = []
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                layers.add(pin_box.getTechLayer().getName())
                boxes.append(box_um(pin_box, dbu))
        facts["pins"].append({"name": bterm.getName(), "type": bterm.getSigType(),
                              "layers": sorted(layers), "boxes": boxes})
    supply_layers = set()
    signal_layers = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire_box in swire.getWires():
                if wire_box.isVia():
                    continue
                supply_layers.add(wire_box.getTechLayer().getName())
        wire = net.getWire()
        if wire is not None and not net.isSpecial():
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None:
                    signal_layers.add(layer.getName())
    facts["supply_layers"] = sorted(supply_layers)
    facts["signal_layers"] = sorted(signal_layers)
    facts["scan_chains"] = count_scan_chains(block)
    facts["always_on"] = always_on_flops(block, dbu)
    if synth_path:
        start = load(synth_path)
        start_dbu = start.getDbUnitsPerMicron()
        area = 0.0
        for inst in start.getInsts():
            master = inst.getMaster()
            area += master.getWidth() * master.getHeight() / start_dbu / start_dbu
        facts["start_area"] = area
    with open(out_path, "w") as handle:
        json.dump(facts, handle)


def count_scan_chains(block):
    # A chain is traced from scan_in[i] through the scan data pins of the flops and through lockup
    # latches, until it reaches scan_out[i]. Buffer trees from repair are searched between stages.
    chains = 0
    for index in range(SCAN_CHAINS):
        start = block.findBTerm("scan_in[%d]" % index)
        end = block.findBTerm("scan_out[%d]" % index)
        if start is None or end is None or start.getNet() is None:
            continue
        net = start.getNet()
        visited = set()
        while net is not None:
            stage = next_stage(net, end, visited)
            if stage == "end":
                chains += 1
                break
            net = output_net(stage) if stage is not None else None
    return chains


def next_stage(net, end, visited):
    queue = [net]
    while queue:
        current = queue.pop(0)
        if current.getName() in visited:
            continue
        visited.add(current.getName())
        if any(bterm.getName() == end.getName() for bterm in current.getBTerms()):
            return "end"
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            pin = iterm.getMTerm().getName()
            master = iterm.getInst().getMaster().getName()
            if pin == "SCD" or (pin == "D" and "dll" in master):
                return iterm.getInst()
        for iterm in current.getITerms():
            if iterm.isInputSignal() and iterm.getMTerm().getName() == "A" and "buf" in iterm.getInst().getMaster().getName():
                following = output_net(iterm.getInst())
                if following is not None:
                    queue.append(following)
    return None


def always_on_flops(block, dbu):
    # Every link_clk flop reached from the root mux without a regional gate is always on, also behind a
    # bank gate. The enable registers are left out, because the clock tree hook moves them beside their
    # gates at the taps.
    gate = next((inst for inst in block.getInsts() if inst.getName().startswith("u_clock_reset/u_gate_")
                 and inst.findITerm("GCLK") is not None), None)
    if gate is None or gate.findITerm("CLK").getNet() is None:
        return []
    flops = []
    queue = [gate.findITerm("CLK").getNet()]
    visited = set()
    while queue:
        net = queue.pop(0)
        if net.getName() in visited:
            continue
        visited.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getName()
            master = inst.getMaster().getName()
            if name.startswith(("u_clock_reset/u_gate_", "u_clock_reset/enable_")):
                continue
            if "clock_gate_bank_" in name and inst.findITerm("GCLK") is not None:
                following = inst.findITerm("GCLK").getNet()
                if following is not None:
                    queue.append(following)
            elif iterm.getMTerm().getName() == "A" and re.search(r"_(buf|inv|dlygate)", master):
                following = output_net(inst)
                if following is not None:
                    queue.append(following)
            elif iterm.getMTerm().getName() == "CLK":
                box = inst.getBBox()
                flops.append([name, (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu])
    return flops


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


# CHECKS

class Report:
    def __init__(self, listed=None):
        self.rows = []
        self.listed = listed or {}

    def add(self, item, status, detail):
        if status == "FAIL" and item in self.listed:
            status = "OPEN"
            detail += "; listed in signoff/pending"
        self.rows.append((item, status, detail))
        print("%-12s %-24s %s" % (status, item, detail))

    def check(self, item, ok, detail):
        self.add(item, "PASS" if ok else "FAIL", detail)

    def failed(self):
        return [row for row in self.rows if row[1] == "FAIL"]

    def check_pending(self):
        """Fail each row of signoff/pending that matches no item or under which the item passes."""
        status = {row[0]: row[1] for row in self.rows}
        for item in sorted(self.listed):
            if item not in status:
                self.add("pending:" + item, "FAIL", "the pending row matches no item: remove it")
            elif status[item] != "OPEN":
                self.add("pending:" + item, "FAIL", "nothing fails under the pending row: remove it")


# PENDING
# Misses of this script stand in signoff/pending under keys without a colon, floorplan.ITEM with the
# colon of the item name written as a full stop (floorplan.always_on.east_band).

def read_pending(path):
    listed = {}
    if not os.path.exists(path):
        return listed
    with open(path) as handle:
        for line in handle:
            key, _, reason = line.strip().partition(" ")
            if key.startswith("floorplan."):
                listed[key[len("floorplan."):].replace(".", ":", 1)] = reason.strip()
    return listed


def side_of(box, die):
    distances = {
        "west": abs(box[0] - die[0]),
        "east": abs(die[2] - box[2]),
        "south": abs(box[1] - die[1]),
        "north": abs(die[3] - box[3]),
    }
    return min(distances, key=distances.get)


def grow(box, x, y):
    return [box[0] - x, box[1] - y, box[2] + x, box[3] + y]


def overlaps(first, second):
    return first[0] < second[2] - 1e-3 and second[0] < first[2] - 1e-3 and \
        first[1] < second[3] - 1e-3 and second[1] < first[3] - 1e-3


def check_settings(settings, report):
    orients = {key: settings.get(key, "") for key in
               ("SRAM_ORIENT_LOWER", "SRAM_ORIENT_UPPER", "SRAM_ORIENT_NORTH")}
    report.check("settings:orientation", all(value in ALLOWED_ORIENTS for value in orients.values()),
                 " ".join("%s=%s" % item for item in orients.items()))
    facing = PIN_EDGE.get(orients["SRAM_ORIENT_LOWER"]) == "north" and \
        PIN_EDGE.get(orients["SRAM_ORIENT_UPPER"]) == "south" and \
        PIN_EDGE.get(orients["SRAM_ORIENT_NORTH"]) == "south"
    report.check("settings:pin_edges", facing,
                 "lower pins %s, upper pins %s, north SRAM pins %s" % tuple(
                     PIN_EDGE.get(value, "none") for value in orients.values()))
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    report.check("settings:routing_layers", layers == ("Metal2", "Metal5"),
                 "signals on %s to %s" % layers)
    gap = float(settings.get("SRAM_COLUMN_GAP", 0))
    report.check("settings:column_gap", gap >= MIN_COLUMN_GAP, "%.1f um between columns" % gap)
    west = float(settings.get("SRAM_WEST_CHANNEL", 0))
    report.check("settings:west_channel", west >= MIN_COLUMN_GAP, "%.1f um west of the west column" % west)


def check_layout(facts, settings, report, scan_scripts):
    core = facts["core"]
    die = facts["die"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = facts["macros"]
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in macros)
    target = float(settings["UTILIZATION_TARGET"])

    # Utilization
    if "start_area" in facts:
        start = 100.0 * facts["start_area"] / core_area
        report.check("utilization:start", abs(start - target) <= UTIL_TOLERANCE,
                     "%.1f%% of synthesized cells and SRAMs against %.0f%% +- %.1f" % (start, target, UTIL_TOLERANCE))
    else:
        report.check("utilization:start", False, "no synthesized database to measure")
    placed = 100.0 * (facts["cell_area"] + macro_area) / core_area
    report.check("utilization:placed", target - UTIL_TOLERANCE <= placed <= target + UTIL_GROWTH,
                 "%.1f%% placed, band %.1f to %.1f%%" % (placed, target - UTIL_TOLERANCE, target + UTIL_GROWTH))
    width = core[2] - core[0]
    height = core[3] - core[1]
    report.check("outline", abs(width / height - 1.6) <= 0.02,
                 "core %.1f x %.1f um, ratio %.3f" % (width, height, width / height))

    # SRAM orientation and columns
    bad = [m["name"] for m in macros if m["orient"] not in ALLOWED_ORIENTS]
    report.check("sram:orientation", not bad and len(macros) == 9,
                 "%d SRAMs, not R0 or MX: %s" % (len(macros), ", ".join(bad) or "none"))
    unfixed = [m["name"] for m in macros if m["status"] not in ("LOCKED", "FIRM")]
    report.check("sram:fixed", not unfixed, "not fixed: %s" % (", ".join(unfixed) or "none"))
    groups = {
        "ingress": [m for m in macros if m["master"] == settings["SRAM_2P"] and m["name"].startswith("u_ingress/")],
        "replay": [m for m in macros if m["master"] == settings["SRAM_1P"] and m["name"].startswith("u_transmit/")],
        "reorder": [m for m in macros if m["master"] == settings["SRAM_1P"] and m["name"].startswith("u_reverse/")],
    }
    report.check("sram:count", [len(groups[key]) for key in ("ingress", "replay", "reorder")] == [4, 4, 1],
                 "ingress %d, replay %d, reorder %d" % tuple(len(groups[key]) for key in ("ingress", "replay", "reorder")))
    lower = settings.get("SRAM_ORIENT_LOWER")
    upper = settings.get("SRAM_ORIENT_UPPER")
    channel = float(settings["SRAM_CHANNEL"])
    column_x = {"ingress": core[0] + float(settings.get("SRAM_WEST_CHANNEL", 0))}
    if groups["ingress"]:
        column_x["replay"] = column_x["ingress"] + (groups["ingress"][0]["box"][2] - groups["ingress"][0]["box"][0]) + \
            float(settings["SRAM_COLUMN_GAP"])
    for key in ("ingress", "replay"):
        column = sorted(groups[key], key=lambda m: natural_key(m["name"]))
        if len(column) != 4 or key not in column_x:
            report.check("sram:%s_column" % key, False, "column incomplete")
            continue
        by_height = sorted(column, key=lambda m: m["box"][1])
        in_order = [m["name"] for m in by_height] == [m["name"] for m in column]
        aligned = all(abs(m["box"][0] - column_x[key]) <= POSITION_TOLERANCE for m in column)
        orients = [m["orient"] for m in column] == [lower, upper, lower, upper]
        report.check("sram:%s_column" % key, in_order and aligned and orients,
                     "x %s, orientations %s" % (" ".join("%.1f" % (m["box"][0] - core[0]) for m in column),
                                                " ".join(m["orient"] for m in column)))
        for pair in (0, 2):
            south, north = column[pair], column[pair + 1]
            gap = north["box"][1] - south["box"][3]
            faces = PIN_EDGE.get(south["orient"]) == "north" and PIN_EDGE.get(north["orient"]) == "south"
            report.check("sram:%s_channel_%d" % (key, pair // 2), faces and channel - 0.01 <= gap <= channel + POSITION_TOLERANCE,
                         "%s pins %s, %s pins %s, channel %.1f um" % (
                             short(south["name"]), PIN_EDGE.get(south["orient"], "none"),
                             short(north["name"]), PIN_EDGE.get(north["orient"], "none"), gap))
    if groups["ingress"] and groups["replay"]:
        gap = min(m["box"][0] for m in groups["replay"]) - max(m["box"][2] for m in groups["ingress"])
        east = core[2] - max(m["box"][2] for m in groups["replay"])
        report.check("sram:column_gap", gap >= MIN_COLUMN_GAP, "%.1f um between the columns" % gap)
        report.check("sram:east_band", east >= float(settings["EAST_BAND_MIN"]), "%.1f um east of the columns" % east)
    for sram in groups["reorder"]:
        on_edge = core[3] - sram["box"][3] <= POSITION_TOLERANCE and abs(sram["box"][0] - core[0]) <= POSITION_TOLERANCE
        facing = PIN_EDGE.get(sram["orient"]) == "south"
        report.check("sram:reorder", on_edge and facing,
                     "%s top %.1f um below the core edge, pins %s" % (
                         sram["orient"], core[3] - sram["box"][3], PIN_EDGE.get(sram["orient"], "none")))

    # Keep-outs
    halo_x, halo_y = [float(value) for value in settings["MACRO_PLACE_HALO"].split()]
    halos = [grow(m["box"], halo_x - 0.5, halo_y - 0.5) for m in macros]
    rows_inside = sum(1 for row in facts["rows"] for halo in halos if overlaps(row, halo))
    cells_inside = sum(1 for cell in facts["cells"] for halo in halos if overlaps(cell, halo))
    report.check("keepout:rows", rows_inside == 0 and bool(facts["rows"]),
                 "%d rows inside a %.0f x %.0f um SRAM halo" % (rows_inside, halo_x, halo_y))
    report.check("keepout:cells", cells_inside == 0, "%d cells inside an SRAM halo" % cells_inside)
    channels = [b for b in facts["blockages"] if 0 < b["max_density"] < 100]
    expected = 2 if float(settings.get("SRAM_WEST_CHANNEL", 0)) > 0 else 1
    report.check("keepout:column_channel", len(channels) >= expected,
                 "%d density blockages, %s" % (len(channels), ", ".join(
                     "%.0f%% over %.0f x %.0f um" % (b["max_density"], b["box"][2] - b["box"][0], b["box"][3] - b["box"][1])
                     for b in channels) or "none"))

    # Always-on group
    # The Castle-ELP implementation plan (Floorplan) puts the always-on group in the east band, east of
    # the replay column, near the link_clk trunk root.
    flops = facts.get("always_on", [])
    if flops and groups["replay"]:
        band = max(m["box"][2] for m in groups["replay"])
        west = [flop for flop in flops if flop[1] < band - POSITION_TOLERANCE]
        mean = sum(flop[1] for flop in flops) / len(flops)
        report.check("always_on:east_band", not west,
                     "%d flops, mean x %.1f um, %d west of the east band at %.1f um%s" % (
                         len(flops), mean - core[0], len(west), band - core[0],
                         " (%s)" % short(min(west, key=lambda flop: flop[1])[0]) if west else ""))
    else:
        report.check("always_on:east_band", False, "%d always-on flops, %d replay SRAMs found" % (
            len(flops), len(groups["replay"])))

    # Pins
    wrong = []
    layers = set()
    for pin in facts["pins"]:
        if pin["type"] in ("POWER", "GROUND"):
            continue
        wanted = next((side for prefix, side in SIDES if pin["name"].startswith(prefix)), None)
        if not pin["boxes"]:
            wrong.append(pin["name"] + " unplaced")
            continue
        side = side_of(pin["boxes"][0], die)
        if wanted is None or side != wanted:
            wrong.append("%s on %s" % (pin["name"], side))
        layers.update(pin["layers"])
    report.check("pins:sides", not wrong, "misplaced: %s" % (", ".join(wrong[:8]) or "none"))
    report.check("pins:layers", layers <= set(SIGNAL_LAYERS), "signal pins on %s" % " ".join(sorted(layers)))
    clock = next((pin for pin in facts["pins"] if pin["name"] == "link_clk" and pin["boxes"]), None)
    if clock:
        middle = (die[1] + die[3]) / 2
        offset = (clock["boxes"][0][1] + clock["boxes"][0][3]) / 2 - middle
        report.check("pins:link_clk", abs(offset) <= 0.05 * (die[3] - die[1]),
                     "%.1f um from the middle of the east edge" % offset)
    else:
        report.check("pins:link_clk", False, "link_clk not placed")
    supply = sorted({layer for pin in facts["pins"] if pin["type"] in ("POWER", "GROUND") for layer in pin["layers"]})
    report.check("pins:supply", supply == ["TopMetal1"], "supply pins on %s" % (" ".join(supply) or "nothing"))

    # Layers
    report.check("grid:layers", "TopMetal2" not in facts["supply_layers"] and "Metal5" in facts["supply_layers"]
                 and "TopMetal1" in facts["supply_layers"], "grid on %s" % " ".join(facts["supply_layers"]))
    above = [layer for layer in facts["signal_layers"] if layer not in SIGNAL_LAYERS + ("Metal1",)]
    report.check("routing:layers", not above, "signal wires on %s" % (" ".join(facts["signal_layers"]) or "none yet"))

    # Scan
    if scan_scripts:
        report.check("scan:chains", facts["scan_chains"] == SCAN_CHAINS,
                     "%d chains traced from scan_in to scan_out, %d wanted" % (facts["scan_chains"], SCAN_CHAINS))
    else:
        report.add("scan:chains", "FAIL",
                   "flow/scan_replace.tcl or flow/scan_stitch.tcl is missing, and no chain can be traced")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def short(name):
    return name.replace("\\", "").rsplit(".u_macro", 1)[0]


# SELF-TEST
# A layout built from the settings must pass. The same layout must fail once the settings copy asks
# for a mirrored SRAM pin edge, and once one always-on flop is moved to the west edge.

def synthetic_facts(settings):
    core = [10.0, 10.0, 2110.0, 1322.5]
    width_2p, height_2p, width_1p, height_1p = 702.83, 136.97, 784.48, 118.78
    channel = float(settings["SRAM_CHANNEL"])
    back = float(settings["SRAM_BACK_GAP"])
    macros = []
    for key, master, width, height, x in (
            ("u_ingress/gen_sram[%d].u_macro", settings["SRAM_2P"], width_2p, height_2p,
             core[0] + float(settings.get("SRAM_WEST_CHANNEL", 0))),
            ("u_transmit/gen_replay[%d].u_macro", settings["SRAM_1P"], width_1p, height_1p,
             core[0] + float(settings.get("SRAM_WEST_CHANNEL", 0)) + width_2p + float(settings["SRAM_COLUMN_GAP"]))):
        y = core[1]
        for index in range(4):
            orient = settings["SRAM_ORIENT_LOWER"] if index % 2 == 0 else settings["SRAM_ORIENT_UPPER"]
            macros.append({"name": key % index, "master": master, "orient": orient,
                           "box": [x, y, x + width, y + height], "status": "LOCKED"})
            y += height + (channel if index % 2 == 0 else back)
    macros.append({"name": "u_reverse/u_sram.u_macro", "master": settings["SRAM_1P"],
                   "orient": settings["SRAM_ORIENT_NORTH"],
                   "box": [core[0], core[3] - height_1p, core[0] + width_1p, core[3]], "status": "LOCKED"})
    die = [0.0, 0.0, core[2] + 10.0, core[3] + 10.0]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in macros)
    cell_area = core_area * float(settings["UTILIZATION_TARGET"]) / 100.0 - macro_area
    pins = []
    for prefix, side in SIDES:
        x, y = {"west": (0.0, 1000.0), "east": (die[2] - 0.5, 600.0), "north": (1900.0, die[3] - 0.5),
                "south": (1900.0, 0.0)}[side]
        if prefix == "link_":
            y = die[3] / 2
        pins.append({"name": prefix + "clk" if prefix.endswith("_") else prefix, "type": "SIGNAL",
                     "layers": ["Metal3" if side in ("west", "east") else "Metal2"],
                     "boxes": [[x, y, x + 0.5, y + 0.5]]})
    pins.append({"name": "VDD", "type": "POWER", "layers": ["TopMetal1"], "boxes": [[100, 10, 102, 1322]]})
    return {"die": die, "core": core, "macros": macros, "rows": [[core[0], 1600.0, core[2], 1603.78]],
            "cells": [[1800.0, 800.0, 1801.0, 803.78]], "cell_area": cell_area, "start_area": cell_area + macro_area,
            "blockages": [{"box": [10.0, 10.0, 70.0, 800.0], "max_density": 40.0, "soft": False},
                          {"box": [772.8, 10.0, 829.8, 800.0], "max_density": 40.0, "soft": False}],
            "pins": pins, "supply_layers": ["Metal1", "Metal5", "TopMetal1"], "signal_layers": [],
            "scan_chains": SCAN_CHAINS,
            "always_on": [["u_clock_reset/u_link_rst.stage2", 2080.0, 660.0],
                          ["u_transmit/u_replay.timer[0]", 1900.0, 700.0],
                          ["u_ingress/u_gate_control.state[0]", 1700.0, 720.0]]}


def self_test(config, facts):
    settings = read_settings(config)
    cases = []
    print("-- layout built from the settings")
    report = Report()
    check_settings(settings, report)
    check_layout(synthetic_facts(settings), settings, report, True)
    cases.append(("synthetic layout passes", not report.failed()))

    moved = synthetic_facts(settings)
    moved["always_on"][0][1:] = [moved["core"][0] + 5.0, moved["core"][1] + 5.0]
    print("-- layout with %s moved to the south-west corner" % moved["always_on"][0][0])
    report = Report()
    check_layout(moved, settings, report, True)
    failed = {row[0] for row in report.failed()}
    cases.append(("moved always-on flop fails", failed == {"always_on:east_band"}))

    print("-- the same layout with always_on:east_band listed as pending")
    report = Report({"always_on:east_band": "test row"})
    check_layout(moved, settings, report, True)
    report.check_pending()
    cases.append(("listed miss stands as OPEN", not report.failed()
                  and ("always_on:east_band", "OPEN") in {row[:2] for row in report.rows}))

    print("-- layout built from the settings with always_on:east_band and sram:nowhere listed as pending")
    report = Report({"always_on:east_band": "test row", "sram:nowhere": "test row"})
    check_layout(synthetic_facts(settings), settings, report, True)
    report.check_pending()
    failed = {row[0] for row in report.failed()}
    cases.append(("stale pending rows fail", failed == {"pending:always_on:east_band", "pending:sram:nowhere"}))

    with open(config) as handle:
        text = handle.read()
    wrong = re.sub(r"(SRAM_ORIENT_LOWER\s*=\s*)\S+", r"\1R180", text)
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as handle:
        handle.write(wrong)
        wrong_path = handle.name
    wrong_settings = read_settings(wrong_path)
    os.unlink(wrong_path)
    print("-- settings copy with SRAM_ORIENT_LOWER = R180")
    report = Report()
    check_settings(wrong_settings, report)
    check_layout(synthetic_facts(wrong_settings), wrong_settings, report, True)
    failed = {row[0] for row in report.failed()}
    cases.append(("wrong orientation fails", {"settings:orientation", "sram:orientation"} <= failed))

    if facts is not None:
        print("-- placed database against the settings copy with SRAM_ORIENT_LOWER = R180")
        report = Report()
        check_settings(wrong_settings, report)
        check_layout(facts, wrong_settings, report, scan_scripts_present())
        failed = {row[0] for row in report.failed()}
        cases.append(("placed database fails the wrong settings", "settings:orientation" in failed
                      and "sram:ingress_column" in failed))

    print()
    for name, ok in cases:
        print("%-6s %s" % ("PASS" if ok else "FAIL", name))
    passed = sum(1 for _, ok in cases if ok)
    print("%d passed, %d failed" % (passed, len(cases) - passed))
    return 0 if passed == len(cases) else 1


# MAIN

def scan_scripts_present():
    return all(os.path.exists(os.path.join(ROOT, "flow", name)) for name in ("scan_replace.tcl", "scan_stitch.tcl"))


def read_facts(odb_path, synth_path):
    if not os.path.exists(odb_path):
        print("FAIL         database                 %s does not exist" % odb_path)
        return None
    with tempfile.TemporaryDirectory() as folder:
        out = os.path.join(folder, "facts.json")
        command = ["openroad", "-python", "-no_init", "-no_splash", os.path.abspath(__file__),
                   "--extract", out, "--odb", odb_path]
        if synth_path and os.path.exists(synth_path):
            command += ["--synth-odb", synth_path]
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
        if result.returncode != 0 or not os.path.exists(out):
            print(result.stdout[-3000:] + result.stderr[-3000:])
            print("FAIL         database                 extraction from %s failed" % odb_path)
            return None
        with open(out) as handle:
            return json.load(handle)


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of the placed design")
    parser.add_argument("--odb", default=os.path.join(RESULTS, "3_place.odb"))
    parser.add_argument("--synth-odb", default=os.path.join(RESULTS, "1_synth.odb"))
    parser.add_argument("--config", default=os.path.join(ROOT, "flow/config.mk"))
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff/pending"))
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--extract")
    args = parser.parse_args()

    if args.extract:
        extract(args.odb, args.synth_odb, args.extract)
        return 0

    if args.self_test:
        facts = read_facts(args.odb, args.synth_odb) if os.path.exists(args.odb) else None
        return self_test(args.config, facts)

    settings = read_settings(args.config)
    report = Report(read_pending(args.pending))
    check_settings(settings, report)
    facts = read_facts(args.odb, args.synth_odb)
    if facts is None:
        return 1
    check_layout(facts, settings, report, scan_scripts_present())
    report.check_pending()
    failed = report.failed()
    print("floorplan check: %d passed, %d failed, %d open" % (
        sum(1 for row in report.rows if row[1] == "PASS"), len(failed),
        sum(1 for row in report.rows if row[1] == "OPEN")))
    return 1 if failed else 0


if __name__ == "__main__":
    # openroad -python reports a SystemExit as an error, so a clean run just returns.
    status = main()
    if status:
        sys.exit(status)
