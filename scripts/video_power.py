#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
POWER_TCL = ROOT / "scripts" / "video_power.tcl"
CORNER = "typ_1p20V_25C"
PERIOD_NS = 7.142
RUNS = {"workload": "+test=workload +seed=1", "video": "+test=video +seed=2"}
SIGNOFF_RUN = "workload"
SCOPE = ("video_power_top", "bench", "dut")
REGIONS = ("trunk", "ingress", "build", "sched", "reverse", "mac_clk", "rev_clk")
STOPPED = ("ingress", "build", "reverse")
VIDEO_LIMIT_MW = 33.0
BUILD_TIMEOUT_S = 1800
RUN_TIMEOUT_S = 600
POWER_TIMEOUT_S = 1800

# The clock gate's Liberty holds a state table, which read_liberty leaves without a function.
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always @*
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

TRACE_TOP = """`timescale 1ns/1ps
module video_power_top;
  castle_elp_tb bench ();
  initial begin
    string file;
    if (!$value$plusargs("saif=%s", file)) begin
      $display("BENCH FAIL no +saif file");
      $finish;
    end
    $dumpfile(file);
    $dumpvars(0, bench.dut);
  end
endmodule
"""


class Failure(Exception):
    pass


def run_tool(command, log, timeout, cwd=None, env=None):
    log.with_name(log.name + ".cmd").write_text(shlex.join(str(part) for part in command) + "\n")
    try:
        done = subprocess.run([str(part) for part in command], cwd=cwd, env=env, capture_output=True,
                              text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{Path(str(command[0])).name} timed out after {timeout} s, see {log}")
    log.write_text(done.stdout + done.stderr)
    if done.returncode != 0:
        print("\n".join((done.stdout + done.stderr).splitlines()[-20:]))
        raise Failure(f"{Path(str(command[0])).name} failed (exit {done.returncode}), see {log}")
    return done.stdout


def require(*paths):
    missing = [str(path) for path in paths if not Path(path).is_file()]
    if missing:
        raise Failure("missing input: " + ", ".join(missing))


# INPUTS
def inputs(args):
    checkout = Path(args.checkout).resolve()
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
    platform = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "ihp-sg13g2" / "lib"
    if not os.environ.get("PDK_ROOT") or not os.environ.get("FLOW_HOME"):
        raise Failure("PDK_ROOT or FLOW_HOME is not set")
    results = checkout / "build/flow/results/ihp-sg13g2/castle_elp" / args.variant
    signoff = checkout / args.signoff
    design = json.loads((checkout / "design.json").read_text())
    # A stage before routing has no extraction and no sign-off report. Its power is an estimate on
    # placement parasitics, which leave out the routes' detours and coupling.
    final = args.stage == "6_final"
    found = {
        "checkout": checkout,
        "odb": results / f"{args.stage}.odb",
        "sdc": results / f"{args.stage}.sdc",
        "spef": signoff / "parasitics" / f"{CORNER}.spef" if final else None,
        "report": signoff / "report.json" if final else None,
        "cells": platform / f"sg13g2_stdcell_{CORNER}.lib",
        "srams": [platform / f"RM_IHPSG13_1P_256x64_c2_bm_bist_{CORNER}.lib",
                  kit / "lib" / f"RM_IHPSG13_2P_256x32_c2_bm_bist_{CORNER}.lib"],
        "sram_models": [kit / "verilog" / f"{name}.v" for name in design["macros"]]
        + [kit / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
           kit / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"],
        "bench": [checkout / name for name in design["bench"]["files"]],
    }
    require(found["odb"], found["sdc"], *([found["spef"], found["report"]] if final else [ROOT / "flow" / "layer_rc.tcl"]),
            found["cells"], *found["srams"], *found["sram_models"], *found["bench"], POWER_TCL)
    return found


# NETLIST AND CELL MODELS
def write_netlist(found, work):
    script = work / "netlist.tcl"
    netlist = work / "final.v"
    script.write_text(f"read_db {found['odb']}\n"
                      "set fillers {}\n"
                      "foreach library [[ord::get_db] getLibs] {\n"
                      "    foreach master [$library getMasters] {\n"
                      "        if {[$master isFiller]} { lappend fillers [$master getName] }\n"
                      "    }\n"
                      "}\n"
                      f"write_verilog -remove_cells $fillers {netlist}\n")
    run_tool(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script], work / "netlist.log",
             RUN_TIMEOUT_S)
    require(netlist)
    return netlist


def netlist_pins(netlist):
    pins = {}
    text = netlist.read_text()
    for instance, body in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.M | re.S):
        if instance == "castle_elp":
            continue
        pins[instance.lstrip("\\")] = set(re.findall(r"\.(\w+)\s*\(", body))
    masters = set(re.findall(r"^\s*(sg13g2_\w+)\s", text, flags=re.M))
    inputs = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, flags=re.M))
    return pins, masters, inputs


