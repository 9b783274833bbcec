#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_breakdown.py    Power of one level by part and group
# ------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

from results import CheckError, Report, need_file

TIME_LIMIT_S = 1800
AGREEMENT = 0.001
SRAMS = ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
CELL_LIBRARY = "sg13g2_stdcell"

# Kit corners of the cells and of the SRAMs, by role
CORNERS = {
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
}

# Every port is driven and loaded as the constraints give
PORT_DRIVER = "sg13g2_buf_4"
PORT_LOAD_PF = 0.010

# Parts of each level by instance name, first match first. Clock network
# cells form a part of their own, and the flat cells without a name of
# their own join the part whose registers or macros they feed.
PARTS = {
    "wfc_quad": [
        ("calibration", r"g_channel\[\d+\]\.u_calib\."),
        ("peak finder", r"g_channel\[\d+\]\.u_peak\."),
        ("predictor", r"g_channel\[\d+\]\.u_pred\."),
        ("coder", r"g_channel\[\d+\]\.u_coder\."),
        ("packer", r"g_channel\[\d+\]\.u_pack\."),
        ("template fit", r"u_fit\."),
        ("input stage", r"u_qin\."),
        ("output queues", r"u_qout\."),
        ("load port", r"u_qload\."),
        ("activity control", r"u_qctl\."),
    ],
    "wfc_top": [
        ("partition slices", r"u_slice\d\."),
        ("output SRAMs and posted writes", r"u_obuf\."),
        ("event control and assembler", r"u_(evctl|asm)\."),
        ("stream", r"u_axis\."),
        ("APB and load path", r"u_(apb|ldpath|rst_pclk)\."),
        ("pass-through", r"(u_trig\.|pass_|trig_(in|out)_)"),
        ("ADC inputs and partition pins", r"(adc_|partition_antenna)"),
    ],
}
CLOCK_PART = "clock tree and gates"
OTHER_PART = "ports, resets and ties"
GROUPS = ["clock", "registers", "srams", "combinational"]
TYPES = ["switching", "internal", "leakage", "leakage_slow"]


# ------------------------------------------------------------------
# Timing sessions
# ------------------------------------------------------------------

def liberty_copy(source, work):
    """A macro's Liberty with its clock-to-output arcs made combinational.

    The power engine carries no activity across a clock-to-output arc of
    a cell without flops, so every pin behind a macro's outputs would keep
    a default activity instead of the workload's.
    """
    text = need_file(source, "macro Liberty").read_text()
    changed, count = re.subn(r"timing_type\s*:\s*rising_edge\s*;", "timing_type : combinational ;", text)
    if count == 0:
        raise CheckError(f"no clock-to-output arc in {source}")
    target = work / "liberty" / Path(source).name
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(changed)
    return target


def corner_libs(args, role, work=None):
    cells, srams = CORNERS[role]
    libs = [need_file(Path(args.cell_libs) / f"{CELL_LIBRARY}_{cells}.lib", "cell Liberty")]
    macros = [Path(args.sram_libs) / f"{sram}_{srams}.lib" for sram in SRAMS]
    macros += [Path(view.format(role=role)) for view in args.block.values()]
    for macro in macros:
        libs.append(liberty_copy(macro, work) if work else need_file(macro, "macro Liberty"))
    return libs


def session(args, work, step, role, activity="", spef="", detail=False):
    corner = CORNERS[role][0]
    log = work / f"{step}_{corner}.log"
    env = dict(os.environ,
               POWER_WORK=str(work),
               POWER_STEP=step,
               POWER_CORNER=corner,
               POWER_DETAIL="1" if detail else "0",
               POWER_LIBS=" ".join(map(str, corner_libs(args, role, work if step == "power" else None))),
               POWER_LEFS=" ".join(str(need_file(lef, "LEF")) for lef in args.lef),
               POWER_DEF=str(need_file(args.def_file, "final DEF")),
               POWER_SPEF=str(need_file(spef, "parasitics")) if spef else "",
               POWER_ESTIMATE=args.estimate_layer if spef == "" and args.estimate_layer else "",
               POWER_SDC=str(need_file(args.sdc, "constraints")),
               POWER_MODE=args.mode,
               POWER_ACTIVITY=str(need_file(activity, "activity")) if activity else "",
               POWER_DRIVER=PORT_DRIVER,
               POWER_LOAD_PF=str(PORT_LOAD_PF))
    command = shlex.split(args.timer) + [str(Path(__file__).with_name("power_breakdown.tcl"))]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT_S).returncode
    except FileNotFoundError as error:
        raise CheckError(f"the timer could not start: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{step} {corner} ran past {TIME_LIMIT_S} s; see {log}")
    done = f"POWER DONE {'kinds' if step == 'kinds' else corner}"
    if status != 0 or done not in log.read_text(errors="replace"):
        raise CheckError(f"{step} {corner} failed (exit {status}); see {log}")
    return corner


