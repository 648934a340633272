#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import random
import subprocess
from pathlib import Path

import common
from common import Missing, progress

NAME = "scan_shift"
FLOPS = ("SDFH", "SDFL")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
CLOCKS = ("sclk", "refclk")
SHIFT_PERIOD_NS = 10


class Broken(Exception):
    pass


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0


def drivers(module, directions, submodules):
    """Map each net of module to the (instance, pin) that drives it."""
    driven = {}
    for instance in module.instances:
        if instance.cell in submodules:
            block = submodules[instance.cell]
            for pin, bits in instance.pins.items():
                if block.ports.get(pin) == "output":
                    for net, port_bit in zip(bits, block.port_bits(pin)):
                        driven[net] = (instance, port_bit)
            continue
        pins = directions.get(instance.cell)
        if pins is None:
            raise Missing(f"no LEF gives the pins of {instance.cell} ({instance.name})")
        for pin, bits in instance.pins.items():
            if pins.get(pin) == "output":
                for net in bits:
                    driven[net] = (instance, pin)
    for target, source in module.assigns:
        driven[target] = (None, source)
    return driven


def port_net(instance, block, port_bit):
    """The net on one bit of a hierarchical instance's bus pin."""
    pin = port_bit.split("[")[0]
    return instance.pins[pin][block.port_bits(pin).index(port_bit)]


def trace(module, directions, submodules, sub_chains, count):
    """Follow each chain back from scan_out[k] to scan_in[k]."""
    driven = drivers(module, directions, submodules)
    chains = []
    for index in range(count):
        chain = Chain(index)
        net = f"scan_out[{index}]" if "scan_out" in module.widths else "scan_out"
        start = f"scan_in[{index}]" if "scan_in" in module.widths else "scan_in"
        seen = set()
        while net != start:
            if net in seen:
                raise Broken(f"chain {index} loops at net {net}")
            seen.add(net)
            if net not in driven:
                raise Broken(f"chain {index}: net {net} has no driver")
            instance, pin = driven[net]
            if instance is None:
                net = pin
            elif instance.cell in submodules:
                block_chain = sub_chains[instance.cell][int(pin.split("[")[1].rstrip("]"))]
                chain.flops += [f"{instance.name}/{flop}" for flop in block_chain.flops]
                chain.inversions += block_chain.inversions
                net = port_net(instance, submodules[instance.cell], pin.replace("scan_out", "scan_in"))
            elif instance.cell.startswith(FLOPS):
                chain.flops.append(instance.name)
                chain.inversions += pin == "QN"
                net = instance.pins["SI"][0]
            elif instance.cell.startswith(BUFFERS):
                net = instance.pins["A"][0]
            elif instance.cell.startswith(INVERTERS):
                chain.inversions += 1
                net = instance.pins["A"][0]
            else:
                raise Broken(f"chain {index}: net {net} is driven by {instance.cell} {instance.name}, not a scan path")
        chain.flops.reverse()
        chains.append(chain)
    return chains


def harness(module, chains, folder):
    """Write a testbench that shifts a random pattern and prints scan_out each cycle."""
    width = len(chains)
    cycles = max(len(chain.flops) for chain in chains) + 40
    generator = random.Random(20 + width)
    pattern = [[generator.getrandbits(1) for _ in range(width)] for _ in range(cycles)]
    with open(folder / "pattern.mem", "w") as stream:
        for bits in pattern:
            stream.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    connections = []
    for port, direction in module.ports.items():
        if port in CLOCKS:
            connections.append(f".{port}(clock)")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif port == "scan_in":
            connections.append(f".{port}(scan_in)")
        elif port == "scan_out":
            connections.append(f".{port}(scan_out)")
        elif direction == "input":
            connections.append(f".{port}('0)")
    text = f"""// Scan shift harness
`timescale 1ns/1ps

module own_scan_tb;

  logic clock = 1'b0;
  logic [{width - 1}:0] scan_in = 'x;
  wire  [{width - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [0:{cycles - 1}];

  always #{SHIFT_PERIOD_NS / 2} clock = ~clock;

  {module.name} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  // Shift one pattern word a cycle, sampling scan_out before each new word.
  // scan_in starts unknown because the first rising edge comes before the first word.
  initial begin
    $readmemb("{folder / 'pattern.mem'}", pattern);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clock);
      if (cycle > 0) $display("SO %0d %b", cycle - 1, scan_out);
      scan_in = pattern[cycle];
    end
    @(negedge clock);
    $display("SO %0d %b", {cycles - 1}, scan_out);
    $display("SHIFT DONE");
    $finish;
  end

endmodule
"""
    (folder / "own_scan_tb.sv").write_text(text)
    return pattern


def compare(chains, pattern, output):
    """Check that each chain's output shows the pattern after exactly its length."""
    samples = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "SO":
            samples[int(words[1])] = words[2][::-1]
    if "SHIFT DONE" not in output or len(samples) != len(pattern):
        raise Missing(f"the simulation printed {len(samples)} of {len(pattern)} samples")
    failures = []
    for chain in chains:
        length = len(chain.flops)
        known = [cycle for cycle in sorted(samples) if samples[cycle][chain.index] in "01"]
        if not known:
            failures.append(f"chain {chain.index}: scan_out never known")
            continue
        measured = known[0] + 1
        wrong = 0
        for cycle in range(known[0], len(pattern)):
            expected = pattern[cycle - length + 1][chain.index] ^ (chain.inversions & 1) if cycle >= length - 1 else None
            if expected is None or samples[cycle][chain.index] != str(expected):
                wrong += 1
        if measured != length or wrong:
            failures.append(f"chain {chain.index}: {length} flops traced, first known output after {measured} "
                            f"shifts, {wrong} wrong bits")
    return failures


