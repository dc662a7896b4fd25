"""Release 3.0's power targets that sign-off's goals cannot state, from the sign-off runs' figures:
the pattern workload at least 5% below release 1.1's, and the top's own cells (power_mw less
macro_power_mw, on the locked workload) at least 10% below release 1.1's."""
import argparse
import json
import pathlib
import sys

PATTERN_CUT = 0.05
OWN_CELLS_CUT = 0.10


def figures_of(path):
    try:
        report = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        print(f"FAIL power_targets: cannot read {path}: {error}")
        sys.exit(1)
    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            print(f"FAIL power_targets: {path} has no {name}")
            sys.exit(1)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="release 1.1's whole run, locked workload")
    parser.add_argument("--base-pattern", required=True, help="release 1.1's power run, pattern workload")
    parser.add_argument("--revision", required=True, help="the revision's whole run, locked workload")
    parser.add_argument("--revision-pattern", required=True, help="the revision's power run, pattern workload")
    args = parser.parse_args()

    base = figures_of(args.base)
    revision = figures_of(args.revision)
    base_pattern = figures_of(args.base_pattern)["power_mw"]
    revision_pattern = figures_of(args.revision_pattern)["power_mw"]
    base_own = base["power_mw"] - base["macro_power_mw"]
    revision_own = revision["power_mw"] - revision["macro_power_mw"]

    rows = [
        ("pattern workload", base_pattern, revision_pattern, base_pattern * (1 - PATTERN_CUT)),
        ("top's own cells, locked workload", base_own, revision_own, base_own * (1 - OWN_CELLS_CUT)),
    ]
    failed = False
    for name, before, after, bound in rows:
        verdict = "pass" if after <= bound else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{name}: release 1.1 {before:.2f} mW, revision {after:.2f} mW "
              f"({100 * (after - before) / before:+.1f}%), at most {bound:.2f} mW: {verdict}")
    print(f"power_targets: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
