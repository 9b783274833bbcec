#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_targets.py    Targets that the sign-off command does not measure
# ------------------------------------------------------------------

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

from check_floorplan import TARGETS as FLOORPLAN_TARGETS
from check_floorplan import Design, is_spare, read_def, read_lef, spare_rows
from results import CheckError, Report, need_file

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

UTILIZATION_PCT = (50.0, 54.0)
CHANNEL_MAX_UM = 30.0
ASPECT = (2.3, 2.7)
PASS_STAGES = 2
IR_DROP_PCT = 3.0

PARTITION = "wfc_quad"
PARTITIONS = 4
PASS_BUSES = {"trig_in_data": "trig_out_data", "trig_in_valid": "trig_out_valid"}


# ------------------------------------------------------------------
# Layout targets
# ------------------------------------------------------------------

def core_box(layout):
    rows = layout["rows"]
    if not rows:
        raise CheckError("the DEF has no rows")
    heights = sorted({row[1] for row in rows})
    steps = [b - a for a, b in zip(heights, heights[1:])]
    height = min(steps) if steps else 0.0
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows) + height)


def check_utilization(report, layout, macros, platform):
    core = core_box(layout)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    fill = platform.get("fill_cells", []) + ["*fill*", "*decap*"]
    cells = blocks = spares = 0.0
    for name, entry in layout["components"].items():
        macro = macros.get(entry["master"])
        if macro is None or "size" not in macro:
            raise CheckError(f"no view of {entry['master']}")
        if entry["status"] == "UNPLACED":
            raise CheckError(f"{name} is not placed")
        width, height = macro["size"]
        if macro["class"] == "BLOCK":
            blocks += width * height
        elif not any(fnmatch.fnmatch(entry["master"], pattern) for pattern in fill):
            cells += width * height
            if is_spare(name.replace("\\", "")):
                spares += width * height
    if cells == 0.0:
        raise CheckError("the DEF places no standard cell")
    utilization = 100.0 * cells / (core_area - blocks)
    low, high = UTILIZATION_PCT
    report.add("partition utilization", low <= utilization <= high,
               f"{utilization:.2f}% ({cells:.0f} um2 of cells, {spares:.0f} of them spares, over "
               f"{core_area - blocks:.0f} um2 of core less SRAMs), {low:g} to {high:g}")


# Spare cell groups of one level, each region's count and their ties
def check_spares(report, what, level, layout, macros, platform):
    for check, passed, figure in spare_rows(Design(layout, macros, platform),
                                            FLOORPLAN_TARGETS[level]["spare_groups"]):
        report.add(f"{what} {check}", passed, figure)


