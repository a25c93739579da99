#!/usr/bin/env python3
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header[1].split(",")]
kept = [name for name in names if name not in ports]
if len(kept) != len(names) - len(ports):
    sys.exit(f"strip_ports: {source} lacks one of {ports}")
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
for port in ports:
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"strip_ports: no output declaration of {port} in {source}")
open(target, "w").write(text)
