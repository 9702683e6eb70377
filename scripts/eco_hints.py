#!/usr/bin/env python3
"""Register names of the ECO's netlist for the equivalence check's hints."""

import re
import sys

ladder, cells, netlist, target = sys.argv[1:]

# The ECO's registers by their names in the layout stage
register_names = {
    "eject_update": "u_eject.protocol_error_update",
    "packer_update": "u_packer.protocol_error_update",
    "carry_0": "u_csr.protocol_carry_q",
    "full_0": "u_csr.protocol_full_q",
}
for name, width in (("edge", 4), ("far", 2), ("edge_late", 4), ("far_late", 2), ("new", 4),
                    ("low", 4), ("high", 4), ("shown", 8)):
    for bit in range(width):
        register_names[f"{name}_{bit}"] = f"u_csr.protocol_{name}_q[{bit}]"

spares = {}
for line in open(cells):
    fields = line.split()
    if len(fields) == 4 and fields[0] == "register" and not fields[1].endswith("_mux"):
        if fields[1] not in register_names:
            sys.exit(f"eco_hints: {cells}: no RTL name for register {fields[1]}")
        spares[register_names[fields[1]]] = fields[2]
if len(spares) != len(register_names):
    sys.exit(f"eco_hints: {cells} names {len(spares)} of the {len(register_names)} registers")

# Instances of the netlist by RTL name, as synthesis named them
instances = {}
for match in re.finditer(r"^\s*\w+\s+\\?(\S+)\s*\(", open(netlist).read(), re.M):
    name = match.group(1)
    base = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    instances.setdefault(base, name)

# Point each ladder row at the netlist's instance
out = []
moved = 0
for line in open(ladder):
    fields = line.rstrip("\n").split("\t")
    if len(fields) >= 3 and fields[1] == "kept":
        rtl = fields[0]
        if rtl in spares:
            fields[2] = spares[rtl]
            moved += 1
        elif rtl in instances and instances[rtl] != fields[2]:
            fields[2] = instances[rtl]
            moved += 1
    out.append("\t".join(fields))
with open(target, "w") as output:
    output.write("\n".join(out) + "\n")
print(f"eco_hints: {moved} registers of {ladder} renamed for {netlist}, {len(spares)} of them spare flops")
