#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/ihp-sg13g2/castle_elp/base"
SESSION = ROOT / "scripts" / "clock_report.tcl"
REGIONS = ("ingress", "build", "sched", "reverse")
TIMEOUT_S = 1800

# TARGETS
TARGETS = {
    "link_insertion_ns": 2.7,
    "link_skew_ns": 0.6,
    "link_gated_share_pct": 85.0,
    "mac_insertion_ns": 2.7,
    "mac_skew_ns": 0.5,
    "enable_setup_slack_ns": 0.0,
    "enable_hold_slack_ns": 0.0,
}
AT_LEAST = {"link_gated_share_pct", "enable_setup_slack_ns", "enable_hold_slack_ns"}

CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C"),
}


def corner_libraries(corner, macros):
    cells, sram = CORNERS[corner]
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    sram_lib = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
    libraries = [platform / "lib" / cells] + [sram_lib / f"{macro}_{sram}.lib" for macro in macros]
    missing = [str(path) for path in libraries if not path.is_file()]
    if missing:
        raise RuntimeError("missing Liberty: " + ", ".join(missing))
    return libraries, ROOT / "flow" / "layer_rc.tcl"


def measure(corner, odb, sdc, spef, work, threads):
    design = json.loads((ROOT / "design.json").read_text())
    libraries, rc = corner_libraries(corner, design.get("macros") or [])
    environment = dict(os.environ,
                       CLOCK_REPORT_LIBS=" ".join(str(path) for path in libraries),
                       CLOCK_REPORT_ODB=str(odb), CLOCK_REPORT_SDC=str(sdc),
                       CLOCK_REPORT_SPEF=str(spef) if spef else "", CLOCK_REPORT_RC=str(rc),
                       LAYER_RC_CORNER=corner)
    environment.pop("CORNERS", None)
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(SESSION)]
    session = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True,
                             timeout=TIMEOUT_S)
    log = work / f"{corner}.log"
    log.write_text(session.stdout + session.stderr)
    lines = [line.split() for line in session.stdout.splitlines() if line.startswith("CLOCK_REPORT ")]
    if session.returncode != 0 or not lines or lines[-1][1] != "end":
        raise RuntimeError(f"the {corner} session did not finish (exit {session.returncode}), see {log}")
    return lines


def region_name(key):
    if key == "aon":
        return "always-on"
    match = re.search(r"u_gate_([A-Za-z0-9]+)", key)
    return match.group(1) if match else key.split(":", 1)[1]


def spread(values):
    return {"count": len(values), "min": min(values), "max": max(values),
            "mean": sum(values) / len(values)}


def summarize(lines):
    taps = {}
    enables = {}
    banks = {}
    flops = {}
    banked = {}
    srams = []
    mac = []
    parasitics = "unknown"
    for fields in lines:
        if fields[1] == "parasitics":
            parasitics = " ".join(fields[2:])
        elif fields[1] == "tap":
            taps[fields[2]] = float(fields[3])
        elif fields[1] == "enable":
            enables[fields[2]] = (float(fields[3]), float(fields[4]))
        elif fields[1] == "bank":
            banks[fields[2]] = {"region": fields[3], "tap": float(fields[4]), "setup": float(fields[5]),
                                "hold": float(fields[6])}
        elif fields[1] == "sink":
            clock, kind, key, arrival, pin = fields[2], fields[3], fields[4], float(fields[5]), fields[6]
            if kind == "sram":
                srams.append((clock, key, arrival, pin))
            elif clock == "mac_clk":
                mac.append(arrival)
            else:
                flops.setdefault(key, []).append(arrival)
                if fields[7] != "-":
                    banked[key] = banked.get(key, 0) + 1

    regions = {key: spread(values) for key, values in flops.items()}
    link = [arrival for values in flops.values() for arrival in values]
    figures = {}
    if link:
        figures["link_insertion_ns"] = max(link)
        figures["link_skew_ns"] = max(link) - min(link)
        figures["link_gated_share_pct"] = 100.0 * (len(link) - len(flops.get("aon", []))) / len(link)
    if mac:
        figures["mac_insertion_ns"] = max(mac)
        figures["mac_skew_ns"] = max(mac) - min(mac)
    bank_slacks = {key: (bank["setup"], bank["hold"]) for key, bank in banks.items()}
    slacks = list(enables.values()) + list(bank_slacks.values())
    if slacks:
        figures["enable_setup_slack_ns"] = min(setup for setup, _ in slacks)
        figures["enable_hold_slack_ns"] = min(hold for _, hold in slacks)

    # Worst enable of each kind of gate, listed beside the targets but not judged on their own
    kinds = {}
    for kind, gates in (("regional", enables), ("bank", bank_slacks)):
        for index, check in enumerate(("setup", "hold")):
            worst = min(gates, key=lambda key: gates[key][index], default=None)
            kinds[f"{kind}_enable_{check}_slack_ns"] = (gates[worst][index] if worst else None, worst)
    return {"taps": taps, "enables": enables, "banks": banks, "banked": banked, "kinds": kinds,
            "regions": regions, "srams": srams, "mac": spread(mac) if mac else None, "figures": figures,
            "parasitics": parasitics}


