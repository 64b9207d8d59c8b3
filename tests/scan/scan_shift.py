"""Shift a random pattern through every scan chain of a gate-level netlist.

Usage: python3 tests/scan/scan_shift.py LEVEL OUTDIR NETLIST... [--records DIR] [--map FILE]

The chain lengths come from the records that stitching writes
(DIR/LEVEL/scan_chains.txt), through tests/scan/LEVEL.chains for a level
whose chains run through its partitions.
"""

import argparse
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
SRAM_MODELS = [os.path.join(ROOT, "tb", "models", name) for name in ("fakeram_256x128.v", "fakeram_256x64.v")]

# Cycles shifted past the longest chain, and how many of them must match
MARGIN = 256
WINDOW = 64

# First stage of rfu_sync and rfu_reset_sync. A scan output there would carry
# a metastable value away from the synchronizer, and sign-off's crossing check
# fails it.
SYNC_FIRST_STAGE = re.compile(r"(^|[./])meta(\[\d+\])?(\$|$)")

BUFFERS = re.compile(r"(BUF|HB\d|INV)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


def read_lengths(path):
    """Chain lengths of one scan record."""
    lengths = {}
    with open(path) as record:
        for line in record:
            fields = line.split()
            if len(fields) >= 2 and fields[0].isdigit() and fields[-1].isdigit():
                lengths[int(fields[0])] = int(fields[-1])
    return lengths


def expected_chains(level, records, map_path):
    """{scan port: (level, chain, length)}"""
    if map_path and os.path.exists(map_path):
        entries = []
        with open(map_path) as chains:
            for line in chains:
                fields = line.split("#")[0].split()
                if fields:
                    entries.append((int(fields[0]), fields[1], int(fields[2])))
    else:
        lengths = read_lengths(os.path.join(records, level, "scan_chains.txt"))
        entries = [(chain, level, chain) for chain in sorted(lengths)]
    cache = {}
    expected = {}
    for port, owner, chain in entries:
        if owner not in cache:
            cache[owner] = read_lengths(os.path.join(records, owner, "scan_chains.txt"))
        expected[port] = (owner, chain, cache[owner][chain])
    return expected


def chain_end(modules, module_name, net, prefix=""):
    """The flop that drives net through buffers, with its hierarchical name."""
    module = modules[module_name]
    drivers = {}
    pins_of = {}
    for master, name, pins in module.instances:
        pins_of[name] = pins
        for pin, expression in pins.items():
            if master in modules:
                if modules[master].ports.get(pin) != "output":
                    continue
                bits = netlist.split_bits(expression, module.widths)
                high, low = modules[master].widths.get(pin, (0, 0))
                for position, bit in enumerate(bits):
                    index = high - position if high >= low else high + position
                    inner = f"{pin}[{index}]" if pin in modules[master].widths else pin
                    drivers.setdefault(bit, []).append((master, name, inner))
            elif pin in OUTPUT_PINS:
                bit = netlist.split_bits(expression, module.widths)[0]
                drivers.setdefault(bit, []).append((master, name, pin))
    seen = set()
    while net not in seen:
        seen.add(net)
        found = drivers.get(net, [])
        if net in module.aliases:
            found = found + [("assign", module.aliases[net], None)]
        if len(found) != 1:
            named = ", ".join(f"{name} ({master})" for master, name, _ in found)
            return None, f"{prefix}{net} has {len(found)} drivers" + (f": {named}" if named else "")
        master, name, pin = found[0]
        if master == "assign":
            net = name
            continue
        if master in modules:
            return chain_end(modules, master, pin, f"{prefix}{name}/")
        if master.startswith("SDFH") and pin == "QN":
            return f"{prefix}{name}", ""
        if BUFFERS.match(master):
            net = netlist.split_bits(pins_of[name]["A"], module.widths)[0]
            continue
        return None, f"{prefix}{name} ({master}) drives the chain's end"
    return None, f"loop at {prefix}{net}"


def write_bench(path, level, ports, chains, cycles):
    clocks = [name for name in ("clk", "ring_clk") if name in ports]
    connections = [f".{name}(clock)" for name in clocks]
    connections += [".scan_en(1'b1)", ".test_mode(1'b1)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    with open(path, "w") as bench:
        bench.write(f"""`timescale 1ns/10ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [{chains - 1}:0] pattern [0:{cycles - 1}];
  reg [{chains - 1}:0] scan_in;
  wire [{chains - 1}:0] scan_out;
  integer cycle;
  integer record;

  {level} dut ({", ".join(connections)});

  // Shift at 100 MHz: input after the falling edge, output read just
  // before the rising edge
  initial begin
    $readmemb("pattern.txt", pattern);
    record = $fopen("scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #4.9 $fdisplay(record, "%b", scan_out);
      #0.1 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $fclose(record);
    $finish;
  end
endmodule
""")


def measure(sent, seen):
    """Flops between scan_in and scan_out, and whether the data came true."""
    inverse = sent.translate(str.maketrans("01", "10"))
    for delay in range(len(sent) - WINDOW + 1):
        tail = seen[delay:]
        straight = sent[: len(tail)]
        flipped = inverse[: len(tail)]
        if tail == (straight if delay % 2 == 0 else flipped):
            return delay, "data true"
        if tail == (flipped if delay % 2 == 0 else straight):
            return delay, "data inverted once more than the flops explain"
    unknown = sum(1 for bit in seen[-WINDOW:] if bit not in "01")
    return None, f"no shifted pattern at scan_out ({unknown} of the last {WINDOW} bits unknown)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("out")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--records", default=os.path.join(ROOT, "build"))
    parser.add_argument("--map")
    arguments = parser.parse_args()
    map_path = arguments.map or os.path.join(HERE, f"{arguments.level}.chains")
    start = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    failures = []

    def check(name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            failures.append(name)

    modules = netlist.read(arguments.netlists)
    if arguments.level not in modules:
        sys.exit(f"scan_shift: no module {arguments.level} in {arguments.netlists}")
    top = modules[arguments.level]
    expected = expected_chains(arguments.level, arguments.records, map_path)
    chains = top.widths["scan_in"][0] + 1
    check("scan ports", sorted(expected) == list(range(chains)), f"{chains} ports, {len(expected)} chains expected")

    # Pattern, bench and cell models
    cycles = max(length for _, _, length in expected.values()) + MARGIN
    rng = random.Random(1)
    pattern = ["".join(rng.choice("01") for _ in range(chains)) for _ in range(cycles)]
    with open(os.path.join(arguments.out, "pattern.txt"), "w") as output:
        output.write("\n".join(pattern) + "\n")
    write_bench(os.path.join(arguments.out, "scan_shift_tb.v"), arguments.level, top.ports, chains, cycles)
    cells = os.path.abspath(os.path.join(arguments.out, "asap7_cells.v"))
    subprocess.run([sys.executable, os.path.join(HERE, "asap7_cells.py"), cells], check=True)

    # Simulation
    output_path = os.path.join(arguments.out, "scan_out.txt")
    if os.path.exists(output_path):
        os.remove(output_path)
    log = open(os.path.join(arguments.out, "sim.log"), "w")
    compiled = subprocess.run(
        ["iverilog", "-g2005", "-s", "scan_shift_tb", "-o", "scan_shift.vvp", "scan_shift_tb.v", cells]
        + SRAM_MODELS + [os.path.abspath(path) for path in arguments.netlists],
        cwd=arguments.out, stdout=log, stderr=subprocess.STDOUT)
    if compiled.returncode == 0:
        subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=arguments.out, stdout=log, stderr=subprocess.STDOUT)
    log.close()
    seen_rows = open(output_path).read().split() if os.path.exists(output_path) else []
    check("simulation", len(seen_rows) == cycles, f"{len(seen_rows)} of {cycles} shift cycles recorded")

    # Length and data of each chain, and the flop at its end
    measured_total = 0
    for port in range(chains):
        owner, chain, length = expected.get(port, ("?", port, None))
        bit = chains - 1 - port
        sent = "".join(row[bit] for row in pattern)
        seen = "".join(row[bit] for row in seen_rows) if len(seen_rows) == cycles else ""
        flops, data = measure(sent, seen) if seen else (None, "not simulated")
        measured_total += flops or 0
        measured = "no chain" if flops is None else f"{flops} flops"
        check(
            f"chain {port}",
            flops == length and data == "data true",
            f"{measured}, {length} expected ({owner} chain {chain}), {data}",
        )
        end, problem = chain_end(modules, arguments.level, f"scan_out[{port}]")
        check(
            f"chain {port} end",
            end is not None and not SYNC_FIRST_STAGE.search(end),
            problem or f"{end}" + (" is a synchronizer's first stage" if SYNC_FIRST_STAGE.search(end) else ""),
        )

    # Every scan flop on exactly one chain
    flop_count = netlist.count(modules, arguments.level, r"SDFH")
    check("every scan flop on a chain", measured_total == flop_count,
          f"{measured_total} flops on chains, {flop_count} scan flops in the netlist")
    print(f"scan_shift {arguments.level}: {chains} chains, {cycles} shift cycles, "
          f"{time.time() - start:.0f} s, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
