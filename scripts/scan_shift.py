#!/usr/bin/env python3
"""Scan shift simulation of a routed level."""

import argparse
import math
import os
import re
import subprocess
import sys
import time

PERIOD_NS = 10
MISMATCHES_SHOWN = 5


def log(message):
    print(f"scan_shift: {message}", flush=True)


def read_chains(path):
    chains = []
    with open(path) as report:
        for line in report:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain":
                index, clock, port_in, port_out, flops = fields[1:6]
                chains.append({"index": int(index), "clock": clock, "port_in": port_in,
                               "port_out": port_out, "flops": int(flops), "elements": []})
            else:
                chains[-1]["elements"].append(fields)
    return chains


def verilog_name(name):
    name = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def expand(chain, build_dir, prefix, parity, flops, blocks):
    """Append the chain's flops as (path, inversions into SI) and return the
    inversions that remain ahead of its scan output."""
    for element in chain["elements"]:
        kind = element[0]
        if kind == "flop":
            name, pin, inversions = element[1], element[2], int(element[3])
            if pin != "QN":
                raise SystemExit(f"unexpected scan output pin {pin} on {name}")
            flops.append((prefix + [verilog_name(name)], parity ^ inversions))
            parity = 0
        elif kind == "block":
            instance, master, pin_in, pin_out, inversions = element[1:6]
            parity ^= int(element[5])
            blocks.add(master)
            report = os.path.join(build_dir, master, "reports", "scan_chains.txt")
            inner = [c for c in read_chains(report) if c["port_in"] == pin_in]
            if len(inner) != 1 or inner[0]["port_out"] != pin_out:
                raise SystemExit(f"{report} has no chain from {pin_in} to {pin_out}")
            parity = expand(inner[0], build_dir, prefix + [verilog_name(instance)], parity, flops, blocks)
        elif kind == "port":
            return parity ^ int(element[2])
    raise SystemExit(f"chain {chain['index']} has no scan output")


def read_ports(netlist, top):
    with open(netlist) as source:
        text = source.read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not match:
        raise SystemExit(f"{netlist} has no module {top}")
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(1), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports.append((direction, name.strip(), width))
    return ports


def used_cells(netlists):
    cells = set()
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s", re.M)
    for netlist in netlists:
        with open(netlist) as source:
            cells.update(pattern.findall(source.read()))
    return cells


def cell_ports(path, modules):
    with open(path) as source:
        text = source.read()
    for module, header, body in re.findall(
            r"^module\s+(\w+)\s*(\([^)]*\))?\s*;(.*?)^endmodule", text, re.S | re.M):
        ports = []
        for direction, names in re.findall(r"^\s*(input|output)\s+(?:reg\s+|wire\s+)?([^;]+);", body, re.M):
            ports += [(direction, port.strip()) for port in names.split(",")]
        modules[module] = ports


def kit_models(model_dir):
    """Files of the kit's cell models and the ports of each cell in them."""
    files = []
    modules = {}
    for name in sorted(os.listdir(model_dir)):
        # Skip the sequential cells, which have models of our own, and the
        # flow's stand-in flops
        if not name.endswith(".v") or name == "dff.v" or "_SEQ_" in name:
            continue
        path = os.path.join(model_dir, name)
        files.append(path)
        cell_ports(path, modules)
    return files, modules


def write_variants(path, cells, modules):
    """Write each low and super-low Vt cell as a wrapper of its regular Vt model."""
    missing = []
    with open(path, "w") as out:
        for cell in sorted(cells):
            if cell in modules:
                continue
            regular = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
            if regular == cell or regular not in modules:
                missing.append(cell)
                continue
            ports = modules[regular]
            names = ", ".join(port for _, port in ports)
            out.write(f"module {cell} ({names});\n" if ports else f"module {cell};\n")
            for direction, port in ports:
                out.write(f"  {direction} {port};\n")
            if ports:
                connections = ", ".join(f".{port}({port})" for _, port in ports)
                out.write(f"  {regular} base ({connections});\n")
            out.write("endmodule\n\n")
    return missing


