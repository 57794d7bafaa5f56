import re
import sys

netlist, cell, wrapper = sys.argv[1:4]

ports = []
with open(netlist) as source:
    for line in source:
        match = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", line)
        if match:
            ports.append((match.group(1), match.group(2) or "", match.group(3)))
        elif ports and re.match(r"\s*(wire|\w+\s+\w+\s*\()", line):
            break

if not ports:
    sys.exit(f"wrap_model: no ports in {netlist}")

with open(wrapper, "w") as out:
    out.write(f"module {cell}_top ({', '.join(name for _, _, name in ports)});\n")
    for direction, width, name in ports:
        out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    out.write(f"  {cell} u_block (\n    {connections});\nendmodule\n")
print(f"wrap_model: {len(ports)} ports of {cell}")
