#!/usr/bin/env python3
# Where the delay cells of one stage go
#
# Run with OpenROAD's Python:
#   openroad -python -no_init -exit scripts/hold_cell_endpoints.py BEFORE.odb AFTER.odb
# Every buffer, inverter or delay cell in AFTER that BEFORE does not hold is followed forward through
# further such cells to the first pin that is not one, and back to the register or port that drives
# it. The cells are counted by that pin (SCD is a scan hop, D a register's data input, anything else
# a gate or macro input) and by the clock domains of the driving and the receiving register, found
# by walking each clock pin's net back through the tree to a port. A domain that can't be found is
# printed as '-', so that a count never hides an unresolved cell.

import collections
import sys

import odb

PASSING = ("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def passes(inst):
    """A data buffer, inverter or delay cell, not a clock tree cell."""
    name = inst.getName()
    return inst.getMaster().getName().startswith(PASSING) and not name.startswith(("clkbuf", "clkload"))


def clock_domain(inst):
    """The clock port that reaches the register's clock pin, or '-'."""
    pin = inst.findITerm("CLK") or inst.findITerm("GATE_N") or inst.findITerm("GATE")
    net = pin.getNet() if pin is not None else None
    for _ in range(64):
        if net is None:
            return "-"
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        driver = net.getFirstOutput()
        if driver is None:
            return "-"
        inputs = [iterm for iterm in driver.getInst().getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None
                  and iterm.getMTerm().getName() in ("A", "CLK", "GATE")]
        if not inputs:
            return "-"
        net = inputs[0].getNet()
    return "-"


def receivers(inst, depth=0):
    found = []
    for output in inst.getITerms():
        if not output.isOutputSignal() or output.getNet() is None:
            continue
        net = output.getNet()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if passes(iterm.getInst()) and depth < 64:
                found += receivers(iterm.getInst(), depth + 1)
            else:
                found.append(iterm)
        found += [("port", bterm.getName()) for bterm in net.getBTerms()]
    return found


def driver_domain(inst, depth=0):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    net = inputs[0].getNet() if inputs else None
    if net is None:
        return "-"
    driver = net.getFirstOutput()
    if driver is None:
        return "port" if net.getBTerms() else "-"
    if passes(driver.getInst()) and depth < 64:
        return driver_domain(driver.getInst(), depth + 1)
    master = driver.getInst().getMaster().getName()
    if master.startswith(("sg13g2_sdf", "sg13g2_df", "sg13g2_dll")):
        return clock_domain(driver.getInst())
    return "logic"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: hold_cell_endpoints.py BEFORE.odb AFTER.odb")
    before = {inst.getName() for inst in load(sys.argv[1]).getInsts()}
    after = load(sys.argv[2])
    masters = collections.Counter()
    groups = collections.Counter()
    example = {}
    for inst in after.getInsts():
        if inst.getName() in before or not passes(inst):
            continue
        masters[inst.getMaster().getName()] += 1
        ends = receivers(inst)
        if not ends:
            key = ("unloaded", "-", "-")
        elif isinstance(ends[0], tuple):
            key = ("output port", driver_domain(inst), "-")
        else:
            end = ends[0].getInst()
            pin = ends[0].getMTerm().getName()
            kind = pin if pin in ("SCD", "D") else ("macro " + pin.split("[")[0] if end.getMaster().isBlock() else "gate")
            key = (kind, driver_domain(inst), clock_domain(end) if kind in ("SCD", "D") else "-")
        groups[key] += 1
        example.setdefault(key, f"{inst.getName()} -> {ends[0][1] if isinstance(ends[0], tuple) else ends[0].getInst().getName()}" if ends else inst.getName())
    print(f"new cells: {sum(masters.values())} ({', '.join(f'{n} {m}' for m, n in masters.most_common())})")
    print(f"{'cells':>6}  {'first pin':<16} {'from':<10} {'to':<6} example")
    for key, count in groups.most_common():
        print(f"{count:>6}  {key[0]:<16} {key[1]:<10} {key[2]:<6} {example[key]}")


main()
