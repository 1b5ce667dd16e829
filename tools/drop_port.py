# ============================================================================
# drop_port.py
# Copy of a netlist with one output port made a wire
# ============================================================================

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: drop_port.py PORT NETLIST COPY")
port, source, copy = sys.argv[1:]
with open(source) as handle:
    text = handle.read()

# The port list of the first module
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"drop_port: no module header in {source}")
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"drop_port: {port} is no port of {source}")
names.remove(port)
text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
if count != 1:
    sys.exit(f"drop_port: no output declaration of {port} in {source}")

with open(copy, "w") as handle:
    handle.write(text)
