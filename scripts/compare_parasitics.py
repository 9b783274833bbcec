#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_parasitics.py    Net R and C of two SPEF files
# ------------------------------------------------------------------

import argparse
import statistics
import sys

UNITS = {"F": 1e-12, "PF": 1.0, "FF": 1e-3, "NF": 1e3,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def read_spef(path):
    names = {}
    nets = {}
    c_scale = 1.0
    r_scale = 1.0
    section = None
    current = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                c_scale = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*R_UNIT":
                r_scale = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                name = names.get(fields[1], fields[1])
                current = nets[name] = {"c": float(fields[2]) * c_scale, "r": 0.0}
                section = None
            elif key in ("*CONN", "*CAP"):
                section = key
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                current = None
                section = None
            elif section == "map" and key.startswith("*") and len(fields) == 2:
                names[key] = fields[1]
            elif section == "res" and current is not None and len(fields) == 4:
                current["r"] += float(fields[3]) * r_scale
    if not nets:
        raise SystemExit(f"{path}: no nets read")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Compare the nets of two SPEF files.")
    parser.add_argument("flow", help="SPEF of the flow's extraction")
    parser.add_argument("signoff", help="SPEF of the sign-off extraction, same layout and corner")
    parser.add_argument("--nets", type=int, default=12, help="largest nets listed")
    parser.add_argument("--min-pf", type=float, default=0.05, help="nets counted in the ratios")
    options = parser.parse_args()

    flow = read_spef(options.flow)
    signoff = read_spef(options.signoff)
    common = [name for name in flow if name in signoff]
    missing = len(flow) - len(common)
    if not common:
        raise SystemExit("no net in both files")

    large = [name for name in common if signoff[name]["c"] >= options.min_pf]
    c_ratios = [signoff[n]["c"] / flow[n]["c"] for n in large if flow[n]["c"] > 0]
    r_ratios = [signoff[n]["r"] / flow[n]["r"] for n in large if flow[n]["r"] > 0]
    if not c_ratios or not r_ratios:
        raise SystemExit("no net above the size limit in both files")

    print(f"nets in both      {len(common)} ({missing} only in the flow's file)")
    print(f"nets of {options.min_pf} pF and more: {len(large)}")
    for label, ratios in (("C", c_ratios), ("R", r_ratios)):
        print(f"{label} sign-off/flow  median {statistics.median(ratios):.3f}  "
              f"min {min(ratios):.3f}  max {max(ratios):.3f}")
    print()
    print(f"{'net':48s} {'C flow':>9s} {'C signoff':>10s} {'R flow':>9s} {'R signoff':>10s}")
    for name in sorted(large, key=lambda n: -signoff[n]["c"])[:options.nets]:
        print(f"{name[:48]:48s} {flow[name]['c'] * 1e3:8.1f}f {signoff[name]['c'] * 1e3:9.1f}f "
              f"{flow[name]['r']:8.0f}o {signoff[name]['r']:9.0f}o")
    return 0


if __name__ == "__main__":
    sys.exit(main())
