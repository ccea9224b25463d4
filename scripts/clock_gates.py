#!/usr/bin/env python3
"""Clock gates of each level, from its gate-level netlist.

Every level of the slice gates its enabled register groups behind the kit's
ICG cell (doc/plan.rst, section Scan and clock gating). For each netlist the
script counts the ICG instances of its module and the registers that each
one clocks, and fails on a netlist whose module holds no clock gate, on a
gate whose test enable does not come from the module's scan_en or that
clocks no flip-flop, and on a netlist that it cannot read.
"""

import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\S+)\s*\(", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"clock_gates: FAIL cannot read {path}: {error}")
    modules = MODULE.findall(text)
    if len(modules) != 1:
        sys.exit(f"clock_gates: FAIL {path} holds {len(modules)} modules, not one flat module")
    body = text[text.index("module"):]
    instances = []
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        instances.append((cell, name.lstrip("\\"), dict(PIN.findall(pins))))
    return modules[0], instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+", help="gate-level netlists, one flat module each")
    args = parser.parse_args()

    failed = 0
    for path in args.netlists:
        module, instances = read_netlist(path)
        if not instances:
            print(f"clock_gates: FAIL {module}: no cell instances found in {path}")
            failed += 1
            continue
        gates = [(name, pins) for cell, name, pins in instances if cell.startswith("ICG")]
        flops = [pins for cell, name, pins in instances if "DFF" in cell or cell.startswith("SDF")]
        # Follow buffers both ways: a gate's clock net through the tree that
        # the layout builds under it, and its test enable back to the port.
        buffers = {}
        driver = {}
        for cell, name, pins in instances:
            if cell.startswith(("BUF", "HB")) and "A" in pins and "Y" in pins:
                buffers.setdefault(pins["A"], []).append(pins["Y"])
                driver[pins["Y"]] = pins["A"]
        loads = {}
        for pins in flops:
            clock = pins.get("CLK", "")
            loads[clock] = loads.get(clock, 0) + 1

        def flops_under(net):
            count, nets, seen = 0, [net], set()
            while nets:
                net = nets.pop()
                if net in seen:
                    continue
                seen.add(net)
                count += loads.get(net, 0)
                nets.extend(buffers.get(net, []))
            return count

        def source(net):
            seen = set()
            while net in driver and net not in seen:
                seen.add(net)
                net = driver[net]
            return net

        print(f"clock_gates: {module}: {len(gates)} clock gates, {len(flops)} flip-flops ({path})")
        if not gates:
            print(f"clock_gates: FAIL {module} holds no clock gate")
            failed += 1
        for name, pins in sorted(gates):
            test_enable = source(pins.get("SE", ""))
            under = flops_under(pins.get("GCLK", ""))
            print(f"  {name:32s} {under:5d} flip-flops")
            if test_enable != "scan_en":
                print(f"clock_gates: FAIL {module} {name}: test enable comes from '{test_enable}', not scan_en")
                failed += 1
            if under == 0:
                print(f"clock_gates: FAIL {module} {name} clocks no flip-flop")
                failed += 1
    if failed:
        print(f"clock_gates: FAIL {failed} findings")
        return 1
    print("clock_gates: every level is gated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
