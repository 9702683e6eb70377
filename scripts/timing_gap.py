#!/usr/bin/env python3
"""Summarize the layout's endpoint slack against the sign-off's."""
import statistics
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: timing_gap.py GAP.tsv ...")
    for path in sys.argv[1:]:
        rows = []
        with open(path) as table:
            next(table)
            for line in table:
                name, signoff, layout = line.rstrip("\n").split("\t")
                rows.append((float(layout) - float(signoff), float(signoff), name))
        print(f"gap: {path}")
        if not rows:
            print("gap:   no endpoint under the table's bound")
            continue
        for bound in (60, 100, 200):
            gaps = sorted(row[0] for row in rows if row[1] < bound)
            if not gaps:
                print(f"gap:   under {bound} ps: no endpoint")
                continue
            print(f"gap:   under {bound} ps: {len(gaps)} endpoints, layout above sign-off by at most "
                  f"{gaps[-1]:.2f} ps, median {statistics.median(gaps):.2f} ps, least {gaps[0]:.2f} ps")
        worst = max(rows)
        print(f"gap:   largest {worst[0]:.2f} ps at {worst[2]} (sign-off {worst[1]:.2f} ps)")


if __name__ == "__main__":
    main()
