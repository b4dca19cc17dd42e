#!/usr/bin/env python3
"""Copy a flat netlist from stdin to stdout with one port turned into a plain wire."""
import re
import sys

port = sys.argv[1]
text = sys.stdin.read()
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
kept = ",\n    ".join(name for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text, flags=re.M)
if count != 1:
    sys.exit(f"remove_port: no output declaration of {port}")
sys.stdout.write(text)
