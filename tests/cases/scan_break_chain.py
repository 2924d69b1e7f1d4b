#!/usr/bin/env python3
"""Bad netlists for scan_shift.sh: one chain link cut, two links swapped, or one scan enable tied low."""

import re
import sys

if len(sys.argv) != 4 or sys.argv[1] not in ("cut", "swap", "enable"):
    sys.exit("usage: scan_break_chain.py cut|swap|enable NETLIST.v OUTPUT.v")
kind, source, destination = sys.argv[1:]
text = open(source).read()

# The thousandth scan flop and its successor on the chain
flops = list(re.finditer(r"^ *SDFH\w+ +(\\\S+ |\S+) *\((.*?)\);", text, flags=re.M | re.S))
if len(flops) < 1001:
    sys.exit(f"scan_break_chain: only {len(flops)} scan flops in {source}")
flop = flops[1000]
output = re.search(r"\.QN\(([^()]*)\)", flop.group(2)).group(1).strip()
successor = next(other for other in flops
                 if re.search(r"\.SI\(\s*" + re.escape(output) + r"\s*\)", other.group(2)))


def rewrite(match, pin, value):
    body = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({value})", match.group(0))
    return text[:match.start()] + body + text[match.end():], body


if kind == "cut":
    text, _ = rewrite(successor, "SI", "1'b0")
elif kind == "enable":
    text, _ = rewrite(successor, "SE", "1'b0")
else:
    # The flop and its successor take each other's scan input
    first = re.search(r"\.SI\(([^()]*)\)", flop.group(2)).group(1)
    second = re.search(r"\.SI\(([^()]*)\)", successor.group(2)).group(1)
    later, earlier = sorted([(flop, first, second), (successor, second, first)], key=lambda item: -item[0].start())
    for match, _, value in (later, earlier):
        text, _ = rewrite(match, "SI", value)

open(destination, "w").write(text)
print(f"scan_break_chain: {kind} at {successor.group(1).strip()}")
