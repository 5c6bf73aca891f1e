# Compares the logic of two databases of the same run modulo buffers (openroad -python).
# Every cell of BEFORE that is not a buffer must be in AFTER with the same function class (the master's name
# without drive strength and threshold-voltage flavour), and each of its input pins, like each output port, must
# have the same source: the driving pin reached back through buffers and delay cells. A permutation of inputs is
# accepted only inside a group that the master's name makes symmetric (all inputs of AND, OR, NAND, NOR, XOR and
# XNOR cells; A1/A2, B1/B2 and so on of the AO, OA, AOI and OAI families, and there the one-input terms, such as B
# and C of OA211). Cells that AFTER adds must be buffers, delay cells,
# fill, decap or tap cells, or copies of a logic cell that timing repair makes to split its loads: a copy must have
# the function class of a cell of BEFORE that AFTER keeps and the same input sources, group by group, and it then
# counts as that cell wherever it is a source. Prints the figures and 'PASS netlist-compare' or
# 'FAIL netlist-compare'.
# Environment: QUIRE_BEFORE, QUIRE_AFTER (databases); QUIRE_SELFTEST=1 rewires one input pin of AFTER in memory
# first, and QUIRE_SELFTEST=copy one input pin of the first added copy; each must make the comparison fail.
import collections
import os
import re
import sys

import odb

BUFFER = re.compile(r"^(BUF|HB\d)")
ADDED_OK = re.compile(r"^(BUF|HB\d|FILLER|DECAP|TAPCELL)")
CLASS = re.compile(r"^(.+?)(x\d+(p\d+)?f?|xp\d+)_ASAP7_75t_(R|L|SL|SRAM)$")
SIMPLE = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$")


def function_class(master):
    match = CLASS.match(master)
    return match.group(1) if match else re.sub(r"_ASAP7_75t_(R|L|SL|SRAM)$", "", master)


def symmetric_group(cls, pin):
    if SIMPLE.match(cls):
        return "all"
    if re.match(r"^[AO]+I?\d+I?$", cls) and re.match(r"^[A-Z]\d$", pin):
        return pin[0]
    # Pins without a digit are the one-input terms, which all meet at the top gate (B and C of OA211).
    if re.match(r"^[AO]+I?\d+I?$", cls) and re.match(r"^[A-Z]$", pin):
        return "single"
    return pin


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block is None:
        print(f"FAIL netlist-compare: no block in {path}")
        sys.exit(1)
    return db, block


def source(net):
    for _ in range(200):
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm
                break
        if driver is None:
            for bterm in net.getBTerms():
                if bterm.getIoType() in ("INPUT", "INOUT"):
                    return ("port", bterm.getName())
            return ("undriven", net.getName())
        inst = driver.getInst()
        if not BUFFER.match(inst.getMaster().getName()):
            return (inst.getName(), driver.getMTerm().getName())
        inputs = [it for it in inst.getITerms() if it.isInputSignal() and it.getNet() is not None]
        if len(inputs) != 1:
            return (inst.getName(), driver.getMTerm().getName())
        net = inputs[0].getNet()
    return ("loop", net.getName())


def signal_inputs(inst):
    pins = {}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isInputSignal() and net is not None and net.getSigType() not in ("POWER", "GROUND"):
            pins[iterm.getMTerm().getName()] = net
    return pins


def signature(inst, copies):
    # function class, then the sorted sources of each symmetric group of inputs, a copy counting as its original
    cls = function_class(inst.getMaster().getName())
    groups = collections.defaultdict(list)
    for pin, net in signal_inputs(inst).items():
        found = source(net)
        groups[symmetric_group(cls, pin)].append((copies.get(found[0], found[0]), found[1]))
    return (cls, tuple(sorted((key, tuple(sorted(sources))) for key, sources in groups.items())))


