"""Before-and-after table of two sign-off runs from their report.json files."""

import argparse
import json
import sys

ROWS = [
    ("power at TT, workload run (mW)", "power_mw", 1, 2),
    ("  internal, switching, leakage", ("internal_power_mw", "switching_power_mw", "leakage_power_mw"), 1, 2),
    ("  clock network", "clock_power_mw", 1, 2),
    ("  registers", "sequential_power_mw", 1, 2),
    ("  combinational logic", "combinational_power_mw", 1, 2),
    ("  macros (estimate)", "macro_power_mw", 1, 2),
    ("cell area (um2)", "cell_area_um2", 1, 1),
    ("placed cells", "placed_cells", 1, 0),
    ("setup at SS, func (ps)", "setup_slack_func_SS_ns", 1000, 1),
    ("hold at SS, func and shift (ps)", ("hold_slack_func_SS_ns", "hold_slack_shift_SS_ns"), 1000, 1),
    ("hold at FF, func and shift (ps)", ("hold_slack_func_FF_ns", "hold_slack_shift_FF_ns"), 1000, 1),
    ("static drop (% VDD, worst rail)", "ir_drop_pct", 1, 2),
    ("clock latency at SS (ps)", "clock_latency_ns", 1000, 1),
    ("clock skew (ps)", "clock_skew_ns", 1000, 1),
    ("port registers from the mean (ps)", "port_skew_ns", 1000, 1),
    ("clock-pin slew at TT (ps)", "clock_slew_ps", 1, 1),
    ("wire length (um)", "wire_length_um", 1, 0),
    ("router violations", "router_violations", 1, 0),
]


def value(figures, keys, scale, digits):
    keys = keys if isinstance(keys, tuple) else (keys,)
    parts = []
    for key in keys:
        if key not in figures:
            sys.exit(f"compare: no figure {key}")
        parts.append(f"{figures[key] * scale:,.{digits}f}")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--before-name", required=True)
    parser.add_argument("--after-name", required=True)
    arguments = parser.parse_args()
    before = json.load(open(arguments.before))["figures"]
    after = json.load(open(arguments.after))["figures"]

    rows = [(label, value(before, keys, scale, digits), value(after, keys, scale, digits))
            for label, keys, scale, digits in ROWS]
    header = ("Figure", arguments.before_name, arguments.after_name)
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
