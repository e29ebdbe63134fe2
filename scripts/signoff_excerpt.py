#!/usr/bin/env python3
# ============================================================================
# signoff_excerpt.py: a short excerpt of one sign-off run for runs/
# ============================================================================
# Prints a header naming the run, the group lines of the sign-off command's
# log (its standard output, as make signoff writes it into a log of its own)
# from the first group to the SIGNOFF line, then every item of report.json
# that did not pass, with its text (an open item's pending reason is cut).
#
#   python3 scripts/signoff_excerpt.py "HEADER" MAKE_LOG REPORT_JSON > runs/rNN_signoff_excerpt.txt
#
# Exits 1 when the log has no SIGNOFF line or the report cannot be read.

import json
import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: signoff_excerpt.py HEADER MAKE_LOG REPORT_JSON", file=sys.stderr)
        return 1
    header, log_path, report_path = sys.argv[1:]
    group = re.compile(r"^(PASS|FAIL|OPEN|N/A) +\w+ ")
    lines = []
    ended = False
    with open(log_path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if group.match(line):
                lines.append(line)
            elif line.startswith("SIGNOFF "):
                lines.append(line)
                ended = True
                break
    if not ended or len(lines) < 2:
        print(f"signoff_excerpt: no SIGNOFF line after the groups in {log_path}", file=sys.stderr)
        return 1
    with open(report_path) as handle:
        report = json.load(handle)
    checks = report.get("checks")
    if not isinstance(checks, dict) or not checks:
        print(f"signoff_excerpt: no checks in {report_path}", file=sys.stderr)
        return 1
    for text in header.split("\n"):
        print(f"# {text}")
    print("# Written by scripts/signoff_excerpt.py from the make log and report.json.")
    print()
    print("\n".join(lines))
    print()
    for name, check in checks.items():
        for item in check.get("items", []):
            if item.get("status") == "pass":
                continue
            text = re.sub(r" \[open: .*\]$", " [open: pending row]", item.get("text", ""))
            print(f"{name} {item.get('name')} {item.get('status')}: {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