def table(path):
    lines = need_file(path, "session table").read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:]]


# ------------------------------------------------------------------
# Parts of the flat cells
# ------------------------------------------------------------------

def named_part(level, name):
    for part, pattern in PARTS[level]:
        if re.match(pattern, name):
            return part
    return None


def connectivity(nets_path, instances):
    loads, drivers = defaultdict(set), defaultdict(set)
    for line in need_file(nets_path, "connectivity").read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            raise CheckError(f"unparsed connectivity line: {line[:80]}")
        sources = {pin.rpartition("/")[0] for pin in fields[1].split()}
        sinks = {pin.rpartition("/")[0] for pin in fields[2].split()}
        for source in sources & instances.keys():
            loads[source] |= sinks & instances.keys()
        for sink in sinks & instances.keys():
            drivers[sink] |= sources & instances.keys()
    return loads, drivers


def reach(start, neighbours, labels, passable, memo):
    """Share of each label among the labelled cells first met from start."""
    stack, open_nodes = [(start, False)], set()
    while stack:
        node, closing = stack.pop()
        if node in memo:
            continue
        if closing:
            found, count = defaultdict(float), 0
            for other in neighbours.get(node, ()):
                weights = labels.get(other) or memo.get(other)
                if weights:
                    count += 1
                    for label, weight in weights.items():
                        found[label] += weight
            memo[node] = {label: weight / count for label, weight in found.items()} if count else {}
            open_nodes.discard(node)
            continue
        open_nodes.add(node)
        stack.append((node, True))
        for other in neighbours.get(node, ()):
            if other in passable and other not in memo and other not in open_nodes:
                stack.append((other, False))
    return memo[start]


def attribute(labels, loads, drivers, unlabelled, passable):
    """Labels of unlabelled cells, from what they feed, else what feeds them."""
    forward, backward, found = {}, {}, {}
    for name in unlabelled:
        weights = reach(name, loads, labels, passable, forward)
        found[name] = weights or reach(name, drivers, labels, passable, backward)
    return found


# ------------------------------------------------------------------
# Breakdown
# ------------------------------------------------------------------

def zero():
    return {key: 0.0 for key in GROUPS + TYPES + ["total"]}


def add(row, weight, power):
    for key, value in power.items():
        row[key] += weight * value