def write_models(found, masters, work):
    models = work / "cells.v"
    plain = sorted(name for name in masters if name != "sg13g2_slgcp_1")
    run_tool(["yosys", "-q", "-p",
              f"read_liberty -ignore_miss_func {found['cells']}; select {' '.join(plain)}; "
              f"write_verilog -noattr -selected {models}"], work / "models.log", RUN_TIMEOUT_S)
    text = models.read_text()
    written = set(re.findall(r"^module (\w+)", text, flags=re.M))
    if set(plain) - written:
        raise Failure("yosys wrote no model of " + ", ".join(sorted(set(plain) - written)))
    models.write_text("// Generated by scripts/video_power.py from the kit's typical Liberty (yosys read_liberty)\n"
                      + text + CLOCK_GATE_MODEL)
    return models


# GATE-LEVEL SIMULATION
def build_bench(found, netlist, models, work, threads):
    top = work / "video_power_top.sv"
    top.write_text(TRACE_TOP)
    command = ["verilator", "--timing", "--binary", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--trace-saif", "--trace-underscore", "--top-module",
               "video_power_top", "-o", "bench", "--Mdir", work / "obj", "--x-initial", "unique",
               "--x-assign", "unique", "--output-split-cfuncs", "1000", "-j", str(threads),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=", f"-I{found['checkout'] / 'tb'}",
               models, *found["sram_models"], netlist, *found["bench"], top]
    run_tool(command, work / "build.log", BUILD_TIMEOUT_S)
    binary = work / "obj" / "bench"
    require(binary)
    return binary


def simulate(found, binary, name, work):
    saif = work / f"{name}.saif"
    saif.unlink(missing_ok=True)
    # The bench reads its vectors relative to the project root.
    output = run_tool([binary, "+verilator+seed+1", *RUNS[name].split(), f"+period_ns={PERIOD_NS}",
                       f"+saif={saif}"], work / f"{name}.log", RUN_TIMEOUT_S, cwd=found["checkout"])
    if "BENCH PASS" not in output or "BENCH FAIL" in output:
        raise Failure(f"the run {RUNS[name]} did not pass on the netlist, see {work / f'{name}.log'}")
    require(saif)
    return saif


