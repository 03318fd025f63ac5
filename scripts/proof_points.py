#!/usr/bin/env python3
"""Judge an equivalence report of a routed netlist against an RTL: a proof, or exactly the expected differing points."""

import argparse
import json
import re
import sys


# Flops keep their RTL name with a suffix of the cell kind that synthesis
# inferred, such as reg_value[4]$_DFFE_PP_:data
def register_point(name):
    return re.sub(r"\$_[A-Za-z0-9_]*?_(?=:|$)", "", name)


def judge(report, exit_code, arguments):
    faults = []
    verdict = report.get("verdict")
    comparison = report.get("comparison") or {}
    diagnosis = report.get("diagnosis") or {}
    if report.get("exit_code") != exit_code:
        faults.append(f"the report gives exit {report.get('exit_code')}, the checker returned {exit_code}")

    if arguments.expect == "equal":
        if exit_code != 0 or verdict != "EQUIVALENT":
            faults.append(f"expected a proof, got exit {exit_code}, {verdict}: {report.get('why', '')}")
        if comparison.get("differences_found"):
            faults.append(f"{comparison['differences_found']} differences listed")
        return faults, []

    if exit_code != 1 or verdict != "NOT-EQUIVALENT":
        faults.append(f"expected a difference, got exit {exit_code}, {verdict}: {report.get('why', '')}")
        return faults, []

    # The points come from the checker's diagnosis with registers paired by
    # name, which is only a full list when nothing was left undecided.
    failing = diagnosis.get("failing") or []
    if diagnosis.get("failing_found") != len(failing):
        faults.append(f"the diagnosis lists {len(failing)} of {diagnosis.get('failing_found')} failing points")
    if diagnosis.get("undecided"):
        faults.append(f"{diagnosis['undecided']} points left undecided")
    if diagnosis.get("open"):
        faults.append(f"{len(diagnosis['open'])} points left open")
    for note in diagnosis.get("notes") or []:
        if "only the points near" in note:
            faults.append(f"the diagnosis is partial: {note}")
    if comparison.get("differences_truncated"):
        faults.append("the list of port differences is cut short")

    points = sorted({register_point(point.get("candidate", "")) for point in failing})
    ports = sorted({difference.get("candidate", "") for difference in comparison.get("differences") or []})
    if points != sorted(set(arguments.point)):
        faults.append(f"differing points {points}, expected {sorted(set(arguments.point))}")
    if ports != sorted(set(arguments.port)):
        faults.append(f"differing ports {ports}, expected {sorted(set(arguments.port))}")
    return faults, points + ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report_json of the checker")
    parser.add_argument("exit_file", help="file holding the checker's exit code")
    parser.add_argument("--expect", choices=["equal", "different"], required=True)
    parser.add_argument("--point", action="append", default=[], help="register pin expected to differ, as NAME:data")
    parser.add_argument("--port", action="append", default=[], help="output expected to differ")
    arguments = parser.parse_args()
    if arguments.expect == "different" and not arguments.point:
        parser.error("--expect different needs at least one --point")

    try:
        exit_code = int(open(arguments.exit_file).read().strip())
        report = json.load(open(arguments.report))
    except (OSError, ValueError) as error:
        sys.exit(f"proof_points: FAIL, no readable result: {error}")

    faults, listed = judge(report, exit_code, arguments)
    seconds = (report.get("resources") or {}).get("wall_s")
    timing = f" in {seconds:.0f} s" if isinstance(seconds, (int, float)) else ""
    if faults:
        print(f"proof_points: FAIL, {report.get('verdict')}{timing}")
        for fault in faults:
            print(f"  {fault}")
        sys.exit(1)
    found = f", differing at {', '.join(listed)}" if listed else ""
    print(f"proof_points: PASS, {report.get('verdict')}{timing}{found}")
    for note in (report.get("diagnosis") or {}).get("notes") or []:
        print(f"  {note}")


if __name__ == "__main__":
    main()
