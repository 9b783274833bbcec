#!/usr/bin/env python3
# ------------------------------------------------------------------
# gate_lockstep.py    Port traces of gated and open clock gates
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------
# Ports and the cycles in which they are defined
# ------------------------------------------------------------------

# Each record kind lists its columns in trace order. A column is compared
# in every cycle, or only where its rule holds in either trace. Columns
# that a rule reads come before the columns that it guards, so a
# difference in a valid is found ahead of the data that it qualifies.
ALWAYS = None


def stream_data(record, state):
    return record["m_axis_tvalid"] == 1


def apb_access(record, state):
    return record["apb_psel"] == 1 and record["apb_penable"] == 1


def apb_end(record, state):
    return apb_access(record, state) and record["apb_pready"] == 1


# APB3 defines the read data of a read, and the register block returns 0
# in every transfer that ends with an error.
def apb_read_data(record, state):
    return apb_end(record, state) and (record["apb_pwrite"] == 0 or record["apb_pslverr"] == 1)


def word_data(record, state):
    return record["q_valid"] == 1


# ld_rdata holds from one ld_done to the next and is 0 after rst_n. Only
# the value that a write leaves is not defined.
def load_data(record, state):
    return state["rdata_defined"]


def shift_mode(record, state):
    return record["scan_en"] == 1 and record["scan_mode"] == 1


LEVELS = {
    "top": {
        "name": "wfc_top",
        "kinds": {
            "clk": [
                ("reset", ALWAYS),
                ("evt_ready", ALWAYS),
                ("m_axis_tvalid", ALWAYS),
                ("m_axis_tdata", stream_data),
                ("m_axis_tlast", stream_data),
                ("trig_out_valid", ALWAYS),
                ("trig_out_data", ALWAYS),
                ("scan_out", ALWAYS),
            ],
            "pclk": [
                ("reset", ALWAYS),
                ("apb_psel", ALWAYS),
                ("apb_penable", ALWAYS),
                ("apb_pwrite", ALWAYS),
                ("apb_pready", apb_access),
                ("apb_pslverr", apb_end),
                ("apb_prdata", apb_read_data),
            ],
        },
    },
    "quad": {
        "name": "wfc_quad",
        "kinds": {
            "clk": [
                ("reset", ALWAYS),
                ("ld_valid", ALWAYS),
                ("ld_write", ALWAYS),
                ("scan_en", ALWAYS),
                ("scan_mode", ALWAYS),
                ("q_busy", ALWAYS),
                ("q_idle", ALWAYS),
                ("q_low", ALWAYS),
                ("q_quiet", ALWAYS),
                ("ld_done", ALWAYS),
                ("ld_rdata", load_data),
                ("q_valid", ALWAYS),
                ("q_data", word_data),
                ("q_chan", ALWAYS),
                ("q_bank", ALWAYS),
                ("q_last", ALWAYS),
                ("q_trunc", ALWAYS),
                ("scan_out", shift_mode),
            ],
        },
    },
}

KIND_TAGS = {"c": "clk", "p": "pclk"}


class TraceError(Exception):
    pass


# ------------------------------------------------------------------
# Load port state
# ------------------------------------------------------------------

# The inputs of a record were taken at the rising edge that opens its
# cycle, so a request is seen before any ld_done that answers it.
def new_state():
    return {"rdata_defined": True, "pending_write": False}


def step_state(state, record):
    if "ld_rdata" not in record:
        return
    if record["reset"] == 1:
        state["rdata_defined"] = True
        state["pending_write"] = False
        return
    if record["ld_valid"] == 1:
        state["pending_write"] = record["ld_write"] == 1
    if record["ld_done"] == 1:
        state["rdata_defined"] = not state["pending_write"]


# ------------------------------------------------------------------
# Trace files
# ------------------------------------------------------------------

