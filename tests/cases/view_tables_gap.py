#!/usr/bin/env python3
"""Bad points for the tile view tables: one point of one input left out, or every point of it with --port."""

import argparse

parser = argparse.ArgumentParser()
parser.add_argument("arcs")
parser.add_argument("output")
parser.add_argument("--port", action="store_true", help="leave out every point of the first input")
options = parser.parse_args()

lines = open(options.arcs).readlines()
first = lines[0].split("\t")[0]
if options.port:
    kept = [line for line in lines if line.split("\t")[0] != first]
else:
    kept = lines[1:]
open(options.output, "w").writelines(kept)
print(f"{len(lines) - len(kept)} of {len(lines)} points left out, from {first}")
