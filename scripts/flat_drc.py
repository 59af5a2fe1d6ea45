#!/usr/bin/env python3
"""The kit's DRC decks on windows cut from the chip's merged GDS, with the engines' layout in it.

Sign-off's drc reads the engine inside the chip as a checked black box and, on a design of this
size, leaves out the kit's extra rules (sg13g2_maximal.drc). This check cuts windows out of the
chip's final GDS, where the engine's own layout and fill meet the chip's, and runs the kit's
run_drc.py on each: the main deck ihp-sg13g2.drc with its recommended rules, and the extra rules.
Density is left to sign-off, which judges it on the whole die.

Windows (chip coordinates from the GDS and from flow/chinook_acq/settings.tcl):
  engine_0, engine_1   each engine's outline grown by 40 um: its own layout and fill, the chip's
                       straps and fill above it, and the diodes and wires at its edges
  ring_south, ring_north, ring_west, ring_east
                       strips along the die, from 10 um inside the pads' core side to 20 um
                       inside the core: the core ring, the pads' ring connections, the straps'
                       ends
  template_stack       the two template SRAMs grown by 60 um, with their pins' diodes
  histogram_0          the first histogram SRAM of copy A grown by 60 um, with its pins' diodes

Cutting makes shapes that end at a window's edge, so a marker within EDGE_BAND of a window's edge
is listed apart and not judged. Any other marker fails the check, and so does a window whose deck
cannot run or leaves no merged report.

    flat_drc.py [--gds GDS] [--top CELL] [--out DIR] [--jobs N] [--windows NAME,...]
    flat_drc.py --self-test [--out DIR]

The self-test draws a small layout that breaks TM2.bR (a 10 um TopMetal2 line 4 um from another
over 100 um) and TM2Fil.c (TopMetal2 fill 1 um from a line) and must see both.
"""

import argparse
import glob
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHIP_GDS = "build/eco/chinook_acq/final.gds"
DEFAULT_OUT = "build/flat_drc"
SETTINGS = "flow/chinook_acq/settings.tcl"
EDGE_BAND = 2.0
ENGINE_MARGIN = 40.0
SRAM_MARGIN = 60.0
TIME_LIMIT_S = 4 * 3600
HISTOGRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
TEMPLATE = "RM_IHPSG13_1P_64x64_c2_bm_bist"


class CannotRun(Exception):
    pass


def run_drc_script():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CannotRun("PDK_ROOT is not set")
    path = os.path.join(pdk, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "run_drc.py")
    if not os.path.isfile(path):
        raise CannotRun(f"the kit's run_drc.py is missing at {path}")
    return path


def setting(name):
    text = open(os.path.join(ROOT, SETTINGS)).read()
    match = re.search(r"^set %s ([\d.]+)\s*$" % name, text, re.M)
    if not match:
        raise CannotRun(f"{SETTINGS} sets no {name}")
    return float(match.group(1))


def instance_boxes(layout, top, master):
    """Each placement of master in top, as a box in um."""
    cell = layout.cell(master)
    if cell is None:
        return []
    boxes = []
    for instance in top.each_inst():
        if instance.cell_index == cell.cell_index():
            boxes.append(instance.dbbox())
    return sorted(boxes, key=lambda b: (b.left, b.bottom))


def chip_windows(layout, top):
    import klayout.db as kdb
    die = top.dbbox()
    windows = {}
    engines = instance_boxes(layout, top, "fit_engine")
    if len(engines) != 2:
        raise CannotRun(f"expected 2 engines in {top.name}, found {len(engines)}")
    for index, box in enumerate(engines):
        windows[f"engine_{index}"] = box.enlarged(ENGINE_MARGIN, ENGINE_MARGIN)
    pads = setting("io_offset") + setting("pad_depth")
    core = pads + setting("ring_space")
    inner, outer = core + 20.0, pads - 10.0
    windows["ring_south"] = kdb.DBox(die.left + outer, die.bottom + outer, die.right - outer, die.bottom + inner)
    windows["ring_north"] = kdb.DBox(die.left + outer, die.top - inner, die.right - outer, die.top - outer)
    windows["ring_west"] = kdb.DBox(die.left + outer, die.bottom + outer, die.left + inner, die.top - outer)
    windows["ring_east"] = kdb.DBox(die.right - inner, die.bottom + outer, die.right - outer, die.top - outer)
    templates = instance_boxes(layout, top, TEMPLATE)
    histograms = instance_boxes(layout, top, HISTOGRAM)
    if len(templates) != 2 or len(histograms) != 8:
        raise CannotRun(f"expected 2 template and 8 histogram SRAMs, found {len(templates)} and {len(histograms)}")
    stack = templates[0] + templates[1]
    windows["template_stack"] = stack.enlarged(SRAM_MARGIN, SRAM_MARGIN)
    windows["histogram_0"] = histograms[0].enlarged(SRAM_MARGIN, SRAM_MARGIN)
    return windows


