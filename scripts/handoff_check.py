#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_check.py    Read-back check of one level's hand-off views
# ------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

from results import CheckError, Report, need_file

MODES = ["func", "shift"]
TIME_LIMIT_S = 1800

# Kit corners of the cells and of the SRAMs
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
SRAMS = ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

# Spare flops (flow/common/spares.tcl) and the cell that ties their clocks
SPARE_CLOCK = re.compile(r"^spare_[a-z]+\d*_\d+_flop\d+/CLK$")
TIE_LOW = "sg13g2_tielo"
UNMATCHED = re.compile(r"^(\[WARNING STA-\d+\]|Warning \d+:) .*(not found|does nothing|matches nothing|no (pins|ports|cells|nets|clocks) match).*$",
                       re.M)


def kit_libs(kit, corner, cell_folder=None):
    cells, srams = CORNERS[corner]
    libs = [(cell_folder or kit / "sg13g2_stdcell" / "lib") / f"sg13g2_stdcell_{cells}.lib"]
    libs += [kit / "sg13g2_sram" / "lib" / f"{sram}_{srams}.lib" for sram in SRAMS]
    return [need_file(path, "kit view") for path in libs]


# ------------------------------------------------------------------
# Liberty view against the netlist's ports
# ------------------------------------------------------------------

def liberty_pins(path):
    """{pin: timing groups} of the one cell of a view."""
    text = need_file(path, "timing view").read_text()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)]
    pins = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        pins[name] = len(re.findall(r"\btiming\s*\(\s*\)", text[start:end]))
    if not pins:
        raise CheckError(f"no pins in {path}")
    return pins


def judge_liberty(report, args, mode, corner, ports):
    view = Path(args.views) / f"{args.design}_{mode}_{corner}.lib"
    pins = liberty_pins(view)
    missing = [port for port in ports if port not in pins]
    figure = f"{len(ports) - len(missing)} of {len(ports)} ports in {view.name}"
    report.add(f"liberty {mode} {corner} ports", not missing,
               figure + (f", missing {', '.join(missing[:5])}" if missing else ""))
    held = [entry.split(":", 1)[1] for entry in args.held if entry.split(":", 1)[0] == mode]
    bare = [port for port in ports if pins.get(port, 0) == 0]
    allowed = [port for port in bare if port in args.unread + held]
    other = [port for port in bare if port not in allowed]
    report.add(f"liberty {mode} {corner} arcs", not other,
               f"{len(ports) - len(bare)} ports with arcs"
               + (f", without arcs as allowed: {' '.join(allowed)}" if allowed else "")
               + (f", without arcs: {' '.join(other[:8])}" if other else ""))


# ------------------------------------------------------------------
# One timing session a mode and corner
# ------------------------------------------------------------------

# Clocks and the register pins that the constraints' port budgets
# count from
REFERENCE = re.compile(r"-clock\s+(\S+)\s+-reference_pin\s+\[get_pins\s+\{([^}]+)\}\]")


def references(sdc):
    found = {}
    for clock, pin in REFERENCE.findall(sdc.read_text()):
        if found.setdefault(clock, pin) != pin:
            raise CheckError(f"{sdc.name} names two reference registers of {clock}: {found[clock]} and {pin}")
    return found


def run_session(args, mode, corner, work):
    views = Path(args.views)
    kit = Path(args.pdk_root) / "ihp-sg13g2" / "libs.ref"
    results = work / f"{mode}_{corner}.tsv"
    log = work / f"{mode}_{corner}.log"
    results.unlink(missing_ok=True)
    sdc = need_file(views / f"{args.design}_{mode}_{corner}.sdc", f"{mode} {corner} constraints")
    clocks = references(sdc)
    libs = kit_libs(kit, corner, args.cell_libs and Path(args.cell_libs))
    if args.block_views:
        blocks = sorted(Path(args.block_views).glob(f"*_{mode}_{corner}.lib"))
        if not blocks:
            raise CheckError(f"no {mode} {corner} timing view in {args.block_views}")
        libs += blocks
    env = dict(os.environ,
               CHECK_DESIGN=args.design,
               CHECK_RESULTS=str(results),
               CHECK_NETLIST=str(need_file(views / f"{args.design}_physical.v", "netlist")),
               CHECK_LIBS=" ".join(map(str, libs)),
               CHECK_SPEF=str(need_file(views / f"{args.design}_{corner}.spef", f"{corner} parasitics")),
               CHECK_SDC=str(sdc),
               CHECK_REFERENCES=" ".join(f"{clock} {{{pin}}}" for clock, pin in clocks.items()))
    command = shlex.split(args.timer) + [str(Path(__file__).with_name("handoff_check.tcl"))]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT_S).returncode
    except FileNotFoundError as error:
        raise CheckError(f"the timer could not start: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{mode} {corner} ran past {TIME_LIMIT_S} s; see {log}")
    rows = [line.split("\t") for line in results.read_text().splitlines()] if results.exists() else []
    return status, rows, log.read_text(errors="replace"), log, clocks


