#!/usr/bin/env python3
"""Placed cells of a routed level by the step that added them."""

import argparse
import re
import sys
from collections import Counter, defaultdict

# Name prefixes of the cells that layout adds, by step
ADDED = [
    ("spare cell", re.compile(r"^spare_")),
    ("hold buffer", re.compile(r"^hold(_kept)?\d+$")),
    ("timing repair", re.compile(r"^(rebuffer|split|clone)\d+$")),
    ("slew and length repair", re.compile(r"^(load_slew|max_length|wire|max_cap|fanout)\d+$")),
    ("port buffer", re.compile(r"^(input|output)\d+$|^port_buffer")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clock_|cts_)|^u_(bank\d|order)_clock(_delay)?\d*$")),
    ("scan", re.compile(r"^scan_")),
    ("tap", re.compile(r"^(TAP|tap)")),
]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")


def read_def(path):
    """Components with their masters, and every net's pins."""
    masters = {}
    nets = {}
    section = None
    current = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                found = re.match(r"\s*- (\S+) (\S+)", line)
                if found:
                    masters[found.group(1).replace("\\", "")] = found.group(2)
            elif section == "nets":
                found = re.match(r"\s*- (\S+)", line)
                if found:
                    current = found.group(1).replace("\\", "")
                    nets[current] = []
                if current is not None and not line.lstrip().startswith(("+", "NEW")):
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                        if not re.match(r"^-?\d", instance):
                            nets[current].append((instance.replace("\\", ""), pin))
                if ";" in line:
                    current = None
    return masters, nets


def step_of(name, master):
    if PHYSICAL.match(master):
        return "fill and decap"
    for step, pattern in ADDED:
        if pattern.match(name):
            return step
    return "synthesized"


def group_of(name):
    """The unit and register or port that a synthesized name belongs to."""
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"_\d+_?$", "", name)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--groups", type=int, default=12, help="net groups listed for each repair step")
    arguments = parser.parse_args()

    print(f"cell_breakdown: reading {arguments.def_file}")
    masters, nets = read_def(arguments.def_file)
    if not masters:
        print("cell_breakdown: FAIL no components")
        return 1

    # Count cells by step
    steps = Counter()
    for name, master in masters.items():
        steps[step_of(name, master)] += 1

    # Find the driver of each repeater's input, through other added repeaters
    driver_of = {}
    input_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            master = masters.get(instance, "")
            if pin in ("Y", "QN", "Q", "CON", "SN") or (master.startswith(("amo_", "fakeram")) and pin not in ("A",)):
                driver_of.setdefault(net, instance if instance != "PIN" else None)
        for instance, pin in pins:
            if instance != "PIN" and pin == "A" and REPEATER.match(masters.get(instance, "")):
                input_net[instance] = net
        if net not in driver_of:
            ports = [pin for instance, pin in pins if instance == "PIN"]
            if ports:
                driver_of[net] = "port " + group_of(ports[0])

    def source(instance, depth=0):
        net = input_net.get(instance)
        if net is None or depth > 60:
            return "unknown"
        driver = driver_of.get(net)
        if driver is None:
            return "unknown"
        if driver.startswith("port "):
            return driver
        if step_of(driver, masters.get(driver, "")) != "synthesized":
            return source(driver, depth + 1)
        return group_of(driver)

    # Find the loads of each repeater's output, through other added repeaters
    output_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance != "PIN" and pin == "Y" and REPEATER.match(masters.get(instance, "")):
                output_net[instance] = net

    def sink(instance, depth=0):
        net = output_net.get(instance)
        if net is None or depth > 60:
            return "unknown"
        for load, pin in nets.get(net, []):
            if load == "PIN":
                return "port " + group_of(pin)
            if load == instance:
                continue
            if step_of(load, masters.get(load, "")) != "synthesized" and load in output_net:
                return sink(load, depth + 1)
            if masters.get(load, "").startswith("amo_"):
                return load + " pins"
            if not re.match(r"^_\d+_$", load):
                return group_of(load)
        return "logic"

    def net_group(instance):
        found = source(instance)
        if found in ("", "unknown") or re.match(r"^_?\d*_?$", found):
            return "to " + sink(instance)
        return "from " + found

    groups = defaultdict(Counter)
    for name, master in masters.items():
        step = step_of(name, master)
        if step in ("hold buffer", "timing repair", "slew and length repair"):
            groups[step][net_group(name)] += 1

    total = sum(steps.values())
    print(f"cell_breakdown: {total} components")
    for step, count in steps.most_common():
        print(f"  {step:24s} {count:7d}")
    for step in ("slew and length repair", "timing repair", "hold buffer"):
        print(f"cell_breakdown: {step} by the net's driver, or its load where the driver is unnamed logic")
        for group, count in groups[step].most_common(arguments.groups):
            print(f"  {group:40s} {count:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
