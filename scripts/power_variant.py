#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_variant.py    Sign-off configuration for a power run
# ------------------------------------------------------------------

import argparse
import glob
import json
import re
import shlex
import sys
from pathlib import Path

from results import CheckError, need_file


def bench_run(top, workload):
    """The entry of the top's bench that is workload, or whose +test is workload."""
    entries = top["bench"]["plusargs"]
    found = [entry for entry in entries
             if entry == workload or f"+test={workload}" in shlex.split(entry)]
    if len(found) != 1:
        raise CheckError(f"{len(found)} runs of the top's bench match {workload}")
    return found[0]


def marks(pattern, test):
    """MARK lines of the bench log of one run, by name, with their cycles."""
    logs = sorted(glob.glob(pattern))
    if len(logs) != 1:
        raise CheckError(f"{len(logs)} bench logs match {pattern}")
    text = Path(logs[0]).read_text(errors="replace")
    first = text.splitlines()[0] if text else ""
    if not re.match(rf"wfc_tb: test {re.escape(test)},", first):
        raise CheckError(f"{logs[0]} is not a log of the run {test}: {first[:80]}")
    if "BENCH PASS" not in text.splitlines():
        raise CheckError(f"{logs[0]} has no BENCH PASS")
    found = [(name, int(cycle)) for name, cycle in re.findall(r"^MARK (\S+) (\d+) \d+$", text, re.M)]
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
    return logs[0], found, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="the sign-off configuration to copy")
    parser.add_argument("--top-design", required=True)
    parser.add_argument("--partition-design", help="with --instance, the partition runs in the top's bench")
    parser.add_argument("--instance", help="the partition instance in the top")
    parser.add_argument("--workload", default="workload", help="a run of the top's bench, or its +test name")
    parser.add_argument("--marks", help="the bench log of that run, a glob matching one file")
    parser.add_argument("--from-mark", help="MARK where the power window starts")
    parser.add_argument("--to-mark", help="MARK where the power window ends")
    parser.add_argument("--period-ns", type=float)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if bool(args.partition_design) != bool(args.instance):
            raise CheckError("--partition-design and --instance go together")
        top = json.loads(need_file(args.top_design, "top design").read_text())
        run = bench_run(top, args.workload)
        config = need_file(args.config, "configuration").read_text()
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)

        # The rest of the top's RTL, then its bench, which instantiates the
        # top as dut. The partition's own files are taken from the top's
        # list, since an ECO's source tree holds a package of its own.
        if args.instance:
            partition = json.loads(need_file(args.partition_design, "partition design").read_text())
            names = {Path(name).name for name in partition["files"]}
            own = [name for name in top["files"] if Path(name).name in names]
            if len(own) != len(names):
                raise CheckError(f"the top's design lists {len(own)} of the partition's {len(names)} files")
            design = dict(partition)
            design["files"] = own
            design["bench"] = {
                "top": top["bench"]["top"],
                "files": [name for name in top["files"] if Path(name).name not in names] + top["bench"]["files"],
                "inc": top["bench"]["inc"],
                "data": top["bench"]["data"],
                "seconds": top["bench"]["seconds"],
                "instance": f"dut.{args.instance}",
                "plusargs": [run],
            }
            (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
            config, count = re.subn(r'^design\s*=\s*".*"$', f'design = "{(out / "design.json").resolve()}"',
                                    config, flags=re.M)
            if count != 1:
                raise CheckError(f"{args.config} has {count} design lines")

        # Power window between two MARK lines of the run. The bench counts
        # rising edges of clk from time 0, so a mark's cycle times the period
        # is its time to within one cycle.
        window = {"run": run}
        if args.marks:
            test = re.search(r"\+test=(\S+)", run)
            log, found, figures = marks(args.marks, test.group(1) if test else args.workload)
            window.update(log=log, marks=found, figures=figures)
            cycles = dict(found)
            for key, name in (("from", args.from_mark), ("to", args.to_mark)):
                if not name:
                    continue
                if name not in cycles or [mark for mark, _ in found].count(name) != 1:
                    raise CheckError(f"the run prints MARK {name} {[mark for mark, _ in found].count(name)} times")
                if not args.period_ns:
                    raise CheckError("a window needs --period-ns")
                window[f"{key}_mark"] = name
                window[f"{key}_cycle"] = cycles[name]
                window[f"{key}_ns"] = round(cycles[name] * args.period_ns, 3)
            if "from_ns" in window and "to_ns" in window and window["to_ns"] <= window["from_ns"]:
                raise CheckError(f"MARK {args.to_mark} is not after MARK {args.from_mark}")
        elif args.from_mark or args.to_mark:
            raise CheckError("--from-mark and --to-mark need --marks")

        if re.search(r"^\[power\]", config, re.M):
            raise CheckError(f"{args.config} has a [power] table already")
        table = [f"workload = {json.dumps(run)}"]
        table += [f"{key} = {window[key]}" for key in ("from_ns", "to_ns") if key in window]
        config = config.rstrip("\n") + "\n\n# Power run\n[power]\n" + "\n".join(table) + "\n"
        (out / Path(args.config).name).write_text(config)
        (out / "window.json").write_text(json.dumps(window, indent=1) + "\n")
        print(f"power_variant: {run}" + "".join(
            f", {key} MARK {window[key + '_mark']} at cycle {window[key + '_cycle']}, {window[key + '_ns']} ns"
            for key in ("from", "to") if key + "_mark" in window))
    except (OSError, ValueError, KeyError, IndexError, CheckError) as error:
        print(f"power_variant: {type(error).__name__}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