def breakdown(args, work, activity, spef, report, label):
    if not args.keep or not (work / "kinds.tsv").exists():
        session(args, work, "kinds", "typ")
    typ = CORNERS["typ"][0]
    slow = CORNERS["slow"][0]
    if not args.keep or not (work / f"clock_pins_{typ}.tsv").exists():
        session(args, work, "power", "typ", activity, spef, detail=True)
    if not args.keep or not (work / f"instances_{slow}.tsv").exists():
        session(args, work, "power", "slow", activity)

    for corner in (typ, slow):
        missing = need_file(work / f"unannotated_{corner}.txt", "annotation list").read_text().split()
        report.add(f"{label} activity {corner}", not missing,
                   f"{len(missing)} pins without the workload's activity" + (f", first {missing[0]}" if missing else ""))

    kinds = {row["instance"]: row for row in table(work / "kinds.tsv")}
    powers = {row["instance"]: row for row in table(work / f"instances_{typ}.tsv")}
    leakage = {row["instance"]: float(row["leakage_w"]) for row in table(work / f"instances_{slow}.tsv")}
    shares = {row["instance"]: float(row["clock_internal_w"]) for row in table(work / f"clock_pins_{typ}.tsv")}
    clock_pins = {pin.rpartition("/")[0]: pin
                  for pin in need_file(work / "clock_pins.txt", "clock pins").read_text().split()}
    if powers.keys() != kinds.keys() or leakage.keys() != kinds.keys():
        raise CheckError("the sessions list different instances")

    # Power of each instance by group and type, in mW
    blocks = set(args.block)
    instance_power = {}
    for name, kind in kinds.items():
        power = zero()
        internal, switching, leak = (1e3 * float(powers[name][key]) for key in ("internal_w", "switching_w", "leakage_w"))
        power.update(internal=internal, switching=switching, leakage=leak, leakage_slow=1e3 * leakage[name])
        power["total"] = internal + switching + leak
        if kind["kind"] == "clock":
            power["clock"] = power["total"]
        elif kind["kind"] == "register":
            power["clock"] = 1e3 * shares[name]
            power["registers"] = power["total"] - power["clock"]
        elif kind["cell"] in SRAMS:
            power["srams"] = power["total"]
        elif kind["cell"] in blocks:
            continue
        else:
            power["combinational"] = power["total"]
        instance_power[name] = power

    # Parts by name, then by connectivity. Clock gates pass their enable
    # logic on to the registers that they clock, while they themselves
    # stay in the clock network's part.
    labels = {}
    for name in instance_power:
        part = named_part(args.level, name)
        if part and kinds[name]["kind"] != "clock":
            labels[name] = {part: 1.0}
    loads, drivers = connectivity(work / "nets.tsv", instance_power)
    unlabelled = [name for name in instance_power if name not in labels]
    found = attribute(labels, loads, drivers, unlabelled, set(unlabelled))
    parts = defaultdict(zero)
    attributed = 0
    for name, power in instance_power.items():
        if kinds[name]["kind"] == "clock":
            weights = {CLOCK_PART: 1.0}
        else:
            weights = labels.get(name) or found.get(name) or {OTHER_PART: 1.0}
            attributed += name not in labels and bool(found.get(name))
        for part, weight in weights.items():
            add(parts[part], weight, power)

    level_total = sum(power["total"] for power in instance_power.values())
    parts_total = sum(row["total"] for row in parts.values())
    clock = sum(1 for name in instance_power if kinds[name]["kind"] == "clock")
    report.add(f"{label} parts", abs(parts_total - level_total) <= 1e-9 * max(level_total, 1.0),
               f"{len(labels)} cells by name, {clock} clock network, {attributed} by connectivity, "
               f"{len(instance_power) - len(labels) - clock - attributed} others; "
               f"{parts_total:.4f} mW in parts against {level_total:.4f} mW")

    return {"instances": instance_power, "kinds": kinds, "parts": dict(parts), "labels": labels,
            "clock_pins": clock_pins,
            "loads": loads, "drivers": drivers, "unlabelled": unlabelled, "total": level_total}


# ------------------------------------------------------------------
# Activity and candidates
# ------------------------------------------------------------------

def pin_activity(work):
    rows = table(work / f"pins_{CORNERS['typ'][0]}.tsv")
    return {row["pin"]: (float(row["density_per_s"]), float(row["duty"])) for row in rows}


def first_pin(pins, pattern):
    found = [name for name in pins if re.fullmatch(pattern, name)]
    if len(found) != 1:
        raise CheckError(f"{len(found)} pins match {pattern}")
    return pins[found[0]]


def sram_clock_energy(liberty):
    """Energy per rising edge of A_CLK (pJ) in the idle, read and write states.

    The wrappers drive A_WEN and A_REN from the one enable, so at an edge
    the macro is idle, reading or writing, and no other state occurs.
    """
    text = need_file(liberty, "SRAM Liberty").read_text()
    start = re.search(r"pin\s*\(\s*A_CLK\s*\)\s*\{", text)
    end = re.search(r"\n\s*bus\s*\(\s*A_DIN\s*\)", text[start.end():]) if start else None
    if not start or not end:
        raise CheckError(f"no A_CLK pin in {liberty}")
    block = text[start.end():start.end() + end.start()]
    groups = re.findall(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([-\d.e]+)\)\s*;\s*\}'
                        r'\s*fall_power\("scalar"\)\s*\{\s*values\s*\(([-\d.e]+)\)', block)
    if not groups:
        raise CheckError(f"no state-dependent A_CLK energy in {liberty}")
    states = {"idle": {"A_MEN": 0, "A_WEN": 0, "A_REN": 0},
              "read": {"A_MEN": 1, "A_WEN": 0, "A_REN": 1},
              "write": {"A_MEN": 1, "A_WEN": 1, "A_REN": 0}}
    energy = {state: 0.0 for state in states}
    terms = []
    for when, rise, fall in groups:
        literals = [(word.lstrip("!"), not word.startswith("!")) for word in re.findall(r"!?\s*A_\w+", when.replace(" ", ""))]
        if not literals or re.sub(r"[!\sA-Z_&()]", "", when):
            raise CheckError(f"unparsed A_CLK condition {when!r} in {liberty}")
        terms.append((literals, float(rise) + float(fall)))
        for state, values in states.items():
            if all(values[pin] == high for pin, high in literals):
                energy[state] += float(rise) + float(fall)
    return energy, terms