def number(text):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"not a number: {text!r}")


def judge_session(report, args, mode, corner, status, rows, text, log, clocks):
    session = f"{mode} {corner}"
    if not rows or rows[-1] != ["done"]:
        report.add(f"{session} run", False, f"exit {status}, the session did not finish; see {log}")
        return []
    report.add(f"{session} run", status == 0, f"exit {status}, {log}")

    # Parasitics on every driven net
    unloaded = {row[1] for row in rows if row[0] == "unloaded"}
    listed = re.search(r"^Found (\d+) unannotated drivers\.\n(.*?)^Found (\d+) partially unannotated drivers\.$",
                       text, re.M | re.S)
    if not listed:
        report.add(f"{session} parasitics", False, "no readable annotation report")
    else:
        names = [line.strip().replace("\\", "") for line in listed.group(2).splitlines() if line.startswith(" ")]
        bare = [name for name in names if name not in unloaded]
        partial = int(listed.group(3))
        report.add(f"{session} parasitics", len(names) == int(listed.group(1)) and not bare and partial == 0,
                   f"{len(bare)} drivers without parasitics{f' (first {bare[0]})' if bare else ''}, "
                   f"{partial} partly, {len(names) - len(bare)} read by nothing (inputs or block outputs)")

    # Constraints that match nothing, and endpoints left untimed
    reading = re.search(r"^reading .*?$(.*?)^read ", text, re.M | re.S)
    if not reading:
        report.add(f"{session} constraints read", False, f"the constraints were not read whole; see {log}")
    else:
        unmatched = UNMATCHED.findall(reading.group(1))
        lines = [line for line in reading.group(1).splitlines() if UNMATCHED.match(line)]
        errors = re.findall(r"^\[ERROR .*$", reading.group(1), re.M)
        report.add(f"{session} constraints read", not lines and not errors,
                   f"{len(lines)} matching nothing, {len(errors)} errors"
                   + (f", first: {(lines + errors)[0]}" if lines or errors else ""))
    # check_setup lists the pins behind each warning. An unread input is
    # an endpoint with no check, and is allowed where it is named.
    setup = [row for row in rows if row[0] == "constraints"]
    found = re.findall(r"^Warning: There (?:is|are) (\d+) (.*?)\.?\n((?:  .*\n)*)", text, re.M)
    problems, allowed, bounded, spares = [], [], [], []
    bounded_pins = {row[1] for row in rows if row[0] == "bounded" and len(row) == 3}
    # Spare flops sit on no clock, with their clock pins tied low.
    tied_low = {row[1] for row in rows if row[0] == "spare_clock" and len(row) == 3 and row[2] == TIE_LOW}
    for count, what, listed in found:
        names = [line.strip() for line in listed.splitlines()]
        if what.startswith("unclocked register/latch pin"):
            spares += [name for name in names if SPARE_CLOCK.match(name) and name in tied_low]
            names = [name for name in names if name not in spares]
            if names:
                problems.append(f"{len(names)} unclocked register/latch pins ({' '.join(names[:6])})")
        elif what.startswith("unconstrained endpoint"):
            allowed += [name for name in names if name in args.unread]
            names = [name for name in names if name not in args.unread]
            bounded += [name for name in names if name in bounded_pins]
            names = [name for name in names if name not in bounded_pins]
            if names:
                problems.append(f"{len(names)} unconstrained endpoints ({' '.join(names[:6])})")
        else:
            problems.append(f"{count} {what}")
    clean = len(setup) == 1 and (setup[0][1] == "1" or (found and not problems))
    report.add(f"{session} endpoints", clean and not problems,
               ("; ".join(problems) if problems else "check_setup clean" if clean else "check_setup not clean")
               + (f", unread inputs allowed: {' '.join(allowed)}" if allowed else "")
               + (f", bounded by a maximum delay only: {' '.join(bounded)}" if bounded else "")
               + (f", {len(spares)} spare flops with their clocks tied low" if spares else ""))

    judge_references(report, session, rows, clocks)
    if mode == "func":
        judge_latency(report, args, corner, rows, clocks)

    # Worst slacks, reported
    figures = []
    for check in ("setup", "hold"):
        found = [row for row in rows if row[:2] == ["slack", check]]
        figures.append(f"{check} {number(found[0][2]):+.3f} ns" if len(found) == 1 else f"{check} none")
    report.add(f"{session} slack", all("none" not in figure for figure in figures), ", ".join(figures) + " (reported)")
    figures = []
    for check in ("setup", "hold"):
        found = [row for row in rows if row[:2] == ["inner_slack", check]]
        figures.append(f"{check} {number(found[0][2]):+.3f} ns at {found[0][3]}" if len(found) == 1 else f"{check} none")
    report.add(f"{session} slack without outputs", all("none" not in figure for figure in figures),
               ", ".join(figures) + " (reported)")
    # Worst slack at each group of ports, reported
    groups = {}
    for row in rows:
        if row[0] == "port_slack":
            group = groups.setdefault(re.sub(r"\[\d+\]$", "", row[1]), [[], []])
            for side, text in zip(group, row[2:4]):
                if text not in ("INF", "-INF", ""):
                    side.append(number(text))
    for name, (setup, hold) in groups.items():
        figures = [f"{check} {min(values):+.3f} ns" if values else f"{check} none"
                   for check, values in (("setup", setup), ("hold", hold))]
        report.add(f"{session} port {name}", True, ", ".join(figures) + " (reported)")
    return [row[1] for row in rows if row[0] == "port"]


