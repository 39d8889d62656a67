#!/usr/bin/env python3
"""Before-and-after table of two sign-off runs, as an reStructuredText list-table.

Reads each run's sign-off report (report.json of `signoff run`) and its hold survey summary
(build/survey/6_final_summary.txt from `make hold-survey SURVEY_STAGE=6_final SURVEY_SPEF=6_final.spef`).

    scripts/release_table.py --before NAME REPORT SUMMARY --after NAME REPORT SUMMARY

Exits 2 when a file, a figure or a summary line it needs is missing or does not parse; it prints no
table then, so that no row is left empty or guessed.
"""
import argparse
import json
import re
import sys


def fail(message):
    print(f"release_table: {message}", file=sys.stderr)
    sys.exit(2)


def load(report_path, summary_path):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        with open(summary_path) as handle:
            summary = handle.read()
    except (OSError, ValueError) as error:
        fail(str(error))
    figures = report.get("figures")
    checks = report.get("checks")
    if not isinstance(figures, dict) or not isinstance(checks, dict):
        fail(f"{report_path}: no figures or checks")
    values = {"verdict": report.get("verdict")}

    def figure(key):
        if key not in figures or not isinstance(figures[key], (int, float)):
            fail(f"{report_path}: figure {key} missing")
        return figures[key]

    values["placed_cells"] = f"{figure('placed_cells'):,.0f}"
    values["cell_area"] = f"{figure('cell_area_um2'):,.1f}"
    power, macro = figure("power_mw"), figure("macro_power_mw")
    values["power"] = f"{power:.2f}"
    values["power_std"] = f"{power - macro:.2f}"
    values["power_clock"] = f"{figure('clock_power_mw'):.2f}"
    values["leakage"] = f"{figure('leakage_power_mw'):.2f}"
    for mode in ("func", "shift"):
        for kind in ("setup", "hold"):
            values[f"{kind}_{mode}"] = " / ".join(
                f"{1000 * figure(f'{kind}_slack_{mode}_{corner}_ns'):+.1f}" for corner in ("SS", "TT", "FF"))
    values["ir"] = f"{figure('ir_drop_pct'):.3f} ({figure('ir_drop_mv'):.2f} mV)"
    values["wire"] = f"{figure('wire_length_um'):,.0f}"
    values["vias"] = f"{figure('vias'):,.0f}"
    values["router"] = f"{figure('router_violations'):.0f}"
    values["drc"] = f"{figure('drc_violations'):.0f}"
    values["clock_slew"] = f"{figure('clock_slew_ps'):.1f}"

    skews = {}
    for item in checks.get("clocks", {}).get("items", []):
        match = re.match(r"port_skew/func/(SS|TT|FF)/core_clk$", item.get("name", ""))
        if match:
            number = re.match(r"([0-9.]+) ns", item.get("text", ""))
            if not number:
                fail(f"{report_path}: port skew line does not parse: {item.get('text')}")
            skews[match.group(1)] = 1000 * float(number.group(1))
    if set(skews) != {"SS", "TT", "FF"}:
        fail(f"{report_path}: port skew of core_clk missing at {sorted({'SS', 'TT', 'FF'} - set(skews))}")
    values["port_skew"] = " / ".join(f"{skews[c]:.1f}" for c in ("SS", "TT", "FF"))

    patterns = {
        "hold_buffers": r"^Hold buffers: (\d+)$",
        "scan_buffers": r"^Hold buffers on scan hops: (\d+); on functional paths: \d+$",
        "functional_buffers": r"^Hold buffers on scan hops: \d+; on functional paths: (\d+)$",
    }
    for key, pattern in patterns.items():
        match = re.search(pattern, summary, re.MULTILINE)
        if not match:
            fail(f"{summary_path}: no line for {key}")
        values[key] = f"{int(match.group(1)):,}"
    return values


ROWS = [
    ("Sign-off verdict", "verdict"),
    ("Placed cells", "placed_cells"),
    ("Cell area (um2)", "cell_area"),
    ("Hold buffers, all", "hold_buffers"),
    ("Hold buffers on scan hops", "scan_buffers"),
    ("Hold buffers on functional paths", "functional_buffers"),
    ("Power at TT, sustained workload (mW)", "power"),
    ("Power without the SRAMs (mW)", "power_std"),
    ("Clock power (mW)", "power_clock"),
    ("Leakage (mW)", "leakage"),
    ("Setup, func, SS / TT / FF (ps)", "setup_func"),
    ("Setup, shift, SS / TT / FF (ps)", "setup_shift"),
    ("Hold, func, SS / TT / FF (ps)", "hold_func"),
    ("Hold, shift, SS / TT / FF (ps)", "hold_shift"),
    ("Port-register skew of core_clk, SS / TT / FF (ps)", "port_skew"),
    ("Clock slew, worst (ps)", "clock_slew"),
    ("Static drop on VDD (% of VDD)", "ir"),
    ("Wire length (um)", "wire"),
    ("Vias", "vias"),
    ("Router markers", "router"),
    ("DRC violations", "drc"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs=3, metavar=("NAME", "REPORT", "SUMMARY"), required=True)
    parser.add_argument("--after", nargs=3, metavar=("NAME", "REPORT", "SUMMARY"), required=True)
    args = parser.parse_args()
    before = load(args.before[1], args.before[2])
    after = load(args.after[1], args.after[2])
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Figure", f"     - {args.before[0]}", f"     - {args.after[0]}"]
    for label, key in ROWS:
        lines += [f"   * - {label}", f"     - {before[key]}", f"     - {after[key]}"]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
