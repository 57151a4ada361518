"""Writes runs/signoff.csv from sign-off reports: each configuration's
figures that the record check compares, as its run gave them.

usage: record.py REPORT.json... > runs/signoff.csv
"""
import csv
import json
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: record.py REPORT.json...")
    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(["name", "figure", "value"])
    for path in sys.argv[1:]:
        report = json.load(open(path))
        rows = {}
        for check in report["checks"].values():
            for figure, entry in check.get("figures", {}).items():
                if isinstance(entry, dict) and entry.get("recorded"):
                    rows[figure] = entry["value"]
        if not rows:
            sys.exit(f"record: no recorded figure in {path}")
        for figure in sorted(rows):
            value = rows[figure]
            writer.writerow([report["name"], figure, f"{value:.6g}" if isinstance(value, float) else value])


if __name__ == "__main__":
    main()