# Each clock's port budgets must count from the register nearest the
# mean clock arrival at this corner, as they do in sign-off, to within
# a picosecond.
NEAREST_NS = 0.001


def judge_references(report, session, rows, clocks):
    if not clocks:
        report.add(f"{session} references", False, "the constraints name no reference register")
    for clock, pin in clocks.items():
        arrivals = {row[2]: (number(row[3]) + number(row[4])) / 2 for row in rows
                    if row[0] == "arrival" and row[1] == clock}
        if not arrivals:
            report.add(f"{session} reference {clock}", False, f"no register clock arrival of {clock}")
            continue
        mean = sum(arrivals.values()) / len(arrivals)
        nearest = min(abs(time - mean) for time in arrivals.values())
        if pin not in arrivals:
            report.add(f"{session} reference {clock}", False, f"{pin} is none of the {len(arrivals)} registers of {clock}")
            continue
        off = abs(arrivals[pin] - mean)
        report.add(f"{session} reference {clock}", off <= nearest + NEAREST_NS,
                   f"{pin} at {arrivals[pin]:.4f} ns, mean of {len(arrivals)} registers {mean:.4f} ns, "
                   f"{off * 1e3:.1f} ps off (nearest {nearest * 1e3:.1f} ps)")


# The register clock arrival beside the views must be the mean that
# the budgets count from, to within a picosecond.
def judge_latency(report, args, corner, rows, clocks):
    path = need_file(Path(args.views) / f"{args.design}_{corner}.latency", f"{corner} clock arrival")
    written = {}
    clock = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            raise CheckError(f"unreadable line in {path.name}: {line!r}")
        if fields[0] == "clock":
            clock = fields[1]
        elif fields[0] == "mean_ns":
            if clock is None:
                raise CheckError(f"{path.name} gives a mean before naming its clock")
            written[clock] = number(fields[1])
    for clock in clocks:
        arrivals = [(number(row[3]) + number(row[4])) / 2 for row in rows
                    if row[0] == "arrival" and row[1] == clock]
        if clock not in written or not arrivals:
            report.add(f"func {corner} latency {clock}", False,
                       f"{path.name} gives no mean of {clock}" if clock not in written else f"no arrival of {clock}")
            continue
        mean = sum(arrivals) / len(arrivals)
        off = written[clock] - mean
        report.add(f"func {corner} latency {clock}", abs(off) <= NEAREST_NS,
                   f"{path.name} {written[clock]:.4f} ns, read-back mean {mean:.4f} ns, {off * 1e3:+.1f} ps")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--views", required=True, help="the level's hand-off folder")
    parser.add_argument("--block-views", help="hand-off folder of the block placed in this level")
    parser.add_argument("--unread", nargs="*", default=[], help="inputs that nothing reads, so they have no arc")
    parser.add_argument("--held", nargs="*", default=[],
                        help="MODE:INPUT, an input held by case analysis when that mode's view was written, "
                             "so it has no arc there")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--cell-libs", help="folder of the standard cells' Liberty files, the kit's by default")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script named after it")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    report = Report("HANDOFF CHECK")
    try:
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        ports = []
        for mode in args.modes:
            for corner in args.corners:
                ports = judge_session(report, args, mode, corner, *run_session(args, mode, corner, work)) or ports
        if not ports:
            report.add("ports", False, "no port list from the netlist")
        for mode in args.modes:
            for corner in args.corners:
                if ports:
                    judge_liberty(report, args, mode, corner, ports)
    except (OSError, ValueError, IndexError, CheckError) as error:
        report.add("check ran", False, f"{type(error).__name__}: {error}")

    return report.finish(f"Hand-off views of {args.design} read back, corners {' '.join(args.corners)}")


if __name__ == "__main__":
    sys.exit(main())
