#!/usr/bin/env python3
"""Pin map of a level's final database: pads of the chip, pins of the engine."""

import argparse
import csv
import io
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DOC = os.path.join(ROOT, "doc", "integration.rst")
DOC_SECTION = "Pin map"

# West and east rows are read from south to north, north and south rows from west to east.
SIDES = ["west", "east", "north", "south"]
DRIVES = {"sg13g2_IOPadIn": "", "sg13g2_IOPadOut30mA": "30 mA", "sg13g2_IOPadOut16mA": "16 mA",
          "sg13g2_IOPadOut4mA": "4 mA"}
SUPPLY_PADS = {"sg13g2_IOPadVdd": "vdd", "sg13g2_IOPadVss": "vss", "sg13g2_IOPadIOVdd": "iovdd",
               "sg13g2_IOPadIOVss": "iovss"}
DIRECTIONS = {"PAD_INPUT": "INPUT", "PAD_OUTPUT": "OUTPUT", "PAD_INOUT": "INOUT"}
SUPPLY_PINS = ["iovdd", "iovss", "vdd", "vss"]


class CannotMap(Exception):
    pass


def nearest_side(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(SIDES, key=lambda side: distances[side])


def along(side, x, y):
    return y if side in ("west", "east") else x


def chip_rows(block):
    """One row per pad cell. Every signal port must have exactly one pad, and every pad a port."""
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.dx() / units
    height = die.dy() / units
    ports = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL"}
    served = {}
    rows = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if not master.isPad() or name.startswith(("sg13g2_Filler", "sg13g2_Corner", "bondpad")):
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / units
        y = (box.yMin() + box.yMax()) / 2 / units
        side = nearest_side(x, y, width, height)
        pins = {iterm.getMTerm().getName(): iterm for iterm in inst.getITerms()}
        nets = {}
        for pin in SUPPLY_PINS:
            if pin not in pins or pins[pin].getNet() is None:
                raise CannotMap(f"{inst.getName()}: supply pin {pin} is not connected")
            nets[pin] = pins[pin].getNet().getName()
        if name in SUPPLY_PADS:
            signal = nets[SUPPLY_PADS[name]]
            direction = "supply"
            drive = ""
            supply = signal
        elif name in DRIVES:
            net = pins["pad"].getNet() if "pad" in pins else None
            bterms = [] if net is None else list(net.getBTerms())
            if len(bterms) != 1:
                raise CannotMap(f"{inst.getName()}: pad pin reaches {len(bterms)} ports, expected one")
            port = bterms[0]
            signal = port.getName()
            direction = DIRECTIONS.get(master.getType(), "")
            if direction != port.getIoType():
                raise CannotMap(f"{inst.getName()}: a {master.getType()} cell serves {signal}, an {port.getIoType()} port")
            if signal in served:
                raise CannotMap(f"{signal} is served by {served[signal]} and {inst.getName()}")
            served[signal] = inst.getName()
            drive = DRIVES[name]
            supply = f"{nets['iovdd']}, {nets['vdd']}"
            direction = direction.lower()
        else:
            raise CannotMap(f"{inst.getName()}: pad master {name} is not known")
        rows.append({"side": side, "position": along(side, x, y), "pad": re.sub(r"(\.g_\w+)?\.u_cell$", "", inst.getName()),
                     "cell": name, "signal": signal, "direction": direction, "drive": drive, "supply": supply,
                     "x_um": f"{x:.1f}", "y_um": f"{y:.1f}"})
    missing = sorted(set(ports) - set(served))
    if missing:
        raise CannotMap(f"ports without a pad: {', '.join(missing)}")
    return order_rows(rows), (width, height)


def engine_rows(block):
    """One row per pin of a block, with the edge it sits on."""
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.dx() / units
    height = die.dy() / units
    rows = []
    for bterm in block.getBTerms():
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if len(boxes) != 1:
            raise CannotMap(f"pin {bterm.getName()} has {len(boxes)} shapes, expected one")
        box = boxes[0]
        x = ((box.xMin() + box.xMax()) / 2 - die.xMin()) / units
        y = ((box.yMin() + box.yMax()) / 2 - die.yMin()) / units
        side = nearest_side(x, y, width, height)
        rows.append({"side": side, "position": along(side, x, y), "pad": bterm.getName(), "cell": box.getTechLayer().getName(),
                     "signal": bterm.getName(), "direction": bterm.getIoType().lower(), "drive": "", "supply": "",
                     "x_um": f"{x:.3f}", "y_um": f"{y:.3f}"})
    if not rows:
        raise CannotMap("the block has no signal pins")
    return order_rows(rows), (width, height)


def order_rows(rows):
    ordered = []
    for side in SIDES:
        on_side = sorted((row for row in rows if row["side"] == side), key=lambda row: row["position"])
        for index, row in enumerate(on_side, start=1):
            row["order"] = index
            ordered.append(row)
    return ordered


CHIP_COLUMNS = ["side", "order", "pad", "cell", "signal", "direction", "drive", "supply", "x_um", "y_um"]
ENGINE_COLUMNS = ["side", "order", "pad", "cell", "direction", "x_um", "y_um"]


def write_csv(rows, level, path):
    columns = CHIP_COLUMNS if level == "chinook_acq" else ENGINE_COLUMNS
    buffer = io.StringIO()
    writer = csv.writer(buffer, lineterminator="\n")
    header = [("pin" if column == "pad" else "layer" if column == "cell" else column) if level != "chinook_acq"
              else column for column in columns]
    writer.writerow(header)
    for row in rows:
        writer.writerow([row[column] for column in columns])
    with open(path, "w") as channel:
        channel.write(buffer.getvalue())


def rst_table(headers, lines):
    widths = [max(len(headers[index]), *(len(line[index]) for line in lines)) for index in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for line in lines:
        text.append(" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return text


def doc_section(rows, size):
    """The body of the integration notes' pin map section."""
    width, height = size
    pitches = {}
    for side in SIDES:
        places = sorted(row["position"] for row in rows if row["side"] == side)
        steps = [later - earlier for earlier, later in zip(places, places[1:])]
        pitches[side] = (min(steps), max(steps)) if steps else (0.0, 0.0)
    def pitch_text(sides):
        low = min(pitches[side][0] for side in sides)
        high = max(pitches[side][1] for side in sides)
        return f"{low:.0f} um" if round(low) == round(high) else f"{low:.0f} to {high:.0f} um"
    text = [
        f"The die is {width:,.0f} um wide and {height:,.0f} um tall. The north and south pads sit in groups, "
        f"{min(pitches['north'][0], pitches['south'][0]):.0f} um apart within a group,",
        f"and the west and east pads are spread over their sides at {pitch_text(['west', 'east'])}, each with a",
        "70 um by 70 um bond pad on its outer side, and each supply pad has a 10 um filler on either side. The west and",
        "east sides are read from south to north, and the north and south sides from west to east. A signal pad",
        "takes its output stage from IOVDD and IOVSS and its core side from VDD and VSS. In scan, ``adc_data[7:0]``",
        "carry the chains' inputs and ``out_data[7:0]`` their outputs. The hand-off pin map",
        "(``chinook_acq_pins.csv``) also gives the instance and the centre of every pad.",
        "",
        "The table below is generated from the final database by ``scripts/pin_map.py --doc``.",
        "",
    ]
    lines = []
    for row in rows:
        signal = row["signal"] if row["direction"] == "supply" else f"``{row['signal']}``"
        lines.append([row["side"], str(row["order"]), signal, row["cell"], row["direction"], row["drive"] or "-",
                      row["supply"]])
    text += rst_table(["side", "order", "signal", "cell", "direction", "drive", "supply"], lines)
    text.append("")
    counts = []
    for side in SIDES + ["chip"]:
        on_side = [row for row in rows if side == "chip" or row["side"] == side]
        signals = sum(1 for row in on_side if row["direction"] != "supply")
        counts.append([side, str(signals), str(len(on_side) - signals), str(len(on_side))])
    text += rst_table(["side", "signal pads", "supply pads", "total"], counts)
    text += [
        "",
        "``adc_clk`` sits in the middle of the ADC data pads and ``out_clk`` in the middle of the output data pads,",
        "with ``host_clk`` beside it, so that the hand-balanced host_clk tree to the launch flops at the east pads",
        "starts from the middle of the side. The east row is one pad shorter than the west row, and its spare length",
        "goes to its ends. On the north and south sides the supply pairs sit near the two ends and the",
        "middle of the side. ``core_clk`` sits just west of the middle pair, above the gap between the two macros",
        "of the north band, and the SPI pads sit on either side of the middle pair of the south side.",
    ]
    return text


def update_doc(section_lines, path=DOC):
    """Replaces the body of the pin map section, between its heading and the next heading."""
    with open(path) as channel:
        text = channel.read()
    pattern = re.compile(r"(^" + re.escape(DOC_SECTION) + r"\n-+\n\n)(.*?)(?=^[^\n]+\n-+\n)", re.S | re.M)
    match = pattern.search(text)
    if not match:
        raise CannotMap(f"{path}: no section {DOC_SECTION} followed by another section")
    body = "\n".join(section_lines) + "\n\n"
    with open(path, "w") as channel:
        channel.write(text[:match.start(2)] + body + text[match.end(2):])
    print(f"pin map section of {os.path.relpath(path, ROOT)} rewritten")


def read_block(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise CannotMap(f"{path} holds no design")
    return db.getChip().getBlock()


def map_block(block):
    level = block.getName()
    if level == "chinook_acq":
        return level, *chip_rows(block)
    if level == "fit_engine":
        return level, *engine_rows(block)
    raise CannotMap(f"no pin map for a block named {level}")


def self_test(block):
    """Two planted faults in memory: a pad cut from its port, and an output pad on an input."""
    import odb
    results = []
    pad = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_IOPadIn")
    iterm = pad.findITerm("pad")
    net = iterm.getNet()
    iterm.disconnect()
    try:
        map_block(block)
        results.append(False)
        print(f"self-test: {pad.getName()} cut from its port, NOT caught")
    except CannotMap as error:
        results.append(True)
        print(f"self-test: {pad.getName()} cut from its port, caught: {error}")
    iterm.connect(net)

    output = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_IOPadOut30mA")
    port = output.findITerm("pad").getNet().getBTerms()[0]
    port.setIoType("INPUT")
    try:
        map_block(block)
        results.append(False)
        print(f"self-test: {port.getName()} made an input, NOT caught")
    except CannotMap as error:
        results.append(True)
        print(f"self-test: {port.getName()} made an input, caught: {error}")
    port.setIoType("OUTPUT")
    return all(results)


def main(argv):
    build_root = os.environ.get("BUILD_ROOT", "build")
    parser = argparse.ArgumentParser(prog="pin_map.py")
    parser.add_argument("--db", default=os.path.join(build_root, "chinook_acq", "final.odb"), help="final database")
    parser.add_argument("--csv", help="pin map to write")
    parser.add_argument("--doc", action="store_true", help="rewrite the pin map section of the integration notes")
    parser.add_argument("--self-test", action="store_true", help="plant a cut pad and a wrong direction, expect both caught")
    options = parser.parse_args(argv)
    if not os.path.exists(options.db):
        print(f"pin map FAIL: no database {options.db}")
        return 1

    if os.environ.get("PIN_MAP_INNER") != "1":
        env = dict(os.environ, PIN_MAP_INNER="1", PIN_MAP_ARGS=json.dumps(argv))
        command = ["openroad", "-python", "-exit", "-no_init", "-threads", "1", os.path.abspath(__file__)]
        try:
            return subprocess.run(command, env=env).returncode
        except FileNotFoundError:
            print("pin map FAIL: openroad is not installed")
            return 1

    try:
        block = read_block(options.db)
        if options.self_test:
            if block.getName() != "chinook_acq":
                raise CannotMap("the self-test plants its faults in the chip database")
            passed = self_test(block)
            print(f"pin map self-test {'PASS' if passed else 'FAIL'}")
            return 0 if passed else 1
        level, rows, size = map_block(block)
        if options.csv:
            write_csv(rows, level, options.csv)
            print(f"pin map of {level}: {len(rows)} rows in {options.csv}")
        if options.doc:
            if level != "chinook_acq":
                raise CannotMap("only the chip's pin map goes into the integration notes")
            update_doc(doc_section(rows, size))
        if not options.csv and not options.doc:
            write_csv(rows, level, "/dev/stdout")
    except CannotMap as error:
        print(f"pin map FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    if os.environ.get("PIN_MAP_INNER") == "1":
        sys.exit(main(json.loads(os.environ["PIN_MAP_ARGS"])))
    sys.exit(main(sys.argv[1:]))
