# ------------------------------------------------------------------
# results.py    Result table and verdict of the project's checks
# ------------------------------------------------------------------

import shlex
import subprocess
from pathlib import Path


class CheckError(Exception):
    pass


def need_file(path, what):
    if not path or not Path(path).is_file():
        raise CheckError(f"no {what} ({path})")
    return Path(path)


class Report:
    def __init__(self, name):
        self.name = name
        self.rows = []

    def add(self, check, passed, figure):
        self.rows.append((check, "pass" if passed else "FAIL", figure))

    def failed(self):
        return not self.rows or any(row[1] == "FAIL" for row in self.rows)

    # A table with no rows judged nothing, so it fails.
    def finish(self, title):
        print(title)
        if self.rows:
            width = max(len(row[0]) for row in self.rows)
            print(f"{'check':<{width}}  result  figure")
            for check, result, figure in self.rows:
                print(f"{check:<{width}}  {result:<6}  {figure}")
        else:
            print("no check ran")
        verdict = "FAIL" if self.failed() else "PASS"
        print(f"{self.name} {verdict}")
        return 1 if self.failed() else 0


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

# The command form comes from the make include of the tools, with the
# fields {top}, {files} and {plusargs}.
def simulate(template, top, files, plusargs, work, limit_s=1800):
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(need_file(path, "source or model")) for path in files) + "\n")
    command = shlex.split(template.format(top=top, files=file_list, plusargs=plusargs))
    log = work / "simulation.log"
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=limit_s).returncode
    except FileNotFoundError as error:
        raise CheckError(f"the simulator could not start: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {limit_s} s; see {log}")
    return status, log.read_text(errors="replace"), log
