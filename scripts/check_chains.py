#!/usr/bin/env python3
"""Scan chains of the chip and engine databases, traced from scan out back to scan in."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHIP_DB = "build/chinook_acq/final.odb"
ENGINE_DB = "build/fit_engine/final.odb"

# Chinook-ACQ specification, section Clocks, resets and modes, and the integration notes, section Scan
CHIP_CHAINS = 8
ENGINE_CHAINS = 2
BALANCE_LIMIT = 0.10
LOCKUP_LATCH = "sg13g2_dllrq_1"
SYNCHRONISERS = ("sync_2ff", "reset_sync")

FLOP = re.compile(r"^sg13g2_s?df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dl[hl]")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
MUX = re.compile(r"^sg13g2_mux2_")


class CannotRun(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def master_name(inst):
    return inst.getMaster().getName()


def is_pad(inst):
    return inst.getMaster().getType().startswith("PAD")


def driver(net):
    """The input port or the output pin that drives a net, or None."""
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    if len(drivers) + len(ports) > 1:
        raise CannotRun(f"net {net.getName()} has {len(drivers) + len(ports)} drivers")
    if ports:
        return ports[0]
    return drivers[0] if drivers else None


def pin_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None:
        raise CannotRun(f"{master_name(inst)} {inst.getName()} has no pin {pin}")
    return iterm.getNet()


def pad_port(pad):
    """Name of the chip port on a pad's outer pin."""
    net = pin_net(pad, "pad")
    names = [bterm.getName() for bterm in net.getBTerms()] if net else []
    return names[0] if names else pad.getName()


