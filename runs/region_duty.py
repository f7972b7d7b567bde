#!/usr/bin/env python3
import json
import re
import subprocess
import sys
from pathlib import Path

# The RTL, bench and Verilator build of the checkout's scripts/idle_regions.py, with this folder's probe
if len(sys.argv) != 3:
    sys.exit("usage: runs/region_duty.py CHECKOUT WORK")
checkout = Path(sys.argv[1]).resolve()
work = Path(sys.argv[2]).resolve()
sys.path.insert(0, str(checkout / "scripts"))
import idle_regions  # noqa: E402

idle_regions.PROBE = Path(__file__).resolve().parent / "region_duty_probe.sv"
idle_regions.TOP = "region_duty_top"
design = json.loads((checkout / "design.json").read_text())
binary = idle_regions.build([checkout / name for name in design["files"]], work, 2)

failed = False
for plusargs in ("+test=workload +seed=1", "+test=video +seed=2"):
    run = subprocess.run([str(binary), "+verilator+seed+1", *plusargs.split()], cwd=checkout,
                         capture_output=True, text=True, timeout=600)
    match = re.search(r"REGION EDGES always-on (\d+) ingress (\d+) build (\d+) sched (\d+) reverse (\d+)",
                      run.stdout)
    if "BENCH PASS" not in run.stdout or not match:
        print(f"{plusargs}: no bench pass or no edge counts")
        failed = True
        continue
    total, *regions = [int(value) for value in match.groups()]
    shares = ", ".join(f"{name} {count} ({100.0 * count / total:.1f}%)"
                       for name, count in zip(("ingress", "build", "sched", "reverse"), regions))
    print(f"{plusargs}: {total} link edges out of reset; {shares}")
sys.exit(1 if failed else 0)
