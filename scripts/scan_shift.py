#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/ihp-sg13g2/castle_elp/base"
REPORTS = ROOT / "build/flow/reports/ihp-sg13g2/castle_elp/base"
CASE = ROOT / "tests" / "cases" / "scan_shift"
TIMEOUT_S = 1800

# Sequential outputs change this long after their clock edge. The netlist's clock buffers have no
# delay in simulation, so a flop late in the tree would otherwise sample its neighbour's new value.
CLOCK_TO_Q_NS = 0.1
SCAN_HALF_NS = 20.0
EXTRA_CYCLES = 32


# LIBERTY
def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.finditer(r'"[^"]*"|[{};]|[^\s{};"]+(?:\s*\([^)]*\))?|\s+', text)
    stack = [{"type": "root", "name": "", "attrs": {}, "groups": []}]
    statement = []
    for match in tokens:
        token = match.group(0)
        if token.isspace():
            continue
        if token == "{":
            head = " ".join(statement)
            found = re.match(r"(\w+)\s*\((.*)\)", head, flags=re.S)
            group = {"type": found.group(1) if found else head,
                     "name": found.group(2).strip().strip('"') if found else "",
                     "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            statement = []
        elif token == "}":
            stack.pop()
            statement = []
        elif token == ";":
            line = " ".join(statement)
            if ":" in line:
                key, value = line.split(":", 1)
                stack[-1]["attrs"][key.strip()] = value.strip().strip('"')
            statement = []
        else:
            statement.append(token)
    return stack[0]


def expression(text):
    text = re.sub(r"([A-Za-z_]\w*)'", r"(~\1)", text)
    text = re.sub(r"\)'", ")_NOT", text)
    if "_NOT" in text:
        raise RuntimeError(f"unsupported Liberty expression {text}")
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", text)


def clock_gate_model(name, pins):
    # The integrated clock gates carry a state table, which this writer does not read.
    test = " | SCE" if "SCE" in pins else ""
    return (f"module {name} (GCLK, GATE, CLK{', SCE' if test else ''});\n"
            f"  output GCLK;\n  input GATE, CLK{', SCE' if test else ''};\n"
            f"  reg enable_latch;\n"
            f"  always @(CLK or GATE{' or SCE' if test else ''})\n"
            f"    if (!CLK) enable_latch <= GATE{test};\n"
            f"  assign GCLK = CLK & enable_latch;\nendmodule\n")


def cell_model(cell):
    pins = {group["name"]: group["attrs"] for group in cell["groups"] if group["type"] == "pin"}
    if any(group["type"] == "clock_gating_integrated_cell" for group in cell["groups"]) or \
            "clock_gating_integrated_cell" in cell["attrs"]:
        return clock_gate_model(cell["name"], pins)

    inputs = [name for name, attrs in pins.items() if attrs.get("direction") == "input"]
    outputs = [name for name, attrs in pins.items() if attrs.get("direction") == "output"]
    lines = [f"module {cell['name']} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {name};" for name in inputs] + [f"  output {name};" for name in outputs]

    for group in cell["groups"]:
        if group["type"] not in ("ff", "latch"):
            continue
        state, inverse = [name.strip() for name in group["name"].split(",")]
        attrs = group["attrs"]
        clear = expression(attrs["clear"]) if "clear" in attrs else "1'b0"
        preset = expression(attrs["preset"]) if "preset" in attrs else "1'b0"
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  wire clear_active = {clear};", f"  wire preset_active = {preset};"]
        if group["type"] == "ff":
            lines += [f"  wire clock_edge = {expression(attrs['clocked_on'])};",
                      f"  always @(posedge clock_edge or posedge clear_active or posedge preset_active)",
                      f"    if (clear_active) {state} <= #{CLOCK_TO_Q_NS} 1'b0;",
                      f"    else if (preset_active) {state} <= #{CLOCK_TO_Q_NS} 1'b1;",
                      f"    else {state} <= #{CLOCK_TO_Q_NS} {expression(attrs['next_state'])};"]
        else:
            lines += [f"  wire open = {expression(attrs['enable'])};",
                      f"  always @*",
                      f"    if (clear_active) {state} <= #{CLOCK_TO_Q_NS} 1'b0;",
                      f"    else if (preset_active) {state} <= #{CLOCK_TO_Q_NS} 1'b1;",
                      f"    else if (open) {state} <= #{CLOCK_TO_Q_NS} {expression(attrs['data_in'])};"]

    for name in outputs:
        function = pins[name].get("function")
        if function:
            lines.append(f"  assign {name} = {expression(function)};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def write_models(masters, path):
    library = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    cells = {}
    for group in liberty_groups(library.read_text())["groups"]:
        if group["type"] == "library":
            cells = {cell["name"]: cell for cell in group["groups"] if cell["type"] == "cell"}
    known = [name for name in sorted(masters) if name in cells]
    path.write_text("// Generated by scripts/scan_shift.py from the kit's slow Liberty.\n"
                    "`timescale 1ns/1ps\n\n" + "\n".join(cell_model(cells[name]) for name in known))
    return [name for name in masters if name not in cells]


# NETLIST
def netlist_top(text):
    modules = re.findall(r"^module\s+(\S+)\s*\((.*?)\);", text, flags=re.M | re.S)
    if not modules:
        raise RuntimeError("no module in the netlist")
    top, _ = modules[-1]
    body = text[text.index(f"module {top}"):]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[[^\]]+\])?\s*([^;]+);",
                                              body, flags=re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width or "")
    defined = {name for name, _ in modules}
    masters = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", body, flags=re.M))
    masters -= {"module", "input", "output", "wire", "assign", "reg"} | defined
    return top, ports, masters


