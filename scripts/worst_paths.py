#!/usr/bin/env python3
"""The worst path of each mode, corner and check from a sign-off run's timing reports."""

import argparse
import re
import sys
from pathlib import Path

CHECKS = ("setup", "hold")


def worst_path(text):
    paths = [parse_path(part) for part in re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]]
    paths = [path for path in paths if path is not None]
    return min(paths, key=lambda path: path["slack"]) if paths else None


def parse_path(text):
    start = re.search(r"^Startpoint: (\S+)(.*)$", text, re.M)
    end = re.search(r"^Endpoint: (\S+)(.*)$", text, re.M)
    group = re.search(r"^Path Group: (\S+)", text, re.M)
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    if not (start and end and group and slack):
        return None
    return {"from": start.group(1) + start.group(2), "to": end.group(1) + end.group(2),
            "group": group.group(1), "slack": float(slack.group(1))}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", help="the run's timing folder, with MODE/CORNER/setup.rpt and hold.rpt")
    parser.add_argument("--title", required=True, help="first line of the excerpt")
    args = parser.parse_args()

    root = Path(args.timing)
    lines = [args.title,
             f"read from {root}/MODE/CORNER/setup.rpt and hold.rpt by scripts/worst_paths.py (the path with the least slack in each)", ""]
    problems = []
    modes = sorted(path.name for path in root.iterdir() if path.is_dir()) if root.is_dir() else []
    if not modes:
        problems.append(f"no mode folders in {root}")
    for mode in modes:
        for corner in sorted(path.name for path in (root / mode).iterdir() if path.is_dir()):
            for check in CHECKS:
                report = root / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    problems.append(f"{report} is missing")
                    continue
                path = worst_path(report.read_text())
                if path is None:
                    problems.append(f"no path in {report}")
                    continue
                lines.append(f"== {mode} {corner} {check}: slack {path['slack']:+.4f} ns, group {path['group']}")
                lines.append(f"   from {path['from'].strip()}")
                lines.append(f"   to   {path['to'].strip()}")
    print("\n".join(lines))
    for problem in problems:
        print(f"FAIL: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
