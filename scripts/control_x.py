#!/usr/bin/env python3
# ------------------------------------------------------------------
# control_x.py    Four-state run for unknown control outputs
# ------------------------------------------------------------------

import argparse
import re
import sys

from results import CheckError, Report, simulate

BENCH = "wfc_xcheck_tb"
BENCH_FILE = "tb/wfc_xcheck_tb.sv"
CONTROLS = ("evt_ready", "m_axis_tvalid", "m_axis_tlast", "trig_out_valid", "apb_pready", "apb_pslverr")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="a name for the table, such as rtl or netlist")
    parser.add_argument("--source", action="append", default=[])
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    report = Report("CONTROL X")
    try:
        if not args.source:
            raise CheckError("no source given")
        status, log_text, log = simulate(args.simulator, BENCH, args.source + [BENCH_FILE], "", args.work)

        # Unknown values, each output by name
        unknown = {}
        for name, time in re.findall(r"^UNKNOWN (\w+) at ([\d.]+) ns$", log_text, re.M):
            unknown.setdefault(name, []).append(float(time))
        summary = re.search(r"^XCHECK (\d+) words sent, (\d+) clk and (\d+) pclk checks, (\d+) unknown$",
                            log_text, re.M)
        if summary is None:
            raise CheckError(f"the bench printed no summary; see {log}")
        words, clk_checks, pclk_checks, count = (int(value) for value in summary.groups())
        for name in CONTROLS:
            times = unknown.get(name, [])
            report.add(name, not times,
                       f"unknown from {times[0]:.1f} ns" if times else "known from the first cycle of reset on")

        # The run itself
        report.add("event", words > 0, f"{words} words of one event sent")
        report.add("samples", clk_checks > 0 and pclk_checks > 0 and (count == 0) == (not unknown),
                   f"{clk_checks} clk and {pclk_checks} pclk cycles checked, {count} unknown values")
        verdict = re.search(r"^XCHECK PASS$", log_text, re.M) is not None
        report.add("simulation", status == 0 and verdict,
                   f"exit {status}, {'XCHECK PASS' if verdict else 'no XCHECK PASS'}, {log}")
    except (OSError, ValueError, CheckError) as error:
        report.add("check ran", False, f"{type(error).__name__}: {error}")

    return report.finish(f"Four-state run of the {args.design}, control outputs after reset")


if __name__ == "__main__":
    sys.exit(main())