def read_chains(path):
    chains = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) < 3:
            continue
        chain, kind, name = int(fields[0]), fields[1], fields[2]
        chains.setdefault(chain, {"flops": [], "lockups": 0})
        if kind == "flop":
            chains[chain]["flops"].append(name)
        else:
            chains[chain]["lockups"] += 1
    return chains


def write_netlist(odb, path):
    script = path.with_suffix(".tcl")
    script.write_text(f"read_db {odb}\nwrite_verilog {path}\n")
    session = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)],
                             capture_output=True, text=True, timeout=TIMEOUT_S)
    (path.parent / "write_verilog.log").write_text(session.stdout + session.stderr)
    if session.returncode != 0 or not path.is_file():
        raise RuntimeError(f"openroad could not write the netlist from {odb}")


def cut_scan_input(text, instance):
    # The self-test breaks a chain by tying one flop's scan input low.
    found = re.search(r"(?:\\)?" + re.escape(instance) + r"\s+\(.*?\);", text, flags=re.S)
    if not found:
        raise RuntimeError(f"no instance {instance} in the netlist")
    block = found.group(0)
    cut = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", block)
    if cut == block:
        raise RuntimeError(f"{instance} has no SCD connection")
    return text.replace(block, cut)


# HARNESS
def write_harness(top, ports, cycles, path):
    if "scan_in" not in ports or "scan_out" not in ports or "scan_clk" not in ports:
        raise RuntimeError("the netlist has no scan_clk, scan_in or scan_out port")
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for name, (direction, bits) in ports.items():
        if direction == "input":
            lines.append(f"  reg {bits} {name};")
        else:
            lines.append(f"  wire {bits} {name};")
        connections.append(f"    .{name}({name})")
    lines += ["", f"  {top} dut (", ",\n".join(connections), "  );", ""]

    # Shift mode: scan clock at each root, gates open, resets released
    held = []
    for name, (direction, bits) in ports.items():
        if direction != "input" or name in ("scan_clk", "scan_in"):
            continue
        value = "1'b1" if name in ("test_mode", "scan_en") or name.endswith("rst_n") else "'0"
        held.append(f"    {name} = {value};")
    lines += ["  initial begin", *held, "    scan_clk = 1'b0;", "    scan_in = '0;",
              f"    repeat ({cycles}) begin",
              f"      #({SCAN_HALF_NS}) scan_clk = 1'b1;",
              f"      #({SCAN_HALF_NS}) scan_clk = 1'b0;",
              '      $display("SHIFT %b %b", scan_in, scan_out);',
              "      scan_in = $urandom;",
              "    end",
              '    $display("SHIFT END");',
              "    $finish;", "  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


# SIMULATION
def simulate(netlist, chains, work):
    text = netlist.read_text()
    top, ports, masters = netlist_top(text)
    models = work / "cells.v"
    rest = write_models(masters, models)
    pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    macros = [pdk / f"{name}.v" for name in rest if (pdk / f"{name}.v").is_file()]
    unknown = [name for name in rest if not (pdk / f"{name}.v").is_file()]
    if unknown:
        raise RuntimeError("no model for " + ", ".join(sorted(unknown)))
    if macros:
        macros += [pdk / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                   pdk / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

    longest = max(len(chain["flops"]) for chain in chains.values())
    cycles = longest + EXTRA_CYCLES
    harness = work / "scan_shift_tb.sv"
    write_harness(top, ports, cycles, harness)

    image = work / "scan_shift.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(image),
               str(harness), str(models), str(netlist)] + [str(path) for path in macros]
    compiled = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    (work / "compile.log").write_text(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    if compiled.returncode != 0 or not image.is_file():
        errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "error" in line]
        raise RuntimeError("iverilog failed: " + "; ".join(errors[:5]))

    run = subprocess.run(["vvp", "-n", str(image)], capture_output=True,
                         text=True, timeout=TIMEOUT_S)
    (work / "sim.log").write_text(run.stdout + run.stderr)
    rows = [line.split()[1:] for line in run.stdout.splitlines() if line.startswith("SHIFT ")]
    if run.returncode != 0 or not rows or rows[-1] != ["END"]:
        raise RuntimeError(f"vvp did not finish (exit {run.returncode})")
    return rows[:-1], cycles


def compare(rows, chains, cycles):
    # Row t holds scan_in as set before rising edge t and scan_out after it. A chain of n flops
    # returns at row t the bit that went in before edge t - n + 1.
    results = {}
    width = len(rows[0][0])
    for chain, content in sorted(chains.items()):
        length = len(content["flops"])
        bit = width - 1 - chain
        wrong = 0
        unknown = 0
        first = None
        for row in range(length - 1, cycles):
            expected = rows[row - length + 1][0][bit]
            seen = rows[row][1][bit]
            if seen not in "01":
                unknown += 1
            if seen != expected:
                wrong += 1
                first = row if first is None else first
        results[chain] = (length, content["lockups"], cycles - length + 1, wrong, unknown, first)
    return results


def check(netlist, chains, work):
    work.mkdir(parents=True, exist_ok=True)
    rows, cycles = simulate(netlist, chains, work)
    results = compare(rows, chains, cycles)
    print(f"{'chain':>5} {'flops':>6} {'lockups':>7} {'compared':>8} {'wrong':>6} {'unknown':>7}")
    failed = []
    for chain, (length, lockups, compared, wrong, unknown, first) in results.items():
        note = f"   first at edge {first}" if wrong else ""
        print(f"{chain:5d} {length:6d} {lockups:7d} {compared:8d} {wrong:6d} {unknown:7d}{note}")
        if wrong or compared < EXTRA_CYCLES:
            failed.append(chain)
    return failed


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("--odb", type=Path, help="database to write the netlist from "
                        "(default: 6_final.odb, else 3_place.odb of the flow)")
    parser.add_argument("--netlist", type=Path, help="a netlist to simulate instead of a database")
    parser.add_argument("--chains", type=Path, default=REPORTS / "scan_chains.txt")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "scripts" / "scan_shift")
    parser.add_argument("--self-test", action="store_true",
                        help="shift the small case in tests/cases/scan_shift, whole and with a cut chain")
    args = parser.parse_args()

    if args.self_test:
        return self_test(args.work / "self_test")

    try:
        chains = read_chains(args.chains)
        if len(chains) != 8:
            raise RuntimeError(f"{len(chains)} chains in {args.chains}, 8 planned")
        netlist = args.netlist
        if netlist is None:
            odb = args.odb or next((path for path in (RESULTS / "6_final.odb", RESULTS / "3_place.odb")
                                    if path.is_file()), None)
            if odb is None or not odb.is_file():
                raise RuntimeError("no scan-stitched database")
            args.work.mkdir(parents=True, exist_ok=True)
            netlist = args.work / "scan_netlist.v"
            write_netlist(odb.resolve(), netlist)
            print(f"netlist written from {odb}")
        failed = check(netlist, chains, args.work)
    except (RuntimeError, OSError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"scan_shift: FAIL ({error})")
        return 1

    if failed:
        print("scan_shift: FAIL (chains " + " ".join(str(chain) for chain in failed) + ")")
        return 1
    print("scan_shift: PASS")
    return 0


# SELF-TEST
def self_test(work):
    netlist = CASE / "scan_pair.v"
    chains = read_chains(CASE / "scan_pair_chains.txt")
    failures = []
    try:
        whole = check(netlist, chains, work / "whole")
        if whole:
            failures.append("the whole chains failed: " + " ".join(map(str, whole)))

        middle = chains[0]["flops"][len(chains[0]["flops"]) // 2]
        broken = work / "cut" / "scan_pair_cut.v"
        broken.parent.mkdir(parents=True, exist_ok=True)
        broken.write_text(cut_scan_input(netlist.read_text(), middle))
        print(f"chain 0 cut at the scan input of {middle}")
        cut = check(broken, chains, work / "cut")
        if cut != [0]:
            failures.append(f"the cut chain gave failing chains {cut}, expected [0]")
    except (RuntimeError, OSError, KeyError, subprocess.TimeoutExpired) as error:
        failures.append(str(error))

    for failure in failures:
        print(failure)
    print("scan_shift self-test: " + ("FAIL" if failures else "PASS (the cut chain was caught)"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