def sram_rows(args, pins, data, period_ns):
    """A_CLK power of each SRAM as the engine weighs it, and with its wrapper's states."""
    frequency = 1e9 / period_ns
    rows = []
    for name, kind in data["kinds"].items():
        if kind["cell"] not in SRAMS:
            continue
        energy, terms = sram_clock_energy(Path(args.sram_libs) / f"{kind['cell']}_{CORNERS['typ'][1]}.lib")
        clock_density = pins[f"{name}/A_CLK"][0]
        duty = {pin: pins[f"{name}/{pin}"][1] for pin in ("A_MEN", "A_WEN", "A_REN")}
        independent = 0.0
        for literals, edge_energy in terms:
            chance = 1.0
            for pin, high in literals:
                chance *= duty[pin] if high else 1 - duty[pin]
            independent += edge_energy / 2 * clock_density * chance
        states = frequency * (duty["A_REN"] * energy["read"] + duty["A_WEN"] * energy["write"])
        rows.append({"sram": name, "enable_duty": duty["A_MEN"], "read_duty": duty["A_REN"],
                     "write_duty": duty["A_WEN"], "clock_edges_per_cycle": clock_density / 2 / frequency,
                     "engine_mw": 1e3 * 1e-12 * independent, "states_mw": 1e3 * 1e-12 * states,
                     "instance_mw": data["instances"][name]["total"]})
    return rows


def cone_power(data, pattern):
    """Power of the flat cells that feed registers matching pattern, and of those registers."""
    labels = {name: {"cone": 1.0} for name in data["labels"] if re.match(pattern, name)}
    if not labels:
        raise CheckError(f"no register matches {pattern}")
    others = {name: {"other": 1.0} for name in data["labels"] if name not in labels}
    found = attribute({**labels, **others}, data["loads"], data["drivers"], data["unlabelled"],
                      set(data["unlabelled"]))
    cone = zero()
    for name in data["unlabelled"]:
        if data["kinds"][name]["kind"] != "clock":
            add(cone, found.get(name, {}).get("cone", 0.0), data["instances"][name])
    sinks = zero()
    for name in labels:
        add(sinks, 1.0, data["instances"][name])
    return cone, sinks


def registers(data, pins, pattern):
    """(name, power, clock edges a second) of the registers matching pattern."""
    found = []
    for name, power in data["instances"].items():
        if data["kinds"][name]["kind"] != "register" or not re.match(pattern, name):
            continue
        pin = data["clock_pins"].get(name)
        if pin not in pins:
            raise CheckError(f"no clock pin activity for {name}")
        found.append((name, power, pins[pin][0] / 2))
    if not found:
        raise CheckError(f"no register matches {pattern}")
    return found


def summed(rows):
    total = zero()
    for row in rows:
        add(total, 1.0, row[1])
    return total


def clocking(data, pins, frequency):
    """Registers of each part, their clock edges a cycle and clock pin power."""
    found = defaultdict(lambda: [0, 0.0, 0.0])
    for name, weights in data["labels"].items():
        if data["kinds"][name]["kind"] != "register":
            continue
        part = next(iter(weights))
        pin = data["clock_pins"].get(name)
        if pin not in pins:
            raise CheckError(f"no clock pin activity for {name}")
        found[part][0] += 1
        found[part][1] += pins[pin][0] / 2 / frequency
        found[part][2] += data["instances"][name]["clock"]
    return {part: {"registers": count, "edges_per_cycle": edges / count, "clock_pins_mw": power}
            for part, (count, edges, power) in found.items()}


