"""Before-and-after table of two sign-off runs' figures, as reStructuredText."""

import argparse
import json
import sys

# Figures in ns whose move over 10 ps needs a reason in the record.
TIME_SUFFIX = "_ns"
SKIPPED = ("bench_min_", "bench_max_", "bench_workload_", "rtl_simulation_s", "workload_ns")


def load(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"compare_figures: cannot read {path}: {error}")
    if "figures" not in report:
        sys.exit(f"compare_figures: {path} has no figures")
    return report["figures"]


def cell(value):
    if value is None:
        return "--"
    if isinstance(value, float) and not value.is_integer():
        return f"{value:.4g}" if abs(value) >= 1000 else f"{value:.3f}"
    return f"{int(value):,}" if isinstance(value, (int, float)) else str(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    args = parser.parse_args()

    before, after = load(args.before), load(args.after)
    names = [name for name in after if not name.startswith(SKIPPED)]
    names += [name for name in before if name not in after and not name.startswith(SKIPPED)]
    rows = []
    for name in names:
        old, new = before.get(name), after.get(name)
        mark = ""
        if name.endswith(TIME_SUFFIX) and isinstance(old, (int, float)) and isinstance(new, (int, float)):
            if abs(new - old) > 0.010:
                mark = "yes"
        rows.append((name, cell(old), cell(new), mark))
    widths = [max(len(row[i]) for row in rows + [("Figure", *args.labels, "over 10 ps")]) for i in range(4)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(("Figure", *args.labels, "over 10 ps"), widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
