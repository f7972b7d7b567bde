#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PORT_TIMING = ROOT / "flow" / "port_timing.tcl"
CORNERS = ("slow", "typ", "fast")
TOLERANCE_NS = 0.050
TIMEOUT_S = 1800

LEF_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
SUPPLY_PINS = {"VDD", "VSS"}
RESET_PORTS = ("link_rst_n", "mac_rst_n", "rev_rst_n")


# ABSTRACT
def check_lef(text, ports):
    """Misses of the abstract: layers outside Metal1 to TopMetal1, and ports or supplies without a pin."""
    misses = []
    layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", text, re.M))
    for layer in sorted(layers - LEF_LAYERS):
        misses.append(f"LEF has shapes on {layer}")
    pins = set(re.findall(r"^\s*PIN\s+(\S+)", text, re.M))
    for name in sorted((ports | SUPPLY_PINS) - pins):
        misses.append(f"LEF has no pin {name}")
    for name in sorted(SUPPLY_PINS):
        block = re.search(rf"^\s*PIN\s+{name}\b(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
        if block and set(re.findall(r"LAYER\s+(\S+)", block.group(1))) != {"TopMetal1"}:
            misses.append(f"LEF pin {name} is not on TopMetal1 alone")
    return misses


# WRAPPER
def netlist_ports(netlist):
    header = netlist.split(";", 1)[1]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", header, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def port_bits(ports):
    bits = set()
    for name, (direction, width) in ports.items():
        if width:
            high, low = map(int, width.strip("[]").split(":"))
            bits |= {f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)}
        else:
            bits.add(name)
    return bits


def wrapper(ports):
    lines = [f"module castle_elp_top ({', '.join(ports)});"]
    for name, (direction, width) in ports.items():
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    lines += [f"  castle_elp block (\n    {connections});", "endmodule", ""]
    return "\n".join(lines)


# PORT TIMING
def parse_ports(text, label="port"):
    """{(direction, port): {'setup': ns or None, 'hold': ns or None}} from port_timing.tcl's lines."""
    found = {}
    for line in text.splitlines():
        if not line.startswith(label + " "):
            continue
        fields = line.split()
        if len(fields) != 7 or fields[3] != "setup" or fields[5] != "hold":
            raise ValueError(f"unparsed line: {line}")
        values = {}
        for key, value in (("setup", fields[4]), ("hold", fields[6])):
            values[key] = None if value == "-" else float(value)
        found[(fields[1], fields[2])] = values
    return found


def compare(block, model, tolerance=TOLERANCE_NS, skip=()):
    """Misses and the largest difference (ns, port, check) between the model's and the block's port slacks."""
    misses = []
    largest = (0.0, "", "")
    for key in sorted(set(block) | set(model)):
        if key[1] in skip:
            continue
        if key not in block or key not in model:
            misses.append(f"{key[1]} is timed in only one of block and model")
            continue
        for check in ("setup", "hold"):
            ours, theirs = block[key][check], model[key][check]
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                misses.append(f"{key[1]} {check}: block {ours}, model {theirs}")
                continue
            difference = theirs - ours
            if abs(difference) > abs(largest[0]):
                largest = (difference, key[1], check)
            if abs(difference) > tolerance:
                misses.append(f"{key[1]} {check}: model {theirs:+.4f} ns against block {ours:+.4f} ns")
    return misses, largest


def run_openroad(environment, log, threads):
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(PORT_TIMING)]
    result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True,
                            timeout=TIMEOUT_S)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"openroad failed (exit {result.returncode}), see {log}")
    errors = [line for line in result.stdout.splitlines() if line.startswith("[ERROR")]
    if errors:
        raise RuntimeError(f"{errors[0]}, see {log}")
    return result.stdout


def corner_timing(corner, args, work, libraries):
    base = dict(os.environ)
    block_env = dict(base, PORT_VIEW="block", PORT_SDC=str(work / "block.sdc"), PORT_LIBS=" ".join(libraries), PORT_ODB=str(args.odb),
                     PORT_SPEF=str(args.views / f"castle_elp_{corner}.spef"))
    model_env = dict(base, PORT_VIEW="model", PORT_SDC=str(work / "block.sdc"), PORT_LIBS=str(args.views / f"castle_elp_{corner}.lib"),
                     PORT_WRAPPER=str(work / "castle_elp_top.v"),
                     PORT_LEFS=f"{args.tech_lef} {args.views / 'castle_elp.lef'}")
    block_log = run_openroad(block_env, work / f"block_{corner}.log", args.threads)
    model_log = run_openroad(model_env, work / f"model_{corner}.log", 1)
    block, derated, model = parse_ports(block_log), parse_ports(block_log, "derated"), parse_ports(model_log)
    if not block or not derated or not model:
        raise RuntimeError(f"{corner}: no port lines from the block or the model")
    return block, derated, model