def quad_candidates(args, work, data):
    pins = pin_activity(work)
    frequency = 1e9 / args.period_ns
    found = []

    # Calibration SRAMs: enabled cycles against samples taken and loads
    srams = sram_rows(args, pins, data, args.period_ns)
    for row in srams:
        channel = re.search(r"g_channel\[(\d+)\]", row["sram"]).group(1)
        row["sample_duty"] = first_pin(pins, rf"u_qin\.take_valid\[{channel}\]\$\w+/Q")[1]
    spare = sum(max(0.0, row["enable_duty"] - row["sample_duty"] - row["write_duty"]) / row["enable_duty"]
                * row["instance_mw"] for row in srams)
    found.append({"candidate": "calibration SRAMs enabled without a sample or load",
                  "mw": spare,
                  "basis": "enable duty " + ", ".join(f"{row['enable_duty']:.3f}" for row in srams)
                           + " against samples taken " + ", ".join(f"{row['sample_duty']:.3f}" for row in srams)
                           + " and writes " + ", ".join(f"{row['write_duty']:.3f}" for row in srams)})

    # Channel pipelines: cycles of the gated clock against samples
    channels, on_gate, free = [], [], []
    for channel in range(4):
        gated = first_pin(pins, rf"g_channel\[{channel}\]\.u_gate\.\w+/GCLK")[0] / 2
        valid = first_pin(pins, rf"g_channel\[{channel}\]\.u_calib\.smp_valid\$\w+/Q")[1] * frequency
        rows = registers(data, pins, rf"g_channel\[{channel}\]\.u_(calib|peak|pred|coder|pack)\.")
        direct = [row for row in rows if abs(row[2] - gated) <= 0.01 * gated]
        free += [row for row in rows if row[2] >= 0.99 * frequency]
        idle = max(0.0, 1 - valid / gated)
        on_gate.append(summed(direct)["clock"] * idle)
        channels.append({"channel": channel, "gated_cycles": gated / frequency, "sample_cycles": valid / frequency,
                         "registers": len(rows), "on_channel_gate": len(direct)})

    # Offset subtract and gain multiply of each channel
    multiply, _ = cone_power(data, r"g_channel\[\d+\]\.u_calib\.smp_y\[")
    gated = sum(row["gated_cycles"] for row in channels)
    idle = sum(max(0.0, row["gated_cycles"] - row["sample_cycles"]) for row in channels) / gated
    found.append({"candidate": "calibration multipliers in gated cycles without a sample",
                  "mw": multiply["total"] * idle,
                  "basis": f"logic into smp_y {multiply['total']:.3f} mW, gated clock on "
                           + ", ".join(f"{100 * row['gated_cycles']:.1f}" for row in channels)
                           + "% of cycles, samples on "
                           + ", ".join(f"{100 * row['sample_cycles']:.1f}" for row in channels) + "%"})

    # Registers on each channel's own gate, clocked without a sample
    found.append({"candidate": "channel registers on the channel gate in cycles without a sample",
                  "mw": sum(on_gate),
                  "basis": f"{sum(row['on_channel_gate'] for row in channels)} registers clocked at the "
                           f"gate's rate; the others sit behind gates that synthesis inferred"})

    # Channel registers on the free clock, where the plan gates them
    found.append({"candidate": "channel registers on the free clock",
                  "mw": summed(free)["clock"],
                  "basis": f"{len(free)} of {sum(row['registers'] for row in channels)} registers of the channel "
                           f"pipelines clocked every cycle"})

    # Template fit, whose registers have no enable
    rows = registers(data, pins, r"u_fit\.")
    fits = first_pin(pins, r"u_fit\.feature_valid\$\w+/Q")[1]
    found.append({"candidate": "template fit registers clocked between fits (at most)",
                  "mw": summed(rows)["clock"],
                  "basis": f"{len(rows)} registers, {sum(row[2] for row in rows) / len(rows) / frequency:.2f} clock "
                           f"edges a cycle, a feature word on {100 * fits:.1f}% of cycles"})

    # Input stage registers that take the ADC bus in cycles without a
    # valid sample, by their clock edges against the valid's duty
    rows = registers(data, pins, r"u_qin\.(pin|check|take)_(sample|cell)\[")
    cone, _ = cone_power(data, r"u_qin\.(pin|check|take)_(sample|cell)\[")
    power = summed(rows)["total"] + cone["total"]
    valid = sum(first_pin(pins, rf"u_qin\.pin_valid\[{channel}\]\$\w+/Q")[1] for channel in range(4)) / 4
    edges = sum(row[2] for row in rows) / len(rows) / frequency
    found.append({"candidate": "input stage taking the ADC bus in cycles without a valid sample",
                  "mw": power * max(0.0, 1 - valid / edges) if edges > 0 else 0.0,
                  "basis": f"{len(rows)} registers and their input logic {power:.3f} mW, {edges:.3f} clock "
                           f"edges a cycle, adc_valid on {100 * valid:.1f}% of cycles"})

    gap = sum(row["states_mw"] - row["engine_mw"] for row in srams)
    return found, {"srams": srams, "channels": channels, "sram_state_gap_mw": gap,
                   "clocking": clocking(data, pins, frequency)}


