#!/usr/bin/env python3
"""Prints the line and branch coverage of one sign-off coverage run against the target."""
import json
import sys

TARGET = 90.0

level, folder = sys.argv[1], sys.argv[2]
try:
    report = json.load(open(f"{folder}/report.json"))
    check = report["checks"]["coverage"]
    figures = {name: check["figures"][f"{name}_percent"]["value"] for name in ("lines", "branches")}
except (OSError, KeyError, TypeError, ValueError) as error:
    print(f"FAIL coverage {level}: no coverage figures in {folder}/report.json ({error})")
    sys.exit(1)

for item in check["items"]:
    if item["name"] in ("lines", "branches"):
        print(f"  {item['name']}: {item['text']}")
verdict = "PASS" if all(value >= TARGET for value in figures.values()) else "FAIL"
print(f"{verdict} coverage {level}: lines {figures['lines']:.1f}%, branches {figures['branches']:.1f}%, "
      f"target {TARGET:.0f}% each")
sys.exit(0 if verdict == "PASS" else 1)
