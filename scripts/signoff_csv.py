"""Writes runs/signoff.csv from a `make signoff` run.

Usage: signoff_csv.py SIGNOFF_DIR LOG_DIR CSV STEP...

SIGNOFF_DIR holds one folder per level with the sign-off command's
report.json; LOG_DIR holds one STEP.status file per step of `make signoff`.
Each level gives its verdict, its checks' statuses and its figures; each
step gives its status. A level without a report or a step without a status
is written as missing, and the script then exits 1.
"""
import csv
import json
import os
import subprocess
import sys


def main():
    signoff_dir, log_dir, out, *steps = sys.argv[1:]
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True).stdout.strip()
    rows = [("run", "commit", commit + (" (with uncommitted changes)" if dirty else ""))]
    missing = []
    for level in ("vsa_tile", "vsa_top"):
        path = os.path.join(signoff_dir, level, "report.json")
        if not os.path.exists(path):
            rows.append((level, "verdict", "missing"))
            missing.append(path)
            continue
        report = json.load(open(path))
        rows.append((level, "verdict", report["verdict"]))
        rows.append((level, "signoff_version", report.get("version", "")))
        for name, check in report["checks"].items():
            rows.append((level, "check_" + name, check["status"]))
        for name in sorted(report["figures"]):
            value = report["figures"][name]
            rows.append((level, name, "%.6g" % value if isinstance(value, float) else str(value)))
    for step in steps:
        path = os.path.join(log_dir, step + ".status")
        status = open(path).read().strip() if os.path.exists(path) else "missing"
        if status == "missing":
            missing.append(path)
        rows.append(("make_signoff", step, status))
    with open(out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(("name", "figure", "value"))
        writer.writerows(rows)
    print("signoff_csv: %d rows to %s" % (len(rows), out))
    if missing:
        print("signoff_csv: missing " + ", ".join(missing))
        sys.exit(1)


main()