def port_pad(block, port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        raise CannotRun(f"no port {port}")
    pads = [iterm.getInst() for iterm in bterm.getNet().getITerms() if is_pad(iterm.getInst())]
    if len(pads) != 1:
        raise CannotRun(f"port {port} reaches {len(pads)} pads")
    return pads[0]


def through_buffers(net):
    """The net behind any buffers and delay cells in front of a pin."""
    for _ in range(64):
        source = driver(net) if net else None
        if source is None or not hasattr(source, "getInst") or not BUFFER.match(master_name(source.getInst())):
            return net
        net = pin_net(source.getInst(), "A")
    raise CannotRun(f"more than 64 buffers behind net {net.getName()}")


def source_name(net):
    """The port, or the pad's port, that drives a net through buffers; '' for anything else."""
    net = through_buffers(net)
    source = driver(net) if net else None
    if source is None:
        return ""
    if not hasattr(source, "getInst"):
        return source.getName()
    if is_pad(source.getInst()) and source.getMTerm().getName() == "p2c":
        return pad_port(source.getInst())
    return ""


def clock_root(net):
    """A clock pin's tree and whether it arrives inverted.

    The tree is named by the first driver that is not a buffer, an inverter or a clock gate,
    which is a clock port, a clock pad or a clock mux.
    """
    inverted = False
    for _ in range(64):
        if net is None:
            return "unconnected", inverted
        source = driver(net)
        if source is None:
            return f"undriven net {net.getName()}", inverted
        if not hasattr(source, "getInst"):
            return f"port {source.getName()}", inverted
        inst = source.getInst()
        master = master_name(inst)
        if BUFFER.match(master):
            net = pin_net(inst, "A")
        elif INVERTER.match(master):
            net = pin_net(inst, "A")
            inverted = not inverted
        elif CLOCK_GATE.match(master):
            net = pin_net(inst, "CLK")
        elif is_pad(inst):
            return f"port {pad_port(inst)}", inverted
        elif MUX.match(master):
            return f"mux {plain(inst.getName())}", inverted
        else:
            return f"{master} {plain(inst.getName())}", inverted
    raise CannotRun(f"clock path longer than 64 cells at net {net.getName()}")


class Element:
    def __init__(self, kind, inst, root, inverted, bit=None):
        self.kind = kind
        self.inst = inst
        self.root = root
        self.inverted = inverted
        self.bit = bit

    @property
    def name(self):
        return plain(self.inst.getName())


class Chain:
    def __init__(self, level, index, start, end, start_net):
        self.label = f"{level} chain {index}"
        self.index = index
        self.start = start
        self.end = end
        self.start_net = start_net
        self.elements = []
        self.traced = False
        self.engine_flops = 0
        self.last_flop = ""

    @property
    def own_flops(self):
        return sum(1 for element in self.elements if element.kind == "flop")

    @property
    def flops(self):
        return self.own_flops + self.engine_flops


def trace(chain, end_net, faults):
    """Walks one chain from its scan-out net back to its scan-in net."""
    reverse = []
    net = end_net
    seen = set()
    while True:
        if net is None:
            faults.append(f"{chain.label}: broken, a pin on the way to {chain.end} is unconnected")
            return
        if net.getId() in seen:
            faults.append(f"{chain.label}: loops at net {net.getName()}")
            return
        seen.add(net.getId())
        if chain.start_net is not None and net.getId() == chain.start_net.getId():
            break
        source = driver(net)
        if source is None:
            faults.append(f"{chain.label}: net {net.getName()} has no driver")
            return
        if not hasattr(source, "getInst"):
            faults.append(f"{chain.label}: reaches port {source.getName()}, not {chain.start}, "
                          f"after {sum(1 for element in reverse if element.kind == 'flop')} flops")
            return

        inst = source.getInst()
        master = master_name(inst)
        pin = source.getMTerm().getName()
        if FLOP.match(master):
            if pin not in ("Q", "Q_N"):
                faults.append(f"{chain.label}: leaves flop {plain(inst.getName())} on {pin}")
                return
            root, inverted = clock_root(pin_net(inst, "CLK"))
            reverse.append(Element("flop", inst, root, inverted))
            if not SCAN_FLOP.match(master):
                faults.append(f"{chain.label}: {master} {plain(inst.getName())} has no scan input")
                return
            net = pin_net(inst, "SCD")
        elif LATCH.match(master):
            root, inverted = clock_root(pin_net(inst, "GATE_N"))
            reverse.append(Element("latch", inst, root, inverted))
            net = pin_net(inst, "D")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = pin_net(inst, "A")
        elif MUX.match(master):
            # Only the pad's test mux may sit on a chain, and test mode must select its A1 input.
            if source_name(pin_net(inst, "S")) != "test_mode":
                faults.append(f"{chain.label}: mux {plain(inst.getName())} is not selected by test_mode")
                return
            net = pin_net(inst, "A1")
        elif is_pad(inst) and pin == "p2c":
            faults.append(f"{chain.label}: starts on pad {pad_port(inst)}, not {chain.start}")
            return
        elif inst.getMaster().isBlock():
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if not match:
                faults.append(f"{chain.label}: leaves block {plain(inst.getName())} on {pin}, not a scan output")
                return
            bit = int(match.group(1))
            root, inverted = clock_root(pin_net(inst, "clk"))
            reverse.append(Element("engine", inst, root, inverted, bit))
            net = pin_net(inst, f"scan_in[{bit}]")
        else:
            faults.append(f"{chain.label}: passes through {master} {plain(inst.getName())}")
            return
    chain.elements = list(reversed(reverse))
    chain.traced = True


def synchroniser_stage(rtl_files):
    """A pattern for the first-stage flop of every synchroniser instance in the RTL."""
    instances = set()
    for path in rtl_files:
        text = open(path).read()
        starts = len(re.findall(r"^\s*(?:%s)\b" % "|".join(SYNCHRONISERS), text, re.M))
        found = re.findall(r"^\s*(?:%s)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(" % "|".join(SYNCHRONISERS),
                           text, re.M)
        if len(found) != starts:
            raise CannotRun(f"{os.path.relpath(path, ROOT)}: read {len(found)} of {starts} synchroniser instances")
        instances.update(found)
    if not instances:
        raise CannotRun("no synchroniser instance found in rtl/")
    return re.compile(r"(^|\.)(%s)\.stage_1(\$|$|\b)" % "|".join(sorted(instances))), sorted(instances)


def check_links(chain, faults):
    """Lock-up latches between clock trees, and edge order within a tree."""
    previous = None
    latch = None
    for element in chain.elements:
        if element.kind == "latch":
            if master_name(element.inst) != LOCKUP_LATCH:
                faults.append(f"{chain.label}: latch {element.name} is {master_name(element.inst)}, not {LOCKUP_LATCH}")
            latch = element
            continue
        if previous is not None:
            # An engine's flops hang on its own tree behind its clock pin.
            launch = f"engine {previous.name}" if previous.kind == "engine" else previous.root
            capture = f"engine {element.name}" if element.kind == "engine" else element.root
            same_edge = previous.inverted == element.inverted
            if launch != capture and same_edge and latch is None:
                faults.append(f"{chain.label}: no lock-up latch from {previous.name} ({launch}) "
                              f"to {element.name} ({capture})")
            elif latch is not None and not same_edge:
                # A latch open on the launching edge would race a flop that captures on the other one.
                faults.append(f"{chain.label}: lock-up latch {latch.name} between opposite edges, "
                              f"{previous.name} to {element.name}")
            elif latch is not None and latch.root != previous.root:
                faults.append(f"{chain.label}: lock-up latch {latch.name} is on {latch.root}, "
                              f"not on the launching tree {previous.root}")
            elif latch is None and not previous.inverted and element.inverted:
                # A falling-edge flop right after a rising-edge one takes the bit in the same
                # cycle, so a bit is lost on every shift.
                faults.append(f"{chain.label}: rising-edge {previous.name} feeds falling-edge {element.name}")
        previous = element
        latch = None


class Level:
    """One level's chains and the flip-flops that are on none."""

    def __init__(self, name):
        self.name = name
        self.chains = []
        self.flops = []
        self.spares = []
        self.taken = []
        self.off_chain = []


def check_level(block, name, engine, stage, faults):
    level = Level(name)
    flops = [inst for inst in block.getInsts() if FLOP.match(master_name(inst))]
    level.flops = [inst for inst in flops if not plain(inst.getName()).startswith("spare_")]
    if not level.flops:
        raise CannotRun(f"{name}: the database holds no flip-flop")

    # Chain ends
    if name == "fit_engine":
        for index in range(ENGINE_CHAINS):
            start, end = block.findBTerm(f"scan_in[{index}]"), block.findBTerm(f"scan_out[{index}]")
            if start is None or end is None:
                raise CannotRun(f"fit_engine: no port scan_in[{index}] or scan_out[{index}]")
            chain = Chain(name, index, start.getName(), end.getName(), start.getNet())
            trace(chain, end.getNet(), faults)
            level.chains.append(chain)
    else:
        for index in range(CHIP_CHAINS):
            start_pad = port_pad(block, f"adc_data[{index}]")
            end_pad = port_pad(block, f"out_data[{index}]")
            chain = Chain(name, index, f"adc_data[{index}]", f"out_data[{index}]", pin_net(start_pad, "p2c"))
            trace(chain, pin_net(end_pad, "c2p"), faults)
            level.chains.append(chain)

    # Spare flops stay off the chains, with their scan inputs held by tie cells. A spare flop
    # whose data input is driven has been taken into the logic by a metal-only change (release
    # 1.2 took two), and stays off the chains all the same.
    level.spares = [inst for inst in flops if plain(inst.getName()).startswith("spare_")]
    level.taken = []
    for inst in level.spares:
        for pin in ("D", "SCD", "SCE"):
            net = pin_net(inst, pin)
            source = driver(net) if net is not None else None
            if source is None or not hasattr(source, "getInst") or not master_name(source.getInst()).startswith("sg13g2_tie"):
                if pin == "D" and source is not None:
                    level.taken.append(plain(inst.getName()))
                    continue
                faults.append(f"{name}: spare flop {plain(inst.getName())} has {pin} not on a tie cell")
                break

    wrong = [plain(inst.getName()) for inst in level.flops
             if SCAN_FLOP.match(master_name(inst)) and source_name(pin_net(inst, "SCE")) != "scan_en"]
    if wrong:
        faults.append(f"{name}: {len(wrong)} scan flops without scan_en on SCE, first {wrong[:5]}")

    # Lengths, links and ends
    on_chain = {}
    for chain in level.chains:
        for element in chain.elements:
            if element.kind == "engine":
                if engine is None:
                    raise CannotRun(f"chain {chain.index} runs through {element.name}, and no engine database was read")
                engine_chain = engine.chains[element.bit]
                chain.engine_flops += engine_chain.flops
                chain.last_flop = f"{element.name}/{engine_chain.last_flop}"
            elif element.kind == "flop":
                if element.inst.getId() in on_chain:
                    faults.append(f"flop {element.name} is on chains {on_chain[element.inst.getId()]} and {chain.index}")
                on_chain[element.inst.getId()] = chain.index
                chain.last_flop = element.name
        if not chain.elements:
            if chain.traced:
                faults.append(f"{chain.label}: holds no flop")
            continue
        check_links(chain, faults)
        if stage.search(chain.last_flop.split("/")[-1]):
            faults.append(f"{chain.label}: ends on the synchroniser first stage {chain.last_flop}")

    level.off_chain = [plain(inst.getName()) for inst in level.flops if inst.getId() not in on_chain]
    if level.off_chain:
        faults.append(f"{name}: {len(level.off_chain)} of {len(level.flops)} flip-flops on no chain, "
                      f"first {level.off_chain[:10]}")

    # Balance, the longest chain against the shortest
    lengths = [chain.flops for chain in level.chains]
    shortest, longest = min(lengths), max(lengths)
    level.spread = (longest - shortest) / shortest if shortest else None
    if level.spread is None:
        faults.append(f"{name}: a chain holds no flop, so the chains are not balanced")
    elif level.spread > BALANCE_LIMIT:
        faults.append(f"{name}: chains of {shortest} to {longest} flops, the longest "
                      f"{100 * level.spread:.1f}% over the shortest")
    return level


def report(level):
    for chain in level.chains:
        latches = sum(1 for element in chain.elements if element.kind == "latch")
        engines = [f"{element.name} chain {element.bit}" for element in chain.elements if element.kind == "engine"]
        through = f" + {chain.engine_flops} in {', '.join(engines)}" if engines else ""
        print(f"{level.name} chain {chain.index}: {chain.start} to {chain.end}, {chain.own_flops}{through} = "
              f"{chain.flops} flops, lock-up latches {latches}, last {chain.last_flop or '-'}")
    lengths = [chain.flops for chain in level.chains]
    spread = "a chain is empty" if level.spread is None else f"the longest {100 * level.spread:.1f}% over the shortest"
    print(f"{level.name}: {len(level.flops) - len(level.off_chain)} of {len(level.flops)} flip-flops on a chain, "
          f"chains of {min(lengths)} to {max(lengths)} flops, {spread} (limit {100 * BALANCE_LIMIT:.0f}%), "
          f"{len(level.spares)} spare flops off the chains"
          + (f", {len(level.taken)} of them taken into the logic ({', '.join(level.taken)})" if level.taken else ""))


def check(chip, engine, stage):
    """Every rule on the blocks given; returns the levels and the faults."""
    faults = []
    levels = []
    engine_level = None
    if engine is not None:
        if engine.getName() != "fit_engine":
            raise CannotRun(f"the engine database holds {engine.getName()}")
        engine_level = check_level(engine, "fit_engine", None, stage, faults)
        levels.append(engine_level)
    if chip is not None:
        if chip.getName() != "chinook_acq":
            raise CannotRun(f"the chip database holds {chip.getName()}")
        levels.append(check_level(chip, "chinook_acq", engine_level, stage, faults))
    return levels, faults


def read_block(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise CannotRun(f"{path} holds no design")
    return db, db.getChip().getBlock()


def reconnect(inst, pin, net):
    iterm = inst.findITerm(pin)
    iterm.disconnect()
    iterm.connect(net)


def self_test(chip, engine, stage, names):
    """Plants one fault for each rule in the databases in memory and expects each to be caught."""
    levels, _ = check(chip, engine, stage)
    level = levels[-1]
    block = chip if chip is not None else engine
    planted = []

    # A chain cut in the middle leaves the flops ahead of the cut on no chain.
    chain = max(level.chains, key=lambda one: one.own_flops)
    flops = [element for element in chain.elements if element.kind == "flop"]
    if len(flops) < 2:
        raise CannotRun("no chain with two flops to cut")
    middle, ahead = flops[len(flops) // 2], flops[len(flops) // 2 - 1]
    reconnect(middle.inst, "SCD", chain.start_net)
    planted.append(("cut chain", ahead.name, lambda result: ahead.name in result[-1].off_chain))

    # Another chain made to end on a synchroniser's first stage
    others = [one for one in level.chains if one is not chain and one.elements and one.elements[-1].kind == "flop"]
    if others:
        fake = f"{names[0]}.stage_1$self_test"
        others[0].elements[-1].inst.rename(fake)
        planted.append(("synchroniser end", fake, None))

    # A lock-up latch taken out of a third chain
    spots = [(one, i) for one in level.chains if one is not chain
             for i in range(1, len(one.elements) - 1) if one.elements[i].kind == "latch"]
    if spots:
        one, i = spots[0]
        latch, after = one.elements[i], one.elements[i + 1]
        reconnect(after.inst, "SCD" if after.kind == "flop" else f"scan_in[{after.bit}]", pin_net(latch.inst, "D"))
        planted.append(("missing lock-up latch", after.name, None))
    else:
        print(f"self-test: {block.getName()} has no lock-up latch, so none is taken out")

    # A spare flop with its scan enable on scan_en, half joined to a chain
    scan_flops = [element.inst for element in flops if pin_net(element.inst, "SCE") is not None]
    if level.spares and scan_flops:
        spare = level.spares[0]
        reconnect(spare, "SCE", pin_net(scan_flops[0], "SCE"))
        spare_name = plain(spare.getName())
        planted.append(("spare flop on scan_en", spare_name, None))

    result, found = check(chip, engine, stage)
    caught = 0
    for rule, name, test in planted:
        hit = test(result) if test else any(name in fault for fault in found)
        caught += hit
        print(f"self-test: {rule} at {name} {'caught' if hit else 'NOT caught'}")
    return 0 if caught == len(planted) else 1


def main(argv):
    parser = argparse.ArgumentParser(prog="check_chains.py")
    parser.add_argument("--chip", default=os.path.join(ROOT, CHIP_DB), help=f"chip database (default {CHIP_DB})")
    parser.add_argument("--engine", default=os.path.join(ROOT, ENGINE_DB), help=f"engine database (default {ENGINE_DB})")
    parser.add_argument("--engine-only", action="store_true", help="check the engine database alone")
    parser.add_argument("--self-test", action="store_true", help="plant faults and expect each to fail")
    options = parser.parse_args(argv)
    paths = [options.engine] + ([] if options.engine_only else [options.chip])
    for path in paths:
        if not os.path.exists(path):
            print(f"FAIL: no database {path}")
            return 1

    if os.environ.get("CHECK_CHAINS_INNER") != "1":
        env = dict(os.environ, CHECK_CHAINS_INNER="1", CHECK_CHAINS_ARGS=json.dumps(argv))
        command = ["openroad", "-python", "-exit", "-no_init", "-threads", "1", os.path.abspath(__file__)]
        try:
            return subprocess.run(command, env=env).returncode
        except FileNotFoundError:
            print("FAIL: openroad is not installed")
            return 1

    try:
        stage, names = synchroniser_stage(sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv"))))
        engine_db, engine = read_block(options.engine)
        chip_db, chip = (None, None) if options.engine_only else read_block(options.chip)
        if options.self_test:
            return self_test(chip, engine, stage, names)
        levels, faults = check(chip, engine, stage)
    except CannotRun as error:
        print(f"FAIL: cannot check the chains: {error}")
        return 1

    for level in levels:
        report(level)
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"scan chains: {'PASS' if not faults else 'FAIL'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    if os.environ.get("CHECK_CHAINS_INNER") == "1":
        sys.exit(main(json.loads(os.environ["CHECK_CHAINS_ARGS"])))
    sys.exit(main(sys.argv[1:]))
