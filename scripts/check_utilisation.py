#!/usr/bin/env python3
"""Chip core utilisation over both levels, held to the specification's 52%."""

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHIP_DB = "build/chinook_acq/final.odb"
ENGINE_DB = "build/fit_engine/final.odb"

# Chinook-ACQ specification, section Floorplan: cells plus macros fill 52% of the core
TARGET_PCT = 52.0
SRAM_MASTERS = {"RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"}
ENGINE_MASTER = "fit_engine"
SPARE_PREFIX = "spare_"


class CannotRun(Exception):
    pass


class Tally:
    def __init__(self):
        self.count = 0
        self.area = 0.0

    def add(self, area):
        self.count += 1
        self.area += area


def area_um2(master, units):
    return master.getWidth() * master.getHeight() / units**2


def sort_cells(block, level):
    """Areas by kind. Every master must be a known kind, so a new one stops the check."""
    units = block.getDbUnitsPerMicron()
    kinds = {kind: Tally() for kind in ("cells", "fill", "sram", "engine", "pad ring", "spare", "spare tie")}
    engine_outline = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        area = area_um2(master, units)
        if master.isBlock():
            if name in SRAM_MASTERS and level == "chinook_acq":
                kinds["sram"].add(area)
            elif name == ENGINE_MASTER and level == "chinook_acq":
                kinds["engine"].add(0.0)
                engine_outline = area
            else:
                raise CannotRun(f"{level}: block {inst.getName()} of an unlisted master {name}")
        elif master.isPad() or master.isCover():
            if level != "chinook_acq":
                raise CannotRun(f"{level}: pad ring cell {inst.getName()} ({name}) in a partition")
            kinds["pad ring"].add(area)
        elif master.isCore():
            # Decap cells share the kit's CORE SPACER class with fill cells.
            kinds["fill" if master.isFiller() else "cells"].add(area)
            # Spare cells and their ties count with the cells, and are also tallied apart.
            if inst.getName().startswith(SPARE_PREFIX) and not master.isFiller():
                kinds["spare tie" if name.startswith("sg13g2_tie") else "spare"].add(area)
        else:
            raise CannotRun(f"{level}: {inst.getName()} of master {name} has class {master.getType()}, which is not sorted")
    return kinds, engine_outline


def utilisation(chip, engine):
    """The figure and the lines that explain it."""
    units = chip.getDbUnitsPerMicron()
    core = chip.getCoreArea()
    core_area = core.dx() * core.dy() / units**2
    if core_area <= 0:
        raise CannotRun("the chip has no core area")
    if engine.getName() != ENGINE_MASTER:
        raise CannotRun(f"the engine database holds {engine.getName()}, not {ENGINE_MASTER}")

    chip_kinds, engine_outline = sort_cells(chip, "chinook_acq")
    engine_kinds, _ = sort_cells(engine, ENGINE_MASTER)
    engines = chip_kinds["engine"].count
    if engines == 0:
        raise CannotRun("the chip holds no fit_engine instance")
    if chip_kinds["sram"].count != 10:
        raise CannotRun(f"the chip holds {chip_kinds['sram'].count} SRAM macros, not 10")

    engine_cells = engine_kinds["cells"].area
    counted = chip_kinds["cells"].area + chip_kinds["sram"].area + engines * engine_cells
    figure = 100.0 * counted / core_area
    lines = [
        f"chip core                 {core.dx() / units:.1f} x {core.dy() / units:.1f} um = {core_area / 1e6:.4f} mm2",
        f"chip standard cells       {chip_kinds['cells'].count} cells, {chip_kinds['cells'].area / 1e6:.4f} mm2",
        f"SRAM macros               {chip_kinds['sram'].count} macros, {chip_kinds['sram'].area / 1e6:.4f} mm2",
        f"fit_engine cells          {engines} x {engine_kinds['cells'].count} cells, {engines} x {engine_cells / 1e6:.4f} mm2 "
        f"(outline {engine_outline / 1e6:.4f} mm2 each, not counted)",
        f"spare cells (counted)     {chip_kinds['spare'].count} and {chip_kinds['spare tie'].count} ties in the chip "
        f"({(chip_kinds['spare'].area + chip_kinds['spare tie'].area) / 1e6:.4f} mm2), "
        f"{engine_kinds['spare'].count} and {engine_kinds['spare tie'].count} ties in each engine "
        f"({(engine_kinds['spare'].area + engine_kinds['spare tie'].area) / 1e6:.4f} mm2)",
        f"not counted               fill and decap cells, {chip_kinds['fill'].count} in the chip "
        f"({chip_kinds['fill'].area / 1e6:.4f} mm2) and {engine_kinds['fill'].count} in each engine "
        f"({engine_kinds['fill'].area / 1e6:.4f} mm2)",
        f"not counted               pads, corners, pad fillers and bond pads, {chip_kinds['pad ring'].count} cells",
        f"utilisation               {figure:.2f}% of the core, target at most {TARGET_PCT:.0f}%",
    ]
    return figure, lines


