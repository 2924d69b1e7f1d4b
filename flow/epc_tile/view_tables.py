"""epc_tile view with its input setup and hold arcs as slew tables, from view_tables.tcl."""
import argparse
import os
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("view", help="Liberty from write_timing_model, with scalar arcs")
parser.add_argument("arcs", help="points written by flow/epc_tile/view_tables.tcl")
parser.add_argument("output")
parser.add_argument("--max-transition", type=float, required=True, help="slew limit put on every input pin (ps)")
options = parser.parse_args()


def fail(message):
    sys.exit(f"view_tables: {message}")


# Points by port and data edge
points = defaultdict(dict)
data_slews = set()
clock_slews = set()
with open(options.arcs) as arcs:
    for number, line in enumerate(arcs, 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"{options.arcs} line {number} is not port, edge, two slews, setup and hold")
        port, edge, data, clock, setup, hold = fields
        data_slews.add(float(data))
        clock_slews.add(float(clock))
        points[(port, edge)][(float(data), float(clock))] = {"setup": float(setup), "hold": float(hold)}
data_slews = sorted(data_slews)
clock_slews = sorted(clock_slews)
ports = sorted({port for port, _ in points})
if not ports:
    fail(f"{options.arcs} holds no points")
for port in ports:
    for edge in ("rise", "fall"):
        count = len(points[(port, edge)])
        if count != len(data_slews) * len(clock_slews):
            fail(f"{port} {edge} has {count} points, not {len(data_slews)} by {len(clock_slews)}")


def table(port, edge, kind):
    rows = []
    for data in data_slews:
        values = ", ".join(f"{points[(port, edge)][(data, clock)][kind]:.4f}" for clock in clock_slews)
        rows.append(f'"{values}"')
    return (f"{edge}_constraint(constraint_slew) {{\n"
            f"          values({', '.join(rows)});\n"
            "        }")


with open(options.view) as view:
    text = view.read()

# Template beside the view's own, ahead of the cell
template = ("  lu_table_template(constraint_slew) {\n"
            "    variable_1 : constrained_pin_transition;\n"
            "    variable_2 : related_pin_transition;\n"
            f"    index_1(\"{', '.join(f'{slew:.1f}' for slew in data_slews)}\");\n"
            f"    index_2(\"{', '.join(f'{slew:.1f}' for slew in clock_slews)}\");\n"
            "  }\n")
anchor = re.search(r"^  lu_table_template\(", text, re.MULTILINE)
if not anchor:
    fail(f"{options.view} has no lu_table_template to put the new one beside")
text = text[:anchor.start()] + template + text[anchor.start():]

# Each pin group runs to the next pin header. write_timing_model lists the supplies as inputs.
supplies = {"VDD", "VSS"}
pin_header = re.compile(r'pin\("([^"]+)"\) \{')
scalar_arc = re.compile(r'timing_type : (setup|hold)_rising;\s*'
                        r'rise_constraint\(scalar\) \{\s*values\("[-0-9.e+]+"\);\s*\}\s*'
                        r'fall_constraint\(scalar\) \{\s*values\("[-0-9.e+]+"\);\s*\}')
pieces = pin_header.split(text)
result = [pieces[0]]
replaced = set()
untabled = []
inputs = 0
for index in range(1, len(pieces), 2):
    port, body = pieces[index], pieces[index + 1]

    def tables(match, port=port):
        kind = match.group(1)
        if (port, "rise") not in points:
            untabled.append(f"{port} {kind}")
            return match.group(0)
        replaced.add((port, kind))
        return (f"timing_type : {kind}_rising;\n"
                f"        {table(port, 'rise', kind)}\n"
                f"        {table(port, 'fall', kind)}")

    body = scalar_arc.sub(tables, body)
    own_direction = re.match(r"\s*direction : input;", body)
    if port not in supplies and own_direction:
        inputs += 1
        body = (body[:own_direction.end()] + f"\n      max_transition : {options.max_transition:g};"
                + body[own_direction.end():])
    result.append(f'pin("{port}") {{' + body)

if untabled:
    fail(f"{len(untabled)} scalar arcs have no points, such as {', '.join(untabled[:3])}")
missing = [f"{port} {kind}" for port in ports for kind in ("setup", "hold") if (port, kind) not in replaced]
if missing:
    fail(f"{len(missing)} measured arcs are not in the view, such as {', '.join(missing[:3])}")
if re.search(r"_rising;\s*(rise|fall)_constraint\(scalar\)", "".join(result)):
    fail("a setup or hold arc in an unexpected form is still scalar")

# Written under another name first, so that a stopped run leaves no view behind
partial = options.output + ".part"
with open(partial, "w") as output:
    output.write("".join(result))
os.replace(partial, options.output)
print(f"view_tables: {len(replaced)} arcs of {len(ports)} inputs as tables, max_transition on {inputs} inputs, "
      f"in {options.output}")
