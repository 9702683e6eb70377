#!/usr/bin/env python3
"""Hold slack after the tree step against the routed design."""
import csv
import statistics
import sys


def load(path):
    with open(path) as file:
        return {row["endpoint"]: float(row["slack"]) for row in csv.DictReader(file, delimiter="\t")}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: hold_correlation.py TREE_STEP.tsv ROUTED.tsv")
    before = load(sys.argv[1])
    after = load(sys.argv[2])
    common = [name for name in before if name in after]
    if len(common) < 100:
        sys.exit(f"hold correlation: FAIL only {len(common)} endpoints in both dumps")
    loss = sorted(before[name] - after[name] for name in common)
    print(f"hold correlation: {len(common)} endpoints in both dumps, fast corner (ps)")
    print("  slack lost from the tree step to the routed design")
    for share in (0.5, 0.9, 0.99, 0.995, 0.999, 1.0):
        index = min(len(loss) - 1, int(share * len(loss)))
        print(f"  {100 * share:6.1f}% of endpoints lose at most {loss[index]:6.1f}")
    print(f"  mean {statistics.mean(loss):.1f}, deviation {statistics.pstdev(loss):.1f}")
    worst = min(after[name] for name in common)
    print(f"  worst routed slack among them {worst:.1f}")


if __name__ == "__main__":
    main()