def read_block(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise CannotRun(f"{path} holds no design")
    return db, db.getChip().getBlock()


def judge(chip, engine):
    figure, lines = utilisation(chip, engine)
    return figure > TARGET_PCT, figure, lines


def self_test(chip_db, chip, engine):
    """The core is resized around the counted area, and an unlisted macro is added."""
    import odb
    figure, _ = utilisation(chip, engine)
    core = chip.getCoreArea()
    results = []
    for wanted, should_fail in ((TARGET_PCT + 1.0, True), (TARGET_PCT - 1.0, False)):
        height = int(core.dy() * figure / wanted)
        chip.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + height))
        failed, measured, _ = judge(chip, engine)
        results.append(failed == should_fail)
        print(f"self-test: core resized to {measured:.2f}%, {'fails' if failed else 'passes'}, "
              f"{'as it should' if failed == should_fail else 'WRONG'}")
    chip.setCoreArea(core)

    lib = chip_db.getLibs()[0]
    master = odb.dbMaster_create(lib, "self_test_macro")
    master.setType("BLOCK")
    master.setWidth(100000)
    master.setHeight(100000)
    master.setFrozen()
    odb.dbInst_create(chip, master, "u_self_test_macro")
    try:
        utilisation(chip, engine)
        caught = False
    except CannotRun as error:
        caught = "self_test_macro" in str(error)
    results.append(caught)
    print(f"self-test: unlisted macro {'stops the check' if caught else 'NOT caught'}")
    return 0 if all(results) else 1


def main(argv):
    parser = argparse.ArgumentParser(prog="check_utilisation.py")
    parser.add_argument("--chip", default=os.path.join(ROOT, CHIP_DB), help=f"chip database (default {CHIP_DB})")
    parser.add_argument("--engine", default=os.path.join(ROOT, ENGINE_DB), help=f"engine database (default {ENGINE_DB})")
    parser.add_argument("--self-test", action="store_true", help="judge bad cores and an unlisted macro")
    options = parser.parse_args(argv)
    for path in (options.chip, options.engine):
        if not os.path.exists(path):
            print(f"FAIL: no database {path}")
            return 1

    if os.environ.get("CHECK_UTILISATION_INNER") != "1":
        env = dict(os.environ, CHECK_UTILISATION_INNER="1", CHECK_UTILISATION_ARGS=json.dumps(argv))
        command = ["openroad", "-python", "-exit", "-no_init", "-threads", "1", os.path.abspath(__file__)]
        try:
            return subprocess.run(command, env=env).returncode
        except FileNotFoundError:
            print("FAIL: openroad is not installed")
            return 1

    try:
        chip_db, chip = read_block(options.chip)
        engine_db, engine = read_block(options.engine)
        if options.self_test:
            return self_test(chip_db, chip, engine)
        failed, figure, lines = judge(chip, engine)
    except CannotRun as error:
        print(f"FAIL: cannot measure utilisation: {error}")
        return 1

    for line in lines:
        print(line)
    if failed:
        print(f"FAIL: utilisation {figure:.2f}% is above the specification's {TARGET_PCT:.0f}%")
    print(f"utilisation: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    if os.environ.get("CHECK_UTILISATION_INNER") == "1":
        sys.exit(main(json.loads(os.environ["CHECK_UTILISATION_ARGS"])))
    sys.exit(main(sys.argv[1:]))
