#!/usr/bin/env python3
"""Static drop of the top and its partitions, added up."""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

RAILS = {"VDD": "power", "VSS": "ground"}
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def drop_pct(volts, use, supply):
    return 100 * ((supply - volts) if use == "power" else volts) / supply


def stop(message):
    print(f"ir_levels: FAIL {message}")
    sys.exit(1)


def read_json(path):
    if not path.is_file():
        stop(f"no file {path}")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        stop(f"{path} is no JSON ({error})")


def own_drops(report_path, rails):
    """Worst drop of each rail in a partition's own run, in percent."""
    report = read_json(report_path)
    items = {item.get("name"): item for item in report.get("checks", {}).get("ir", {}).get("items", [])}
    drops = {}
    for rail in rails:
        item = items.get(f"drop/{rail}")
        if item is None:
            stop(f"{report_path} has no drop of {rail}")
        found = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not found:
            stop(f"{report_path}: drop/{rail} reads '{item.get('text')}'")
        drops[rail] = float(found.group(1))
    return report, drops


def top_voltages(path, wanted, use, supply):
    """Voltage of each wanted instance, and the worst drop with its row, from a sign-off voltage file."""
    if not path.is_file():
        stop(f"no file {path}")
    found = {}
    worst = None
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != HEADER:
            stop(f"{path} does not start with the header {','.join(HEADER)}")
        for number, row in enumerate(reader, start=2):
            try:
                name, _, _, x, y, volts = row
                x, y, volts = float(x), float(y), float(volts)
            except ValueError:
                stop(f"{path} line {number} is not understood: {','.join(row)}")
            name = name.replace("\\", "")
            if name in wanted:
                found[name] = volts
            drop = drop_pct(volts, use, supply)
            if worst is None or drop > worst[0]:
                worst = (drop, name, x, y)
    if worst is None:
        stop(f"{path} holds no voltage")
    return found, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--top", default="amo_slice")
    parser.add_argument("--partitions", nargs="+", default=["amo_bank", "amo_order"])
    parser.add_argument("--top-ir", help="folder of the top's voltage files, the top's run if left out")
    parser.add_argument("--limits", help="the top's limits file, signoff/TOP.limits.toml if left out")
    parser.add_argument("--total", type=float, default=2.5, help="limit of both levels together, in percent")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in volts")
    args = parser.parse_args()

    signoff = Path(args.signoff)
    top_run = signoff / args.top
    top_ir = Path(args.top_ir) if args.top_ir else top_run / "ir"
    limits_path = Path(args.limits or f"signoff/{args.top}.limits.toml")

    # Read the top's own limit
    if not limits_path.is_file():
        stop(f"no file {limits_path}")
    top_limit = tomllib.loads(limits_path.read_text()).get("limits", {}).get("ir_drop_pct")
    if not isinstance(top_limit, (int, float)):
        stop(f"{limits_path} sets no [limits] ir_drop_pct")
    print(f"ir_levels: {args.top} at most {top_limit}% alone, {args.total}% with a partition, "
          f"of {args.supply} V")

    # Find the partitions' instances
    instances_path = top_run / "power" / "instances.tsv"
    if not instances_path.is_file():
        stop(f"no file {instances_path}")
    instances = {}
    with open(instances_path, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row.get("cell") in args.partitions:
                instances[row["instance"].replace("\\", "")] = row["cell"]
    for partition in args.partitions:
        if partition not in instances.values():
            stop(f"{instances_path} has no instance of {partition}")
    print(f"ir_levels: {len(instances)} partition instances in {instances_path}")

    # Read each partition's own worst drop, from a run of the layout that the top used
    top_inputs = read_json(top_run / "report.json").get("inputs", {})
    own = {}
    for partition in args.partitions:
        report_path = signoff / partition / "report.json"
        report, own[partition] = own_drops(report_path, RAILS)
        layout = f"build/{partition}/final.gds"
        if layout not in top_inputs or report.get("inputs", {}).get(layout) != top_inputs[layout]:
            stop(f"{report_path} judged another {layout} than the top's run")
        print(f"ir_levels: {partition} own run {report_path}: "
              + ", ".join(f"{rail} {drop:.3f}%" for rail, drop in own[partition].items()))

    # Add the top's drop at each instance to its partition's own
    verdicts = []
    for rail, use in RAILS.items():
        path = top_ir / f"{rail}.voltage.csv"
        print(f"ir_levels: reading {path}")
        volts, (worst, worst_name, x, y) = top_voltages(path, instances, use, args.supply)
        print(f"{'rail':5} {'instance':9} {'partition':10} {'top %':>7} {'own %':>7} {'sum %':>7}  top   sum")
        for instance, partition in sorted(instances.items()):
            if instance not in volts:
                stop(f"{path} has no row of {instance}")
            top = drop_pct(volts[instance], use, args.supply)
            total = top + own[partition][rail]
            alone = "pass" if top <= top_limit else "FAIL"
            both = "pass" if total <= args.total else "FAIL"
            print(f"{rail:5} {instance:9} {partition:10} {top:7.3f} {own[partition][rail]:7.3f} {total:7.3f}  "
                  f"{alone:5} {both}")
            verdicts.append(alone == both == "pass")
        alone = "pass" if worst <= top_limit else "FAIL"
        print(f"{rail:5} worst of the top {worst:.3f}% at {worst_name} ({x:g}, {y:g})  {alone}")
        verdicts.append(alone == "pass")

    failed = verdicts.count(False)
    print(f"ir_levels: {len(verdicts) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
