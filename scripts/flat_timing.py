#!/usr/bin/env python3
# ------------------------------------------------------------------
# flat_timing.py    Flat timing of the top with its partitions
# ------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

from results import CheckError, Report, need_file

PARTITIONS = ["u_quad0", "u_quad1", "u_quad2", "u_quad3"]
NOT_DATA = ["clk", "pclk", "rst_n", "presetn", "scan_en", "scan_mode"]
SRAMS = ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
TIME_LIMIT_S = 3600

# Kit corners by the names that the parasitics carry, with the SRAMs'
# own corner of each
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}


def corner_views(kit, corner):
    cells, srams = CORNERS[corner]
    libs = [kit / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{cells}.lib"]
    libs += [kit / "sg13g2_sram" / "lib" / f"{sram}_{srams}.lib" for sram in SRAMS]
    lefs = [kit / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef", kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"]
    lefs += [kit / "sg13g2_sram" / "lef" / f"{sram}.lef" for sram in SRAMS]
    return [need_file(path, "kit view") for path in libs], [need_file(path, "kit view") for path in lefs]


# ------------------------------------------------------------------
# Net names of the parasitics against the netlist
# ------------------------------------------------------------------

def pin_nets(netlist):
    """{(instance, pin): net} of a netlist, with escapes removed."""
    text = need_file(netlist, "netlist").read_text()
    nets = {}
    for name, pins in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\((\s*\..*?)\);\s*$", text, re.M | re.S):
        instance = name.lstrip("\\")
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            nets[(instance, pin)] = net.strip().lstrip("\\")
    return nets


# Layout and netlist can name one net apart. Where the layout keeps a
# port's name on the net in front of the port's buffer, the netlist writer
# renames that net, and the parasitics would land on the port's own net.
# Each net of the parasitics therefore takes the name that the netlist
# gives the pins it connects.
def matched_spef(spef, netlist, target):
    nets = pin_nets(netlist)
    lines = Path(spef).read_text().splitlines(keepends=True)
    names, renamed, current, pins = {}, {}, None, set()

    def settle():
        found = {nets.get(pin) for pin in pins} - {None}
        if current and current in names and len(found) == 1:
            wanted = found.pop()
            if wanted != names[current].replace("\\", ""):
                renamed[current] = wanted

    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0].startswith("*") and words[0][1:].isdigit() and len(words) == 2 and current is None:
            names[words[0]] = words[1]
        elif words[0] == "*D_NET":
            settle()
            current, pins = words[1], set()
        elif words[0] == "*I" and current:
            instance, _, pin = words[1].rpartition(":")
            pins.add((names.get(instance, instance).replace("\\", ""), pin))
    settle()

    if renamed:
        escape = lambda name: re.sub(r"([\[\]])", r"\\\1", name) if not re.fullmatch(r"\w+(\[\d+\])?", name) else name
        out, in_map = [], False
        for line in lines:
            words = line.split()
            if words and words[0] == "*NAME_MAP":
                in_map = True
            elif words and words[0].startswith("*") and not words[0][1:].isdigit():
                in_map = False
            if in_map and len(words) == 2 and words[0] in renamed:
                line = f"{words[0]} {escape(renamed[words[0]])}\n"
            out.append(line)
        Path(target).write_text("".join(out))
        return str(target), len(renamed)
    return str(spef), 0


# ------------------------------------------------------------------
# One session a mode and corner
# ------------------------------------------------------------------

def run_session(args, mode, corner, work, spefs):
    libs, lefs = corner_views(Path(args.pdk_root) / "ihp-sg13g2" / "libs.ref", corner)
    name = CORNERS[corner][0]
    results = work / f"{mode}_{corner}.tsv"
    log = work / f"{mode}_{corner}.log"
    results.unlink(missing_ok=True)
    env = dict(os.environ,
               FLAT_MODE=mode,
               FLAT_PARTITIONS=" ".join(PARTITIONS),
               FLAT_RESULTS=str(results),
               FLAT_LEFS=" ".join(map(str, lefs)),
               FLAT_LIBS=" ".join(map(str, libs)),
               FLAT_PARTITION_NETLIST=args.partition_netlist,
               FLAT_TOP_NETLIST=args.top_netlist,
               FLAT_TOP="wfc_top",
               FLAT_SDC=args.sdc,
               FLAT_TOP_SPEF=spefs[corner]["top"],
               FLAT_PARTITION_SPEF=spefs[corner]["partition"],
               FLAT_NOT_DATA=" ".join(NOT_DATA))
    command = shlex.split(args.timer) + [str(Path(__file__).with_name("flat_timing.tcl"))]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT_S).returncode
    except FileNotFoundError as error:
        raise CheckError(f"the timer could not start: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{mode} {corner} ran past {TIME_LIMIT_S} s; see {log}")
    rows = [line.split("\t") for line in results.read_text().splitlines()] if results.exists() else []
    return status, rows, log.read_text(errors="replace"), log


def number(text):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"not a number: {text!r}")


def spread(values):
    low, high = min(values), max(values)
    return f"{len(values)} registers, insertion {low:.3f} to {high:.3f} ns " \
           f"(mean {sum(values) / len(values):.3f}), skew {high - low:.3f} ns"