def top_candidates(args, work, data):
    pins = pin_activity(work)
    frequency = 1e9 / args.period_ns
    found = []
    srams = sram_rows(args, pins, data, args.period_ns)

    # Writes against reads: a word written and never read serves nothing
    writes = sum(row["write_duty"] for row in srams)
    reads = sum(row["read_duty"] for row in srams)
    power = sum(row["instance_mw"] for row in srams)
    found.append({"candidate": "output SRAM accesses without a word",
                  "mw": power * abs(writes - reads) / (writes + reads),
                  "basis": f"{writes * frequency / 1e6:.3f} M writes/s against {reads * frequency / 1e6:.3f} M "
                           f"reads/s, clock gated to "
                           + ", ".join(f"{100 * row['clock_edges_per_cycle']:.1f}" for row in srams)
                           + "% of cycles"})

    # Clock pins of the top's register groups that load on few cycles
    for title, pattern in (("posted-write entries", r"u_obuf\.entry\["),
                           ("SRAM read registers", r"u_obuf\.rd_data[01]\["),
                           ("partition slices", r"u_slice\d\."),
                           ("assembler", r"u_asm\."),
                           ("stream", r"u_axis\.")):
        rows = registers(data, pins, pattern)
        total = summed(rows)
        found.append({"candidate": f"{title}, clock pins",
                      "mw": total["clock"],
                      "basis": f"{len(rows)} registers, {total['total']:.3f} mW in all, "
                               f"{sum(row[2] for row in rows) / len(rows) / frequency:.2f} clock edges a cycle"})

    # Pass-through stages, which take the bus whether or not it is valid
    valid = first_pin(pins, r"u_trig\.stage1_valid\$\w+/Q")[1]
    power = data["parts"]["pass-through"]["total"]
    found.append({"candidate": "pass-through taking the bus while trig_in_valid is low",
                  "mw": power * (1 - valid),
                  "basis": f"pass-through {power:.3f} mW, valid on {100 * valid:.1f}% of cycles; the bench drives "
                           f"new data while valid is low"})

    gap = sum(row["states_mw"] - row["engine_mw"] for row in srams)
    return found, {"srams": srams, "sram_state_gap_mw": gap, "clocking": clocking(data, pins, frequency)}


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

def rst_table(headers, rows):
    cells = [headers] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule])


def mw(value):
    return f"{value + 0.0:.3f}" if abs(value) >= 0.0005 else "0.000"


def uw(value):
    return f"{1e3 * value:.2f}" if abs(value) >= 0.000005 else "0.00"


def part_tables(parts, order, total_name):
    rows_group, rows_type = [], []
    totals = zero()
    for part in order:
        row = parts.get(part)
        if not row or (abs(row["total"]) < 0.0005 and abs(row["leakage_slow"]) < 0.000005):
            continue
        add(totals, 1.0, row)
        rows_group.append([part] + [mw(row[key]) for key in GROUPS] + [mw(row["total"])])
        rows_type.append([part, mw(row["switching"]), mw(row["internal"]), uw(row["leakage"]),
                          uw(row["leakage_slow"]), mw(row["total"])])
    rows_group.append([total_name] + [mw(totals[key]) for key in GROUPS] + [mw(totals["total"])])
    rows_type.append([total_name, mw(totals["switching"]), mw(totals["internal"]), uw(totals["leakage"]),
                      uw(totals["leakage_slow"]), mw(totals["total"])])
    by_group = rst_table(["Part", "Clock network", "Registers", "SRAMs", "Combinational", "Total (mW)"], rows_group)
    by_type = rst_table(["Part", "Switching", "Internal", "Leakage typ (uW)", "Leakage slow (uW)", "Total (mW)"],
                        rows_type)
    return by_group, by_type, totals


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def signoff_figures(path):
    figures = json.loads(need_file(path, "sign-off report").read_text())["figures"]
    value = lambda name: figures[name]["value"] if isinstance(figures[name], dict) else figures[name]
    return {name: value(name) for name in ("power_mw", "internal_power_mw", "switching_power_mw",
                                           "leakage_power_mw", "macro_power_mw")}


# Before routing there is no sign-off figure to hold the total to, so
# only the tables by part are written, marked as an estimate.
def estimate(args, work, data, report):
    order = [part for part, _ in PARTS[args.level]] + [CLOCK_PART, OTHER_PART]
    parts = dict(data["parts"])
    by_group, by_type, totals = part_tables(parts, order, "total")
    result = {"level": args.level, "workload": args.workload, "estimate": True,
              "wire_layer": args.estimate_layer, "def": args.def_file, "own_mw": data["total"],
              "parts": parts, "order": order, "level_totals": totals}
    (work / "estimate.json").write_text(json.dumps(result, indent=1, default=float))
    print(f"Power estimate of {args.level} by part before routing, {args.workload}, typical corner, mW\n")
    print(by_group + "\n")
    print(by_type + "\n")
    report.add("estimate written", True, f"{data['total']:.4f} mW, {work / 'estimate.json'}")