def check(args):
    work = args.work
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    netlist = (args.views / "castle_elp.v").read_text()
    ports = netlist_ports(netlist)
    (work / "castle_elp_top.v").write_text(wrapper(ports))
    lef_misses = check_lef((args.views / "castle_elp.lef").read_text(), port_bits(ports))
    for miss in lef_misses:
        print(f"FAIL abstract: {miss}")
    print(f"abstract: {'FAIL' if lef_misses else 'PASS'} ({len(port_bits(ports))} signal pins)")
    failures += lef_misses

    # Block and model read the SDC without the driving cell, which the models leave out. The block is
    # timed with the SDC's derates and without them, the model without them.
    sdc = (ROOT / "constraints" / "castle_elp_func.sdc").read_text().splitlines()
    (work / "block.sdc").write_text("\n".join(line for line in sdc if not line.startswith("set_driving_cell")) + "\n")
    print(f"not compared: {', '.join(RESET_PORTS)} (set_max_delay -ignore_clock_latency in the block, "
          "which a model's recovery arc can't carry)")

    libraries = {corner: args.libs[index].split() for index, corner in enumerate(CORNERS)}
    with ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
        jobs = {corner: pool.submit(corner_timing, corner, args, work, libraries[corner])
                for corner in CORNERS}
    lines = []
    for corner in CORNERS:
        try:
            block, derated, model = jobs[corner].result()
        except Exception as error:
            print(f"FAIL {corner}: {error}")
            failures.append(str(error))
            continue
        misses, (difference, port, kind) = compare(block, model, skip=RESET_PORTS)
        _, (spread, spread_port, spread_kind) = compare(block, derated, tolerance=float("inf"), skip=RESET_PORTS)
        for miss in misses:
            print(f"FAIL {corner}: {miss}")
        failures += misses
        timed = sum(1 for values in block.values() for value in values.values() if value is not None)
        line = (f"{corner}: {'FAIL' if misses else 'PASS'}, {len(block)} ports, {timed} slacks, "
                f"largest difference {difference:+.4f} ns ({port} {kind}), "
                f"block's derates move a port slack by up to {spread:+.4f} ns ({spread_port} {spread_kind})")
        print(line)
        lines.append(line)
        with open(work / f"ports_{corner}.txt", "w") as table:
            table.write("direction port check block_ns model_ns block_derated_ns\n")
            for key in sorted(block):
                for check_name in ("setup", "hold"):
                    ours = block[key][check_name]
                    theirs = model.get(key, {}).get(check_name)
                    spread = derated.get(key, {}).get(check_name)
                    table.write(f"{key[0]} {key[1]} {check_name} {ours} {theirs} {spread}\n")
    (work / "summary.txt").write_text("\n".join(lines) + "\n")
    print(f"views: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


# SELF-TEST
def self_test():
    lef = """MACRO castle_elp
  PIN a
    PORT
      LAYER Metal3 ;
    END
  END a
  PIN VDD
    PORT
      LAYER TopMetal1 ;
    END
  END VDD
  PIN VSS
    PORT
      LAYER TopMetal1 ;
    END
  END VSS
  OBS
    LAYER Metal5 ;
  END
END castle_elp
"""
    cases = [
        ("clean abstract", check_lef(lef, {"a"}) == []),
        ("TopMetal2 shape", check_lef(lef.replace("LAYER Metal5", "LAYER TopMetal2"), {"a"}) != []),
        ("missing pin", check_lef(lef, {"a", "b"}) != []),
        ("supply on Metal5", check_lef(lef.replace("TopMetal1 ;\n    END\n  END VSS", "Metal5 ;\n    END\n  END VSS"), {"a"}) != []),
    ]
    block = parse_ports("port in a setup 1.0000 hold 0.2000\nport out b setup 2.0000 hold -\n")
    close = parse_ports("port in a setup 1.0100 hold 0.1900\nport out b setup 1.9800 hold -\n")
    far = parse_ports("port in a setup 1.0100 hold 0.1900\nport out b setup 1.8000 hold -\n")
    half = parse_ports("port in a setup 1.0100 hold -\nport out b setup 1.9800 hold -\n")
    cases += [
        ("close model", compare(block, close)[0] == []),
        ("model off by 0.2 ns", compare(block, far)[0] != []),
        ("check missing in the model", compare(block, half)[0] != []),
        ("port missing in the model", compare(block, {("in", "a"): close[("in", "a")]})[0] != []),
    ]
    try:
        parse_ports("port in a setup 1.0 hold\n")
        cases.append(("unparsed line", False))
    except ValueError:
        cases.append(("unparsed line", True))
    ports = netlist_ports("module castle_elp (a, b);\n input a;\n output [3:0] b;\n wire x;\n")
    cases.append(("netlist header", port_bits(ports) == {"a", "b[0]", "b[1]", "b[2]", "b[3]"}))
    for name, passed in cases:
        print(f"{'PASS' if passed else 'FAIL'} {name}")
    passed = all(result for _, result in cases)
    print(f"self-test: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Check the abstract and compare the timing models' port arcs with the block")
    parser.add_argument("--views", type=Path)
    parser.add_argument("--odb", type=Path)
    parser.add_argument("--libs", nargs=3, metavar=("SLOW", "TYP", "FAST"),
                        help="each corner's cell and SRAM Liberty files, space-separated in one argument")
    parser.add_argument("--tech-lef", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef" / "sg13g2_tech.lef")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "own" / "views")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not (args.views and args.odb and args.libs):
        parser.error("--views, --odb and --libs are needed")
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
