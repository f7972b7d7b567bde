#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from four_state_reset import kit_models

ROOT = Path(__file__).resolve().parent.parent
PROBE = ROOT / "scripts" / "idle_regions_probe.sv"
TOP = "idle_regions_top"
REGIONS = ("ingress", "build", "reverse")
RUNS = ["+test=video +seed=2"]
BUILD_TIMEOUT_S = 240
RUN_TIMEOUT_S = 60

# Surviving mutants of the sign-off mutant check, as (file, old text, new text)
MUTANTS = {
    "ingress_wake": [
        ("rtl/ingress.sv",
         "wake_ingress         <= queues_busy | pages_busy | (|drop_request);",
         "wake_ingress         <= 1'b1 | (|drop_request);"),
    ],
    "replay_sram3_enable": [
        ("rtl/replay_buffer.sv",
         "macro_men[m] <= enable_any && enable_macro == 2'(m);",
         "macro_men[m] <= (m == 3) ? 1'b1 : (enable_any && enable_macro == 2'(m));"),
    ],
    "ingress_read_enable": [
        ("rtl/container_builder.sv",
         "      ing_rd_en          <= 1'b0;\n      ing_rd_page        <= start_page;",
         "      ing_rd_en          <= 1'b1;\n      ing_rd_page        <= start_page;"),
        ("rtl/container_builder.sv",
         "        request_done       <= 1'b0;\n        ing_rd_en          <= 1'b0;",
         "        request_done       <= 1'b0;\n        ing_rd_en          <= 1'b1;"),
    ],
}

LINE = re.compile(r"IDLE (\w+) stop (-?\d+) bound (\d+) late (\d+) stretches (\d+) wake (-?\d+) least (\d+) "
                  r"wakes (\d+) enabled_stopped (\d+)")


def build(sources, work, threads):
    design = json.loads((ROOT / "design.json").read_text())
    bench = [ROOT / name for name in design["bench"]["files"]]
    missing = [str(path) for path in sources + bench + [PROBE] if not path.is_file()]
    if missing:
        raise RuntimeError("missing source: " + ", ".join(missing))

    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    includes = {path.parent for path in sources} | {ROOT / "tb"}
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "-DUNIT_DELAY=", "--binary", "--top-module", TOP, "-o", "bench", "--Mdir", str(work / "obj"),
               "--x-initial", "unique", "--x-assign", "unique", "--output-split-cfuncs", "1000",
               "-j", str(threads), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE="]
    command += [f"-I{path}" for path in sorted(includes)]
    command += [str(path) for path in kit_models(design.get("macros") or []) + sources + bench + [PROBE]]
    (work / "build.cmd").write_text(shlex.join(command) + "\n")

    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=BUILD_TIMEOUT_S)
    (work / "build.log").write_text(built.stdout + built.stderr)
    binary = work / "obj" / "bench"
    if built.returncode != 0 or not binary.is_file():
        print("\n".join((built.stdout + built.stderr).splitlines()[-30:]))
        raise RuntimeError(f"verilator failed (exit {built.returncode}), see {work / 'build.log'}")
    return binary


