#!/usr/bin/env python3
# ------------------------------------------------------------------
# signoff_summary.py    Verdicts of one sign-off run of every level
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# The last line of each record, by kind
SIGNOFF_VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b")
CHECK_LINE = re.compile(r"^(PASS|FAIL|OPEN|N/A)\s+(\S+)\s+(.*)$")
OWN_VERDICT = re.compile(r"^(SCAN SHIFT|CONTROL X|FLAT TIMING|TARGETS|POWER TARGETS) (PASS|FAIL)$")
OWN_ROW = re.compile(r"^(.+?)\s{2,}(pass|FAIL)\s{2,}(.*)$")


def pending_keys(path):
    keys = set()
    if path.is_file():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#") and ":" not in words[0]:
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--signoff", nargs="*", default=[], help="records of the sign-off runs, one a level")
    parser.add_argument("--own", nargs="*", default=[], help="records of the project's checks")
    args = parser.parse_args()

    pending = pending_keys(Path(args.pending))
    rows = []

    # Sign-off runs: every check line, then the verdict
    for path in map(Path, args.signoff):
        lines = path.read_text(errors="replace").splitlines() if path.is_file() else []
        verdicts = [SIGNOFF_VERDICT.match(line) for line in lines if SIGNOFF_VERDICT.match(line)]
        for line in lines:
            found = CHECK_LINE.match(line)
            if found:
                rows.append((path.stem, found.group(2), found.group(1), found.group(3)))
        verdict = verdicts[-1].group(1) if verdicts else "none"
        rows.append((path.stem, "verdict", verdict if verdicts else "FAIL",
                     f"SIGNOFF {verdict}" if verdicts else f"no verdict in {path}"))

    # The project's checks: failing rows, then the verdict
    for path in map(Path, args.own):
        lines = path.read_text(errors="replace").splitlines() if path.is_file() else []
        verdicts = [OWN_VERDICT.match(line) for line in lines if OWN_VERDICT.match(line)]
        table = [OWN_ROW.match(line) for line in lines if OWN_ROW.match(line)]
        for found in table:
            if found.group(2) == "FAIL":
                rows.append((path.stem, found.group(1), "FAIL", found.group(3)))
        passed = bool(verdicts) and verdicts[-1].group(2) == "PASS"
        status = "PASS" if passed else "OPEN" if path.stem in pending else "FAIL"
        rows.append((path.stem, "verdict", status,
                     f"{verdicts[-1].group(0)}" if verdicts else f"no verdict in {path}"))

    if not rows:
        print("no record given")
        print("SIGN-OFF SUMMARY FAIL")
        return 1

    width = [max(len(row[i]) for row in rows) for i in range(3)]
    print(f"{'record':<{width[0]}}  {'check':<{width[1]}}  {'result':<{width[2]}}  figure")
    for record, check, result, figure in rows:
        print(f"{record:<{width[0]}}  {check:<{width[1]}}  {result:<{width[2]}}  {figure}")

    verdicts = [row[2] for row in rows if row[1] == "verdict"]
    if all(verdict == "PASS" for verdict in verdicts):
        final = "PASS"
    elif all(verdict in ("PASS", "OPEN") for verdict in verdicts):
        final = "OPEN"
    else:
        final = "FAIL"
    print(f"SIGN-OFF SUMMARY {final}")
    return 0 if final in ("PASS", "OPEN") else 1


if __name__ == "__main__":
    sys.exit(main())