def main():
    _, before = load(os.environ["QUIRE_BEFORE"])
    _, after = load(os.environ["QUIRE_AFTER"])
    if os.environ.get("QUIRE_SELFTEST") == "1":
        # Tie one input of the first two-input AND in AFTER to the net of another cell's output.
        victim = next(i for i in after.getInsts() if function_class(i.getMaster().getName()) == "AND2")
        other = next(i for i in after.getInsts() if function_class(i.getMaster().getName()) == "INV")
        pin = victim.findITerm("A")
        pin.disconnect()
        pin.connect(other.findITerm("Y").getNet())
        print(f"selftest: {victim.getName()}/A rewired to {other.getName()}/Y")
    before_insts = {i.getName(): i for i in before.getInsts()}
    after_insts = {i.getName(): i for i in after.getInsts()}
    failures = []
    added = collections.Counter(after_insts[n].getMaster().getName() for n in after_insts if n not in before_insts)
    added_logic = [n for n in after_insts if n not in before_insts
                   and not ADDED_OK.match(after_insts[n].getMaster().getName())]
    if os.environ.get("QUIRE_SELFTEST") == "copy":
        # Tie the first input of the first added logic cell to the net of an inverter's output.
        if not added_logic:
            print("FAIL netlist-compare: selftest found no added logic cell")
            sys.exit(1)
        victim = after_insts[added_logic[0]]
        pin = sorted(signal_inputs(victim))[0]
        other = next(i for i in after.getInsts() if function_class(i.getMaster().getName()) == "INV")
        victim.findITerm(pin).disconnect()
        victim.findITerm(pin).connect(other.findITerm("Y").getNet())
        print(f"selftest: {victim.getName()}/{pin} rewired to {other.getName()}/Y")
    # Copies: an added logic cell whose function class and input sources equal those of a kept cell of BEFORE.
    # A copy may take its inputs from other copies, so the matching repeats until no more copies are found.
    copies = {}
    classes = {function_class(after_insts[n].getMaster().getName()) for n in added_logic}
    kept = [n for n, b in after_insts.items() if n in before_insts and function_class(b.getMaster().getName()) in classes]
    while True:
        index = {}
        for name in kept:
            index.setdefault(signature(after_insts[name], copies), name)
        found = {n: index.get(signature(after_insts[n], copies)) for n in added_logic if n not in copies}
        found = {n: o for n, o in found.items() if o is not None}
        if not found:
            break
        copies.update(found)
    for name in added_logic:
        if name not in copies:
            failures.append(f"added logic cell {name} ({after_insts[name].getMaster().getName()}) copies no cell")

    def kept_source(net):
        found = source(net)
        return (copies.get(found[0], found[0]), found[1])
    resized = permuted = compared = 0
    for name, a in before_insts.items():
        a_master = a.getMaster().getName()
        if BUFFER.match(a_master) or a.getMaster().getType() != "CORE":
            continue
        b = after_insts.get(name)
        if b is None:
            failures.append(f"cell {name} ({a_master}) removed")
            continue
        cls = function_class(a_master)
        if b.getMaster().getName() != a_master:
            resized += 1
            if function_class(b.getMaster().getName()) != cls:
                failures.append(f"cell {name} changed function: {a_master} to {b.getMaster().getName()}")
                continue
        a_pins, b_pins = signal_inputs(a), signal_inputs(b)
        if set(a_pins) != set(b_pins):
            failures.append(f"cell {name}: connected inputs {sorted(a_pins)} became {sorted(b_pins)}")
            continue
        groups = collections.defaultdict(lambda: ([], []))
        for pin in a_pins:
            compared += 1
            group = groups[symmetric_group(cls, pin)]
            group[0].append(source(a_pins[pin]))
            group[1].append(kept_source(b_pins[pin]))
        for key, (a_sources, b_sources) in groups.items():
            if a_sources == b_sources:
                continue
            if sorted(a_sources) == sorted(b_sources):
                permuted += 1
                print(f"permuted inputs of {name} ({cls}), group {key}")
            else:
                failures.append(f"cell {name} ({cls}) inputs {key}: {a_sources} became {b_sources}")
    ports = 0
    for bterm in before.getBTerms():
        if bterm.getIoType() != "OUTPUT" or bterm.getNet() is None:
            continue
        ports += 1
        other = after.findBTerm(bterm.getName())
        if other is None or other.getNet() is None or source(bterm.getNet()) != kept_source(other.getNet()):
            failures.append(f"output port {bterm.getName()} has another source")
    print(f"cells added: {sum(added.values())} ({', '.join(f'{m} {c}' for m, c in added.most_common(6))})")
    print(f"input pins compared: {compared}, cells resized: {resized}, symmetric permutations: {permuted}, "
          f"output ports compared: {ports}, logic copies: {len(copies)}")
    for failure in failures[:40]:
        print("  " + failure)
    if failures or compared == 0 or ports == 0:
        print(f"FAIL netlist-compare: {len(failures)} differences")
        sys.exit(1)
    print("PASS netlist-compare")


main()
