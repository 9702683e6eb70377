#!/usr/bin/env python3
"""Write a copy of a memory macro's Liberty view without power tables.

The specification takes the memories' power for the IR-drop analysis as a
fixed figure per macro (3 mW for a 256x128 memory, 1.5 mW for a 128x64 or
64x64 register file), which the sign-off configuration adds to each
instance. The kit's views of these stand-in macros carry internal-power
tables of their own (about 6 mW for a register file at the workload), which
would be counted on top. The copy drops every internal_power group and the
leakage figures, and keeps every pin, timing arc and constraint as it is.

Usage: macro_power_view.py KIT.lib COPY.lib
"""

import re
import sys


def drop_groups(text, name):
    """Remove each 'name (...) { ... }' group, braces balanced."""
    out = []
    index = 0
    pattern = re.compile(r"\b%s\s*\([^)]*\)\s*\{" % name)
    removed = 0
    while True:
        match = pattern.search(text, index)
        if not match:
            out.append(text[index:])
            break
        out.append(text[index:match.start()])
        depth = 1
        position = match.end()
        while depth:
            if position >= len(text):
                sys.exit("macro_power_view: unbalanced braces after %s" % name)
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        index = position
        removed += 1
    return "".join(out), removed


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source = sys.argv[1]
    with open(source) as handle:
        text = handle.read()
    text, internal = drop_groups(text, "internal_power")
    text, leakage_groups = drop_groups(text, "leakage_power")
    text, plain = re.subn(r"\bcell_leakage_power\s*:\s*[-0-9.eE+]+\s*;", "cell_leakage_power : 0 ;", text)
    if internal == 0:
        sys.exit("macro_power_view: no internal_power group in %s" % source)
    with open(sys.argv[2], "w") as handle:
        handle.write("/* Written by scripts/macro_power_view.py from %s: power tables removed */\n" % source)
        handle.write(text)
    print("macro_power_view: %s: %d internal_power and %d leakage_power groups removed, %d leakage figures set to 0"
          % (sys.argv[2], internal, leakage_groups, plain))


if __name__ == "__main__":
    main()
