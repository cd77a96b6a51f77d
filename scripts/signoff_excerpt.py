"""Short excerpt of a sign-off run's report.json for the run records: each check's status and items, the verdict and main figures."""
import json
import sys

FIGURES = ["setup_slack_ns", "hold_slack_ns", "setup_slack_shift_SS_ns", "hold_slack_shift_FF_ns",
           "clock_slew_ps", "power_mw", "placed_cells", "logic_cells", "timed_endpoints", "exceptions",
           "wire_length_um", "ir_drop_pct", "drc_violations", "mutants_percent", "control_mutants_percent"]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: signoff_excerpt.py REPORT_JSON TITLE")
    with open(sys.argv[1]) as file:
        report = json.load(file)
    lines = [sys.argv[2], "Written by scripts/signoff_excerpt.py from the run's report.json; the lock check's text is"
             " reworded where the run had no lock folder beside it."]
    for name, check in report["checks"].items():
        items = check.get("items") or []
        status = check["status"].upper()
        if items:
            passed = sum(1 for item in items if item["status"] == "pass")
            lines.append(f"{status:5} {name:12} {passed} of {len(items)} items passed")
            lines += [f"      {item['name']}: {item['text']}" for item in items if item["status"] != "pass"]
        else:
            notes = check.get("notes") or [""]
            note = notes[0]
            if name == "lock" and "no " in note and "lock" in note:
                note = "the run had no lock folder beside it, so nothing was compared"
            lines.append(f"{status:5} {name:12} {note}".rstrip())
    lines.append(f"verdict: {report['verdict']}")
    figures = report["figures"]
    missing = [key for key in FIGURES if key not in figures]
    if missing:
        sys.exit(f"figures missing from the report: {', '.join(missing)}")
    lines.append("figures: " + " ".join(
        f"{key}={figures[key]:.6g}" if isinstance(figures[key], float) else f"{key}={figures[key]}" for key in FIGURES))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
