#!/usr/bin/env python3
# ============================================================================
# ir_sum.py
# Static IR drop of the lane and the top, added per rail
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"ir_sum: FAIL: {message}")
    sys.exit(1)


# The ir check names one item drop/NET a supply net, whose text begins with
# the drop as a share of the supply ("0.8123 % (at most 1), 5.7 mV at ...").
def drops(path, top):
    if not Path(path).is_file():
        fail(f"the sign-off report {path} does not exist")
    try:
        report = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON ({error})")
    if report.get("top") != top:
        fail(f"{path} is the report of {report.get('top')}, not {top}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        reason = "the run left it out" if "ir" in report.get("not_run", []) else "no such check"
        fail(f"{path} has no ir figure ({reason})")
    found = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        match = re.match(r"^\s*([-+0-9.eE]+) %", item.get("text", ""))
        if item.get("status") == "error" or not match:
            fail(f"{path}: item {item['name']} gives no drop ({item.get('text', '')!r})")
        found[net] = float(match.group(1))
    if not found:
        fail(f"{path}: the ir check ({check.get('status')}) gives no drop for any net")
    return found


def main():
    parser = argparse.ArgumentParser(description="IR drop of both levels added per rail")
    parser.add_argument("--lane", required=True, help="the lane's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--lane-module", default="spmv_lane")
    parser.add_argument("--top-module", default="spmv_core")
    parser.add_argument("--limit-pct", type=float, required=True, help="limit of each rail")
    arguments = parser.parse_args()

    lane = drops(arguments.lane, arguments.lane_module)
    top = drops(arguments.top, arguments.top_module)
    if set(lane) != set(top):
        fail(f"the levels name different rails: lane {sorted(lane)}, top {sorted(top)}")

    faults = []
    print(f"{'rail':8s} {'lane':>8s} {'top':>8s} {'sum':>8s} {'limit':>8s}")
    for net in sorted(lane):
        total = lane[net] + top[net]
        print(f"{net:8s} {lane[net]:7.3f}% {top[net]:7.3f}% {total:7.3f}% {arguments.limit_pct:7.3f}%")
        if total > arguments.limit_pct:
            faults.append(f"{net}: {total:.3f}% over {arguments.limit_pct:g}%")
    if faults:
        fail("; ".join(faults))
    print(f"ir_sum: PASS: every rail within {arguments.limit_pct:g}%")


if __name__ == "__main__":
    main()
