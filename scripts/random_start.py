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
RUNS = ["+test=resets +seed=7", "+test=crossings +seed=8", "+test=replay +seed=4"]
STARTS = {
    "seed1": ["+verilator+rand+reset+2", "+verilator+seed+1"],
    "seed2": ["+verilator+rand+reset+2", "+verilator+seed+2"],
    "seed3": ["+verilator+rand+reset+2", "+verilator+seed+3"],
    "ones": ["+verilator+rand+reset+1"],
}
ZEROS = {"zeros": ["+verilator+rand+reset+0"]}
BUILD_TIMEOUT_S = 300
RUN_TIMEOUT_S = 120

# Lost reset of the untagged PCP register. Its reset value is 0, which a start from zeros hides.
MUTANT = ("rtl/reverse_path_config.sv", "      cfg_untagged_pcp <= 3'd0;\n", "")

NOTICE = re.compile(r"^- (.*: Verilog \$finish|S i m u l a t i o n   R e p o r t|Verilator: )")


def build(sources, work, threads):
    design = json.loads((ROOT / "design.json").read_text())
    bench = [ROOT / name for name in design["bench"]["files"]]
    missing = [str(path) for path in sources + bench if not path.is_file()]
    if missing:
        raise RuntimeError("missing source: " + ", ".join(missing))

    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    includes = {path.parent for path in sources} | {ROOT / path for path in design.get("inc") or []}
    includes |= {ROOT / path for path in design["bench"].get("inc") or []}

    # Variables without an initializer get a value from the run's +verilator+rand+reset and seed,
    # flops and SRAM words included. An X assignment draws a new value each time it is taken.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", design["bench"]["top"], "-o", "bench",
               "--Mdir", str(work / "obj"), "--x-initial", "unique", "--x-assign", "unique",
               "--output-split-cfuncs", "1000", "-j", str(threads),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE="]
    command += [f"-I{path}" for path in sorted(includes)]
    command += [str(path) for path in kit_models(design.get("macros") or []) + sources + bench]
    (work / "build.cmd").write_text(shlex.join(command) + "\n")

    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=BUILD_TIMEOUT_S)
    (work / "build.log").write_text(built.stdout + built.stderr)
    binary = work / "obj" / "bench"
    if built.returncode != 0 or not binary.is_file():
        print("\n".join((built.stdout + built.stderr).splitlines()[-30:]))
        raise RuntimeError(f"verilator failed (exit {built.returncode}), see {work / 'build.log'}")
    return binary


def judge(text, returncode):
    lines = [line for line in text.splitlines() if line.strip() and not NOTICE.match(line)]
    problems = [line for line in lines
                if "BENCH FAIL" in line or line.startswith(("%Error", "%Fatal")) or "Assertion failed" in line]
    if problems:
        errors = [line for line in lines if line.startswith("ERROR ")]
        return (errors or problems)[0]
    if returncode != 0:
        return f"exit {returncode}"
    if not lines or lines[-1] != "BENCH PASS":
        return "no BENCH PASS on the last line"
    return None


def run_one(binary, work, start, plusargs, period):
    name = plusargs.replace("+", "").replace(" ", ",")
    command = [str(binary), *{**STARTS, **ZEROS}[start], *plusargs.split(), f"+period_ns={period}"]
    log = work / f"{start}_{name.replace('=', '_').replace(',', '_')}.log"
    began = time.monotonic()
    try:
        run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
        text = run.stdout + run.stderr
        problem = judge(text, run.returncode)
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout.decode(errors="replace") if isinstance(expired.stdout, bytes) else ""
        problem = f"time-out after {RUN_TIMEOUT_S} s"
    log.write_text(shlex.join(command) + "\n" + text)
    finish = re.search(r"\$finish at (\S+);", text)
    detail = f"{finish.group(1) if finish else '?'} simulated, {time.monotonic() - began:.1f} s"
    verdict = f"FAIL ({problem})" if problem else "PASS"
    return start, problem is None, f"random_start {start} {name}: {verdict}, {detail}"