def simulate(binary, work):
    regions = {}
    for index, plusargs in enumerate(RUNS):
        run = subprocess.run([str(binary), "+verilator+seed+1", *plusargs.split()], cwd=ROOT,
                             capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
        (work / f"run{index}.log").write_text(run.stdout + run.stderr)
        found = {}
        for line in run.stdout.splitlines():
            match = LINE.match(line)
            if match:
                found[match.group(1)] = [int(value) for value in match.groups()[1:]]
        if "BENCH PASS" not in run.stdout or set(found) != set(REGIONS):
            raise RuntimeError(f"{plusargs}: no bench pass or no probe figures, see {work / f'run{index}.log'}")
        for name, values in found.items():
            regions.setdefault(name, []).append(values)
    return regions


def judge(regions):
    lines = []
    passed = True
    for name in REGIONS:
        runs = regions[name]
        bound, lead = runs[0][1], runs[0][5]
        worst = max(values[0] for values in runs)
        late = sum(values[2] for values in runs)
        stretches = sum(values[3] for values in runs)
        wakes = sum(values[6] for values in runs)
        fewest = min((values[4] for values in runs if values[6] > 0), default=-1)
        enabled = sum(values[7] for values in runs)
        problems = []
        if stretches == 0 or worst < 0:
            problems.append("no idle stretch")
        if late:
            problems.append(f"{late} late pulses")
        if wakes == 0:
            problems.append("no SRAM access after a restart")
        elif fewest < lead:
            problems.append("SRAM enabled too early after a restart")
        if enabled:
            problems.append("enable while stopped")
        passed = passed and not problems
        verdict = "FAIL (" + ", ".join(problems) + ")" if problems else "PASS"
        lines.append(f"idle_regions {name}: last pulse {worst} cycles after the last activity (bound {bound}), "
                     f"{stretches} idle stretches, fewest pulses before an SRAM enable {fewest} "
                     f"(at least {lead}, {wakes} restarts), {enabled} enables while stopped: {verdict}")
    return lines, passed


def check(sources, work, threads):
    binary = build(sources, work, threads)
    return judge(simulate(binary, work))


def mutate(name, work):
    design = json.loads((ROOT / "design.json").read_text())
    rtl = work / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    rtl.mkdir(parents=True)
    texts = {file_name: (ROOT / file_name).read_text() for file_name in design["files"]}
    for path, old, new in MUTANTS[name]:
        count = texts[path].count(old)
        if count != 1:
            raise RuntimeError(f"{name}: substitution in {path} matched {count} times")
        texts[path] = texts[path].replace(old, new)
    sources = []
    for file_name, text in texts.items():
        target = rtl / Path(file_name).name
        target.write_text(text)
        sources.append(target)
    return sources


def self_test(work, threads):
    def one(name):
        try:
            lines, passed = check(mutate(name, work / name), work / name / "sim", 1)
        except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
            return name, [f"  {error}"], None
        return name, lines, passed

    caught_all = True
    with ThreadPoolExecutor(max_workers=threads) as pool:
        for name, lines, passed in pool.map(one, MUTANTS):
            for line in lines:
                print(f"  {name}: {line}")
            if passed is None:
                print(f"idle_regions self-test: {name} could not be checked")
                caught_all = False
            elif passed:
                print(f"idle_regions self-test: {name} not caught")
                caught_all = False
            else:
                print(f"idle_regions self-test: {name} caught")
    return caught_all


def main():
    parser = argparse.ArgumentParser(description="Idle-region clock stops and SRAM enables of castle_elp")
    parser.add_argument("--self-test", action="store_true",
                        help="run on three mutated copies of the RTL and expect every one to fail")
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--work", default=str(ROOT / "build" / "scripts" / "idle_regions"))
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()
    work = Path(args.work)
    start = time.monotonic()

    if args.self_test:
        try:
            caught = self_test(work / "self_test", args.threads)
        except (RuntimeError, OSError, KeyError, ValueError) as error:
            print(f"idle_regions self-test: FAIL ({error})")
            return 1
        verdict = "PASS (every mutant caught)" if caught else "FAIL"
        print(f"idle_regions self-test: {verdict}, {time.monotonic() - start:.0f} s")
        return 0 if caught else 1

    try:
        design_path = Path(args.design)
        design = json.loads(design_path.read_text())
        sources = [design_path.parent / name for name in design["files"]]
        lines, passed = check(sources, work / "rtl", args.threads)
    except (RuntimeError, OSError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"idle_regions: FAIL ({error})")
        return 1

    for line in lines:
        print(line)
    print(f"idle_regions: {'PASS' if passed else 'FAIL'}, runs {', '.join(RUNS)}, "
          f"{time.monotonic() - start:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
