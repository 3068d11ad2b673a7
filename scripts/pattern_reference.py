#!/usr/bin/env python3
"""Helpers of scripts/pattern_reference.sh.

cells SCAN INCLUDE: the testbench tasks that list the scan flops and print
their QN pins, in the order of their instance names.

faults PATTERNS SCAN NETLIST FAULTS: a fault sample whose outcome follows from
the reference patterns alone, for the pattern simulation to be checked on.
"""

import re
import sys


def fail(message):
    print(f"pattern reference: FAIL, {message}")
    sys.exit(1)


def scan_elements(path):
    elements = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "element":
                elements.append((words[3], int(words[1]), int(words[2])))
    if not elements:
        fail(f"no element lines in {path}")
    return elements


def netlist_name(name):
    plain = name.replace("\\[", "[").replace("\\]", "]")
    if re.fullmatch(r"[A-Za-z_][\w$]*", plain):
        return plain
    return "\\" + plain + " "


def write_cells(scan, include):
    elements = sorted(scan_elements(scan))
    with open(include, "w") as out:
        out.write("task write_cells;\n    begin\n")
        for name, chain, position in elements:
            text = name.replace("\\", "\\\\")
            out.write(f'        $fwrite(out, "cell {text} {chain} {position}\\n");\n')
        out.write("    end\nendtask\n\n")
        out.write("task write_values;\n    begin\n")
        for start in range(0, len(elements), 32):
            block = elements[start : start + 32]
            out.write(f'        $fwrite(out, "{"%b" * len(block)}"')
            for name, _, _ in block:
                out.write(f",\n            dut.{netlist_name(name)}.QN")
            out.write(");\n")
        out.write('        $fwrite(out, "\\n");\n    end\nendtask\n')


def read_patterns(path):
    cells = []
    patterns = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "cell":
                cells.append(words[1])
            elif words[0] == "pattern":
                patterns.append({"index": int(words[1]), "clock": words[2]})
            elif words[0] in ("load", "unload"):
                patterns[-1][words[0]] = words[1].upper().replace("Z", "X")
    return cells, patterns


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    drivers = {}
    outputs = ("Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN")
    for match in re.finditer(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\((\\\S+ |[^(){},\s]+)\s*\)", body))
        instances[name.strip()] = (master, {pin: net.strip() for pin, net in pins.items()})
        for pin, net in pins.items():
            if pin in outputs:
                drivers[net.strip()] = (name.strip(), pin, master)
    return instances, drivers


def view_name(name):
    return name.lstrip("\\").replace("[", "\\[").replace("]", "\\]")


def write_faults(patterns_path, scan, netlist, faults_path):
    cells, patterns = read_patterns(patterns_path)
    elements = scan_elements(scan)
    instances, drivers = read_netlist(netlist)
    position = {name: (chain, place) for name, chain, place in elements}
    faults = []

    def add(instance, pin, value, kind, pattern):
        if netlist_name(instance).strip() not in instances:
            fail(f"no instance {instance} in {netlist}")
        faults.append((instance, pin, value, kind, pattern))

    # chain test: serial inputs and outputs along the chains with latches or falling edges
    chosen = {(15, 0), (15, 1), (15, 2), (15, 163), (15, 164), (15, 306), (15, 307), (16, 225),
              (16, 226), (22, 0), (22, 306), (0, 0), (0, 154), (0, 307), (23, 100)}
    for name, chain, place in elements:
        if (chain, place) in chosen:
            add(name, "SI", 0, "DC", "chain")
            add(name, "SI", 1, "DC", "chain")
            add(name, "QN", place % 2, "DC", "chain")

    # capture: flops that changed in capture took their D pin, so a stuck D pin
    # at the captured QN value, or the same on the net's driver, must be seen
    for pattern in patterns:
        changed = [k for k, (old, new) in enumerate(zip(pattern["load"], pattern["unload"]))
                   if old != new and "X" not in (old, new)]
        for k in changed[:: max(1, len(changed) // 8)][:8]:
            name = cells[k]
            value = int(pattern["unload"][k])
            add(name, "D", value, "DT", str(pattern["index"]))
            net = instances[netlist_name(name).strip()][1]["D"]
            if net in drivers:
                driver, pin, master = drivers[net]
                add(view_name(driver), pin, value, "DT", str(pattern["index"]))
                if master.startswith("BUF"):
                    add(view_name(driver), "A", value, "DT", str(pattern["index"]))
                elif master.startswith("INV"):
                    add(view_name(driver), "A", 1 - value, "DT", str(pattern["index"]))

    # faults without a pattern, whose outcome is only recorded
    ties = [name for name, (master, _) in instances.items() if master.startswith(("TIEHI", "TIELO"))]
    for name in ties[:2]:
        master = instances[name][0]
        pin = "H" if master.startswith("TIEHI") else "L"
        add(view_name(name), pin, 1 if pin == "H" else 0, "UT", "-")
    gates = [name for name, (master, _) in instances.items() if master.startswith("AND2")]
    for name in gates[:: max(1, len(gates) // 4)][:4]:
        add(view_name(name), "A", 0, "ND", "-")

    with open(faults_path, "w") as out:
        out.write("# fault sample of the reference patterns, written by scripts/pattern_reference.py\n")
        for number, (instance, pin, value, kind, pattern) in enumerate(faults):
            out.write(f"fault f{number} {instance} {pin} {value} {kind} {pattern}\n")
    print(f"pattern reference: {len(faults)} faults in {faults_path}")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "cells":
        write_cells(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 6 and sys.argv[1] == "faults":
        write_faults(*sys.argv[2:])
    else:
        print(__doc__)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