def check(sources, work, threads, starts):
    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    binary = build(sources, work, threads)
    jobs = [(start, plusargs) for start in starts for plusargs in RUNS]
    with ThreadPoolExecutor(max_workers=threads) as pool:
        return list(pool.map(lambda job: run_one(binary, work, job[0], job[1], period), jobs))


def mutate(work):
    design = json.loads((ROOT / "design.json").read_text())
    rtl = work / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    rtl.mkdir(parents=True)
    path, old, new = MUTANT
    sources = []
    for file_name in design["files"]:
        text = (ROOT / file_name).read_text()
        if file_name == path:
            count = text.count(old)
            if count != 1:
                raise RuntimeError(f"substitution in {path} matched {count} times")
            text = text.replace(old, new)
        target = rtl / Path(file_name).name
        target.write_text(text)
        sources.append(target)
    return sources


def self_test(work, threads, design_sources):
    # The clean and the mutated copy are built side by side, one compile thread each.
    mutant_sources = mutate(work / "mutant")
    jobs = {
        "clean": (design_sources, work / "clean" / "sim", list(STARTS)),
        "mutant": (mutant_sources, work / "mutant" / "sim", list(STARTS) + list(ZEROS)),
    }

    def one(name):
        sources, folder, starts = jobs[name]
        try:
            return name, check(sources, folder, max(1, threads // 2), starts), None
        except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
            return name, [], str(error)

    with ThreadPoolExecutor(max_workers=2) as pool:
        outcome = {name: (results, error) for name, results, error in pool.map(one, jobs)}

    verdicts = {}
    for name, (results, error) in outcome.items():
        for _, _, line in results:
            print(f"  {name}: {line}")
        if error:
            print(f"  {name}: {error}")
        judged = [passed for start, passed, _ in results if start in STARTS]
        verdicts[name] = None if error else all(judged)

    zeros = [passed for start, passed, _ in outcome["mutant"][0] if start in ZEROS]
    if zeros:
        print("random_start self-test: the mutant " + ("passes" if all(zeros) else "fails") +
              " from a start of zeros")
    if verdicts["clean"] is not True:
        print("random_start self-test: the clean design did not pass")
    if verdicts["mutant"] is None:
        print("random_start self-test: the mutant could not be checked")
    elif verdicts["mutant"]:
        print(f"random_start self-test: the lost reset in {MUTANT[0]} was not caught")
    return verdicts["clean"] is True and verdicts["mutant"] is False


def main():
    parser = argparse.ArgumentParser(description="Reset runs of the castle_elp testbench from random start states")
    parser.add_argument("--self-test", action="store_true",
                        help="also run a copy of the RTL with one reset removed and expect it to fail")
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--work", default=str(ROOT / "build" / "scripts" / "random_start"))
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    work = Path(args.work)
    start = time.monotonic()

    try:
        design_path = Path(args.design)
        design = json.loads(design_path.read_text())
        sources = [design_path.parent / name for name in design["files"]]
    except (OSError, KeyError, ValueError) as error:
        print(f"random_start: FAIL ({error})")
        return 1

    if args.self_test:
        try:
            passed = self_test(work / "self_test", args.threads, sources)
        except (RuntimeError, OSError, KeyError, ValueError) as error:
            print(f"random_start self-test: FAIL ({error})")
            return 1
        verdict = "PASS (clean design passes, mutant caught)" if passed else "FAIL"
        print(f"random_start self-test: {verdict}, {time.monotonic() - start:.0f} s")
        return 0 if passed else 1

    try:
        results = check(sources, work / "rtl", args.threads, list(STARTS))
    except (RuntimeError, OSError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"random_start: FAIL ({error})")
        return 1

    passed = all(result[1] for result in results)
    for _, _, line in results:
        print(line)
    print(f"random_start: {'PASS' if passed else 'FAIL'}, {len(results)} runs, {time.monotonic() - start:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
