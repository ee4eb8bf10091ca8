#!/usr/bin/env python3
# Scan shift simulation of ktf

import argparse
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
EXTRA_CYCLES = 96
RANDOM_HEAD = 64
FLOP_DELAY = "0.05"


def log(message):
    print(f"scan_shift_sim: {message}", flush=True)


def parse_arguments():
    results = os.path.join(ROOT, "build", "flow", "work", "results", "asap7", "ktf", "base")
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a ktf database")
    parser.add_argument("--odb", default=os.path.join(results, "3_place.odb"))
    parser.add_argument("--chains", help="chain order, by default scan_chains.txt beside the database")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan_shift_sim"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.chains is None:
        arguments.chains = os.path.join(os.path.dirname(arguments.odb), "scan_chains.txt")
    return arguments


def read_chains(path):
    chains = {}
    with open(path) as file:
        for line in file:
            chain, position, name = line.split()
            chains.setdefault(int(chain), []).append(name)
    return chains


def write_netlist(odb, netlist):
    script = netlist + ".tcl"
    with open(script, "w") as file:
        file.write(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    subprocess.run(["openroad", "-no_splash", "-exit", script], check=True, stdout=subprocess.DEVNULL)


def used_masters(netlist):
    masters = set()
    with open(netlist) as file:
        for line in file:
            match = re.match(r"\s*([A-Za-z]\w*_ASAP7_75t_\w+|fakeram\w+)\s+\S", line)
            if match:
                masters.add(match.group(1))
    return masters


# Copy the kit's models of the masters in use, renamed from the RVT names to the flavours
# in the netlist, without their timing sections, which would slow Icarus down many times.
# Their delayed_* nets are left for the timing checks to drive, so each is tied to its pin
# here. Flop and latch outputs get a small delay, so that a flop behind a clock gate still
# samples its neighbour's old value.
def tie_delayed(declaration, pins):
    return re.sub(r"delayed_(\w+)", lambda m: f"{m.group(0)} = {m.group(1)}" if m.group(1) in pins else m.group(0), declaration)


def write_cell_models(masters, models_dir, path):
    modules = {}
    primitives = {}
    for name in sorted(os.listdir(models_dir)):
        if not name.startswith("asap7sc7p5t_") and name != "empty.v":
            continue
        with open(os.path.join(models_dir, name)) as file:
            text = file.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))

    written = []
    with open(path, "w") as file:
        file.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            file.write(text + "\n\n")
        for master in sorted(masters):
            match = re.match(r"(\w+)_ASAP7_75t_(\w+)$", master)
            if not match:
                continue
            base, flavour = match.groups()
            if base not in modules:
                raise SystemExit(f"scan_shift_sim: no model for {master}")
            text = modules[base].replace(f"{base}_ASAP7_75t_R", master, 1)
            header = re.match(r"module\s+\w+\s*\((.*?)\)", text)
            pins = header.group(1).replace(" ", "").split(",") if header else []
            text = re.sub(r"^\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;",
                          lambda m: tie_delayed(m.group(0), pins), text, flags=re.M)
            text = re.sub(r"^(\s*)buf\s*\((QN?),", rf"\1buf #{FLOP_DELAY} (\2,", text, flags=re.M)
            text = re.sub(r"^\s*// Timing\n.*?(?=^endmodule)", "", text, flags=re.S | re.M)
            file.write(text + "\n\n")
            written.append(master)
    return written