def read_trace(path, level):
    spec = LEVELS[level]
    path = Path(path)
    if not path.is_file():
        raise TraceError(f"no trace {path}")
    columns = {}
    records = {kind: [] for kind in spec["kinds"]}
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#":
                if len(fields) < 4 or fields[1] != spec["name"] or fields[2] not in spec["kinds"]:
                    raise TraceError(f"{path}:{number}: header is not a {spec['name']} header")
                kind = fields[2]
                expected = ["cycle"] + [name for name, _ in spec["kinds"][kind]]
                if fields[3:] != expected:
                    raise TraceError(f"{path}:{number}: {kind} columns {fields[3:]} are not {expected}")
                columns[kind] = expected
                continue
            kind = KIND_TAGS.get(fields[0])
            if kind not in columns:
                raise TraceError(f"{path}:{number}: record before its header or of no known kind")
            if len(fields) != len(columns[kind]) + 1:
                raise TraceError(f"{path}:{number}: {len(fields) - 1} fields, {len(columns[kind])} expected")
            try:
                values = [int(fields[1])] + [int(field, 16) for field in fields[2:]]
            except ValueError:
                raise TraceError(f"{path}:{number}: a field is not a number")
            records[kind].append(dict(zip(columns[kind], values)))
    for kind in spec["kinds"]:
        if kind not in columns:
            raise TraceError(f"{path}: no {kind} header")
        if not records[kind]:
            raise TraceError(f"{path}: no {kind} record")
    return records


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

# Records before the first reset hold the start state, which no port
# rule defines, so the comparison starts at the first reset record.
def compare_kind(kind, rules, gated, opened):
    state_gated = new_state()
    state_open = new_state()
    reset_seen = False
    compared = 0
    for index in range(min(len(gated), len(opened))):
        first = gated[index]
        second = opened[index]
        if first["cycle"] != second["cycle"]:
            return compared, f"{kind} record {index} is cycle {first['cycle']} in one trace, {second['cycle']} in the other"
        step_state(state_gated, first)
        step_state(state_open, second)
        reset_seen = reset_seen or first["reset"] == 1 or second["reset"] == 1
        if not reset_seen:
            continue
        compared += 1
        for name, rule in rules:
            if rule is not ALWAYS and not (rule(first, state_gated) or rule(second, state_open)):
                continue
            if first[name] != second[name]:
                return compared, (f"first difference at {kind} cycle {first['cycle']}: {name} gated 0x{first[name]:x},"
                                  f" open 0x{second[name]:x}")
    if not reset_seen:
        return compared, f"{kind}: no reset in the trace, so no cycle is defined"
    if len(gated) != len(opened):
        return compared, (f"{kind} trace of the gated build ends at cycle {gated[-1]['cycle']},"
                          f" of the open build at cycle {opened[-1]['cycle']}")
    return compared, None


def bench_verdict(path):
    path = Path(path)
    if not path.is_file():
        return f"no log {path}"
    text = path.read_text(errors="replace")
    lines = text.rstrip().splitlines()
    if "BENCH PASS" not in lines or re.search(r"BENCH FAIL|%Error|Assertion failed", text):
        return f"bench fails ({path})"
    return None


def main():
    parser = argparse.ArgumentParser(description="Compare the port traces of gated and open clock gates")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--run", required=True, help="name of the run")
    parser.add_argument("--log", nargs=2, metavar=("GATED", "OPEN"), help="bench logs of both builds")
    parser.add_argument("gated", help="trace with the clock gates as designed")
    parser.add_argument("open", help="trace with every clock gate open")
    args = parser.parse_args()

    label = f"{args.level:<4}  {args.run}"
    try:
        gated = read_trace(args.gated, args.level)
        opened = read_trace(args.open, args.level)
    except TraceError as error:
        print(f"FAIL  {label}  {error}")
        return 1

    faults = []
    counts = []
    for kind, rules in LEVELS[args.level]["kinds"].items():
        compared, fault = compare_kind(kind, rules, gated[kind], opened[kind])
        counts.append(f"{kind} {compared}")
        if fault:
            faults.append(fault)
    for build, log in zip(("gated", "open"), args.log or []):
        verdict = bench_verdict(log)
        if verdict:
            faults.append(f"{build} build: {verdict}")

    cycles = ", ".join(counts) + " cycles compared"
    if faults:
        for fault in faults:
            print(f"FAIL  {label}  {fault}")
        print(f"      {label}  {cycles}")
        return 1
    print(f"PASS  {label}  {cycles}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