def judge_session(report, session, renamed, status, rows, log_text, log):
    if not rows or rows[-1] != ["done"]:
        report.add(f"{session} run", False, f"exit {status}, the session did not finish; see {log}")
        return
    report.add(f"{session} run", status == 0, f"exit {status}, {log}")

    # Parasitics of every level, all nets annotated
    read = [row for row in rows if row[0] == "parasitics"]
    missing = [f"{row[1]} ({row[3]})" for row in read if row[2] != "read"]
    unloaded = {row[1] for row in rows if row[0] == "unloaded"}
    listed = re.search(r"^Found (\d+) unannotated drivers\.\n(.*?)^Found (\d+) partially unannotated drivers\.$",
                       log_text, re.M | re.S)
    names = [line.strip().replace("\\", "") for line in listed.group(2).splitlines()
             if line.startswith(" ")] if listed else []
    if not listed or len(names) != int(listed.group(1)):
        report.add(f"{session} parasitics", False,
                   f"missing {', '.join(missing)}" if missing else "no readable annotation report")
    else:
        bare = [name for name in names if name not in unloaded]
        partial = int(listed.group(3))
        report.add(f"{session} parasitics", len(read) == 1 + len(PARTITIONS) and not missing and not bare
                   and partial == 0,
                   f"missing {', '.join(missing)}" if missing else
                   f"{len(bare)} drivers without parasitics{f' (first {bare[0]})' if bare else ''}, "
                   f"{partial} partly, {len(names) - len(bare)} inputs read by nothing or outputs without a net, "
                   f"{renamed} nets renamed to the netlist's names")

    # Worst slack of the whole design
    for check in ("setup", "hold"):
        found = [row for row in rows if row[:2] == ["slack", check]]
        if len(found) != 1:
            report.add(f"{session} {check}", False, "no worst slack reported")
            continue
        slack = number(found[0][2])
        inner = [row for row in rows if row[:2] == ["registers", check]]
        if len(inner) != 1 or inner[0][2] == "none":
            report.add(f"{session} {check}", False, f"worst {slack:.3f} ns, no register path found")
            continue
        report.add(f"{session} {check}", slack >= 0,
                   f"worst {slack:.3f} ns over the flat design, {number(inner[0][2]):.3f} ns between registers")

    # Register paths through each partition's pins, and ADC ports to them
    for partition in PARTITIONS:
        parts, failed = [], False
        for kind in ("in", "out", "adc"):
            for check in ("setup", "hold"):
                found = [row for row in rows if row[:4] == ["boundary", partition, kind, check]]
                if len(found) != 1 or found[0][4] == "none":
                    parts.append(f"{kind} {check} none")
                    failed = True
                    continue
                slack = number(found[0][4])
                failed |= slack < 0
                parts.append(f"{kind} {check} {slack:.3f}")
        report.add(f"{session} {partition}", not failed, ", ".join(parts) + " ns")

    # Clock arrival at port and partition-pin registers, by clock
    groups = {"partition pins": lambda group: group.endswith(" pins"),
              "top facing partitions": lambda group: group.startswith("top facing "),
              "top ports": lambda group: group == "top ports"}
    registers = [row for row in rows if row[0] == "register"]
    for title, member in groups.items():
        by_clock = {}
        for row in registers:
            if member(row[1]) and row[4] not in ("", "INF", "-INF"):
                by_clock.setdefault(row[2] or "no clock", []).append(number(row[4]))
        report.add(f"{session} {title}", bool(by_clock) and "no clock" not in by_clock,
                   "; ".join(f"{clock}: {spread(values)}" for clock, values in sorted(by_clock.items()))
                   or "no registers found")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-parasitics", required=True,
                        help="SPEF path, with {corner} for the kit's corner name or {role} for slow or fast")
    parser.add_argument("--partition-parasitics", required=True, help="the same for the partition")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script named after it")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    report = Report("FLAT TIMING")
    try:
        for path, what in ((args.top_netlist, "top netlist"), (args.partition_netlist, "partition netlist"),
                           (args.sdc, "constraints")):
            need_file(path, what)
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)

        # Parasitics of each corner, with the netlists' net names
        spefs, renamed = {}, {}
        for corner in args.corners:
            name = CORNERS[corner][0]
            spefs[corner], renamed[corner] = {}, 0
            for level, template, netlist in (("top", args.top_parasitics, args.top_netlist),
                                             ("partition", args.partition_parasitics, args.partition_netlist)):
                spef = template.format(corner=name, role=corner)
                if Path(spef).is_file():
                    spef, count = matched_spef(spef, netlist, work / f"{level}_{name}.spef")
                    renamed[corner] += count
                spefs[corner][level] = spef

        for mode in args.modes:
            for corner in args.corners:
                judge_session(report, f"{mode} {corner}", renamed[corner],
                              *run_session(args, mode, corner, work, spefs))
    except (OSError, ValueError, IndexError, CheckError) as error:
        report.add("check ran", False, f"{type(error).__name__}: {error}")

    return report.finish("Flat timing of wfc_top with its four partitions, propagated clocks")


if __name__ == "__main__":
    sys.exit(main())
