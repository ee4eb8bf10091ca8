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
MISMATCHES_SHOWN = 10
FLIP = str.maketrans("01", "10")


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


# Take each chain in the file's line order and report any position that disagrees with it
def read_chains(path):
    chains = {}
    problems = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise SystemExit(f"scan_shift_sim: cannot read line {number} of {path}: {line.strip()!r}")
            chain, position, name = int(fields[0]), int(fields[1]), fields[2]
            flops = chains.setdefault(chain, [])
            if position != len(flops):
                problems.append(f"line {number} puts {name} at position {position} of chain {chain}, "
                                f"but it is entry {len(flops)}")
            flops.append(name)
    return chains, problems


# Map the scan flops of the netlist, by the name the chain file uses, to their Verilog names
def scan_flops(netlist):
    flops = {}
    with open(netlist) as file:
        for line in file:
            match = re.match(r"\s*SDFH\w+\s+(\\\S+|\w+)\s*\(", line)
            if match:
                name = match.group(1)
                flops[name.lstrip("\\").replace("[", "\\[").replace("]", "\\]")] = name
    return flops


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
# on one waveform. Each cycle sets scan_in, clocks once and logs scan_out and the QN of
# every chain flop, in chain order. A flop missing from the netlist reads z.
def write_bench(ports, cycles, pattern_file, output_file, chain_references, state_file, path):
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
    states = ""
    for chain, references in enumerate(chain_references):
        states += f"    wire [0:{len(references) - 1}] chain_{chain} = {{\n        "
        states += ",\n        ".join(references) + "\n    };\n"
    state_names = ", ".join(f"chain_{chain}" for chain in range(len(chain_references)))
    state_format = " ".join("%b" for _ in chain_references)
    with open(path, "w") as file:
        file.write(f"""`timescale 1ns/10ps
module ktf_shift_bench;
    reg clock = 1'b0;
    reg [8:0] scan_in = 9'd0;
    reg [8:0] pattern [0:{cycles - 1}];
    integer cycle;
    integer log;
    integer state;
{outputs}
    ktf dut (
        {(','+chr(10)+'        ').join(connections)}
    );

{states}
    initial begin
        $readmemb("{pattern_file}", pattern);
        log = $fopen("{output_file}", "w");
        state = $fopen("{state_file}", "w");
        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
            scan_in = pattern[cycle];
            #5 clock = 1'b1;
            #5 clock = 1'b0;
            $fwrite(log, "%b\\n", scan_out);
            $fwrite(state, "{state_format}\\n", {state_names});
        end
        $fclose(log);
        $fclose(state);
        $finish;
    end
endmodule
""")


# Compare each scan_out with its scan_in one chain length earlier, inverted once a flop
def check_scan_out(output_file, pattern, lengths, cycles):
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
    return failures


# Flops start unknown, so the flop at position p reads x until cycle p and from then on
# the bit scan_in carried p cycles earlier, inverted at even positions because every SDFH
# inverts. The cycle a flop turns known gives its place, and the random heads tell the
# chains apart.
def expected_trace(stream, position, cycles):
    bits = stream if position % 2 else stream.translate(FLIP)
    return "x" * position + bits[:cycles - position]


def read_states(state_file, lengths, cycles):
    rows = []
    with open(state_file) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 9 or any(len(fields[chain]) != lengths[chain] for chain in range(9)) \
                    or set("".join(fields)) - set("01xz"):
                raise SystemExit(f"scan_shift_sim: cannot read cycle {number - 1} of {state_file}")
            rows.append(fields)
    if len(rows) != cycles:
        raise SystemExit(f"scan_shift_sim: {len(rows)} flop states logged of {cycles} cycles")
    return rows


