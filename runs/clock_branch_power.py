#!/usr/bin/env python3
import re
import sys
from collections import defaultdict
from pathlib import Path

# BUILD is a build folder after make signoff: the tree step's log gives the branches (FLW-0905) and the
# rounds in which each was raised (FLW-0912), and the video_power check the power of each instance.
if len(sys.argv) != 2:
    sys.exit("usage: runs/clock_branch_power.py BUILD")
build = Path(sys.argv[1])
log = build / "flow" / "logs" / "ihp-sg13g2" / "castle_elp" / "base" / "4_1_cts.log"
instances = build / "signoff" / "own" / "video_power" / "workload.instances.tsv"

sinks = {}
raised = defaultdict(int)
for line in log.read_text().splitlines():
    match = re.search(r"FLW-0905\] Branch (\w+): input [\d.]+ ns, middle ([\d.]+) ns, (\d+) sinks", line)
    if match:
        sinks[match.group(1)] = int(match.group(3))
    match = re.search(r"FLW-0912\] Late branch (\w+):", line)
    if match:
        raised[match.group(1)] += 1
if not sinks:
    sys.exit(f"no branch lines in {log}")

power = defaultdict(float)
buffers = defaultdict(int)
branch_cell = re.compile(r"clock_((?:always_on|ingress|build|reverse|sched)_\d+_\d+)_(?:level|repeater)")
for line in instances.read_text().splitlines():
    fields = line.split("\t")
    if len(fields) != 5:
        sys.exit(f"unparsed line in {instances}: {line}")
    match = branch_cell.match(fields[0].split("/")[-1])
    if match:
        power[match.group(1)] += float(fields[4]) * 1e3
        buffers[match.group(1)] += 1

missing = sorted(set(power) - set(sinks))
if missing:
    sys.exit(f"branches without a tree-step line: {', '.join(missing)}")

print(f"{'branch':16s} {'rounds':>6s} {'sinks':>6s} {'buffers':>7s} {'mW':>7s} {'uW/sink':>8s}")
for name in sorted(power, key=lambda name: -power[name]):
    print(f"{name:16s} {raised[name]:6d} {sinks[name]:6d} {buffers[name]:7d} {power[name]:7.3f} "
          f"{1e3 * power[name] / sinks[name]:8.2f}")
for label, group in (("raised", [name for name in power if raised[name]]),
                     ("not raised", [name for name in power if not raised[name]])):
    total = sum(power[name] for name in group)
    count = sum(sinks[name] for name in group)
    print(f"{label}: {len(group)} branches, {count} sinks, {total:.3f} mW, {1e3 * total / count:.2f} uW per sink")