def simulate(level, module, files, chains, folder, simulator):
    folder.mkdir(parents=True, exist_ok=True)
    pattern = harness(module, chains, folder)
    cells = common.cell_models(folder)
    command = simulator + ["--top", "own_scan_tb", "--cells", str(folder / "own_scan_tb.sv"),
                           *[str(path.resolve()) for path in files], str(cells)]
    progress(NAME, f"{level}: shifting {len(pattern)} cycles through {len(chains)} chains")
    result = subprocess.run(command, capture_output=True, text=True, cwd=folder)
    (folder / "sim.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        raise Missing(f"{level}: the simulation exited {result.returncode}: {' | '.join(tail)}")
    return compare(chains, pattern, result.stdout)


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the gate-level netlists.")
    parser.add_argument("--partition-netlist", type=Path, default=common.level_netlist("cu_simd"))
    parser.add_argument("--top-netlist", type=Path, default=common.level_netlist("tattler_cu"))
    parser.add_argument("--levels", nargs="+", default=list(common.LEVELS), choices=common.LEVELS)
    parser.add_argument("--partition-chains", type=int, default=4)
    parser.add_argument("--top-chains", type=int, default=None,
                        help="expected chain count (default: the width of the top's scan_out)")
    parser.add_argument("--shift-mhz", type=float, default=100.0)
    parser.add_argument("--macro-model", type=Path, action="append",
                        default=[common.ROOT / "rtl" / "macros" / "fakeram7_128x64.sv",
                                 common.ROOT / "rtl" / "macros" / "fakeram7_64x256.sv"])
    parser.add_argument("--work", type=Path, default=common.OWN_BUILD / NAME)
    parser.add_argument("--simulator", nargs="+", default=common.simulator_command())
    arguments = common.absolute(parser.parse_args())

    def body():
        directions = common.read_lef_directions(common.kit_lefs())
        macros = [common.need(path, "macro model") for path in arguments.macro_model]
        progress(NAME, f"reading {common.shown(arguments.partition_netlist)}")
        partition = common.read_netlist(arguments.partition_netlist)
        if common.PARTITION not in partition:
            raise Missing(f"{common.shown(arguments.partition_netlist)} has no module {common.PARTITION}")
        try:
            partition_chains = trace(partition[common.PARTITION], directions, {}, {}, arguments.partition_chains)
        except Broken as error:
            return False, f"cu_simd: {error}"
        figures, failures = [], []

        if "cu_simd" in arguments.levels:
            lengths = [len(chain.flops) for chain in partition_chains]
            progress(NAME, f"cu_simd chains traced: {lengths} flops, inversions {[c.inversions for c in partition_chains]}")
            failures += simulate("cu_simd", partition[common.PARTITION], [arguments.partition_netlist] + macros,
                                 partition_chains, arguments.work / "cu_simd", arguments.simulator)
            figures.append(f"cu_simd {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops "
                           f"({common.stage_of(arguments.partition_netlist)})")

        if "tattler_cu" in arguments.levels:
            progress(NAME, f"reading {common.shown(arguments.top_netlist)}")
            top = common.read_netlist(arguments.top_netlist)
            if "tattler_cu" not in top:
                raise Missing(f"{common.shown(arguments.top_netlist)} has no module tattler_cu")
            submodules = {common.PARTITION: partition[common.PARTITION]}
            outputs = len(top["tattler_cu"].port_bits("scan_out"))
            if "scan_out" not in top["tattler_cu"].ports:
                raise Missing(f"{common.shown(arguments.top_netlist)}: tattler_cu has no scan_out bus")
            if arguments.top_chains is not None and arguments.top_chains != outputs:
                return False, f"tattler_cu has {outputs} scan outputs, {arguments.top_chains} expected"
            try:
                top_chains = trace(top["tattler_cu"], directions, submodules,
                                   {common.PARTITION: partition_chains}, outputs)
            except Broken as error:
                return False, f"tattler_cu: {error}"
            lengths = [len(chain.flops) for chain in top_chains]
            progress(NAME, f"tattler_cu chains traced: {lengths} flops")
            failures += simulate("tattler_cu", top["tattler_cu"],
                                 [arguments.top_netlist, arguments.partition_netlist] + macros,
                                 top_chains, arguments.work / "tattler_cu", arguments.simulator)
            load_us = max(lengths) / arguments.shift_mhz
            figures.append(f"tattler_cu {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops "
                           f"({common.stage_of(arguments.top_netlist)}, partitions linked in), "
                           f"one load {max(lengths)} cycles or {load_us:.2f} us at {arguments.shift_mhz:g} MHz")

        for failure in failures:
            progress(NAME, failure)
        summary = "; ".join(figures)
        if failures:
            return False, f"{len(failures)} chains wrong ({failures[0]}); {summary}"
        return True, f"every chain shifts its length with the traced polarity: {summary}"

    common.finish(NAME, body)


if __name__ == "__main__":
    main()