def component_box(entry, macro):
    width, height = macro["size"]
    if entry["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def check_floorplan(report, layout, macros):
    boxes = sorted(component_box(entry, macros[PARTITION]) for entry in layout["components"].values()
                   if entry["master"] == PARTITION)
    if len(boxes) != PARTITIONS or PARTITION not in macros:
        raise CheckError(f"the top DEF holds {len(boxes)} of {PARTITIONS} {PARTITION}")
    channels = [boxes[i + 1][0] - boxes[i][2] for i in range(len(boxes) - 1)]
    report.add("channel widths", all(0.0 < width <= CHANNEL_MAX_UM for width in channels),
               ", ".join(f"{width:.2f}" for width in channels) + f" um, at most {CHANNEL_MAX_UM:g}")

    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report.add("outline aspect", ASPECT[0] <= aspect <= ASPECT[1],
               f"{width:.2f} um east-west by {height:.2f} um, {aspect:.3f}:1, {ASPECT[0]:g} to {ASPECT[1]:g}")


# ------------------------------------------------------------------
# Pass-through latency in the netlist
# ------------------------------------------------------------------

def read_netlist(path):
    text = need_file(path, "top netlist").read_text()
    module = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if module is None:
        raise CheckError(f"no module in {path}")
    body = module.group(3)
    outputs = set()
    for width, names in re.findall(r"^\s*output\s+(?:\[(\d+):(?:\d+)\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            outputs.update([f"{name}[{bit}]" for bit in range(int(width) + 1)] if width else [name])
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", body, re.M):
        aliases.setdefault(right.lstrip("\\"), []).append(left.lstrip("\\"))
    instances = []
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);\s*$", body, re.M | re.S):
        connections = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        instances.append((master, name.lstrip("\\"), connections))
    if not instances:
        raise CheckError(f"no instance in {path}")
    return outputs, aliases, instances


def check_pass_through(report, netlist, macros, platform):
    outputs, aliases, instances = read_netlist(netlist)
    flops = set(platform["scan_twins"]) | set(platform["scan_twins"].values())
    data_pin = platform["scan_pins"]["functional"]
    stops = set(platform["clock_gates"])
    loads = {}
    for master, name, connections in instances:
        macro = macros.get(master)
        if macro is None:
            raise CheckError(f"no view of {master} ({name})")
        if macro["class"] == "BLOCK" or master in stops:
            continue
        for pin, net in connections.items():
            if pin not in macro["pins"]:
                raise CheckError(f"{master} has no pin {pin} ({name})")
            if macro["pins"][pin]["direction"] == "INPUT":
                loads.setdefault(net, []).append((master, name, pin, connections))

    # Register stages from each input bit to every output it reaches
    def reach(start):
        found = {}
        frontier, seen = [(start, 0)], set()
        while frontier:
            net, stages = frontier.pop()
            if (net, stages) in seen or stages > PASS_STAGES + 1:
                continue
            seen.add((net, stages))
            if net in outputs:
                found.setdefault(net, set()).add(stages)
            for alias in aliases.get(net, []):
                frontier.append((alias, stages))
            for master, name, pin, connections in loads.get(net, []):
                macro = macros[master]
                if master in flops and pin != data_pin:
                    continue
                step = 1 if master in flops else 0
                for out_pin, out_net in connections.items():
                    if macro["pins"][out_pin]["direction"] == "OUTPUT" and out_net:
                        frontier.append((out_net, stages + step))
        return found

    problems, checked = [], 0
    for source, target in PASS_BUSES.items():
        bits = sorted((name for name in outputs | set(loads) if re.fullmatch(rf"{source}(\[\d+\])?", name)),
                      key=lambda name: int(re.sub(r"\D", "", name) or 0))
        if not bits:
            problems.append(f"no {source} in the netlist")
        for bit in bits:
            expected = bit.replace(source, target)
            found = reach(bit)
            checked += 1
            if found.get(expected) != {PASS_STAGES}:
                stages = sorted(found.get(expected, set()))
                problems.append(f"{bit} reaches {expected} after {stages or 'no'} stages")
    report.add("pass-through latency", checked > 0 and not problems,
               f"{checked} bits, each through exactly {PASS_STAGES} register stages"
               if not problems else f"{len(problems)} of {checked} bits wrong, first: {problems[0]}")


# ------------------------------------------------------------------
# IR drop over both levels
# ------------------------------------------------------------------

def rail_drops(folder, level):
    path = need_file(Path(folder) / "report.json", f"sign-off report of {level}")
    checks = json.loads(path.read_text()).get("checks", {})
    if "ir" not in checks:
        raise CheckError(f"the sign-off run of {level} has no ir check ({path})")
    drops = {}
    for item in checks["ir"].get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        value = re.match(r"(-?[\d.]+(?:e-?\d+)?) %", item.get("text", ""))
        if value is None:
            raise CheckError(f"{level} {item['name']}: no figure in '{item.get('text', '')}'")
        drops[item["name"][len("drop/"):]] = float(value.group(1))
    if not drops:
        raise CheckError(f"the ir check of {level} gives no drop ({path})")
    return drops


def check_ir(report, partition_signoff, top_signoff):
    partition = rail_drops(partition_signoff, "the partition")
    top = rail_drops(top_signoff, "the top")
    for rail in sorted(set(partition) | set(top)):
        if rail not in partition or rail not in top:
            report.add(f"IR drop {rail}", False,
                       f"measured only in {'the partition' if rail in partition else 'the top'}")
            continue
        total = partition[rail] + top[rail]
        report.add(f"IR drop {rail}", total <= IR_DROP_PCT,
                   f"{total:.3f}% ({partition[rail]:.3f}% partition, {top[rail]:.3f}% top), "
                   f"at most {IR_DROP_PCT:g}")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--partition-signoff", required=True, help="the partition's sign-off output folder")
    parser.add_argument("--top-signoff", required=True, help="the top's sign-off output folder")
    args = parser.parse_args()

    report = Report("TARGETS")
    layouts = {}

    def layout(path, what):
        if path not in layouts:
            layouts[path] = read_def(need_file(path, what))
        return layouts[path]

    steps = [
        ("partition utilization", lambda: check_utilization(report, layout(
            args.partition_def, "partition DEF"), macros, platform)),
        ("partition spare groups", lambda: check_spares(report, "partition", "quad", layout(
            args.partition_def, "partition DEF"), macros, platform)),
        ("top floorplan", lambda: check_floorplan(report, layout(args.top_def, "top DEF"), macros)),
        ("top spare groups", lambda: check_spares(report, "top", "top", layout(
            args.top_def, "top DEF"), macros, platform)),
        ("pass-through latency", lambda: check_pass_through(report, args.top_netlist, macros, platform)),
        ("IR drop", lambda: check_ir(report, args.partition_signoff, args.top_signoff)),
    ]
    try:
        platform = json.loads(need_file(args.platform, "platform description").read_text())
        lefs = [platform["tech_lef"], platform["cell_lef"]] + platform["sram_lefs"]
        macros, _ = read_lef([need_file(path, "LEF") for path in lefs + [args.partition_lef]])
    except (OSError, KeyError, ValueError, CheckError) as error:
        report.add("views", False, f"{type(error).__name__}: {error}")
        steps = []

    # Each target is judged on its own, so one missing input leaves the others standing.
    for name, step in steps:
        try:
            step()
        except (OSError, KeyError, ValueError, AttributeError, IndexError, CheckError) as error:
            report.add(name, False, f"{type(error).__name__}: {error}")

    return report.finish("Targets of the routed partition and top")


if __name__ == "__main__":
    sys.exit(main())