def judge(corner, summary, targets):
    misses = []
    found = {region_name(key) for key in summary["taps"]}
    for region in REGIONS:
        if region not in found:
            misses.append(f"{corner}: no clock gate u_clock_reset/u_gate_{region}")
    for name, target in targets.items():
        value = summary["figures"].get(name)
        if value is None:
            misses.append(f"{corner}: {name} not measured (no sinks)")
        elif (value < target) if name in AT_LEAST else (value > target):
            misses.append(f"{corner}: {name} {value:.3f} against {target:.3f}")
    return misses


# PENDING ROWS
# A miss listed in signoff/pending as clock_report.CORNER.FIGURE, with its reason, is reported as OPEN
# and does not fail the report. A listed row under which nothing misses fails it.
def read_pending(path):
    listed = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            key, _, reason = line.strip().partition(" ")
            if key.startswith("clock_report."):
                listed[key[len("clock_report."):]] = reason.strip()
    return listed


def apply_pending(misses, corners, listed):
    failed = []
    opened = []
    seen = set()
    for miss in misses:
        found = re.match(r"(\w+): (\w+) ", miss)
        key = f"{found.group(1)}.{found.group(2)}" if found else None
        if key in listed:
            opened.append(f"{miss} (pending: {listed[key]})")
            seen.add(key)
        else:
            failed.append(miss)
    for key in sorted(listed):
        if key.split(".")[0] in corners and key not in seen:
            failed.append(f"pending row clock_report.{key}: nothing misses under it, remove it")
    return failed, opened


