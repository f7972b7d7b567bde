#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "scripts" / "four_state_reset_tb.sv"
TOP = "four_state_reset_tb"
TIMEOUT_S = 600


def kit_models(macros):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise RuntimeError("PDK_ROOT is not set")
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell" / "verilog"
    sram = kit / "sg13g2_sram" / "verilog"
    files = [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]
    files += [sram / f"{name}.v" for name in macros]
    files += [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise RuntimeError("missing kit model: " + ", ".join(missing))
    return files


def simulate(design_path, work, defines):
    design = json.loads(Path(design_path).read_text())
    sources = [ROOT / name for name in design["files"]]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        raise RuntimeError("missing RTL: " + ", ".join(missing))

    work.mkdir(parents=True, exist_ok=True)
    image = work / f"{TOP}.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", TOP, "-o", str(image)]
    command += [f"-D{name}" for name in defines]
    command += [f"-I{ROOT / path}" for path in design.get("inc") or []]
    command += [str(path) for path in sources + kit_models(design.get("macros") or [])]
    command.append(str(HARNESS))
    (work / "compile.cmd").write_text(" ".join(command) + "\n")

    # Icarus declines the kit cells' edge-sensitive specify paths and warns about constant selects in
    # always_comb with a 'sorry' note. Both are left out of the summary because neither changes the function.
    compiled = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT_S)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    benign = ("ifnone with an edge-sensitive path", "constant selects in always_* processes")
    notes = [line for line in (compiled.stdout + compiled.stderr).splitlines()
             if not any(text in line for text in benign)]
    if compiled.returncode != 0 or not image.is_file():
        print("\n".join(notes[-40:]))
        raise RuntimeError(f"iverilog failed (exit {compiled.returncode}), see {work / 'compile.log'}")

    run = subprocess.run(["vvp", "-n", str(image)], cwd=ROOT, capture_output=True, text=True,
                         timeout=TIMEOUT_S)
    (work / "sim.log").write_text(run.stdout + run.stderr)
    lines = run.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("FOUR-STATE ")]
    if run.returncode != 0 or not verdicts:
        print("\n".join(lines[-40:]) + run.stderr)
        raise RuntimeError(f"vvp gave no verdict (exit {run.returncode}), see {work / 'sim.log'}")
    return lines, verdicts[-1] == "FOUR-STATE PASS"


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of castle_elp in Icarus")
    parser.add_argument("--self-test", action="store_true",
                        help="run with the link reset pin left open and expect a failure")
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--work", default=str(ROOT / "build" / "scripts" / "four_state"))
    args = parser.parse_args()

    work = Path(args.work) / ("self_test" if args.self_test else "reset")
    defines = ["OPEN_LINK_RESET"] if args.self_test else []
    try:
        lines, passed = simulate(args.design, work, defines)
    except (RuntimeError, OSError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"four_state_reset: FAIL ({error})")
        return 1

    for line in lines:
        if "$finish" not in line:
            print(line)

    if args.self_test:
        if passed:
            print("four_state_reset self-test: FAIL (the open link reset was not caught)")
            return 1
        print("four_state_reset self-test: PASS (the open link reset was caught)")
        return 0

    print("four_state_reset: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