# ACTIVITY
# read_saif stops at the flat netlist's names, which hold '/', so the pins of each cell are listed with
# their rate and duty for set_power_activity instead.
def saif_activity(saif, pins, inputs, activity):
    entry = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) .*\(TC (\d+)\)\)\s*$")
    scale = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
    duration_ns = None
    path = []
    rows = []
    with saif.open() as lines:
        for line in lines:
            text = line.strip()
            if text.startswith("(TIMESCALE"):
                found = re.match(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
                unit_ns = int(found.group(1)) * scale[found.group(2)]
            elif text.startswith("(DURATION"):
                duration_ns = int(re.match(r"\(DURATION\s+(\d+)\)", text).group(1)) * unit_ns
            elif text.startswith("(INSTANCE"):
                path.append(text.split(None, 1)[1].replace("\\", ""))
            elif text == "(NET":
                path.append(None)
            elif text == ")":
                if path:
                    path.pop()
            else:
                found = entry.match(line)
                if not found or path[-1:] != [None] or tuple(path[:len(SCOPE)]) != SCOPE:
                    continue
                name = found.group(1).replace("\\", "")
                high, toggles = int(found.group(3)) * unit_ns, int(found.group(4))
                if len(path) == len(SCOPE) + 1 and name.split("[")[0] in inputs:
                    rows.append(("port", name, toggles, high))
                elif len(path) == len(SCOPE) + 2:
                    instance = path[len(SCOPE)]
                    if name.split("[")[0] in pins.get(instance, ()):
                        rows.append(("pin", f"{instance}/{name}", toggles, high))
    if not duration_ns:
        raise Failure(f"{saif} has no duration")
    with activity.open("w") as table:
        for kind, name, toggles, high in rows:
            table.write(f"{kind}\t{name}\t{toggles / duration_ns:.9g}\t{high / duration_ns:.6f}\n")
    return duration_ns, sum(1 for row in rows if row[0] == "pin")


# POWER
def power(found, activity, name, work):
    environment = dict(os.environ,
                       POWER_LIBERTY=" ".join(str(path) for path in [found["cells"], *found["srams"]]),
                       POWER_ODB=str(found["odb"]), POWER_SPEF=str(found["spef"] or ""), POWER_SDC=str(found["sdc"]),
                       POWER_RC=str(ROOT / "flow" / "layer_rc.tcl"),
                       POWER_ACTIVITY=str(activity))
    output = run_tool(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", POWER_TCL],
                      work / f"{name}.power.log", POWER_TIMEOUT_S, cwd=work, env=environment)
    if "VIDEO POWER DONE" not in output:
        raise Failure(f"the power script stopped early, see {work / f'{name}.power.log'}")
    errors = [line for line in output.splitlines() if re.match(r"\[ERROR|Error", line)]
    if errors:
        raise Failure(f"openroad: {errors[0]}")
    figures = {}
    for line in output.splitlines():
        if line.startswith("POWER "):
            fields = line.split()
            try:
                values = [float(value) * 1e3 for value in fields[2:6]]
            except ValueError:
                raise Failure(f"cannot read the line '{line}'")
            if len(values) != 4:
                raise Failure(f"cannot read the line '{line}'")
            figures[fields[1]] = values
        elif line.startswith("BANK GATES "):
            found_numbers = re.match(r"BANK GATES (\S+) (\d+)$", line)
            if not found_numbers:
                raise Failure(f"cannot read the line '{line}'")
            figures[f"banks/{found_numbers.group(1)}"] = int(found_numbers.group(2))
        elif line.startswith("ANNOTATED "):
            found_numbers = re.match(r"ANNOTATED (\d+) MISSING (\d+)$", line)
            if not found_numbers:
                raise Failure(f"cannot read the line '{line}'")
            figures["missing"] = int(found_numbers.group(2))
        elif re.match(r"^(unannotated|user)\s+\d+$", line.strip()):
            kind, count = line.split()
            figures[kind] = int(count)
        elif re.match(r"(Sequential|Combinational|Clock|Macro) ", line):
            try:
                figures[line.split()[0].lower()] = float(line.split()[4]) * 1e3
            except (IndexError, ValueError):
                raise Failure(f"cannot read the line '{line}'")
        elif line.startswith("Total "):
            fields = line.split()
            try:
                figures["report_total"] = float(fields[4]) * 1e3
            except (IndexError, ValueError):
                raise Failure(f"cannot read the line '{line}'")
    needed = ["total", "report_total", "sequential", "combinational", "clock", "macro", "missing", "unannotated"]
    needed += [f"tree/{region}" for region in REGIONS] + [f"banks/{region}" for region in REGIONS]
    absent = [key for key in needed if key not in figures]
    if absent:
        raise Failure(f"no figure {', '.join(absent)} in {work / f'{name}.power.log'}")
    if figures["missing"]:
        raise Failure(f"{figures['missing']} pins of the activity are not in the database")
    if abs(figures["report_total"] - figures["total"][3]) > 0.001 * figures["total"][3]:
        raise Failure(f"report_power gives {figures['report_total']:.3f} mW, the instances add up to "
                      f"{figures['total'][3]:.3f} mW")
    trees = sum(figures[f"tree/{region}"][3] for region in REGIONS)
    if abs(trees - figures["clock"]) > 0.005 * figures["clock"]:
        raise Failure(f"the clock trees add up to {trees:.3f} mW, the clock group of report_power is "
                      f"{figures['clock']:.3f} mW")
    return figures


def clocked_share(activity):
    density = {}
    for line in activity.read_text().splitlines():
        found = re.match(r"pin\tu_clock_reset/u_gate_(\w+)\.u_cell/(G?CLK)\t(\S+)\t", line)
        if found:
            density[found.group(1), found.group(2)] = float(found.group(3))
    shares = {}
    for region in ("ingress", "build", "sched", "reverse"):
        if (region, "CLK") not in density or (region, "GCLK") not in density or not density[region, "CLK"]:
            raise Failure(f"no activity at the clock gate of the {region} region in {activity}")
        shares[region] = 100 * density[region, "GCLK"] / density[region, "CLK"]
    return shares


# REPORT
def table(results, signoff_mw):
    names = list(results)
    rows = [("total", lambda f: f["total"][3]), ("internal", lambda f: f["total"][0]),
            ("switching", lambda f: f["total"][1]), ("leakage", lambda f: f["total"][2]),
            ("clock network", lambda f: sum(f[f"tree/{region}"][3] for region in REGIONS)),
            ("sequential", lambda f: f["sequential"]), ("combinational", lambda f: f["combinational"])]
    rows.append(("SRAM macros *", lambda f: f["macro"]))
    rows += [(f"clock {region}", lambda f, region=region: f[f"tree/{region}"][3]) for region in REGIONS]
    rows += [(f"sinks {region}", lambda f, region=region: f.get(f"sinks/{region}", [0] * 4)[3])
             for region in REGIONS]
    lines = [f"{'mW':<16}" + "".join(f"{name:>12}" for name in names)]
    for label, value in rows:
        lines.append(f"{label:<16}" + "".join(f"{value(results[name]):>12.4f}" for name in names))
    for region in ("ingress", "build", "sched", "reverse"):
        lines.append(f"{'clocked % ' + region:<16}" + "".join(f"{results[name]['clocked'][region]:>12.1f}"
                                                              for name in names))
    for region in REGIONS:
        lines.append(f"{'banks ' + region:<16}" + "".join(f"{results[name][f'banks/{region}']:>12d}"
                                                          for name in names))
    lines.append("* from the SRAM Liberty alone, an estimate")
    lines.append("banks: bank clock gates in each tree")
    if SIGNOFF_RUN in results and signoff_mw is None:
        lines.append("estimate on placement parasitics, before routing: no sign-off power to compare")
    elif SIGNOFF_RUN in results:
        ours = results[SIGNOFF_RUN]["total"][3]
        lines.append(f"signoff power on {RUNS[SIGNOFF_RUN]}: {signoff_mw:.4f} mW, this script "
                     f"{ours:.4f} mW ({100 * (ours - signoff_mw) / signoff_mw:+.2f} %)")
    if "workload" in results and "video" in results:
        work, video = results["workload"], results["video"]
        for region in STOPPED:
            before, after = work[f"tree/{region}"][3], video[f"tree/{region}"][3]
            lines.append(f"region {region}: clock tree {before:.4f} mW on the workload, {after:.4f} mW in "
                         f"video operation")
        saved = sum(work[f"tree/{region}"][3] - video[f"tree/{region}"][3] for region in STOPPED)
        lines.append(f"stopped regions' clock trees: {saved:.4f} mW less than on the workload, "
                     f"{100 * saved / work['total'][3]:.1f} % of the workload's total")
        sinks = sum(work[f"sinks/{region}"][3] - video[f"sinks/{region}"][3] for region in STOPPED)
        lines.append(f"stopped regions' registers and SRAMs: {sinks:.4f} mW less than on the workload")
        # A tree's power follows its gated clock's rate, so the share of clocked cycles scales it to a
        # region that never stops.
        running = sum(video[f"tree/{region}"][3] * 100 / video["clocked"][region] for region in STOPPED)
        spent = sum(video[f"tree/{region}"][3] for region in STOPPED)
        lines.append(f"video run: the three trees take {spent:.4f} mW, about {running:.1f} mW if never stopped "
                     f"(scaled by the clocked share, an estimate)")
    return lines


def video_verdict(figures):
    total = figures["total"][3]
    if total > VIDEO_LIMIT_MW:
        raise Failure(f"the video run takes {total:.4f} mW, above its bound of {VIDEO_LIMIT_MW:.1f} mW")
    return f"the video run takes {total:.4f} mW, within its bound of {VIDEO_LIMIT_MW:.1f} mW"


def self_test(args, work):
    # A missing database, an activity pin that the layout lacks and a video figure above its bound must
    # each stop the script. A figure exactly at the bound must pass.
    checks = []
    try:
        inputs(argparse.Namespace(**{**vars(args), "variant": "no_such_variant"}))
    except Failure as error:
        checks.append(f"missing input caught ({error})")
    found = inputs(args)
    source = work / f"{SIGNOFF_RUN}.activity.tsv"
    require(source)
    broken = work / "self_test.activity.tsv"
    broken.write_text(source.read_text() + "pin\tu_no_such_cell/Q\t0.1\t0.5\n")
    try:
        power(found, broken, "self_test", work)
    except Failure as error:
        checks.append(f"unknown pin caught ({error})")
    try:
        video_verdict({"total": [0.0, 0.0, 0.0, VIDEO_LIMIT_MW + 0.1]})
    except Failure as error:
        checks.append(f"video power above the bound caught on a synthetic figure ({error})")
    accepted = video_verdict({"total": [0.0, 0.0, 0.0, VIDEO_LIMIT_MW]})
    checks.append(f"synthetic figure at the bound accepted ({accepted})")
    for line in checks:
        print(f"video_power self-test: {line}")
    return len(checks) == 4


def main():
    parser = argparse.ArgumentParser(description="Power of video-only operation on the final layout")
    parser.add_argument("--checkout", default=str(ROOT), help="checkout with its build (default: this one)")
    parser.add_argument("--variant", default="base_eco2")
    parser.add_argument("--stage", default="6_final",
                        help="database of the variant, such as 4_cts for an estimate on placement parasitics")
    parser.add_argument("--signoff", default="build/signoff/full", help="sign-off folder in the checkout")
    parser.add_argument("--work", default=str(ROOT / "build" / "scripts" / "video_power"))
    parser.add_argument("--runs", default="workload,video")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="keep a bench that is already built")
    parser.add_argument("--self-test", action="store_true",
                        help="after a run: expect a failure on a missing input, on an unknown pin and on "
                        "a video figure above its bound")
    args = parser.parse_args()
    start = time.monotonic()
    work = Path(args.work)

    if args.self_test:
        try:
            passed = self_test(args, work)
        except (Failure, OSError, KeyError, ValueError) as error:
            print(f"video_power self-test: FAIL ({error})")
            return 1
        print(f"video_power self-test: {'PASS' if passed else 'FAIL'}, {time.monotonic() - start:.0f} s")
        return 0 if passed else 1

    try:
        names = args.runs.split(",")
        if set(names) - set(RUNS):
            raise Failure(f"unknown run in {args.runs}")
        found = inputs(args)
        signoff_mw = json.loads(found["report"].read_text())["figures"]["power_mw"] if found["report"] else None
        work.mkdir(parents=True, exist_ok=True)
        netlist = write_netlist(found, work)
        pins, masters, ports = netlist_pins(netlist)
        binary = work / "obj" / "bench"
        if not (args.reuse and binary.is_file()):
            if (work / "obj").exists():
                shutil.rmtree(work / "obj")
            binary = build_bench(found, netlist, write_models(found, masters, work), work, args.threads)
        results = {}
        for name in names:
            saif = simulate(found, binary, name, work)
            activity = work / f"{name}.activity.tsv"
            duration_ns, count = saif_activity(saif, pins, ports, activity)
            print(f"{name}: {RUNS[name]}, activity of {count} pins over 0 to {duration_ns:.3f} ns")
            results[name] = power(found, activity, name, work)
            results[name]["clocked"] = clocked_share(activity)
            print(f"{name}: {results[name]['unannotated']} pins without activity, "
                  f"report_power total {results[name]['report_total']:.4f} mW")
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"video_power: FAIL ({error})")
        return 1

    for line in table(results, signoff_mw):
        print(line)
    try:
        if "video" not in results:
            raise Failure(f"no video run, so its bound of {VIDEO_LIMIT_MW:.1f} mW is unchecked")
        print(f"video_power: {video_verdict(results['video'])}")
    except Failure as error:
        print(f"video_power: FAIL ({error})")
        return 1
    print(f"video_power: done, {time.monotonic() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
