"""Scan shift simulation of a gate-level dce through all sixteen chains at once."""

import argparse
import os
import random
import re
import sys
import traceback

from netlist_tools import (CellLibrary, Netlist, NetlistError, ToolError, chain_name, missing_cells,
                           run_logged, write_simulation_top)

CHAINS = 16
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def read_chains(path):
    chains = [[] for _ in range(CHAINS)]
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read the chain file ({error})")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*(\d+)\s+(\S+)\s*", line)
        if not match or int(match.group(1)) >= CHAINS:
            fail(f"{path}:{number}: cannot read {line!r}")
        chains[int(match.group(1))].append(chain_name(match.group(2)))
    empty = [str(index) for index, chain in enumerate(chains) if not chain]
    if empty:
        fail(f"chains {', '.join(empty)} are empty in {path}")
    return chains


def simulate(arguments, sources, cycles, pattern_file, trace_file):
    work = arguments.work
    plusargs = [f"+cycles={cycles}", f"+pattern={pattern_file}", f"+trace={trace_file}",
                f"+scan_en_lead_ps={round(arguments.scan_en_lead * 1000)}",
                f"+scan_en_lag_ps={round(arguments.scan_en_lag * 1000)}"]
    if arguments.simulator == "icarus":
        image = os.path.join(work, "scan_shift.vvp")
        compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image] + sources
        run_command = ["vvp", "-n", image] + plusargs
    else:
        objects = os.path.join(work, "obj")
        compile_command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads),
                           "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                           "--top-module", "scan_shift_tb", "--Mdir", objects] + sources
        run_command = [os.path.join(objects, "Vscan_shift_tb")] + plusargs
    try:
        compile_time = run_logged(compile_command, os.path.join(work, "compile.log"), arguments.timeout)
        run_time = run_logged(run_command, os.path.join(work, "run.log"), arguments.timeout)
    except ToolError as error:
        fail(str(error))
    print(f"{arguments.simulator}: compiled in {compile_time:.0f} s, {cycles} shift cycles in {run_time:.0f} s")


def read_protocol(log):
    """The bench's lines on every scan_en change, and how many changes broke the protocol."""
    with open(log) as stream:
        lines = stream.read().splitlines()
    changes = [line for line in lines if line.startswith("scan_en change ")]
    summary = [re.fullmatch(r"scan_en protocol: (\d+) changes, (\d+) broken", line) for line in lines]
    summary = [match for match in summary if match]
    if len(summary) != 1:
        fail(f"the bench did not report the scan_en protocol (see {log})")
    total, broken = int(summary[0].group(1)), int(summary[0].group(2))
    if total == 0 or total != len(changes) or broken != sum(1 for line in changes if line.endswith(", BROKEN")):
        fail(f"the bench's scan_en report does not add up (see {log})")
    return changes, broken


