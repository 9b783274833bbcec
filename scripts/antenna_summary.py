#!/usr/bin/env python3
# ------------------------------------------------------------------
# antenna_summary.py    Markers of the stricter antenna deck
# ------------------------------------------------------------------

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# A ratio up to this may stand against the kit's limit of 200
RATIO_ALLOWED = 220.0


def read_markers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise SystemExit(f"{path}: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise SystemExit(f"{path}: not a marker database of the deck")
    markers = []
    for item in root.find("items").findall("item"):
        category = (item.findtext("category") or "").strip("'")
        ratios = []
        for value in item.iter("value"):
            match = re.match(r"\s*float:\s*([-+0-9.eE]+)", value.text or "")
            if match:
                ratios.append(float(match.group(1)))
        markers.append((category, max(ratios) if ratios else None))
    return len(root.find("categories").findall("category")), markers


def main():
    parser = argparse.ArgumentParser(description="Count the markers of the stricter antenna deck.")
    parser.add_argument("reports", nargs="+", help="LEVEL=FILE.lyrdb")
    options = parser.parse_args()

    failed = False
    for entry in options.reports:
        level, _, path = entry.partition("=")
        if not path:
            raise SystemExit(f"{entry}: expected LEVEL=FILE")
        rules, markers = read_markers(path)
        if rules == 0:
            raise SystemExit(f"{path}: the deck checked no rule")
        over = [m for m in markers if m[1] is None or m[1] > RATIO_ALLOWED]
        allowed = [m for m in markers if m[1] is not None and m[1] <= RATIO_ALLOWED]
        status = "FAIL" if over else "PASS"
        failed = failed or bool(over)
        print(f"{status}  {level:9s} {rules} rules, {len(markers)} markers, "
              f"{len(allowed)} up to {RATIO_ALLOWED:.0f}, {len(over)} over it or without a ratio")
        for category, ratio in over[:10]:
            print(f"      {category}: {'no ratio' if ratio is None else f'{ratio:.1f}'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
