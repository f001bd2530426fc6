#!/usr/bin/env python3
# ==============================================================================
# goal_items.py: goal results of a sign-off report
# ==============================================================================
"""Fail unless each named goal of a sign-off report.json has the wanted
status, as a planted fault needs: goal_items.py REPORT NAME=STATUS ..."""

import json
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: goal_items.py REPORT NAME=STATUS ...")
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    goals = report.get("checks", {}).get("goals")
    if not goals or not goals.get("items"):
        sys.exit(f"goal_items: FAIL: {sys.argv[1]} has no goal items")
    items = {item["name"]: item for item in goals["items"]}

    failed = 0
    for wanted in sys.argv[2:]:
        name, _, status = wanted.partition("=")
        item = items.get(name)
        if item is None:
            print(f"FAIL  {name}: not in the report")
            failed += 1
            continue
        verdict = "PASS" if item["status"] == status else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}  {name}: {item['status']} ({item['text']}), wanted {status}")
    print("goal_items: " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