def show(corner, summary):
    print(f"\n{corner} corner, parasitics from {summary['parasitics']}")
    print(f"{'region':<10} {'tap':<40} {'tap ns':>7} {'flops':>6} {'min ns':>7} {'max ns':>7} "
          f"{'mean ns':>7} {'skew ns':>7}")
    regions = summary["regions"]
    for key in sorted(set(regions) | set(summary["taps"]), key=region_name):
        tap = summary["taps"].get(key)
        stats = regions.get(key)
        tap_name = key.split(":", 1)[1] if key.startswith("gate:") else "-"
        tap_text = f"{tap:7.3f}" if tap is not None else f"{'-':>7}"
        if stats:
            print(f"{region_name(key):<10} {tap_name:<40} {tap_text} {stats['count']:6d} "
                  f"{stats['min']:7.3f} {stats['max']:7.3f} {stats['mean']:7.3f} "
                  f"{stats['max'] - stats['min']:7.3f}")
        else:
            print(f"{region_name(key):<10} {tap_name:<40} {tap_text} {0:6d}")
    if summary["mac"]:
        stats = summary["mac"]
        print(f"{'mac_clk':<10} {'-':<40} {'-':>7} {stats['count']:6d} {stats['min']:7.3f} "
              f"{stats['max']:7.3f} {stats['mean']:7.3f} {stats['max'] - stats['min']:7.3f}")

    print(f"\n{'clock gate enable':<48} {'setup ns':>9} {'hold ns':>9}")
    for key, (setup, hold) in sorted(summary["enables"].items()):
        print(f"{key.split(':', 1)[1] + '/GATE':<48} {setup:9.3f} {hold:9.3f}")

    banks = summary["banks"]
    print(f"\n{'bank clock gates':<20} {'gates':>6} {'flops':>6} {'setup ns':>9} {'hold ns':>9}")
    for key in sorted(set(summary["taps"]) | {bank["region"] for bank in banks.values()}, key=region_name):
        below = [bank for bank in banks.values() if bank["region"] == key]
        flops = summary["banked"].get(key, 0)
        if below:
            print(f"{region_name(key):<20} {len(below):6d} {flops:6d} "
                  f"{min(bank['setup'] for bank in below):9.3f} {min(bank['hold'] for bank in below):9.3f}")
        else:
            print(f"{region_name(key):<20} {0:6d} {flops:6d} {'-':>9} {'-':>9}")
    for check in ("setup", "hold"):
        value, key = summary["kinds"][f"bank_enable_{check}_slack_ns"]
        if key:
            print(f"worst bank gate {check + ':':<6} {value:9.3f} ns at {key.split(':', 1)[1]}/GATE")
        else:
            print(f"worst bank gate {check + ':':<6} none, no bank gates")

    if summary["srams"]:
        print(f"\n{'SRAM clock pin':<58} {'region':<10} {'arrival ns':>10} {'offset ns':>10}")
    for clock, key, arrival, pin in sorted(summary["srams"], key=lambda item: item[3]):
        if clock == "mac_clk":
            reference, region = summary["mac"], "mac_clk"
        else:
            reference, region = summary["regions"].get(key), region_name(key)
        offset = f"{arrival - reference['mean']:10.3f}" if reference else f"{'-':>10}"
        print(f"{pin:<58} {region:<10} {arrival:10.3f} {offset}")

    print()
    for name, value in summary["figures"].items():
        print(f"{name:<22} {value:8.3f}   target {'>=' if name in AT_LEAST else '<='} {TARGETS[name]}")
    for name, (value, _) in summary["kinds"].items():
        print(f"{name:<31} {value:8.3f}" if value is not None else f"{name:<31} {'-':>8}")
    print(f"{'bank_gate_count':<31} {len(summary['banks']):8d}")


def report(odb, sdc, spef, corners, work, threads, targets):
    work.mkdir(parents=True, exist_ok=True)
    misses = []
    summaries = {}
    if not odb.is_file():
        return [f"no database at {odb}"], summaries
    for corner in corners:
        try:
            summaries[corner] = summarize(measure(corner, odb, sdc, spef, work, threads))
        except (RuntimeError, KeyError, OSError, subprocess.TimeoutExpired) as error:
            misses.append(f"{corner}: {error}")
            continue
        show(corner, summaries[corner])
        misses += judge(corner, summaries[corner], targets)
    return misses, summaries


# SELF-TEST
# The database is judged once more against targets set just beyond its measured figures, and each
# of them must then be reported as missed. A missing database must fail as well, and so must a bank
# gate's enable miss in a synthetic tree, which the release databases cannot show.
def synthetic_lines(bank_setup, bank_hold):
    build = "gate:u_clock_reset/u_gate_build.u_cell"
    bank = "gate:u_transmit/clock_gate_bank_12"
    lines = ["CLOCK_REPORT parasitics synthetic tree"]
    for region in REGIONS:
        key = f"gate:u_clock_reset/u_gate_{region}.u_cell"
        lines += [f"CLOCK_REPORT tap {key} 0.5", f"CLOCK_REPORT enable {key} 3.0 2.0"]
        lines += [f"CLOCK_REPORT sink link_clk flop {key} 2.3 u_{region}/data_reg_{index}/CLK -"
                  for index in range(4)]
    lines.append(f"CLOCK_REPORT bank {bank} {build} 0.9 {bank_setup} {bank_hold}")
    lines += [f"CLOCK_REPORT sink link_clk flop {build} 2.4 u_transmit/bank_reg_{index}/CLK {bank}"
              for index in range(4)]
    lines += ["CLOCK_REPORT sink link_clk flop aon 2.3 u_clock_reset/enable_reg/CLK -",
              "CLOCK_REPORT sink mac_clk flop mac 1.1 u_mac_rx/data_reg/CLK -", "CLOCK_REPORT end"]
    return [line.split() for line in lines]