def check_order(state_file, pattern, chains, cycles, report_file):
    lengths = {chain: len(flops) for chain, flops in chains.items()}
    rows = read_states(state_file, lengths, cycles)
    streams = {chain: "".join(str(bits[chain]) for bits in pattern) for chain in range(9)}
    failures = 0
    with open(report_file, "w") as report:
        for chain in range(9):
            length = lengths[chain]

            # Build each cycle's row from the stream, read backwards with every other bit inverted
            alternating = "".join(str(int(bit) ^ (cycle & 1)) for cycle, bit in enumerate(streams[chain]))[::-1]
            first_wrong = {}
            for cycle, row in enumerate(rows):
                known = min(cycle + 1, length)
                head = alternating[cycles - 1 - cycle:cycles - 1 - cycle + known]
                expected = (head if cycle % 2 else head.translate(FLIP)) + "x" * (length - known)
                if row[chain] == expected:
                    continue
                for position, (read, wanted) in enumerate(zip(row[chain], expected)):
                    if read != wanted and position not in first_wrong:
                        first_wrong[position] = (cycle, read, wanted)

            if not first_wrong:
                log(f"PASS chain {chain} order: {length} flops, each in its listed place over {cycles} cycles")
                continue
            failures += 1
            log(f"FAIL chain {chain} order: {len(first_wrong)} of {length} flops not where the chain file puts them")
            for count, position in enumerate(sorted(first_wrong)):
                cycle, read, wanted = first_wrong[position]
                found = place_found(rows, chains, streams, chain, position, cycles)
                line = (f"chain {chain} position {position} {chains[chain][position]}: "
                        f"reads {read} in cycle {cycle}, expected {wanted}{found}")
                report.write(line + "\n")
                if count < MISMATCHES_SHOWN:
                    log(f"  {line}")
            if len(first_wrong) > MISMATCHES_SHOWN:
                log(f"  {len(first_wrong) - MISMATCHES_SHOWN} more in {report_file}")
    return failures


# Name the listed place whose trace the flop shows, if any
def place_found(rows, chains, streams, chain, position, cycles):
    trace = "".join(row[chain][position] for row in rows)
    known = len(trace) - len(trace.lstrip("x"))
    for other in range(9):
        if known < len(chains[other]) and trace == expected_trace(streams[other], known, cycles):
            return f", holds the bits of chain {other} position {known}, where {chains[other][known]} is listed"
    return ", matches no place"


# Check the chain file against the scan flops of the netlist
def check_membership(chains, flops):
    problems = []
    listed = {}
    for chain in range(9):
        for position, name in enumerate(chains[chain]):
            if name in listed:
                problems.append(f"{name} is listed twice, at chain {listed[name][0]} position {listed[name][1]} "
                                f"and chain {chain} position {position}")
            listed.setdefault(name, (chain, position))
            if name not in flops:
                problems.append(f"chain {chain} position {position} {name} is no scan flop of the netlist")
    for name in sorted(set(flops) - set(listed)):
        problems.append(f"scan flop {name} of the netlist is on no chain")
    return problems


def flop_reference(name):
    return f"dut.{name} .QN" if name.startswith("\\") else f"dut.{name}.QN"


def main():
    arguments = parse_arguments()
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SystemExit("scan_shift_sim: FLOW_HOME must name the flow directory of OpenROAD-flow-scripts")
    platform = os.path.join(flow_home, "platforms", "asap7")
    os.makedirs(arguments.work, exist_ok=True)
    start = time.time()

    chains, problems = read_chains(arguments.chains)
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

    # Match the chain file with the netlist
    flops = scan_flops(netlist)
    problems += check_membership(chains, flops)
    for problem in problems[:MISMATCHES_SHOWN]:
        log(f"FAIL chain file: {problem}")
    if len(problems) > MISMATCHES_SHOWN:
        log(f"FAIL chain file: {len(problems) - MISMATCHES_SHOWN} more problems")
    if not problems:
        log(f"PASS chain file: {sum(lengths.values())} entries, each a scan flop of the netlist, "
            f"and all {len(flops)} scan flops listed once")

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
    state_file = os.path.join(arguments.work, "flop_states.txt")
    references = [[flop_reference(flops[name]) if name in flops else "1'bz" for name in chains[chain]]
                  for chain in range(9)]
    bench = os.path.join(arguments.work, "bench.v")
    write_bench(top_ports(netlist), cycles, pattern_file, output_file, references, state_file, bench)

    log(f"compiling with Icarus")
    binary = os.path.join(arguments.work, "shift.vvp")
    subprocess.run(["iverilog", "-o", binary, "-s", "ktf_shift_bench", bench, netlist, cells, macros], check=True)
    log(f"shifting {cycles} cycles")
    for stale in (output_file, state_file):
        if os.path.exists(stale):
            os.remove(stale)
    subprocess.run(["vvp", "-n", binary], check=True, stdout=subprocess.DEVNULL)

    log("checking scan_out")
    shift_failures = check_scan_out(output_file, pattern, lengths, cycles)
    log("checking the place of every chain flop")
    report_file = os.path.join(arguments.work, "order_mismatches.txt")
    order_failures = check_order(state_file, pattern, chains, cycles, report_file)

    log(f"scan_out: {9 - shift_failures} chains passed, {shift_failures} failed; "
        f"order: {9 - order_failures} chains passed, {order_failures} failed; "
        f"chain file problems: {len(problems)}; in {time.time() - start:.0f} s")
    return 1 if shift_failures or order_failures or problems else 0


if __name__ == "__main__":
    sys.exit(main())
