#!/usr/bin/env python3
"""Design description of the ECO's patched sources."""

import json
import sys

source, rtl_dir, tb_dir, target = sys.argv[1:]
design = json.load(open(source))


# Point a path at the patched copy of its folder
def patched(path):
    if path.startswith("rtl/"):
        return rtl_dir + "/" + path[len("rtl/"):]
    if path.startswith("tb/"):
        return tb_dir + "/" + path[len("tb/"):]
    return path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])

with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
print(f"eco: {target} with the RTL in {rtl_dir} and the bench in {tb_dir}")