def find_source(seen, streams, cycles):
    """The input, delay and polarity that an output repeats, over every delay that leaves 64 bits."""
    for delay in range(1, cycles - 64):
        for source, (applied, inverted) in enumerate(streams):
            right, wrong = (inverted, applied) if delay % 2 else (applied, inverted)
            if seen[delay:] == right[:cycles - delay]:
                return source, delay, True
            if seen[delay:] == wrong[:cycles - delay]:
                return source, delay, False
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of every cell")
    parser.add_argument("--work", required=True, help="folder for the bench and its logs")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--scan-en-lead", type=float, default=10.0,
                        help="ns from a scan_en change to the next rising edge of core_clk")
    parser.add_argument("--scan-en-lag", type=float, default=5.0,
                        help="ns from the capture edge to the rise of scan_en after it")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    # Chains against the netlist
    chains = read_chains(arguments.chains)
    try:
        netlist = Netlist(arguments.netlist)
        library = CellLibrary(arguments.models)
    except (OSError, NetlistError) as error:
        fail(f"cannot read the inputs ({error})")
    missing = missing_cells(netlist, library)
    if missing:
        fail(f"no model of {', '.join(missing)}")
    scan_flops = {name for name, (cell, pins) in netlist.instances.items() if "SI" in library.inputs.get(cell, ())}
    listed = [name for chain in chains for name in chain]
    problems = []
    unknown = [name for name in listed if name not in scan_flops]
    if unknown:
        problems.append(f"{len(unknown)} listed flops are not scan flops of the netlist (first {unknown[0]})")
    if len(set(listed)) != len(listed):
        problems.append(f"{len(listed) - len(set(listed))} flops are listed twice")
    unlisted = sorted(scan_flops - set(listed))
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops are in no chain (first {unlisted[0]})")
    for port in ("scan_in", "scan_out"):
        if len([bit for bit in netlist.port_bits() if bit.startswith(port + "[")]) != CHAINS:
            problems.append(f"the netlist has no {CHAINS}-bit {port}")
    lengths = [len(chain) for chain in chains]
    print(f"{len(listed)} flops in {CHAINS} chains of {min(lengths)} to {max(lengths)}")
    for problem in problems:
        print(problem)
    if problems:
        fail(f"{arguments.chains} and {arguments.netlist} disagree")

    # Pattern
    # The pattern runs twice the longest chain plus 64 cycles, so every chain
    # compares more bits than it holds.
    cycles = 2 * max(lengths) + 64
    generator = random.Random(arguments.seed)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    pattern_file = os.path.join(arguments.work, "pattern.hex")
    with open(pattern_file, "w") as stream:
        stream.write("".join(f"{word:04x}\n" for word in pattern))

    top = os.path.join(arguments.work, "netlist_top.v")
    try:
        write_simulation_top(netlist, library, top, "dce_netlist_top")
    except NetlistError as error:
        fail(f"cannot wrap the netlist ({error})")
    trace_file = os.path.join(arguments.work, "trace.txt")
    if os.path.exists(trace_file):
        os.remove(trace_file)
    simulate(arguments, [BENCH, top, arguments.netlist] + arguments.models, cycles, pattern_file, trace_file)

    # Scan enable protocol
    changes, broken = read_protocol(os.path.join(arguments.work, "run.log"))
    for line in changes:
        print(line)

    # Compare
    with open(trace_file) as stream:
        samples = stream.read().split()
    if len(samples) != cycles or any(len(sample) != CHAINS for sample in samples):
        fail(f"the trace holds {len(samples)} samples, expected {cycles} of {CHAINS} bits")
    failures = 0
    streams = []
    for chain in range(CHAINS):
        applied = "".join(str((word >> chain) & 1) for word in pattern)
        streams.append((applied, applied.translate(str.maketrans("01", "10"))))
    for chain in range(CHAINS):
        seen = "".join(sample[CHAINS - 1 - chain] for sample in samples)
        expected = lengths[chain]
        parity = expected % 2
        wanted = streams[chain][parity][:cycles - expected]
        unknown = sum(1 for bit in seen[expected:] if bit not in "01")
        wrong = sum(1 for bit, want in zip(seen[expected:], wanted) if bit != want)
        observed = find_source(seen, [streams[chain]], cycles)
        if wrong == 0 and observed == (0, expected, True):
            verdict = "ok"
            shown = str(expected)
        else:
            failures += 1
            verdict = f"FAIL, {wrong} wrong bits of {cycles - expected}, {unknown} unknown"
            found = find_source(seen, streams, cycles)
            if found is None:
                shown = "none"
            else:
                source, delay, polarity = found
                shown = str(delay)
                if source != chain:
                    verdict += f", output repeats scan_in[{source}] after {delay} cycles"
                if not polarity:
                    verdict += ", with the wrong polarity"
        print(f"chain {chain:2d}  listed {expected:5d}  seen {shown:>5s}  "
              f"{'inverting' if parity else 'not inverting':13s}  {verdict}")

    problems = []
    if failures:
        problems.append(f"{failures} of {CHAINS} chains differ from {arguments.chains}")
    if broken:
        problems.append(f"scan_en protocol broken at {broken} of {len(changes)} changes")
    if problems:
        fail(", and ".join(problems))
    print(f"PASS scan_shift: {CHAINS} chains, {len(listed)} flops, {cycles} cycles, seed {arguments.seed}, "
          f"scan_en protocol kept at {len(changes)} changes")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        traceback.print_exc()
        fail(f"the script stopped ({error})")
