"""Write a short excerpt of a sign-off report: the verdict, each check's status with its failed
or open items or its reason for N/A, and the main figures. Usage: report_excerpt.py REPORT.json COMMIT > EXCERPT.txt"""
import json
import sys

FIGURES = [
    "setup_slack_ns", "hold_slack_ns", "period_ns", "clock_latency_ns", "clock_skew_ns",
    "clock_slew_ps", "synth_cells", "placed_cells", "registers", "die_width_um", "die_height_um",
    "die_area_um2", "cell_area_um2", "utilisation_pct", "wire_length_um", "router_violations",
    "drc_violations", "power_mw", "ir_drop_pct", "lines_percent", "branches_percent",
    "mutants_percent", "control_mutants_percent", "bench_symbols_per_cycle",
    "bench_latency_cycles", "bench_latency_spread_cycles", "all_levels_cells",
]


def main():
    path, commit = sys.argv[1], sys.argv[2]
    report = json.load(open(path))
    checks = report.get("checks")
    if not isinstance(checks, dict) or "verdict" not in report:
        sys.exit(f"{path}: no verdict or checks")
    print(f"# excerpt of the sign-off report of {report['name']}, written by scripts/report_excerpt.py")
    print(f"# sign-off {report['version']}, run on commit {commit}")
    if report.get("release"):
        print("# with the release bars (--release)")
    print(f"verdict {report['verdict']}")
    print()
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        print(f"{check['status'].upper():5} {name:12} {passed} of {len(items)} items passed")
        if check["status"] == "n/a":
            notes = check.get("notes") or ["no reason given"]
            print(f"      reason: {notes[0]}")
        for item in items:
            if item.get("status") not in ("pass", "n/a"):
                print(f"      {item['status']} {item['name']}: {item.get('text', '')[:300]}")
    print()
    figures = report.get("figures", {})
    for name in FIGURES:
        if name in figures:
            value = figures[name]
            text = f"{value:.4g}" if isinstance(value, float) else str(value)
            print(f"{name} {text}")


main()