def write_testbench(path, top, ports, chains, clocks, cycles):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    add = lines.append

    add(f"  localparam int CYCLES = {cycles};")
    add("  logic shift_clock = 1'b0;")
    add("  int cycle = 0;")
    for direction, name, width in ports:
        kind = "logic" if direction == "input" and name not in clocks else "wire"
        add(f"  {kind} [{width - 1}:0] {name};")
    add("")

    # Drive every clock from one shift clock
    add(f"  always #{PERIOD_NS / 2} shift_clock = ~shift_clock;")
    for name in clocks:
        add(f"  assign {name} = shift_clock;")
    connections = ",\n    ".join(f".{name}({name})" for _, name, _ in ports)
    add(f"  {top} dut (\n    {connections}\n  );")
    add("")

    for chain in chains:
        k = chain["index"]
        length = len(chain["flops"])
        parity = sum(bit << i for i, (_, bit) in enumerate(chain["flops"]))
        add(f"  // chain {k}")
        add(f"  localparam logic [{length - 1}:0] PARITY_{k} = {length}'h{parity:x};")
        add(f"  logic [{length - 1}:0] expected_{k};")
        add(f"  logic [{length - 1}:0] known_{k} = '0;")
        add(f"  wire [{length - 1}:0] observed_{k};")
        add(f"  int mismatches_{k} = 0;")
        add(f"  int unknowns_{k} = 0;")
        add(f"  int flop_checks_{k} = 0;")
        add(f"  int out_checks_{k} = 0;")
        for i, (path_parts, _) in enumerate(chain["flops"]):
            add(f"  assign observed_{k}[{i}] = dut.{'.'.join(path_parts)}.QN;")
        add("")

    # Step the chain models with the flops
    add("  always @(posedge shift_clock) begin")
    for chain in chains:
        k = chain["index"]
        length = len(chain["flops"])
        add(f"    expected_{k} <= ~(((expected_{k} << 1) | {length}'({chain['port_in']})) ^ PARITY_{k});")
        add(f"    known_{k} <= (known_{k} << 1) | {length}'(1);")
    add("  end")
    add("")

    # Check flops and outputs, then drive the next bits ahead of the edge
    add("  task automatic check_chains();")
    for chain in chains:
        k = chain["index"]
        length = len(chain["flops"])
        out = chain["port_out"]
        add(f"    if ($isunknown(observed_{k} & known_{k}) || $isunknown({out})) begin")
        add(f"      unknowns_{k}++;")
        add(f"      if (unknowns_{k} <= {MISMATCHES_SHOWN}) $display(\"scan_shift: chain {k} unknown at cycle %0d\", cycle);")
        add("    end")
        add(f"    flop_checks_{k} += $countones(known_{k});")
        add(f"    if (((observed_{k} ^ expected_{k}) & known_{k}) != '0) begin")
        add(f"      for (int i = 0; i < {length}; i++) begin")
        add(f"        if (known_{k}[i] && observed_{k}[i] !== expected_{k}[i]) begin")
        add(f"          mismatches_{k}++;")
        add(f"          if (mismatches_{k} <= {MISMATCHES_SHOWN})")
        add(f"            $display(\"scan_shift: chain {k} flop %0d cycle %0d expected %b observed %b\","
            f" i, cycle, expected_{k}[i], observed_{k}[i]);")
        add("        end")
        add("      end")
        add("    end")
        add(f"    if (known_{k}[{length - 1}]) begin")
        add(f"      out_checks_{k}++;")
        add(f"      if ({out} !== (expected_{k}[{length - 1}] ^ 1'b{chain['out_parity']})) begin")
        add(f"        mismatches_{k}++;")
        add(f"        if (mismatches_{k} <= {MISMATCHES_SHOWN})")
        add(f"          $display(\"scan_shift: chain {k} port {out} cycle %0d expected %b observed %b\","
            f" cycle, expected_{k}[{length - 1}] ^ 1'b{chain['out_parity']}, {out});")
        add("      end")
        add("    end")
    add("  endtask")
    add("")

    add("  task automatic drive_inputs();")
    for direction, name, width in ports:
        if direction != "input" or name in clocks:
            continue
        if name == "scan_en":
            add(f"    {name} = '1;")
            continue
        words = ", ".join(["$urandom()"] * math.ceil(width / 32))
        add(f"    {name} = {width}'({{{words}}});")
    add("  endtask")
    add("")

    add("  initial begin")
    add("    drive_inputs();")
    add(f"    $display(\"scan_shift: {len(chains)} chains, %0d cycles at {PERIOD_NS} ns\", CYCLES);")
    add("    repeat (CYCLES) begin")
    add("      @(negedge shift_clock);")
    add("      cycle++;")
    add("      check_chains();")
    add("      drive_inputs();")
    add("      if (cycle % 256 == 0) $display(\"scan_shift: cycle %0d of %0d\", cycle, CYCLES);")
    add("    end")
    for chain in chains:
        k = chain["index"]
        add(f"    $display(\"scan_shift: result chain {k} length {len(chain['flops'])} flop_checks %0d"
            f" out_checks %0d mismatches %0d unknowns %0d\", flop_checks_{k}, out_checks_{k},"
            f" mismatches_{k}, unknowns_{k});")
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")

    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def run(command, log_path, echo):
    """Run a command into a log, echoing the lines that match."""
    with open(log_path, "w") as out:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            out.write(line)
            if echo(line):
                print(line.rstrip(), flush=True)
        return process.wait()


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a level.")
    parser.add_argument("level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--netlist", help="netlist in place of BUILD/LEVEL/final.v")
    parser.add_argument("--chains", help="chain report in place of BUILD/LEVEL/reports/scan_chains.txt")
    parser.add_argument("--out", help="folder of the testbench, BUILD/LEVEL/scan_shift by default")
    parser.add_argument("--cell-models", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "verilog", "stdcell"))
    parser.add_argument("--models", nargs="*", default=[], help="own cell and macro models")
    parser.add_argument("--extra", type=int, default=100, help="cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    level = args.level
    netlist = args.netlist or os.path.join(args.build, level, "final.v")
    chain_report = args.chains or os.path.join(args.build, level, "reports", "scan_chains.txt")
    out_dir = args.out or os.path.join(args.build, level, "scan_shift")
    os.makedirs(out_dir, exist_ok=True)
    started = time.time()

    # Expand the chains through the partitions
    chains = []
    blocks = set()
    for chain in read_chains(chain_report):
        flops = []
        chain["out_parity"] = expand(chain, args.build, [], 0, flops, blocks)
        chain["flops"] = flops
        if not flops:
            raise SystemExit(f"chain {chain['index']} holds no flop")
        chains.append(chain)
    clocks = sorted({c["clock"] for c in chains if c["clock"] != "partition"})
    for block in blocks:
        for chain in read_chains(os.path.join(args.build, block, "reports", "scan_chains.txt")):
            clocks = sorted(set(clocks) | {chain["clock"]})
    log(f"{level}: {len(chains)} chains, lengths {' '.join(str(len(c['flops'])) for c in chains)}, clocks {' '.join(clocks)}")

    # Collect netlists and cell models
    netlists = [netlist] + [os.path.join(args.build, block, "final.v") for block in sorted(blocks)]
    for path in netlists:
        if not os.path.isfile(path):
            raise SystemExit(f"missing netlist {path}")
    kit_files, modules = kit_models(args.cell_models)
    for path in args.models:
        cell_ports(path, modules)
    variants = os.path.join(out_dir, "cell_variants.v")
    missing = write_variants(variants, used_cells(netlists), modules)
    if missing:
        raise SystemExit(f"no model for {' '.join(missing)}")

    ports = read_ports(netlist, level)
    port_names = {name for _, name, _ in ports}
    for chain in chains:
        for bit in (chain["port_in"], chain["port_out"]):
            if bit.split("[")[0] not in port_names:
                raise SystemExit(f"{level} has no port {bit}")
    testbench = os.path.join(out_dir, "scan_shift_tb.sv")
    cycles = max(len(c["flops"]) for c in chains) + args.extra
    write_testbench(testbench, level, ports, chains, clocks, cycles)
    log(f"wrote {testbench}, {cycles} cycles")

    # Build the simulation
    sources = kit_files + [variants] + args.models + netlists + [testbench]
    with open(os.path.join(out_dir, "files.f"), "w") as listing:
        listing.write("\n".join(sources) + "\n")
    build_command = [
        "verilator", "--binary", "--timing", "--top-module", "scan_shift_tb",
        "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
        "-Wno-UNOPTFLAT", "-Wno-ZERODLY",
        "--Mdir", os.path.join(out_dir, "obj"), "-o", "scan_shift",
        "-j", str(args.threads), "--build-jobs", str(args.threads),
        "-CFLAGS", "-O1", "--output-split", "20000",
        "-f", os.path.join(out_dir, "files.f"),
    ]
    log(f"building with {len(sources)} files")
    status = run(build_command, os.path.join(out_dir, "build.log"), lambda line: line.startswith("%Error"))
    if status != 0:
        log(f"build failed, see {out_dir}/build.log")
        return 1
    log(f"built in {time.time() - started:.0f} s")

    # Shift and read the verdicts
    binary = os.path.join(out_dir, "obj", "scan_shift")
    results = {}
    status = run([binary, "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
                 os.path.join(out_dir, "run.log"), lambda line: not line.startswith("scan_shift: result"))
    with open(os.path.join(out_dir, "run.log")) as run_log:
        for line in run_log:
            match = re.match(r"scan_shift: result chain (\d+) length (\d+) flop_checks (\d+) "
                             r"out_checks (\d+) mismatches (\d+) unknowns (\d+)", line)
            if match:
                results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            match = re.match(r"scan_shift: chain (\d+) flop (\d+) ", line)
            if match:
                chain = next(c for c in chains if c["index"] == int(match.group(1)))
                log(f"  chain {match.group(1)} flop {match.group(2)} is {'.'.join(chain['flops'][int(match.group(2))][0])}")

    failed = 0
    print(f"{'chain':>6} {'length':>7} {'flop checks':>12} {'port checks':>12} {'mismatches':>11} {'unknowns':>9}  verdict")
    for chain in chains:
        k = chain["index"]
        if k not in results:
            verdict = "FAIL (no result)"
            row = [len(chain["flops"]), 0, 0, 0, 0]
        else:
            row = results[k]
            good = row[3] == 0 and row[4] == 0 and row[2] > 0 and row[1] > 0
            verdict = "pass" if good else "FAIL"
        failed += not verdict.startswith("pass")
        print(f"{k:>6} {row[0]:>7} {row[1]:>12} {row[2]:>12} {row[3]:>11} {row[4]:>9}  {verdict}")
    if status != 0:
        log(f"the simulation exited with {status}")
        failed = max(failed, 1)
    log(f"{level}: {len(chains) - failed} of {len(chains)} chains pass in {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
