#!/usr/bin/env python3
"""Clock latency at the tree step against the routed design."""
import csv
import statistics
import sys
from collections import defaultdict


def load(path):
    with open(path) as file:
        return {row["name"]: row for row in csv.DictReader(file, delimiter="\t")}


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: clock_correlation.py CLOCK TREE_STEP.tsv ROUTED.tsv SCHEDULED_PREFIXES")
    clock, tree_path, routed_path, prefixes = sys.argv[1:]
    tree = load(tree_path)
    routed = load(routed_path)
    scheduled = tuple(prefix for prefix in prefixes.split(",") if prefix)

    # Pair the unscheduled registers
    names = [name for name, row in tree.items()
             if row["kind"] == "register" and row["clock"] == clock
             and name in routed and not name.startswith(scheduled)]
    if not names:
        sys.exit(f"correlation: FAIL no register of {clock} is in both dumps")
    before = {name: float(tree[name]["arrival"]) for name in names}
    after = {name: float(routed[name]["arrival"]) for name in names}
    change = [after[name] - before[name] for name in names]
    print(f"correlation: {clock}, {len(names)} unscheduled registers, slow corner (ps)")
    print(f"  {'':14} {'mean':>7} {'earliest':>9} {'latest':>7} {'skew':>6}")
    for label, values in (("tree step", before), ("routed", after)):
        numbers = list(values.values())
        print(f"  {label:14} {statistics.mean(numbers):7.1f} {min(numbers):9.1f} "
              f"{max(numbers):7.1f} {max(numbers) - min(numbers):6.1f}")
    print(f"  routed less tree step: mean {statistics.mean(change):.1f}, "
          f"deviation {statistics.pstdev(change):.1f}, {min(change):.1f} to {max(change):.1f}")

    # Compare by tree depth
    print("correlation: by depth of the register below the root")
    print(f"  {'depth':>5} {'registers':>9} {'tree step':>9} {'routed':>7} {'change':>7}")
    by_depth = defaultdict(list)
    for name in names:
        by_depth[int(routed[name]["depth"])].append(name)
    for depth in sorted(by_depth):
        group = by_depth[depth]
        mean_before = statistics.mean(before[name] for name in group)
        mean_after = statistics.mean(after[name] for name in group)
        print(f"  {depth:5d} {len(group):9d} {mean_before:9.1f} {mean_after:7.1f} {mean_after - mean_before:7.1f}")

    # List the earliest and latest leaf nets
    by_leaf = defaultdict(list)
    for name in names:
        by_leaf[routed[name]["leaf"]].append(name)
    leaves = sorted(by_leaf.items(), key=lambda item: statistics.mean(after[name] for name in item[1]))
    print("correlation: earliest and latest leaf nets, routed")
    print(f"  {'leaf buffer':32} {'sinks':>5} {'span um':>7} {'x':>6} {'y':>6} {'tree step':>9} {'routed':>7}")
    for leaf, group in leaves[:5] + leaves[-10:]:
        first = routed[group[0]]
        print(f"  {leaf:32} {len(group):5d} {float(first['leaf_length']):7.1f} {float(first['x']):6.0f} "
              f"{float(first['y']):6.0f} {statistics.mean(before[name] for name in group):9.1f} "
              f"{statistics.mean(after[name] for name in group):7.1f}")


if __name__ == "__main__":
    main()
