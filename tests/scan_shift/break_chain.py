#!/usr/bin/env python3
import re
import sys
from pathlib import Path

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def net_name(token):
    token = token.strip()
    if token.startswith("\\") and SIMPLE_NAME.match(token[1:]):
        return token[1:]
    return token


good, broken = sys.argv[1], sys.argv[2]
text = Path(good).read_text()

# the first scan flop fed from another flop gets its own D net on SI, as a stitch that took the wrong pin would leave it
for flop in re.finditer(r"\n (SDFHx\w+) (\\\S+ |\S+) \((.*?)\);", text, re.S):
    pins = dict(re.findall(r"\.(\w+)\(((?:\\\S+ |[^()\\])*)\)", flop.group(3)))
    if not pins["SI"].startswith("scan_in"):
        break
body = flop.group(3).replace(f".SI({pins['SI']})", f".SI({pins['D']})")
text = text[:flop.start(3)] + body + text[flop.end(3):]
print(f"rewired {net_name(flop.group(2))}/SI from {net_name(pins['SI'])} to its D net {net_name(pins['D'])}")

# the first clock gate loses its test pin, so that only its enable opens it in shift
gate = re.search(r"\n (ICGx\w+) (\\\S+ |\S+) \((.*?)\);", text, re.S)
body = gate.group(3).replace(".SE(scan_mode)", ".SE(1'b0)")
if body == gate.group(3):
    sys.exit(f"clock gate {net_name(gate.group(2))} has no SE on scan_mode")
text = text[:gate.start(3)] + body + text[gate.end(3):]
print(f"tied {net_name(gate.group(2))}/SE low")

Path(broken).write_text(text)
