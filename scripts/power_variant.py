#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_variant.py    Partition configuration run by the top's bench
# ------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

from results import CheckError, need_file


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-design", required=True)
    parser.add_argument("--top-design", required=True)
    parser.add_argument("--config", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--instance", required=True, help="the partition instance in the top")
    parser.add_argument("--workload", default="+test=workload")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        partition = json.loads(need_file(args.partition_design, "partition design").read_text())
        top = json.loads(need_file(args.top_design, "top design").read_text())
        if args.workload not in top["bench"]["plusargs"]:
            raise CheckError(f"the top's bench has no run {args.workload}")

        # The rest of the top's RTL, then its bench, which instantiates the top as dut
        design = dict(partition)
        design["bench"] = {
            "top": top["bench"]["top"],
            "files": [name for name in top["files"] if name not in partition["files"]] + top["bench"]["files"],
            "inc": top["bench"]["inc"],
            "data": top["bench"]["data"],
            "seconds": top["bench"]["seconds"],
            "instance": f"dut.{args.instance}",
            "plusargs": [args.workload],
        }
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")

        config, count = re.subn(r'^design\s*=\s*".*"$', f'design = "{(out / "design.json").resolve()}"',
                                need_file(args.config, "configuration").read_text(), flags=re.M)
        if count != 1:
            raise CheckError(f"{args.config} has {count} design lines")
        (out / Path(args.config).name).write_text(config)
    except (OSError, ValueError, KeyError, CheckError) as error:
        print(f"power_variant: {type(error).__name__}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
