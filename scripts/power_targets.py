#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_targets.py    Power targets of release 2.0 from the breakdown
# ------------------------------------------------------------------

import argparse
import json
import math
import sys

from results import CheckError, Report, need_file

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

# Both on the top's workload at typical, as the breakdown counts them
TOP_OWN_MW = 16.0
BLOCK_MW = 55.0

PARTITIONS = ("u_quad0", "u_quad1", "u_quad2", "u_quad3")


def figure(data, key):
    value = data.get(key)
    if not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
        raise CheckError(f"the breakdown has no figure {key} ({value!r})")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--breakdown", required=True, help="the top's breakdown.json")
    args = parser.parse_args()

    report = Report("POWER TARGETS")
    try:
        data = json.loads(need_file(args.breakdown, "power breakdown of the top").read_text())
        if data.get("level") != "wfc_top":
            raise CheckError(f"{args.breakdown} is the breakdown of {data.get('level')!r}, not wfc_top")
        if data.get("workload") != "top's workload":
            raise CheckError(f"{args.breakdown} is on {data.get('workload')!r}, not the top's workload")

        own = figure(data, "own_mw")
        report.add("top's own cells, top's workload", own <= TOP_OWN_MW, f"{own:.3f} mW (at most {TOP_OWN_MW})")

        partitions = data.get("partitions_in_top_mw")
        if not isinstance(partitions, dict) or sorted(partitions) != sorted(PARTITIONS):
            raise CheckError(f"the breakdown does not give each of {', '.join(PARTITIONS)} in the top's workload")
        parts = sum(figure(partitions, name) for name in PARTITIONS)
        block = figure(data, "in_top_workload_mw")
        if abs(block - own - parts) > 0.001:
            raise CheckError(f"the block's {block:.4f} mW is not its own cells' {own:.4f} and the "
                             f"partitions' {parts:.4f} mW")
        report.add("whole block, top's workload", block <= BLOCK_MW, f"{block:.3f} mW (at most {BLOCK_MW})")
    except (CheckError, json.JSONDecodeError) as error:
        print(f"power_targets: {error}")
        report.rows.append(("breakdown", "FAIL", str(error)))
    return report.finish(f"Power targets, {args.breakdown}")


if __name__ == "__main__":
    sys.exit(main())
