#!/usr/bin/env python3

import argparse
import json
import re
import sys

# The ECO rounds mend setup and hold only. A failed item of these checks is beyond them, so it stops the ECO.
STOPPING = ("routing", "lvs", "parasitics")
MISS = re.compile(r"(output_)?(setup|hold)/")
STATUSES = ("pass", "fail")


class ReportError(Exception):
    pass


def read_checks(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"{path} cannot be read: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise ReportError(f"{path} has no checks")
    return report["checks"]


def check_items(checks, name):
    check = checks.get(name)
    if check is None:
        raise ReportError(f"{name}: missing from the report")
    if not isinstance(check, dict) or not isinstance(check.get("items"), list):
        raise ReportError(f"{name}: no item list in the report")
    items = check["items"]
    if not items:
        raise ReportError(f"{name}: no items")
    for item in items:
        if not isinstance(item, dict) or not isinstance(item.get("name"), str) \
                or not isinstance(item.get("status"), str):
            raise ReportError(f"{name}: an item without a name or status: {json.dumps(item)[:200]}")
    return check, items


def stopping_failures(checks):
    failures = []
    for name in STOPPING:
        try:
            check, items = check_items(checks, name)
        except ReportError as error:
            failures.append(str(error))
            continue
        status = check.get("status")
        if status is not None and str(status).lower() != "pass":
            failures.append(f"{name}: the check reads {status}")
        for item in items:
            if item["status"] != "pass":
                failures.append(f"{name} {item['name']}: {item['status']}, {item.get('text', '')}")
    return failures


def slack_misses(checks):
    _, items = check_items(checks, "slack")
    misses = []
    for item in items:
        if item["status"] not in STATUSES:
            raise ReportError(f"slack {item['name']}: status {item['status']}")
        if item["status"] == "fail" and MISS.match(item["name"]):
            misses.append(f"{item['name']}: {item.get('text', '')}")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Setup and hold misses of an ECO check; fails on a routing, "
                                                 "lvs or parasitics item that did not pass")
    parser.add_argument("report", help="report.json of the check's sign-off run")
    arguments = parser.parse_args()

    try:
        checks = read_checks(arguments.report)
    except ReportError as error:
        print(f"eco check: {error}", file=sys.stderr)
        return 1
    failures = stopping_failures(checks)
    try:
        misses = slack_misses(checks)
    except ReportError as error:
        failures.append(str(error))
        misses = []

    for line in misses:
        print(line)
    if failures:
        print("eco check: stopped, sign-off reads these as not passed:", file=sys.stderr)
        for line in failures:
            print(f"  {line}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
