#!/usr/bin/env python3
"""Short excerpt of a sign-off run's report.json: the verdict line, each check's status, and its items.

Run as scripts/signoff_excerpt.py REPORT_JSON [CHECK ...] > FILE. With no checks named, every check is listed with its
status and only the named checks' items are printed. Absolute paths are cut to the file's name.
"""
import json
import re
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: signoff_excerpt.py REPORT_JSON [CHECK ...]")
    path = sys.argv[1]
    wanted = sys.argv[2:]
    with open(path) as handle:
        report = json.load(handle)
    checks = report.get("checks")
    verdict = report.get("verdict")
    if not checks or verdict is None:
        sys.exit(f"signoff_excerpt: {path} has no checks or no verdict")
    for name in wanted:
        if name not in checks:
            sys.exit(f"signoff_excerpt: {path} has no check {name}")
    print(f"# Written by scripts/signoff_excerpt.py from {path}")
    print(f"# signoff {report.get('version', '?')}, {report.get('name', '?')}, release {report.get('release')}")
    print(f"verdict: {verdict}")
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        print(f"{check.get('status', '?'):6} {name:12} {passed} of {len(items)} items passed")
    for name in wanted:
        print(f"\n## {name}")
        for item in checks[name].get("items", []):
            text = re.sub(r"(?<!\S)/\S*/([^/\s]+)", r"\1", item.get("text", ""))
            print(f"{item.get('status', '?'):6} {item.get('name', '?')}: {text}")
    figures = report.get("figures", {})
    if figures:
        print("\nfigures: " + " ".join(f"{key}={value}" for key, value in figures.items()))


if __name__ == "__main__":
    main()