def synthetic_test():
    failures = []
    summary = summarize(synthetic_lines(1.0, 1.0))
    build = "gate:u_clock_reset/u_gate_build.u_cell"
    misses = judge("synthetic", summary, TARGETS)
    if misses:
        failures.append("the synthetic tree with a bank gate failed: " + "; ".join(misses))
    if summary["regions"][build]["count"] != 8 or summary["banked"].get(build) != 4:
        failures.append("the bank gate's flops were not counted in the build region")

    for check, slacks in (("setup", (-0.05, 1.0)), ("hold", (1.0, -0.05))):
        summary = summarize(synthetic_lines(*slacks))
        if check == "setup":
            show("synthetic", summary)
        misses = judge("synthetic", summary, TARGETS)
        print(f"synthetic bank gate with {check} slack -0.050 ns: clock_report "
              + ("FAIL (" + "; ".join(misses) + ")" if misses else "PASS"))
        if not any(f" enable_{check}_slack_ns " in miss for miss in misses):
            failures.append(f"a bank gate's negative {check} slack did not fail the report")
    return failures


def self_test(args, work):
    failures = []
    misses, _ = report(work / "no_such.odb", args.sdc, None, ["slow"], work, args.threads, TARGETS)
    if not misses:
        failures.append("a missing database did not fail")

    failures += synthetic_test()

    # A listed miss stands as OPEN, and a listed row with nothing under it fails.
    miss = "slow: link_insertion_ns 2.800 against 2.700"
    failed, opened = apply_pending([miss], ["slow"], {"slow.link_insertion_ns": "test row"})
    if failed or len(opened) != 1:
        failures.append("a listed miss did not stand as OPEN")
    failed, _ = apply_pending([], ["slow"], {"slow.link_skew_ns": "test row"})
    if len(failed) != 1:
        failures.append("a pending row with nothing under it did not fail")
    print("pending rows: a listed miss stands as OPEN, and a stale row fails")

    misses, summaries = report(args.odb, args.sdc, args.spef, ["slow"], work, args.threads, TARGETS)
    summary = summaries.get("slow")
    if summary is None:
        failures.append("the database could not be measured: " + "; ".join(misses))
    else:
        tightened = {}
        for name, value in summary["figures"].items():
            tightened[name] = value + 0.1 if name in AT_LEAST else value * 0.9
        caught = judge("slow", summary, tightened)
        for name in tightened:
            if not any(f" {name} " in miss for miss in caught):
                failures.append(f"a tightened {name} target was not reported")
        print("\ntightened targets: " + ", ".join(f"{name} {value:.3f}" for name, value in tightened.items()))
        print("reported: " + "; ".join(caught))

    for failure in failures:
        print(failure)
    print("clock_report self-test: " + ("FAIL" if failures else "PASS (every tightened target, the bank "
                                        "gate's enable misses and the pending rows were caught)"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Clock tree report for link_clk and mac_clk")
    parser.add_argument("--odb", type=Path)
    parser.add_argument("--routed", action="store_true",
                        help="report 6_final.odb unless --odb is given, with 6_final.spef when the flow wrote one")
    parser.add_argument("--spef", type=Path)
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints" / "castle_elp_func.sdc")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "scripts" / "clock_report")
    parser.add_argument("--pending", type=Path, default=ROOT / "signoff" / "pending")
    parser.add_argument("--self-test", action="store_true",
                        help="judge the database against targets tightened past its own figures")
    args = parser.parse_args()

    if args.routed:
        args.odb = args.odb or RESULTS / "6_final.odb"
        if args.spef is None and (RESULTS / "6_final.spef").is_file():
            args.spef = RESULTS / "6_final.spef"
    args.odb = args.odb or RESULTS / "4_cts.odb"

    # Any placed database serves the self-test, which can then run before the tree is built.
    if args.self_test:
        if not args.odb.is_file() and args.odb == RESULTS / "4_cts.odb":
            args.odb = RESULTS / "3_place.odb"
        return self_test(args, args.work / "self_test")

    print(f"database {args.odb}")
    misses, _ = report(args.odb, args.sdc, args.spef, args.corners, args.work, args.threads, TARGETS)
    misses, opened = apply_pending(misses, args.corners, read_pending(args.pending))
    for miss in opened:
        print(f"OPEN {miss}")
    for miss in misses:
        print(f"MISS {miss}")
    print("clock_report: " + ("FAIL" if misses else "OPEN" if opened else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
