#!/usr/bin/env python3
"""Signal routing of the chip held to Metal1 to Metal5."""

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHIP_DB = "build/chinook_acq/final.odb"

# Chinook-ACQ specification, section Floorplan: signals route on Metal1 to Metal5
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_TYPES = ("POWER", "GROUND")


class CannotRun(Exception):
    pass


def is_pad_ring(master):
    return master.isPad() or master.isCover()


def is_bond_pad_net(net):
    """A port's net that joins only pad ring cells, the port's bond pad and its pad's pad pin.
    Its metal is the pad's own and may lie on the top layers."""
    iterms = list(net.getITerms())
    return len(net.getBTerms()) > 0 and len(iterms) > 0 and all(is_pad_ring(iterm.getInst().getMaster()) for iterm in iterms)


def via_layers(via):
    return [layer for layer in (via.getBottomLayer(), via.getTopLayer()) if layer is not None] + [
        box.getTechLayer() for box in via.getBoxes() if box.getTechLayer() is not None]


def wire_layers(wire):
    """Each layer that the wire's segments, patches and vias use, with a count."""
    import odb
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = {}
    layer = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT, odb.dbWireDecoder.RECT):
            if layer is None:
                raise CannotRun(f"a wire of {wire.getNet().getName()} has a shape without a layer")
            layers[layer.getName()] = layers.get(layer.getName(), 0) + 1
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            for via_layer in via_layers(via):
                layers[via_layer.getName()] = layers.get(via_layer.getName(), 0) + 1
            layer = decoder.getLayer()
    return layers


def special_layers(net):
    layers = {}
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                found = via_layers(via)
            else:
                found = [box.getTechLayer()]
            for layer in found:
                layers[layer.getName()] = layers.get(layer.getName(), 0) + 1
    return layers


def check(block):
    """Faults, the number of routed signal nets and the pad nets set aside."""
    tech = block.getDb().getTech()
    top = tech.findLayer(TOP_SIGNAL_LAYER)
    if top is None:
        raise CannotRun(f"the technology has no layer {TOP_SIGNAL_LAYER}")
    above = {layer.getName() for layer in tech.getLayers()
             if layer.getNumber() > top.getNumber() and layer.getType() in ("ROUTING", "CUT")}
    if not above:
        raise CannotRun(f"the technology has no layer above {TOP_SIGNAL_LAYER}")

    faults = []
    routed = 0
    aside = 0
    for net in block.getNets():
        if net.getSigType() in SUPPLY_TYPES:
            continue
        if is_bond_pad_net(net):
            aside += 1
            continue
        layers = {}
        if net.getWire() is not None:
            layers = wire_layers(net.getWire())
        for name, count in special_layers(net).items():
            layers[name] = layers.get(name, 0) + count
        if not layers:
            continue
        routed += 1
        high = {name: count for name, count in layers.items() if name in above}
        if high:
            shapes = ", ".join(f"{count} on {name}" for name, count in sorted(high.items()))
            faults.append(f"{net.getName()}: {shapes}")
    if routed == 0:
        raise CannotRun("the database holds no routed signal wire")
    return faults, routed, aside, sorted(above)


def read_block(path):
    import odb
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise CannotRun(f"{path} holds no design")
    return db.getChip().getBlock()


def report(block):
    faults, routed, aside, above = check(block)
    print(f"routed signal nets        {routed}")
    print(f"bond pad nets set aside   {aside}")
    print(f"layers above {TOP_SIGNAL_LAYER}       {', '.join(above)}")
    for fault in faults[:20]:
        print(f"above {TOP_SIGNAL_LAYER}: {fault}")
    if len(faults) > 20:
        print(f"... and {len(faults) - 20} more nets")
    print(f"signal nets above {TOP_SIGNAL_LAYER}: {len(faults)}")
    return faults


def self_test(block):
    """A TopMetal1 segment on a routed signal net must be found, and a block without signal
    wires must stop the check."""
    import odb
    layer = block.getDb().getTech().findLayer("TopMetal1")
    victim = None
    for net in block.getNets():
        if net.getSigType() not in SUPPLY_TYPES and net.getWire() is not None and len(net.getITerms()) > 0 \
                and not is_bond_pad_net(net):
            victim = net
            break
    if victim is None:
        raise CannotRun("no routed signal net to plant a TopMetal1 segment on")
    box = victim.getITerms()[0].getInst().getBBox()
    encoder = odb.dbWireEncoder()
    encoder.append(victim.getWire())
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(box.xMin(), box.yMin())
    encoder.addPoint(box.xMin() + 20000, box.yMin())
    encoder.end()
    faults, _, _, _ = check(block)
    planted = any(fault.startswith(f"{victim.getName()}:") and "TopMetal1" in fault for fault in faults)
    print(f"self-test: TopMetal1 segment on {victim.getName()} {'found' if planted else 'NOT found'}")

    for net in list(block.getNets()):
        if net.getSigType() not in SUPPLY_TYPES and net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
    try:
        check(block)
        stopped = False
    except CannotRun as error:
        stopped = "no routed signal wire" in str(error)
    print(f"self-test: block without signal wires {'stops the check' if stopped else 'NOT caught'}")
    return 0 if planted and stopped else 1


def main(argv):
    parser = argparse.ArgumentParser(prog="check_routed_layers.py")
    parser.add_argument("--chip", default=os.path.join(ROOT, CHIP_DB), help=f"routed chip database (default {CHIP_DB})")
    parser.add_argument("--self-test", action="store_true", help="plant a TopMetal1 segment and drop every signal wire")
    options = parser.parse_args(argv)
    if not os.path.exists(options.chip):
        print(f"FAIL: no database {options.chip}")
        return 1

    if os.environ.get("CHECK_ROUTED_LAYERS_INNER") != "1":
        env = dict(os.environ, CHECK_ROUTED_LAYERS_INNER="1", CHECK_ROUTED_LAYERS_ARGS=json.dumps(argv))
        command = ["openroad", "-python", "-exit", "-no_init", "-threads", "1", os.path.abspath(__file__)]
        try:
            code = subprocess.run(command, env=env).returncode
        except FileNotFoundError:
            print("FAIL: openroad is not installed")
            return 1
        if code not in (0, 1):
            print(f"FAIL: openroad stopped with code {code} on {options.chip}")
            return 1
        return code

    try:
        block = read_block(options.chip)
        if options.self_test:
            return self_test(block)
        faults = report(block)
    except CannotRun as error:
        print(f"FAIL: cannot check routed layers: {error}")
        return 1

    print(f"routed layers: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    if os.environ.get("CHECK_ROUTED_LAYERS_INNER") == "1":
        sys.exit(main(json.loads(os.environ["CHECK_ROUTED_LAYERS_ARGS"])))
    sys.exit(main(sys.argv[1:]))
