#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift.py    Shift simulation through every scan chain
# ------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

from results import CheckError, Report, need_file, simulate

PARTITIONS = 4
PARTITION_CHAINS = {bit: "clk" for bit in range(4)}
TOP_CHAINS = {16: "clk", 17: "clk", 18: "pclk"}
BENCH = {"quad": "wfc_scan_quad_tb", "top": "wfc_scan_top_tb"}
BENCH_FILES = ["tb/wfc_scan_chain.sv"]
SPARE_PATTERN = re.compile(r"^spare_[a-z]+\d*_\d+_[a-z]+\d+$")


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------

# The flow's chain report: a title line, then clock, bit and flops
def read_chains(path, expected):
    chains = {}
    for line in need_file(path, "chain report").read_text().splitlines()[1:]:
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or not words[1].isdigit() or not words[2].isdigit():
            raise CheckError(f"unreadable line in {path}: {line!r}")
        chains[int(words[1])] = (words[0], int(words[2]))
    if sorted(chains) != sorted(expected):
        raise CheckError(f"{path} lists chains {sorted(chains)}, not {sorted(expected)}")
    for bit, clock in expected.items():
        if chains[bit][0] != clock:
            raise CheckError(f"{path}: chain {bit} shifts on {chains[bit][0]}, not {clock}")
    return chains


# Flops of a netlist by cell, less the spare flops. A spare flop is left
# out only if its clock pin is tied low, and the spares that are not
# come back as faults.
def count_flops(path, masters, platform):
    text = need_file(path, "netlist").read_text()
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S)
    tie_master, tie_pin = platform["tie_low"]
    clock_pin = platform["scan_pins"]["clock"]
    low = set()
    for master, name, body in instances:
        if master == tie_master:
            low.update(re.findall(rf"\.{tie_pin}\(\s*([^()\s]+)\s*\)", body))
    counts, spares, faults = {}, 0, []
    for master, name, body in instances:
        if master not in masters:
            continue
        if SPARE_PATTERN.match(name):
            clock = re.search(rf"\.{clock_pin}\(\s*([^()\s]*)\s*\)", body)
            if clock is None or clock.group(1) not in low:
                faults.append(name)
            spares += 1
            continue
        counts[master] = counts.get(master, 0) + 1
    return counts, spares, faults


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(BENCH), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-chains")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    report = Report("SCAN SHIFT")
    try:
        platform = json.loads(need_file(args.platform, "platform description").read_text())
        plain = set(platform["scan_twins"])
        scan = set(platform["scan_twins"].values())
        work = Path(args.work)

        # Chains and their lengths
        if args.level == "quad":
            chains = read_chains(args.chains, PARTITION_CHAINS)
            lengths = {bit: length for bit, (_, length) in chains.items()}
            clocks = {bit: clock for bit, (clock, _) in chains.items()}
        else:
            partition = read_chains(args.partition_chains, PARTITION_CHAINS)
            own = read_chains(args.chains, TOP_CHAINS)
            lengths, clocks = {}, {}
            for quad in range(PARTITIONS):
                for bit, (clock, length) in partition.items():
                    lengths[4 * quad + bit] = length
                    clocks[4 * quad + bit] = clock
            for bit, (clock, length) in own.items():
                lengths[bit] = length
                clocks[bit] = clock

        # Every flop of the netlists lies on some chain
        flops, spares, faults = count_flops(args.netlist, plain | scan, platform)
        expected = sum(lengths[bit] for bit in (TOP_CHAINS if args.level == "top" else PARTITION_CHAINS))
        left_out = f"{spares} spare flops left out"
        if args.level == "top":
            inner, inner_spares, inner_faults = count_flops(args.partition_netlist, plain | scan, platform)
            flops = {master: flops.get(master, 0) + PARTITIONS * inner.get(master, 0)
                     for master in set(flops) | set(inner)}
            expected += PARTITIONS * sum(partition[bit][1] for bit in PARTITION_CHAINS)
            faults += inner_faults
            left_out = f"{spares + PARTITIONS * inner_spares} spare flops left out ({spares} of the top)"
        plain_count = sum(count for master, count in flops.items() if master in plain)
        scan_count = sum(count for master, count in flops.items() if master in scan)
        report.add("flops on chains", plain_count == 0 and scan_count == expected and not faults,
                   f"{scan_count} scan flops, {plain_count} plain, chain lengths add up to {expected}, {left_out}"
                   + (f", {len(faults)} of them clocked, first {faults[0]}" if faults else ""))

        # Shift
        files = args.model + ([args.partition_netlist] if args.level == "top" else [])
        files += [args.netlist] + BENCH_FILES + [f"tb/{BENCH[args.level]}.sv"]
        plusargs = " ".join(f"+length{bit}={length}" for bit, length in sorted(lengths.items()))
        status, log_text, log = simulate(args.simulator, BENCH[args.level], files, plusargs, work)
        seen = {}
        for match in re.finditer(r"^CHAIN (\d+) length (\d+) (pass|FAIL) \((.*)\)$", log_text, re.M):
            seen[int(match.group(1))] = (int(match.group(2)), match.group(3), match.group(4))
        for bit in sorted(lengths):
            name = f"chain {bit} ({clocks[bit]})"
            if bit not in seen:
                report.add(name, False, f"no result in {log}")
                continue
            length, result, detail = seen[bit]
            report.add(name, result == "pass" and length == lengths[bit],
                       f"{length} flops, pattern {'arrives' if result == 'pass' else 'does not arrive'} "
                       f"after exactly that many edges ({detail})")
        verdict = re.search(r"^SCAN PASS$", log_text, re.M) is not None
        report.add("simulation", status == 0 and verdict,
                   f"exit {status}, {'SCAN PASS' if verdict else 'no SCAN PASS'}, {log}")
    except (OSError, KeyError, ValueError, CheckError) as error:
        report.add("check ran", False, f"{type(error).__name__}: {error}")

    return report.finish(f"Scan shift of {args.level}, scan_mode and scan_en at 1")


if __name__ == "__main__":
    sys.exit(main())
