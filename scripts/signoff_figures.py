#!/usr/bin/env python3
"""Write runs/signoff.csv from the sign-off reports of both levels and both revisions."""
import argparse
import csv
import json
import sys
from pathlib import Path

FIGURES = [
    "bench_cold_000f_lookups_per_cycle",
    "bench_latency_cycles",
    "bench_lookups_per_cycle",
    "bench_mixed_lookups_per_cycle",
    "bench_random_lookups_per_cycle",
    "cell_area_um2",
    "core_area_um2",
    "die_area_um2",
    "eco_cells",
    "excepted_endpoints",
    "exceptions",
    "hold_slack_ns",
    "max_delays_ns",
    "period_ns",
    "power_mw",
    "setup_slack_ns",
    "synth_cells",
    "timed_endpoints",
    "wire_length_um",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", default="build/signoff")
    parser.add_argument("--out", default="runs/signoff.csv")
    parser.add_argument("levels", nargs="*", default=["slc_slice", "slc_top",
                                                       "slc_slice-b=build/signoff/slc_slice_b/report.json",
                                                       "slc_top-b=build/signoff/slc_top_b/report.json"],
                        help="LEVEL, or LEVEL=REPORT for a report elsewhere")
    args = parser.parse_args()

    rows = []
    for entry in args.levels:
        level, _, report_path = entry.partition("=")
        path = Path(report_path) if report_path else Path(args.reports) / level / "report.json"
        if not path.exists():
            sys.exit(f"signoff_figures: no report {path}")
        report = json.loads(path.read_text())
        if "figures" not in report:
            sys.exit(f"signoff_figures: {path} has no figures")
        figures = report["figures"]
        for name in FIGURES:
            if name in figures:
                value = figures[name]
                if isinstance(value, float):
                    value = f"{value:.6g}"
                rows.append([level, name, value])

    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["name", "figure", "value"])
        writer.writerows(rows)
    print(f"signoff_figures: {len(rows)} figures to {args.out}")


if __name__ == "__main__":
    main()
