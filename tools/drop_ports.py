#!/usr/bin/env python3
"""Copy a flat netlist from stdin to stdout with the named output ports made
into plain wires, for an equivalence job whose reference lacks them."""

import re
import sys

text = sys.stdin.read()
for port in sys.argv[1:]:
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("drop_ports: no module header")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"drop_ports: {port} is no port of the module")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)\\?{re.escape(port)}(\s*;)", rf"wire\g<1>{port}\g<2>", text)
    if count != 1:
        sys.exit(f"drop_ports: no single output declaration of {port}")
sys.stdout.write(text)
