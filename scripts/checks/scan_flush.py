#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "tests/checks/scan_flush/tb_scan_flush.sv")


def fail(message):
    print(f"scan_flush: FAIL {message}")
    sys.exit(1)


def base(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


# follow a scan net through buffers and inverters to the next scan input, latch or port
def next_stages(flat, net, parity):
    found = []
    pending = [(net, parity)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in flat.ports.get(net, []):
            if port.startswith("scan_out"):
                found.append(("port", port, net, parity))
        for instance, pin in flat.sinks.get(net, []):
            cell, pins = flat.cells[instance]
            kind = base(cell)
            if kind.startswith("SDF") and pin == "SI":
                found.append(("flop", instance, net, parity))
            elif kind.startswith("DLL") and pin == "D":
                found.append(("latch", instance, net, parity))
            elif re.match(r"(BUF|HB)", kind) and pin == "A":
                pending.append((flat.find(pins["Y"]), parity))
            elif re.match(r"(INV|CKINVDC)", kind) and pin == "A":
                pending.append((flat.find(pins["Y"]), parity ^ 1))
    return found


def trace(flat, index):
    start = f"scan_in[{index}]"
    net = flat.find(start)
    parity = 0
    flops = 0
    latches = 0
    visited = set()
    while True:
        stages = next_stages(flat, net, parity)
        if not stages:
            driver = flat.drivers.get(net, ("port", start))
            return None, f"chain {index} ends after {flops} flops at {driver[0]}/{driver[1]}, which reaches no scan input"
        if len(stages) > 1:
            names = ", ".join(stage[1] for stage in stages[:4])
            return None, f"chain {index} forks after {flops} flops into {names}"
        kind, name, _, parity = stages[0]
        if kind == "port":
            if name != f"scan_out[{index}]":
                return None, f"chain {index} ends at {name}"
            return (flops, parity, latches), None
        if name in visited:
            return None, f"chain {index} loops at {name}"
        visited.add(name)
        cell, pins = flat.cells[name]
        if kind == "flop":
            flops += 1
            output = "QN" if "QN" in pins else "Q"
            parity ^= output == "QN"
        else:
            latches += 1
            output = "Q"
        net = flat.find(pins[output])


# The kit's sequential models are tables that Verilator cannot run, so those cells are written here from
# their Liberty functions. Its models carry RVT names only, so LVT and SLVT twins are written beside them.
SEQUENTIAL = {
    "SDFH": "always @(posedge CLK) QN <= ~(SE ? SI : D);",
    "SDFL": "always @(negedge CLK) QN <= ~(SE ? SI : D);",
    "DFFHQN": "always @(posedge CLK) QN <= ~D;",
    "DFFLQN": "always @(negedge CLK) QN <= ~D;",
    "DFFHQ": "always @(posedge CLK) Q <= D;",
    "DFFLQ": "always @(negedge CLK) Q <= D;",
    "DFFASRHQN": "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                 "    if (!RESETN) QN <= 1'b1;\n    else if (!SETN) QN <= 1'b0;\n    else QN <= ~D;",
    "DLL": "always_latch if (!CLK) Q = D;",
    "DHL": "always_latch if (CLK) Q = D;",
    "ICG": "logic enable;\n  always_latch if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;",
}


def cell_models(out):
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    combinational = [os.path.join(kit, f"asap7sc7p5t_{kind}_RVT_TT_201020.v") for kind in ("AO", "OA", "SIMPLE", "INVBUF")]
    combinational.append(os.path.join(kit, "empty.v"))
    sequential = glob.glob(os.path.join(kit, "asap7sc7p5t_SEQ_RVT_*.v"))
    if len(sequential) != 1 or not all(os.path.isfile(path) for path in combinational):
        fail(f"not run: cell models missing in {kit}")
    written = []
    for flavor in ("L", "SL"):
        path = os.path.join(out, f"cells_{flavor}.v")
        with open(path, "w") as stream:
            for model in combinational:
                text = open(model).read()
                text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
                text = re.sub(r"^(module\s+\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavor}", text, flags=re.M)
                stream.write(text)
        written.append(path)
    path = os.path.join(out, "cells_sequential.v")
    headers = re.findall(r"^module\s+((\w+?)x\w+_ASAP7_75t)_R\s*\(([^)]*)\);", open(sequential[0]).read(), re.M)
    with open(path, "w") as stream:
        for name, family, ports in headers:
            if family not in SEQUENTIAL:
                fail(f"not run: no model for sequential cell {name}")
            pins = [pin.strip() for pin in ports.split(",")]
            outputs = [pin for pin in pins if pin in ("Q", "QN", "GCLK")]
            for flavor in ("R", "L", "SL"):
                declarations = "".join(f"  output logic {pin};\n" if pin in outputs else f"  input logic {pin};\n"
                                       for pin in pins)
                stream.write(f"module {name}_{flavor} ({', '.join(pins)});\n{declarations}  "
                             f"{SEQUENTIAL[family]}\nendmodule\n\n")
    written.append(path)
    return combinational, written


def wrapper(flat, top, chains, clocks, highs):
    lines = [
        "module scan_dut (",
        "  input  logic clk,",
        f"  input  logic [{chains - 1}:0] scan_in,",
        f"  output logic [{chains - 1}:0] scan_out",
        ");",
        f"  {top.name} u_dut (",
    ]
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        if port in ("scan_in", "scan_out"):
            connections.append(f"    .{port} ({port}[{chains - 1}:0])")
        elif direction == "output":
            connections.append(f"    .{port} ()")
        elif port in clocks:
            connections.append(f"    .{port} (clk)")
        elif any(fnmatch.fnmatch(port, pattern) for pattern in highs):
            connections.append(f"    .{port} ('1)")
        else:
            connections.append(f"    .{port} ('0)")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--clock", action="append", default=["scan_clk"])
    parser.add_argument("--high", action="append", default=["scan_mode", "scan_en", "rst_*", "presetn"])
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    for path in arguments.netlist:
        if not os.path.isfile(path):
            fail(f"not run: missing {path}")
    os.makedirs(arguments.out, exist_ok=True)
    models, written = cell_models(arguments.out)
    for path in arguments.model:
        if not os.path.isfile(path):
            fail(f"not run: missing model {path}")
    models += [os.path.abspath(path) for path in arguments.model]
    try:
        modules = netlist.read_modules(arguments.netlist)
        flat = netlist.Flat(modules, arguments.top, netlist.cell_outputs(models + written))
    except (ValueError, KeyError) as error:
        fail(f"not run: {error}")
    top = modules[arguments.top]
    if "scan_in" not in top.widths:
        fail(f"not run: {arguments.top} has no scan_in bus")
    chains = len(top.bits("scan_in"))
    scan_flops = sum(1 for cell, _ in flat.cells.values() if base(cell).startswith("SDF"))
    print(f"scan_flush: {arguments.top} from {' '.join(arguments.netlist)}, {len(flat.cells)} cells, "
          f"{scan_flops} scan flops, {chains} chains")

    found = []
    problems = []
    for index in range(chains):
        chain, problem = trace(flat, index)
        if problem:
            problems.append(problem)
            continue
        found.append((index, *chain))
        print(f"scan_flush: chain {index} traced, {chain[0]} flops, {chain[2]} lockup latches, "
              f"{'inverting' if chain[1] else 'non-inverting'}")
    for problem in problems:
        print(f"scan_flush: {problem}")
    chained = sum(chain[1] for chain in found)
    if chained != scan_flops and not problems:
        problems.append(f"{scan_flops - chained} scan flops are on no chain")
        print(f"scan_flush: {problems[-1]}")
    if problems:
        fail(f"{len(problems)} of {chains} chains broken; not simulated")

    with open(os.path.join(arguments.out, "chains.txt"), "w") as stream:
        for index, length, parity, _ in found:
            stream.write(f"{index} {length} {parity}\n")
    with open(os.path.join(arguments.out, "scan_dut.sv"), "w") as stream:
        stream.write(wrapper(flat, top, chains, arguments.clock, arguments.high))

    build = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-SPECIFYIGN", "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
             "--top-module", "tb_scan_flush", f"-GCHAINS={chains}", "-Mdir", os.path.join(arguments.out, "obj"),
             "-o", "tb", *models, *written, *[os.path.abspath(path) for path in arguments.netlist],
             os.path.join(arguments.out, "scan_dut.sv"), BENCH]
    with open(os.path.join(arguments.out, "build.log"), "w") as log:
        try:
            result = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            fail(f"not run: build took over {arguments.timeout} s")
    if result.returncode:
        fail(f"not run: build failed, see {arguments.out}/build.log")
    try:
        result = subprocess.run([os.path.join(arguments.out, "obj", "tb"), "+verilator+rand+reset+2",
                                 f"+chains={os.path.join(arguments.out, 'chains.txt')}"],
                                capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation took over {arguments.timeout} s")
    print(result.stdout, end="")
    if result.returncode or "scan_flush: PASS" not in result.stdout:
        print(result.stderr, end="")
        fail("simulation")


if __name__ == "__main__":
    main()