def cut(layout, top, name, box, path):
    import klayout.db as kdb
    dbu_box = kdb.Box(int(round(box.left / layout.dbu)), int(round(box.bottom / layout.dbu)),
                      int(round(box.right / layout.dbu)), int(round(box.top / layout.dbu)))
    index = layout.clip(top.cell_index(), dbu_box)
    layout.rename_cell(index, f"window_{name}")
    options = kdb.SaveLayoutOptions()
    options.select_cell(index)
    layout.write(path, options)
    return f"window_{name}"


def run_window(name, gds, cell, out, jobs, log):
    run_dir = os.path.join(out, name)
    for old in glob.glob(os.path.join(run_dir, "*.lyrdb")):
        os.remove(old)
    os.makedirs(run_dir, exist_ok=True)
    command = [sys.executable, run_drc_script(), f"--path={gds}", f"--topcell={cell}", f"--run_dir={run_dir}",
               f"--mp={jobs}", "--no_density"]
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        return subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=run_dir)


def read_report(run_dir, box):
    """(judged, at_edge): markers as (rule, x, y), where at_edge lie within EDGE_BAND of the box."""
    merged = glob.glob(os.path.join(run_dir, "*_full.lyrdb"))
    if len(merged) != 1:
        raise CannotRun(f"{run_dir} holds {len(merged)} merged reports (*_full.lyrdb), expected 1")
    try:
        root = ET.parse(merged[0]).getroot()
    except ET.ParseError as error:
        raise CannotRun(f"{merged[0]} is not readable: {error}")
    items = root.find("items")
    if items is None:
        raise CannotRun(f"{merged[0]} has no items section")
    judged, at_edge = [], []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        shapes = [v.text for v in item.iter("value") if v.text and re.match(r"(polygon|box|edge-pair|edge|path):", v.text)]
        if not shapes:
            raise CannotRun(f"a marker of {rule} in {merged[0]} has no shape")
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", shapes[0].split(":", 1)[1])]
        xs, ys = numbers[0::2], numbers[1::2]
        if not xs or not ys:
            raise CannotRun(f"a marker of {rule} in {merged[0]} has an unreadable shape: {shapes[0]}")
        marker = (rule, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        near_edge = (min(xs) - box.left < EDGE_BAND or box.right - max(xs) < EDGE_BAND
                     or min(ys) - box.bottom < EDGE_BAND or box.top - max(ys) < EDGE_BAND)
        (at_edge if near_edge else judged).append(marker)
    return judged, at_edge


def by_rule(markers, shown=3):
    rules = {}
    for rule, x, y in markers:
        rules.setdefault(rule, []).append((x, y))
    lines = []
    for rule in sorted(rules):
        places = "; ".join(f"({x:.2f}, {y:.2f})" for x, y in rules[rule][:shown])
        more = f" and {len(rules[rule]) - shown} more" if len(rules[rule]) > shown else ""
        lines.append(f"    {rule}: {len(rules[rule])} at {places}{more}")
    return lines


def check(gds, top_name, out, jobs, names, windows_of):
    import klayout.db as kdb
    if not os.path.isfile(gds):
        raise CannotRun(f"{gds} is missing")
    os.makedirs(out, exist_ok=True)
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        raise CannotRun(f"{gds} has no cell {top_name}")
    windows = windows_of(layout, top)
    if names:
        unknown = [n for n in names if n not in windows]
        if unknown:
            raise CannotRun(f"unknown windows: {', '.join(unknown)}")
        windows = {n: windows[n] for n in names}
    started = {}
    for name, box in windows.items():
        path = os.path.join(out, f"{name}.gds")
        cell = cut(layout, top, name, box, path)
        started[name] = (run_window(name, os.path.abspath(path), cell, out, jobs, os.path.join(out, f"{name}.log")), time.time())
    lines, failed = [], False
    for name, (process, start) in started.items():
        try:
            code = process.wait(timeout=max(1, TIME_LIMIT_S - (time.time() - start)))
        except subprocess.TimeoutExpired:
            process.kill()
            raise CannotRun(f"window {name} ran over {TIME_LIMIT_S} s")
        # run_drc.py ends with 1 where it found markers, which the merged report then lists
        if code not in (0, 1):
            raise CannotRun(f"run_drc.py ended with {code} on window {name}, see {out}/{name}.log")
        box = windows[name]
        judged, at_edge = read_report(os.path.join(out, name), box)
        failed |= bool(judged)
        lines.append(f"{name} ({box.left:.1f}, {box.bottom:.1f}) to ({box.right:.1f}, {box.top:.1f}) um, "
                     f"{int(time.time() - start)} s: {len(judged)} markers, {len(at_edge)} within {EDGE_BAND} um of the cut")
        lines += by_rule(judged)
        if at_edge:
            lines.append("    at the cut, not judged:")
            lines += by_rule(at_edge)
    return lines, failed


def self_test_windows(layout, top):
    return {"whole": top.dbbox().enlarged(10.0, 10.0)}


def self_test(out, jobs):
    import klayout.db as kdb
    os.makedirs(out, exist_ok=True)
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drc_test")
    metal = layout.layer(134, 0)
    fill = layout.layer(134, 22)
    # a 10 um line and a 3 um line 4 um apart over 100 um: TM2.bR asks 5 um
    top.shapes(metal).insert(kdb.DBox(0, 0, 100, 10))
    top.shapes(metal).insert(kdb.DBox(0, 14, 100, 17))
    # a fill square 1 um above the thin line: TM2Fil.c asks 3 um
    top.shapes(fill).insert(kdb.DBox(40, 18, 45, 23))
    gds = os.path.join(out, "self_test.gds")
    layout.write(gds)
    lines, failed = check(gds, "drc_test", out, jobs, None, self_test_windows)
    print("\n".join(lines))
    text = "\n".join(lines)
    missing = [rule for rule in ("TM2.bR", "TM2Fil.c") if f"    {rule}:" not in text]
    if missing or not failed:
        print(f"self-test FAILED: the check did not report {', '.join(missing) or 'a failure'}")
        return 1
    print("self-test passed: TM2.bR and TM2Fil.c are reported on the drawn faults")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", default=CHIP_GDS)
    parser.add_argument("--top", default="chinook_acq")
    parser.add_argument("--out", default=None)
    parser.add_argument("--jobs", type=int, default=2, help="run_drc.py's --mp for each window")
    parser.add_argument("--windows", default="", help="comma-separated window names, default all")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    os.chdir(ROOT)
    try:
        if args.self_test:
            return self_test(os.path.abspath(args.out or os.path.join(DEFAULT_OUT, "self_test")), args.jobs)
        out = os.path.abspath(args.out or DEFAULT_OUT)
        names = [n for n in args.windows.split(",") if n]
        lines, failed = check(args.gds, args.top, out, args.jobs, names, chip_windows)
    except CannotRun as error:
        print(f"flat DRC cannot run: {error}")
        return 2
    header = [f"flat DRC of {args.gds}: the kit's main deck with its recommended rules and the extra rules, "
              f"density left out, on {len(lines) and sum(1 for l in lines if not l.startswith(' '))} windows"]
    text = "\n".join(header + lines)
    with open(os.path.join(out, "flat_drc.rpt"), "w") as handle:
        handle.write(text + "\n")
    print(text)
    print("flat DRC " + ("FAILED" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
