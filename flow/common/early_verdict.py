#!/usr/bin/env python3
"""Early constraint check verdict"""

import json
import sys


def main():
    args = [arg for arg in sys.argv[1:] if not arg.startswith("--")]
    netlist = "--netlist" in sys.argv
    if len(args) != 1:
        print("usage: early_verdict.py REPORT.json [--netlist]")
        return 2
    try:
        with open(args[0]) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        print(f"early: FAIL, no readable report: {error}")
        return 1

    # Judge every check that the early run makes
    checks = report.get("checks", {})
    if not checks:
        print("early: FAIL, the report lists no checks")
        return 1
    failed = []
    for name, check in sorted(checks.items()):
        status = check.get("status", "missing")
        notes = "; ".join(check.get("notes", []))
        print(f"early: {name:12s} {status:8s} {notes}")
        # A netlist has no taps, so only then may placement go unjudged
        if status == "pass" or (status == "n/a" and netlist and name == "placement"):
            continue
        failed.append(name)
        for item in check.get("items", []):
            if item.get("status", "pass") != "pass":
                print(f"  {item.get('name', '?')}: {item.get('status')} {item.get('text', '')}")

    verdict = report.get("verdict", "missing")
    print(f"early: verdict {verdict}")
    if failed or verdict not in ("PARTIAL", "PASS"):
        print(f"early: FAIL ({', '.join(failed) or verdict})")
        return 1
    print("early: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
