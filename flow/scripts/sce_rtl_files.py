#!/usr/bin/env python3
import re
import sys
from pathlib import Path

top, *blocks = sys.argv[1:]
rtl = Path("rtl")

defines = {}
instances = {}
for path in sorted(rtl.glob("*.sv")):
    text = re.sub(r"//.*", "", path.read_text())
    for module in re.findall(r"^\s*module\s+(\w+)", text, re.M):
        defines[module] = path
        instances[module] = set(re.findall(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?u_\w+\s*\(", text, re.M | re.S))

files = []
pending = [top]
seen = set()
while pending:
    module = pending.pop()
    if module in seen or module in blocks or module not in defines:
        continue
    seen.add(module)
    files.append(defines[module])
    pending.extend(instances[module])

if top not in seen:
    sys.exit(f"no module {top} in {rtl}")
packages = sorted(str(p) for p in rtl.glob("*_pkg.sv"))
print(" ".join(packages + sorted(str(f) for f in set(files) if str(f) not in packages)))
