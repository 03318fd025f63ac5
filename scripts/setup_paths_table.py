#!/usr/bin/env python3
"""Tables of the worst setup endpoints that setup_paths.tcl wrote, one a mode."""

import csv
import sys

COLUMNS = ["mode", "corner", "check", "slack", "run_slack", "start", "end", "depth",
           "launch_clock", "launch_arrival", "capture_clock", "capture_arrival", "period"]


def table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or list(rows[0].keys()) != COLUMNS:
        sys.exit(f"setup-paths FAILED: {path} has no rows or other columns")
    first = rows[0]
    lines = [f"{first['mode']} at {first['corner']} ({first['capture_clock']} period {first['period']} ns)",
             "",
             ".. list-table::",
             "   :header-rows: 1",
             "",
             "   * - Slack (ns)",
             "     - Check",
             "     - Start",
             "     - End",
             "     - Depth",
             "     - Launch clock (ns)",
             "     - Capture clock (ns)"]
    for row in rows:
        launch = "input port" if row["launch_arrival"] == "-" else f"{row['launch_clock']} {row['launch_arrival']}"
        lines += [f"   * - {float(row['slack']):+.3f}",
                  f"     - {row['check']}",
                  f"     - ``{row['start']}``",
                  f"     - ``{row['end']}``",
                  f"     - {row['depth']}",
                  f"     - {launch}",
                  f"     - {row['capture_clock']} {row['capture_arrival']}"]
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: setup_paths_table.py TSV...")
    print("\n".join(table(path) for path in sys.argv[1:]), end="")


main()
