#!/usr/bin/env python3
"""Floorplan and scan rules of a placed level: utilisation, keep-outs, pin
sides, macro orientation, chains and routing layers.

Usage: check_floorplan.py LEVEL DATABASE     (runs itself under openroad -python)
       check_floorplan.py --self-test LEVEL DATABASE
"""

import os
import re
import subprocess
import sys

# Rules from the Chinook-ACQ specification, sections Floorplan and Test modes
RULES = {
    "fit_engine": {
        "utilisation_pct": (40.0, 75.0),
        "pin_sides": [
            (r"^win_", "N"), (r"^ion_", "N"), (r"^rec_", "N"), (r"^busy$", "N"),
            (r"^tpl_", "E"),
        ],
        "supply_pin_layer": "TopMetal1",
        "scan_chains": 2,
        "top_signal_layer": "Metal5",
    },
    "chinook_acq": {
        "utilisation_pct": (40.0, 60.0),
        "macro_orientations": {
            "RM_IHPSG13_2P_512x32_c2_bm_bist": {"R0", "MX"},
            "RM_IHPSG13_1P_64x64_c2_bm_bist": {"R0", "MX"},
            "fit_engine": {"R0", "MY"},
        },
        "macro_halo_um": 20.0,
        "pad_sides": [
            (r"adc_", "W"), (r"out_|host_", "E"), (r"core_clk|rst_n|test_mode|scan_en|irq", "N"),
            (r"spi_", "S"),
        ],
        "scan_chains": 8,
        "top_signal_layer": "Metal5",
    },
}

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def side_of(box, die):
    """Edge of the die that a pin shape touches, or the nearest one."""
    distances = {
        "W": box.xMin() - die.xMin(),
        "E": die.xMax() - box.xMax(),
        "S": box.yMin() - die.yMin(),
        "N": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def check(block, level, units):
    rules = RULES[level]
    faults = []
    die = block.getDieArea()
    core = block.getCoreArea()

    # Utilisation of cells and macros over the core
    core_area = core.dx() * core.dy() / units**2
    cell_area = 0.0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType().startswith("PAD") or master.getType() == "CORNER" or master.getName().startswith("bondpad"):
            continue
        area = master.getWidth() * master.getHeight() / units**2
        if master.isBlock():
            macros.append(inst)
        if master.isFiller():
            continue
        cell_area += area
    utilisation = 100.0 * cell_area / core_area
    low, high = rules["utilisation_pct"]
    print(f"utilisation {utilisation:.1f}% of a {core_area / 1e6:.3f} mm2 core")
    if not low <= utilisation <= high:
        faults.append(f"utilisation {utilisation:.1f}% outside {low} to {high}%")

    # Macro orientation and keep-outs
    halo = rules.get("macro_halo_um")
    allowed = rules.get("macro_orientations", {})
    for inst in macros:
        name = inst.getMaster().getName()
        orient = inst.getOrient()
        if name in allowed and orient not in allowed[name]:
            faults.append(f"macro {inst.getName()} is {orient}, allowed {sorted(allowed[name])}")
        if "R90" in orient or "R270" in orient:
            faults.append(f"macro {inst.getName()} is rotated ({orient})")
    if halo and macros:
        margin = int(halo * units) - 1
        boxes = [inst.getBBox() for inst in macros]
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or not master.isCore() or master.isFiller():
                continue
            cell = inst.getBBox()
            for box in boxes:
                if (cell.xMax() > box.xMin() - margin and cell.xMin() < box.xMax() + margin
                        and cell.yMax() > box.yMin() - margin and cell.yMin() < box.yMax() + margin):
                    faults.append(f"cell {inst.getName()} inside the {halo} um keep-out of a macro")
                    break
            if len(faults) > 20:
                break

    # Pin sides and layers
    top_index = LAYER_ORDER.index(rules["top_signal_layer"])
    for bterm in block.getBTerms():
        name = bterm.getName()
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if supply:
                    wanted = rules.get("supply_pin_layer")
                    if wanted and layer != wanted:
                        faults.append(f"supply pin {name} on {layer}, wanted {wanted}")
                    continue
                if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top_index:
                    faults.append(f"signal pin {name} on {layer}, above {rules['top_signal_layer']}")
                for pattern, side in rules.get("pin_sides", []):
                    if re.search(pattern, name) and side_of(box, die) != side:
                        faults.append(f"pin {name} on side {side_of(box, die)}, wanted {side}")

    supplies = [b for b in block.getBTerms() if b.getSigType() in ("POWER", "GROUND") and b.getBPins()]
    if rules.get("supply_pin_layer") and len(supplies) < 2:
        faults.append(f"{len(supplies)} supply terminals with pins, wanted power and ground")

    # Pads on their sides
    for pattern, side in rules.get("pad_sides", []):
        for inst in block.getInsts():
            if not inst.getMaster().getType().startswith("PAD"):
                continue
            if not re.search(r"u_pad_(" + pattern + ")", inst.getName()):
                continue
            if side_of(inst.getBBox(), die) != side:
                faults.append(f"pad {inst.getName()} on side {side_of(inst.getBBox(), die)}, wanted {side}")

    # Scan chains declared as ports
    chains = rules["scan_chains"]
    if level == "fit_engine":
        scan_in = [b for b in block.getBTerms() if b.getName().startswith("scan_in")]
        scan_out = [b for b in block.getBTerms() if b.getName().startswith("scan_out")]
        if len(scan_in) != chains or len(scan_out) != chains:
            faults.append(f"{len(scan_in)} scan inputs and {len(scan_out)} scan outputs, wanted {chains} chains")

    # Routing layer setting of the flow
    settings = os.path.join(os.path.dirname(__file__), "..", "flow", "common.tcl")
    text = open(settings).read()
    match = re.search(r"set signal_layers (\S+)-(\S+)", text)
    if not match or match.group(2) != rules["top_signal_layer"]:
        faults.append(f"flow signal layers {match.group(0) if match else 'not set'}, wanted up to {rules['top_signal_layer']}")

    return faults


def open_block(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block, block.getDbUnitsPerMicron()


def inside_openroad():
    return "odb" in sys.modules or os.environ.get("CHECK_FLOORPLAN_INNER") == "1"


def main(argv):
    self_test = argv[:1] == ["--self-test"]
    if self_test:
        argv = argv[1:]
    if len(argv) != 2 or argv[0] not in RULES:
        print(__doc__)
        return 2
    level, path = argv
    if not os.path.exists(path):
        print(f"FAIL: no database {path}")
        return 1

    if not inside_openroad():
        arguments = " ".join(["--self-test"] * self_test + [level, os.path.abspath(path)])
        env = dict(os.environ, CHECK_FLOORPLAN_INNER="1", CHECK_FLOORPLAN_ARGS=arguments)
        command = ["openroad", "-python", "-exit", "-no_init", os.path.abspath(__file__)]
        return subprocess.run(command, env=env).returncode

    db, block, units = open_block(path)
    faults = check(block, level, units)

    if self_test:
        # Move one pin that has a side rule to the opposite edge: the check must see it.
        pattern, side = (RULES[level].get("pin_sides") or [(None, None)])[0]
        moved = None
        for bterm in block.getBTerms():
            if pattern and re.search(pattern, bterm.getName()):
                bpin = bterm.getBPins()[0]
                box = bpin.getBoxes()[0]
                layer = box.getTechLayer()
                die = block.getDieArea()
                width, height = box.xMax() - box.xMin(), box.yMax() - box.yMin()
                import odb
                odb.dbBox.destroy(box)
                odb.dbBox_create(bpin, layer, die.xMin() + 10 * units, die.yMin(), die.xMin() + 10 * units + width, die.yMin() + height)
                moved = bterm.getName()
                break
        bad = check(block, level, units)
        caught = any(moved and moved in fault for fault in bad)
        print(f"self-test: pin {moved} moved to the south edge, {'caught' if caught else 'NOT caught'}")
        return 0 if caught else 1

    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"{level}: {'PASS' if not faults else 'FAIL'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    if os.environ.get("CHECK_FLOORPLAN_INNER") == "1":
        sys.exit(main(os.environ["CHECK_FLOORPLAN_ARGS"].split()))
    sys.exit(main(sys.argv[1:]))
