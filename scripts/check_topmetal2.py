#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_GDS = ROOT / "build/flow/results/ihp-sg13g2/castle_elp/base/6_final.gds"

# LAYERS
# Layer numbers from the PDK's KLayout layer map (sg13g2.map) and the TM2 section of its DRC deck.
TOPMETAL2 = 134
TOPMETAL2_DRAWING = (134, 0)
INDUCTOR = (27, 0)

# TM2.bR
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def load(path, top_name):
    layout = db.Layout()
    layout.read(str(path))
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise RuntimeError(f"no cell {top_name} in {path}")
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            raise RuntimeError(f"{len(tops)} top cells in {path}, name one with --top")
        top = tops[0]
    return layout, top


def region(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def topmetal2_shapes(layout, top):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOPMETAL2:
            continue
        shapes = top.begin_shapes_rec(index)
        total = 0
        while not shapes.at_end():
            total += 1
            shapes.next()
        if total:
            counts[info.datatype] = total
    return counts


def wide_line_spacing(layout, top):
    # Wide lines are what survives an undersize by half the width limit, as in the kit's deck. The run
    # limit is strict (over 50 um), hence the extra database unit on the projection. Shielding is off
    # because each wide line also lies in the first input on top of itself and would shield its own edges.
    dbu = layout.dbu
    lines = region(layout, top, TOPMETAL2_DRAWING) - region(layout, top, INDUCTOR)
    lines.merge()
    half = round(WIDE_UM / 2 / dbu)
    wide = lines.sized(-half).sized(half)
    return lines.separation_check(wide, round(SPACE_UM / dbu), False, db.Region.Euclidian, None,
                                  round(RUN_UM / dbu) + 1, None, False)


def check(path, top_name, quiet=False):
    layout, top = load(path, top_name)
    counts = topmetal2_shapes(layout, top)
    shapes = sum(counts.values())
    markers = wide_line_spacing(layout, top) if shapes else db.EdgePairs()

    # Two wide lines flag their gap once from each side.
    gaps = {}
    for pair in markers.each():
        gaps.setdefault(pair.bbox(), pair)

    say = (lambda text: None) if quiet else print
    say(f"{path}: top cell {top.name}")
    say(f"TopMetal2 shapes: {shapes}" + "".join(f", {count} on 134/{datatype}"
                                               for datatype, count in sorted(counts.items())))
    say(f"TM2.bR breaks (under {SPACE_UM} um beside a line wider than {WIDE_UM} um for over "
        f"{RUN_UM} um): {len(gaps)}")
    boxes = [box.to_dtype(layout.dbu) for box in gaps]
    for number, (box, pair) in enumerate(zip(boxes, gaps.values())):
        if number == 20:
            say(f"  ... {len(gaps) - 20} more")
            break
        say(f"  TM2.bR at ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
            f"space {pair.distance() * layout.dbu:.3f} um")
    return shapes, boxes


# SELF-TEST
# One layout has TopMetal1 and Metal5 only. The other adds TopMetal2 groups: one pair that breaks
# TM2.bR and four that keep it (wider space, short run, both lines narrow, a single wide strap).
def rectangle(cell, layer, left, bottom, width, height):
    cell.shapes(layer).insert(db.DBox(left, bottom, left + width, bottom + height))


def write_self_test(work):
    work.mkdir(parents=True, exist_ok=True)
    paths = {}
    for name in ("clean", "offending"):
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell("castle_elp")
        metal5 = layout.layer(67, 0)
        topmetal1 = layout.layer(126, 0)
        rectangle(cell, metal5, 0, 0, 200, 2)
        rectangle(cell, topmetal1, 0, 10, 10, 300)
        if name == "offending":
            topmetal2 = layout.layer(*TOPMETAL2_DRAWING)
            rectangle(cell, topmetal2, 100, 0, 10, 100)
            rectangle(cell, topmetal2, 113, 0, 10, 100)
            rectangle(cell, topmetal2, 200, 0, 10, 100)
            rectangle(cell, topmetal2, 216, 0, 10, 100)
            rectangle(cell, topmetal2, 300, 0, 10, 100)
            rectangle(cell, topmetal2, 313, 60, 10, 40)
            rectangle(cell, topmetal2, 400, 0, 4, 100)
            rectangle(cell, topmetal2, 407, 0, 4, 100)
            rectangle(cell, topmetal2, 500, 0, 30, 200)
        path = work / f"{name}.gds"
        layout.write(str(path))
        paths[name] = path
    return paths


def self_test(work):
    paths = write_self_test(work)
    failures = []

    shapes, markers = check(paths["clean"], None, quiet=True)
    if shapes or markers:
        failures.append(f"clean layout: {shapes} TopMetal2 shapes, {len(markers)} TM2.bR breaks")

    shapes, markers = check(paths["offending"], None)
    gap = db.DBox(110, 0, 113, 100)
    stray = [box for box in markers if not gap.contains(box.center())]
    if shapes != 9:
        failures.append(f"offending layout: {shapes} TopMetal2 shapes found, 9 drawn")
    if not markers:
        failures.append("offending layout: the pair 3 um apart over 100 um was not flagged")
    if stray:
        failures.append(f"offending layout: {len(stray)} breaks flagged outside the offending gap")

    for failure in failures:
        print(failure)
    print("check_topmetal2 self-test: " + ("FAIL" if failures else "PASS (the offending pair was caught)"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 use and TM2.bR spacing on a GDS")
    parser.add_argument("gds", nargs="?", default=str(DEFAULT_GDS))
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    parser.add_argument("--self-test", action="store_true",
                        help="check two generated layouts, one with an offending TopMetal2 pair")
    parser.add_argument("--work", default=str(ROOT / "build" / "scripts" / "topmetal2"))
    args = parser.parse_args()

    if args.self_test:
        return self_test(Path(args.work))

    path = Path(args.gds)
    if not path.is_file():
        print(f"check_topmetal2: FAIL (no layout at {path})")
        return 1
    try:
        shapes, markers = check(path, args.top)
    except RuntimeError as error:
        print(f"check_topmetal2: FAIL ({error})")
        return 1

    # Any TopMetal2 shape fails, even where TM2.bR holds, because the layer belongs to the chip.
    passed = shapes == 0 and not markers
    print("check_topmetal2: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