# Stand in for the SRAMs with their ports alone, outputs low, as shifting never reads them
def write_macro_stubs(masters, lef_dir, path):
    with open(path, "w") as file:
        for master in sorted(m for m in masters if m.startswith("fakeram")):
            with open(os.path.join(lef_dir, master + ".lef")) as lef:
                text = lef.read()
            pins = {}
            for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", text, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", body).group(1).lower()
                use = re.search(r"USE\s+(\w+)", body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                bus = re.match(r"(\w+)\[(\d+)\]$", name)
                base, bit = (bus.group(1), int(bus.group(2))) if bus else (name, None)
                width, _ = pins.get(base, (0, direction))
                pins[base] = (max(width, bit + 1) if bit is not None else 0, direction)
            file.write(f"module {master} ({', '.join(pins)});\n")
            for base, (width, direction) in pins.items():
                span = f" [{width - 1}:0]" if width else ""
                file.write(f"    {direction}{span} {base};\n")
                if direction == "output":
                    file.write(f"    assign {base} = {max(width, 1)}'d0;\n")
            file.write("endmodule\n\n")


def top_ports(netlist):
    ports = []
    with open(netlist) as file:
        text = file.read()
    header = text[text.index("module ktf"):]
    header = header[:header.index("endmodule")]
    for direction, span, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", header, re.M):
        width = 1
        if span:
            high, low = map(int, span[1:-1].split(":"))
            width = abs(high - low) + 1
        for name in names.split(","):
            ports.append((direction, name.strip(), width))
    return ports


# Hold scan_en and test_mode high, resets released, other inputs low, and both clocks
# on one waveform. Each cycle sets scan_in, clocks once and logs scan_out.
def write_bench(ports, cycles, pattern_file, output_file, path):
    connections = []
    for direction, name, width in ports:
        if direction == "output":
            connections.append(f".{name}({name})")
        elif name in ("clk", "axi_clk"):
            connections.append(f".{name}(clock)")
        elif name == "scan_in":
            connections.append(f".{name}(scan_in)")
        elif name in ("scan_en", "test_mode", "rst_n", "axi_rst_n"):
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}({width}'d0)")
    outputs = "".join(f"    wire [{width - 1}:0] {name};\n" for direction, name, width in ports if direction == "output")
    with open(path, "w") as file:
        file.write(f"""`timescale 1ns/10ps
module ktf_shift_bench;
    reg clock = 1'b0;
    reg [8:0] scan_in = 9'd0;
    reg [8:0] pattern [0:{cycles - 1}];
    integer cycle;
    integer log;
{outputs}
    ktf dut (
        {(','+chr(10)+'        ').join(connections)}
    );

    initial begin
        $readmemb("{pattern_file}", pattern);
        log = $fopen("{output_file}", "w");
        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
            scan_in = pattern[cycle];
            #5 clock = 1'b1;
            #5 clock = 1'b0;
            $fwrite(log, "%b\\n", scan_out);
        end
        $fclose(log);
        $finish;
    end
endmodule
""")


def main():
    arguments = parse_arguments()
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SystemExit("scan_shift_sim: FLOW_HOME must name the flow directory of OpenROAD-flow-scripts")
    platform = os.path.join(flow_home, "platforms", "asap7")
    os.makedirs(arguments.work, exist_ok=True)
    start = time.time()

    chains = read_chains(arguments.chains)
    if sorted(chains) != list(range(9)):
        raise SystemExit(f"scan_shift_sim: expected chains 0 to 8 in {arguments.chains}, found {sorted(chains)}")
    lengths = {chain: len(flops) for chain, flops in chains.items()}
    log(f"chains of {', '.join(str(lengths[c]) for c in range(9))} flops from {arguments.chains}")

    netlist = os.path.join(arguments.work, "ktf.v")
    log(f"writing the netlist of {arguments.odb}")
    write_netlist(arguments.odb, netlist)
    masters = used_masters(netlist)
    cells = os.path.join(arguments.work, "cells.v")
    written = write_cell_models(masters, os.path.join(platform, "verilog", "stdcell"), cells)
    macros = os.path.join(arguments.work, "macros.v")
    write_macro_stubs(masters, os.path.join(platform, "lef"), macros)
    log(f"{len(written)} cell models and {len([m for m in masters if m.startswith('fakeram')])} SRAM stubs under {arguments.work}")

    # Lead each chain's pattern with random bits and follow with zeros. Each flop then
    # toggles only while the random head passes, which keeps the logic behind it quiet.
    cycles = max(lengths.values()) + EXTRA_CYCLES
    generator = random.Random(arguments.seed)
    pattern = [[generator.randint(0, 1) if cycle < RANDOM_HEAD else 0 for _ in range(9)] for cycle in range(cycles)]
    pattern_file = os.path.join(arguments.work, "pattern.txt")
    with open(pattern_file, "w") as file:
        for bits in pattern:
            file.write("".join(str(bits[chain]) for chain in reversed(range(9))) + "\n")

    output_file = os.path.join(arguments.work, "scan_out.txt")
    bench = os.path.join(arguments.work, "bench.v")
    write_bench(top_ports(netlist), cycles, pattern_file, output_file, bench)

    log(f"compiling with Icarus")
    binary = os.path.join(arguments.work, "shift.vvp")
    subprocess.run(["iverilog", "-o", binary, "-s", "ktf_shift_bench", bench, netlist, cells, macros], check=True)
    log(f"shifting {cycles} cycles")
    if os.path.exists(output_file):
        os.remove(output_file)
    subprocess.run(["vvp", "-n", binary], check=True, stdout=subprocess.DEVNULL)

    # Compare each scan_out with its scan_in one chain length earlier, inverted once a flop
    with open(output_file) as file:
        observed = [line.strip() for line in file]
    if len(observed) != cycles:
        raise SystemExit(f"scan_shift_sim: {len(observed)} cycles logged of {cycles}")
    failures = 0
    for chain in range(9):
        length = lengths[chain]
        inversion = length % 2
        wrong = 0
        first_wrong = None
        for cycle in range(length - 1, cycles):
            bit = observed[cycle][8 - chain]
            expected = str(pattern[cycle - length + 1][chain] ^ inversion)
            if bit != expected:
                wrong += 1
                if first_wrong is None:
                    first_wrong = cycle
        checked = cycles - length + 1
        if wrong:
            failures += 1
            log(f"FAIL chain {chain}: {wrong} of {checked} bits wrong after {length} flops, first in cycle {first_wrong}")
        else:
            log(f"PASS chain {chain}: {checked} bits out of scan_out[{chain}] after {length} flops, "
                f"{'inverted' if inversion else 'true'}")

    log(f"{9 - failures} passed, {failures} failed in {time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
