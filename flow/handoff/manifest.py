#!/usr/bin/env python3
# ------------------------------------------------------------------
# manifest.py    File list with sizes and checksums of a hand-off
# ------------------------------------------------------------------

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True, check=True).stdout.strip()
    return head, bool(changed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--run", required=True, help="name of the sign-off run of these views")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.folder)
    out = Path(args.out)
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.resolve() != out.resolve())
    if not files:
        print(f"no files in {folder}")
        return 1
    if not args.run.strip():
        print("no sign-off run named (HANDOFF_RUN)")
        return 1
    head, changed = commit()

    lines = [f"commit       {head}{' (with uncommitted changes)' if changed else ''}",
             f"signoff_run  {args.run}",
             f"stage        {args.stage}",
             "",
             f"{'size':>12}  {'sha256':<64}  file"]
    for path in files:
        lines.append(f"{path.stat().st_size:>12}  {sha256(path)}  {path.relative_to(folder)}")
    out.write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(files)} files, commit {head[:7]}{', uncommitted changes' if changed else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