def window_check(args, report):
    """The power run's window and marks against those that the configuration was written from."""
    window = json.loads(need_file(args.window, "power window").read_text())
    log = need_file(Path(args.activity).with_name("run.log"), "log of the activity run").read_text(errors="replace")
    seen = [[name, int(cycle)] for name, cycle in re.findall(r"^MARK (\S+) (\d+) \d+$", log, re.M)]
    expected = [list(mark) for mark in window["marks"]]
    differ = next((index for index, pair in enumerate(zip(seen, expected)) if pair[0] != pair[1]),
                  None if len(seen) == len(expected) else min(len(seen), len(expected)))
    report.add("marks of the activity run", bool(seen) and differ is None,
               f"{len(seen)} MARK lines against {len(expected)} in {window['log']}"
               + ("" if differ is None else f", first difference at line {differ + 1}"))

    power = json.loads(need_file(args.signoff, "sign-off report").read_text())["checks"]["power"]
    counted = [tuple(map(float, found)) for note in power.get("notes", [])
               for found in re.findall(r"^activity is counted from ([\d.e+]+) to ([\d.e+]+) ns", note)]
    length = power["figures"]["workload_ns"]["value"]
    if "from_ns" in window or "to_ns" in window:
        first = window.get("from_ns", 0.0)
        asked = f"{first:g} to " + (f"{window['to_ns']:g} ns" if "to_ns" in window else "the end")
        agreed = False
        if len(counted) == 1:
            start, end = counted[0]
            last = window.get("to_ns", end)
            agreed = abs(start - first) <= 1 and abs(end - last) <= 1 and abs(length - (last - first)) <= 1
        report.add("window of the power run", agreed,
                   f"{length:.1f} ns counted, "
                   + (f"from {counted[0][0]:g} to {counted[0][1]:g} ns" if counted else "no window noted")
                   + f", against {asked}")
    else:
        report.add("window of the power run", not counted, f"{length:.1f} ns counted, the whole run")
    return window


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(PARTS))
    parser.add_argument("--workload", required=True, help="name of the workload, for the tables")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spef", help="typical parasitics")
    parser.add_argument("--estimate-layer", help="before routing: no sign-off run, wires estimated on this layer")
    parser.add_argument("--activity", required=True, help="the sign-off workload's activity of this level")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--cell-libs", required=True, help="folder of sign-off's copy of the cell Liberty")
    parser.add_argument("--sram-libs", required=True, help="folder of the kit's SRAM Liberty")
    parser.add_argument("--block", nargs="*", default=[], help="CELL=LIBERTY with {role} for typ or slow")
    parser.add_argument("--signoff", help="report.json of the sign-off run of this workload")
    parser.add_argument("--partition", help="breakdown.json of the partition's own workload (top only)")
    parser.add_argument("--partition-in-top", nargs="*", default=[],
                        help="INSTANCE=breakdown.json of the partition in this workload (top only)")
    parser.add_argument("--window", help="window.json of the power run's configuration")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script named after it")
    parser.add_argument("--keep", action="store_true", help="reuse the session tables found in --work")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    args.block = dict(entry.split("=", 1) for entry in args.block)
    if bool(args.estimate_layer) == bool(args.spef and args.signoff):
        parser.error("give --spef and --signoff for a routed level, or --estimate-layer alone before routing")

    report = Report("POWER BREAKDOWN")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        window = window_check(args, report) if args.window else None
        data = breakdown(args, work, args.activity, args.spef or "", report, args.level)
        if args.estimate_layer:
            estimate(args, work, data, report)
            return report.finish(f"Power estimate of {args.level} before routing, {args.workload}")
        figures = signoff_figures(args.signoff)
        own = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
        report.add("own cells against sign-off", abs(data["total"] - own) <= AGREEMENT * own,
                   f"{data['total']:.4f} mW against {own:.4f} mW")

        order = [part for part, _ in PARTS[args.level]] + [CLOCK_PART, OTHER_PART]
        parts = dict(data["parts"])
        result = {"level": args.level, "workload": args.workload, "own_mw": data["total"],
                  "signoff_power_mw": figures["power_mw"], "window": window}

        if args.level == "wfc_quad":
            candidates, detail = quad_candidates(args, work, data)
        else:
            candidates, detail = top_candidates(args, work, data)
            blocks = [name for name, kind in data["kinds"].items() if kind["cell"] in args.block]
            partition = json.loads(need_file(args.partition, "partition breakdown").read_text())
            report.add("partition against its sign-off",
                       abs(partition["own_mw"] - partition["signoff_power_mw"])
                       <= AGREEMENT * partition["signoff_power_mw"],
                       f"{partition['own_mw']:.4f} mW against {partition['signoff_power_mw']:.4f} mW")
            for name in sorted(blocks):
                parts[f"{name} (own workload)"] = partition["level_totals"]
            counted = data["total"] + len(blocks) * partition["own_mw"]
            report.add("as sign-off counts the top", abs(counted - figures["power_mw"])
                       <= AGREEMENT * figures["power_mw"],
                       f"{counted:.4f} mW ({data['total']:.4f} own, {len(blocks)} x {partition['own_mw']:.4f}) "
                       f"against {figures['power_mw']:.4f} mW")
            order = [f"{name} (own workload)" for name in sorted(blocks)] + order
            result["counted_mw"] = counted
            in_top = dict(entry.split("=", 1) for entry in args.partition_in_top)
            if in_top:
                seen = {}
                for name in sorted(blocks):
                    breakdown_json = json.loads(need_file(in_top.get(name), f"{name} in {args.workload}").read_text())
                    seen[name] = breakdown_json
                    parts[f"{name} ({args.workload})"] = breakdown_json["level_totals"]
                top_order = [f"{name} ({args.workload})" for name in sorted(blocks)] + order[len(blocks):]
                _, _, in_top_totals = part_tables(parts, top_order, "total")
                result["in_top_workload_mw"] = in_top_totals["total"]
                result["partitions_in_top_mw"] = {name: value["own_mw"] for name, value in seen.items()}
                result["in_top_order"] = top_order

        by_group, by_type, totals = part_tables(parts, order, "total")
        result.update(parts=parts, order=order, level_totals=totals, candidates=candidates, detail=detail)
        (work / "breakdown.json").write_text(json.dumps(result, indent=1, default=float))

        if window:
            print(f"Run {window['run']}" + "".join(
                f", {key} MARK {window[key + '_mark']} (cycle {window[key + '_cycle']}, {window[key + '_ns']:g} ns)"
                for key in ("from", "to") if key + "_mark" in window) + "; the bench's figures "
                + ", ".join(f"{name} {value}" for name, value in window["figures"].items()) + "\n")
        print(f"Power of {args.level} by part, {args.workload}, typical corner, mW\n")
        print(by_group + "\n")
        print(by_type + "\n")
        if "in_top_order" in result:
            top_group, top_type, _ = part_tables(parts, result["in_top_order"], "total")
            print(f"Power of {args.level} with each partition in {args.workload}, mW\n")
            print(top_group + "\n")
            print(top_type + "\n")
            print(f"{args.level} in {args.workload}: {result['in_top_workload_mw']:.4f} mW, "
                  f"{data['total']:.4f} of its own cells and "
                  + " + ".join(f"{seen[name]['own_mw']:.4f}" for name in sorted(seen)) + " of the partitions\n")
            names = sorted(seen)
            rows = []
            for part in partition["order"] + ["total"]:
                own_row = partition["level_totals"] if part == "total" else partition["parts"].get(part)
                if not own_row:
                    continue
                rows.append([part, mw(own_row["total"])] + [
                    mw((seen[name]["level_totals"] if part == "total" else seen[name]["parts"].get(part, zero()))["total"])
                    for name in names])
            print(f"Partition by part, own workload and each instance in {args.workload}, mW\n")
            print(rst_table(["Part", "Own workload"] + names, rows) + "\n")
        print("Registers of each part and their clock, mW\n")
        print(rst_table(["Part", "Registers", "Clock edges a cycle", "Clock pins (mW)"],
                        [[part, row["registers"], f"{row['edges_per_cycle']:.3f}", mw(row["clock_pins_mw"])]
                         for part in order for row in [detail["clocking"].get(part)] if row]) + "\n")
        print("SRAM clock power as the engine weighs it and with the wrapper's states, mW\n")
        print(rst_table(["SRAM", "Enable", "Read", "Write", "Clock edges", "Engine", "States", "Instance"],
                        [[row["sram"], f"{row['enable_duty']:.3f}", f"{row['read_duty']:.3f}",
                          f"{row['write_duty']:.3f}", f"{row['clock_edges_per_cycle']:.3f}",
                          mw(row["engine_mw"]), mw(row["states_mw"]), mw(row["instance_mw"])]
                         for row in detail["srams"]]) + "\n")
        print("Candidates for a later power job, mW\n")
        print(rst_table(["Candidate", "Power", "Basis"],
                        [[row["candidate"], mw(row["mw"]), row["basis"]] for row in candidates]) + "\n")
    except (OSError, ValueError, KeyError, IndexError, CheckError) as error:
        report.add("breakdown ran", False, f"{type(error).__name__}: {error}")

    return report.finish(f"Power breakdown of {args.level}, {args.workload}")


if __name__ == "__main__":
    sys.exit(main())
