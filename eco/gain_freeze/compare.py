#!/usr/bin/env python3
"""Before-and-after table of the sign-off figures of the released and the patched top, for the run record.

    compare.py RELEASED/report.json PATCHED/report.json
"""
import json
import sys

FIGURES = [
    ("setup_slack_func_slow_1p08V_125C_ns", "setup, func, slow (ns)"),
    ("setup_slack_func_typ_1p20V_25C_ns", "setup, func, typ (ns)"),
    ("setup_slack_func_fast_1p32V_m40C_ns", "setup, func, fast (ns)"),
    ("hold_slack_func_slow_1p08V_125C_ns", "hold, func, slow (ns)"),
    ("hold_slack_func_typ_1p20V_25C_ns", "hold, func, typ (ns)"),
    ("hold_slack_func_fast_1p32V_m40C_ns", "hold, func, fast (ns)"),
    ("setup_slack_shift_slow_1p08V_125C_ns", "setup, shift, slow (ns)"),
    ("setup_slack_shift_typ_1p20V_25C_ns", "setup, shift, typ (ns)"),
    ("setup_slack_shift_fast_1p32V_m40C_ns", "setup, shift, fast (ns)"),
    ("hold_slack_shift_slow_1p08V_125C_ns", "hold, shift, slow (ns)"),
    ("hold_slack_shift_typ_1p20V_25C_ns", "hold, shift, typ (ns)"),
    ("hold_slack_shift_fast_1p32V_m40C_ns", "hold, shift, fast (ns)"),
    ("ir_drop_pct", "IR drop (%)"),
    ("power_mw", "power (mW)"),
    ("clock_power_mw", "clock power (mW)"),
    ("placed_cells", "placed cells"),
    ("registers", "registers"),
    ("cell_area_um2", "cell area (um2)"),
    ("wire_length_um", "wire length (um)"),
    ("vias", "vias"),
    ("drc_violations", "DRC violations"),
    ("router_violations", "router violations"),
    ("lines_percent", "line coverage (%)"),
    ("branches_percent", "branch coverage (%)"),
    ("mutants_percent", "mutants caught (%)"),
    ("control_mutants_percent", "control mutants caught (%)"),
]


def main():
    before, after = (json.load(open(path)) for path in sys.argv[1:3])
    rows = []
    for key, label in FIGURES:
        if key not in before["figures"] or key not in after["figures"]:
            sys.exit(f"compare.py: {key} is missing from a report")
        old, new = before["figures"][key], after["figures"][key]
        note = ""
        if key.endswith("_ns") and abs(new - old) > 0.010:
            note = "moved over 10 ps"
        if isinstance(old, float) and not old.is_integer() or isinstance(new, float) and not new.is_integer():
            rows.append((label, f"{old:,.3f}", f"{new:,.3f}", note))
        else:
            rows.append((label, f"{int(old):,}", f"{int(new):,}", note))
    passed = [sum(1 for check in report["checks"].values() if check["status"] == "pass") for report in (before, after)]
    rows.append(("checks passed", str(passed[0]), str(passed[1]), ""))
    rows.append(("verdict", before["verdict"], after["verdict"], ""))
    widths = [max(len(row[i]) for row in rows + [("Figure", "1.0", "1.1", "Note")]) for i in range(4)]
    line = "  ".join("=" * width for width in widths)
    print(line)
    print("  ".join(text.ljust(width) for text, width in zip(("Figure", "1.0", "1.1", "Note"), widths)).rstrip())
    print(line)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(line)


if __name__ == "__main__":
    main()
