#!/usr/bin/env python3
# ------------------------------------------------------------------
# feed_config.py    Top configuration fed at its strap ends
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from results import CheckError, need_file

STRIPE = re.compile(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+ SHAPE STRIPE \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def stripes(def_text, layer, net):
    """Horizontal stripes of one special net on one layer, in DEF units."""
    section = re.search(r"^SPECIALNETS\b.*?^END SPECIALNETS", def_text, re.M | re.S)
    if not section:
        raise CheckError("the DEF has no SPECIALNETS section")
    found = []
    for block in re.split(r"^\s*-\s+", section.group(0), flags=re.M)[1:]:
        if block.split()[0] != net:
            continue
        for match in STRIPE.finditer(block):
            name, _, x0, y0, x1, y1 = match.groups()
            if name != layer:
                continue
            x0, y0, x1, y1 = map(int, (x0, y0, x1, y1))
            if y0 != y1:
                raise CheckError(f"{net} has a {layer} stripe that is not horizontal at x {x0}")
            found.append((min(x0, x1), max(x0, x1), y0))
    return sorted(found, key=lambda stripe: stripe[2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--config", required=True, help="the configuration to include")
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--ends", choices=["both", "west", "east"], default="both", help="stripe ends fed")
    parser.add_argument("--inset-um", type=float, default=1.0, help="feed point's distance from a stripe's end")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = need_file(args.def_file, "DEF").read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if not units:
            raise CheckError("the DEF has no UNITS line")
        scale = int(units.group(1))

        # Each stripe is fed at its ends only, as a chip grid that joins
        # the block at its edges would feed it.
        lines = [f'include = "{args.config}"', "", "[power.sources]"]
        for net in args.nets:
            found = stripes(text, args.layer, net)
            if not found:
                raise CheckError(f"no {args.layer} stripe of {net} in {args.def_file}")
            points = []
            for x0, x1, y in found:
                ends = {"west": [x0 / scale + args.inset_um], "east": [x1 / scale - args.inset_um]}
                ends["both"] = ends["west"] + ends["east"]
                for x in ends[args.ends]:
                    points.append(f'["{args.layer}", {x:.3f}, {y / scale:.3f}]')
            lines.append(f"{net} = [")
            lines.extend(f"  {point}," for point in points)
            lines.append("]")
            print(f"feed_config: {net} {len(found)} stripes, {len(points)} feed points")

        out = Path(args.out)
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text("# Written by scripts/feed_config.py from " + args.def_file + "\n" + "\n".join(lines) + "\n")
    except (OSError, ValueError, CheckError) as error:
        print(f"feed_config: {type(error).__name__}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
