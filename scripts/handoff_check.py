#!/usr/bin/env python3
"""Read-back check of the hand-off set: scripts/handoff_check.py [--top DIR] [--tile DIR] [--only PARTS] [--sdc NAME ...]"""
import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
CORNERS = {"slow": (0.63, 100.0), "typical": (0.70, 25.0), "fast": (0.77, 0.0)}
MODES = ("func", "shift")
PARTS = ("views", "arcs", "sdc")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# The flat run times the tiles as netlists where the views saw their Liberty models, and output
# arcs are read off the model's tables at 10 fF. Both leave well under a picosecond (0.1 ps on the
# build of dd70f25). A view from another corner, database or constraint set moves these arcs by
# tens of picoseconds (the derates alone by 30 to 47 ps), so 5 ps catches it.
TOLERANCE_PS = 5.0

# Port load of the func constraints (set_load 10 on every output), at which output arcs are read
LOAD_FF = 10.0

# The hand-off SDC gives each clock arrival to 1 fs, and both sessions of a comparison read the
# same netlist, Liberty and SPEF, so a port's slack under the two SDCs agrees to well under 1 ps.
# An arrival taken from another corner moves it by more than 14 ps (TT against FF on the ninth pass).
SDC_TOLERANCE_PS = 1.0
SLACK_LINE = re.compile(r"slack (\S+) (setup|hold) (none|-?\d+\.\d+) (timed|clock|constant|untimed)")
UNTIMED = ("clock", "constant")

TIME_LIMIT_S = 1800

problems = {"mismatch": [], "error": []}


def report(kind, message):
    problems[kind].append(message)
    print(f"handoff_check: {kind} {message}", flush=True)


def netlist_ports(path):
    """Ports of the netlist's module: {bit: direction} and {bus: (msb, lsb)}."""
    text = []
    with open(path) as netlist:
        header = netlist.readline()
        match = re.match(r"module (\S+) \(", header)
        if not match:
            raise SystemExit(f"handoff_check: FAIL {path} does not start with a module header")
        module = match.group(1)
        for line in netlist:
            if re.match(r"\s*(wire|reg|assign|[A-Za-z_]\w* [\\A-Za-z_])", line) and not re.match(
                    r"\s*(input|output|inout)\b", line):
                break
            text.append(line)
    bits, buses = {}, {}
    declarations = "".join(text).split(");", 1)
    if len(declarations) != 2:
        raise SystemExit(f"handoff_check: FAIL no end of the port list of {module} in {path}")
    for statement in declarations[1].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)", statement)
        if not match:
            raise SystemExit(f"handoff_check: FAIL port declaration not understood in {path}: {statement}")
        direction, msb, lsb, name = match.groups()
        if msb is None:
            bits[name] = direction
        else:
            msb, lsb = int(msb), int(lsb)
            buses[name] = (msb, lsb)
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{index}]"] = direction
    return module, bits, buses


def liberty_groups(path):
    """The Liberty file as nested groups: (name, argument, attributes, children)."""
    root = ("root", "", {}, [])
    stack = [root]
    with open(path) as liberty:
        pending = ""
        for number, line in enumerate(liberty, 1):
            line = pending + line.strip()
            if line.endswith("\\"):
                pending = line[:-1]
                continue
            pending = ""
            if not line or line.startswith("/*") or line.startswith("*"):
                continue
            group = re.fullmatch(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
            if group:
                node = (group.group(1), group.group(2), {}, [])
                stack[-1][3].append(node)
                stack.append(node)
                continue
            if line == "}":
                stack.pop()
                if not stack:
                    raise SystemExit(f"handoff_check: FAIL {path}:{number}: unbalanced braces")
                continue
            simple = re.fullmatch(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;?', line)
            if simple:
                stack[-1][2][simple.group(1)] = simple.group(2).strip()
                continue
            complex_attribute = re.fullmatch(r'(\w+)\s*\((.*)\)\s*;?', line)
            if complex_attribute:
                stack[-1][2][complex_attribute.group(1)] = complex_attribute.group(2).strip()
                continue
            raise SystemExit(f"handoff_check: FAIL {path}:{number}: line not understood: {line}")
    if len(stack) != 1:
        raise SystemExit(f"handoff_check: FAIL {path}: unbalanced braces")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?\d+)?", text)]


def liberty_library(path):
    """The library group, in ps and fF, and its nominal voltage and temperature."""
    library = liberty_groups(path)[3][0]
    attributes = library[2]
    if attributes.get("time_unit") != "1ps" or attributes.get("capacitive_load_unit") != "1,fF":
        raise SystemExit(f"handoff_check: FAIL {path}: units are not ps and fF")
    return library, (float(attributes["nom_voltage"]), float(attributes["nom_temperature"]))


def liberty_arcs(path, cell_name):
    """{pin: {(timing_type, edge): value}} of the clk arcs, in ps, output delays at LOAD_FF."""
    library, _ = liberty_library(path)
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == cell_name]
    if len(cells) != 1:
        raise SystemExit(f"handoff_check: FAIL {path}: no cell {cell_name}")
    pins = []
    for child in cells[0][3]:
        if child[0] == "pin":
            pins.append(child)
        elif child[0] == "bus":
            pins.extend(grandchild for grandchild in child[3] if grandchild[0] == "pin")
    arcs = {}
    for _, name, _, children in pins:
        for timing in children:
            if timing[0] != "timing" or timing[2].get("related_pin") != "clk":
                continue
            kind = timing[2].get("timing_type")
            for table in timing[3]:
                if kind in ("setup_rising", "hold_rising") and table[0] in ("rise_constraint", "fall_constraint"):
                    if table[1] != "scalar":
                        raise SystemExit(f"handoff_check: FAIL {path}: {kind} arc of {name} is a table, "
                                         "and only scalar constraints are compared")
                    arcs.setdefault(name, {})[(kind, table[0].split("_")[0])] = numbers(table[2]["values"])[0]
                elif kind == "rising_edge" and table[0] in ("cell_rise", "cell_fall"):
                    if "index_2" in table[2]:
                        raise SystemExit(f"handoff_check: FAIL {path}: {table[0]} of {name} has two indices, "
                                         "and only load tables are read")
                    loads = numbers(table[2]["index_1"])
                    delays = numbers(table[2]["values"])
                    arcs.setdefault(name, {})[(kind, table[0].split("_")[1])] = interpolate(loads, delays, LOAD_FF)
    return arcs


def interpolate(loads, delays, load):
    for index in range(len(loads) - 1):
        if loads[index] <= load <= loads[index + 1]:
            share = (load - loads[index]) / (loads[index + 1] - loads[index])
            return delays[index] + share * (delays[index + 1] - delays[index])
    raise SystemExit(f"handoff_check: FAIL load {load} fF outside the table {loads}")


def run(tool, script_env, log, done):
    """Runs handoff_check.tcl in openroad or sta. Returns its lines, or None when it stopped early."""
    command = {"openroad": ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "3"],
               "sta": ["sta", "-no_init", "-no_splash", "-threads", "3", "-exit"]}[tool]
    environment = dict(os.environ, THREADS="3", **script_env)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    try:
        result = subprocess.run(command + ["scripts/handoff_check.tcl"], cwd=ROOT, env=environment,
                                capture_output=True, text=True, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        report("error", f"{tool} ran past {TIME_LIMIT_S} s")
        return None
    log.write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or done not in lines:
        said = [line for line in lines if line.startswith(script_env["PART"] + ": ")][-1:] or ["no message"]
        report("error", f"{tool} stopped with status {result.returncode} ({said[0]}), see {log}")
        return None
    return lines


def compare_pins(level, source, found, bits, buses):
    """found: {bit: direction}, buses {name: (first, last)} as a tool read them from one view."""
    pins, ranges = found
    for bit, direction in sorted(bits.items()):
        if bit not in pins:
            report("mismatch", f"{level} {source}: {bit} ({direction}) is a port of the netlist but no pin of the view")
        elif pins[bit] != direction:
            report("mismatch", f"{level} {source}: {bit} is {pins[bit]} in the view and {direction} in the netlist")
    for bit in sorted(set(pins) - set(bits)):
        report("mismatch", f"{level} {source}: {bit} is a pin of the view but no port of the netlist")
    for bus, (msb, lsb) in sorted(buses.items()):
        if ranges is not None and ranges.get(bus) != (msb, lsb):
            report("mismatch", f"{level} {source}: bus {bus} is {ranges.get(bus)} in the view and [{msb}:{lsb}] in the netlist")


def check_views(level, folder, bits, buses):
    scratch = ROOT / "build/handoff_work/check"
    scratch.mkdir(parents=True, exist_ok=True)
    for tool in ("openroad", "sta"):
        lines = run(tool, {"PART": "views", "LEVEL": level, "HANDOFF_DIR": str(folder)},
                    scratch / f"views_{level}_{tool}.log", f"views: {tool} read {level}")
        if lines is None:
            continue
        lef = {}
        supplies = {}
        libs = {corner: ({}, {}) for corner in CORNERS}
        for line in lines:
            fields = line.split()
            if fields[0] == "lef":
                name, io, use, shapes = fields[1:]
                if int(shapes) == 0:
                    report("mismatch", f"{level} lef: {name} has no shape")
                if use in ("POWER", "GROUND"):
                    supplies[name] = use
                else:
                    lef[name] = io.lower()
            elif fields[0] == "lib":
                corner, name, direction = fields[1:]
                libs[corner][0][name] = direction
            elif fields[0] == "bus":
                corner, name, direction, first, last, count = fields[1:]
                first, last = (int(re.search(r"\[(\d+)\]$", member).group(1)) for member in (first, last))
                libs[corner][1][name] = (first, last)
                for index in range(min(first, last), max(first, last) + 1):
                    libs[corner][0][f"{name}[{index}]"] = direction
        if tool == "openroad":
            if supplies != SUPPLIES:
                report("mismatch", f"{level} lef: supply pins {supplies}, expected {SUPPLIES}")
            compare_pins(level, "lef", (lef, None), bits, buses)
            print(f"handoff_check: {level} lef read in openroad, {len(lef)} signal pins, supplies "
                  f"{', '.join(sorted(supplies))}")
        for corner, (pins, ranges) in libs.items():
            listed = sorted(name for name in SUPPLIES if name in pins)
            for name in listed:
                del pins[name]
            compare_pins(level, f"lib {corner} ({tool})", (pins, ranges), bits, buses)
            print(f"handoff_check: {level} lib {corner} read in {tool}, {len(pins)} signal pins"
                  + (f", and {' and '.join(listed)} listed as plain pins" if listed else ""))


def check_arcs(top, tile):
    """The top's stream arcs at SS against the flat top's timing at the same ports."""
    scratch = ROOT / "build/handoff_work/check"
    arcs = liberty_arcs(top / "leveret_epc_slow.lib", "leveret_epc")
    lines = run("sta", {"PART": "flat", "HANDOFF_DIR": str(top), "TILE_DIR": str(tile)}, scratch / "flat_slow.log",
                "flat: done")
    if lines is None:
        return
    figures = [line.split() for line in lines if line.startswith("flat ") and not line.startswith("flat:")]
    if not figures:
        report("error", "the flat run gave no figures")
        return

    # A setup (hold) arc of an input is how long before (after) the edge at the clk pin the data
    # must reach the pin: the data delay from the input delay's start point plus the register's
    # setup, less the capture clock's latency (for hold, the latency plus the hold, less the data
    # delay). The flat run takes these three terms from the worst path of each port under the
    # handed-off func SDC, with clk undriven as in the views, so the register that the input delays
    # count from and the uncertainty drop out. An output arc is the arrival after the clk edge at
    # 10 fF, against the flat arrival at the port. The views hold nominal delays, so the nominal
    # flat figure is compared, and the derated one is printed because the chip must cover the
    # difference at the input arcs itself.
    names = {"setup": "setup_rising", "hold": "hold_rising", "arrival": "rising_edge"}
    worst = {}
    shares = {}
    for _, port, kind, edge, nominal, derated in figures:
        nominal, derated = float(nominal), float(derated)
        group = re.sub(r"\[\d+\]$", "", port)
        view = arcs.get(port, {}).get((names[kind], edge))
        if view is None:
            report("mismatch", f"leveret_epc lib slow: no {names[kind]} {edge} arc on {port}")
            continue
        difference = nominal - view
        if abs(difference) > TOLERANCE_PS:
            report("mismatch", f"leveret_epc lib slow: {port} {kind} {edge} {view:.1f} ps in the view, "
                               f"{nominal:.1f} ps flat ({difference:+.1f} ps, tolerance {TOLERANCE_PS:.0f} ps)")
        key = (group, kind)
        if key not in worst or abs(difference) > abs(worst[key][0]):
            worst[key] = (difference, port, edge, view, nominal)
        share = derated - nominal
        shares[key] = max(shares.get(key, share), share)
    for (group, kind), (difference, port, edge, view, nominal) in sorted(worst.items()):
        print(f"handoff_check: {group:9} {kind:8} worst {difference:+5.1f} ps at {port} {edge} "
              f"(view {view:.1f}, flat {nominal:.1f}); derates take up to {shares[(group, kind)]:.1f} ps more")
    checked = {port for _, port, *_ in figures}
    stream = {port for port in arcs if re.match(r"(in|out)_", port)}
    for port in sorted(stream - checked):
        report("mismatch", f"leveret_epc lib slow: {port} has arcs but no flat figure")
    print(f"handoff_check: {len(figures)} stream arcs of {len(checked)} ports compared at SS, "
          f"tolerance {TOLERANCE_PS:.0f} ps")


def port_slacks(tool, level, corner, sdc, folders, log):
    """{(port, check): (slack or None, reason)} of one level at one corner under one SDC."""
    lines = run(tool, {"PART": "sdc", "LEVEL": level, "CORNER": corner, "SDC": str(sdc),
                       "HANDOFF_DIR": str(folders[level]), "TILE_DIR": str(folders["epc_tile"])}, log, "sdc: done")
    if lines is None:
        return None
    slacks = {}
    for line in lines:
        if not line.startswith("slack "):
            continue
        match = SLACK_LINE.fullmatch(line)
        if not match:
            report("error", f"line not understood in {log}: {line}")
            return None
        port, check, value, reason = match.groups()
        slacks[(port, check)] = (None if value == "none" else float(value), reason)
    return slacks


def hold_cuts(sdc):
    """Patterns of the ports whose hold a line 'set_false_path -hold -from [get_ports ...]' cuts."""
    patterns = []
    for line in sdc.read_text().splitlines():
        match = re.fullmatch(r"\s*set_false_path\s+-hold\s+-from\s+\[get_ports\s+\{?([^]{}]+)\}?\]\s*", line)
        if match:
            patterns += [re.escape(word).replace(r"\*", ".*") for word in match.group(1).split()]
    return patterns


def check_sdc(folders, names):
    """Every port's worst setup and hold slack under each hand-off SDC against the flow's SDC."""
    scratch = ROOT / "build/handoff_work/check"
    compared = 0
    worst = (0.0, "")
    for level, folder in folders.items():
        _, bits, _ = netlist_ports(folder / f"{level}.v")
        expected = {(port, check) for port in bits for check in ("setup", "hold")}
        for mode in MODES:
            for corner in CORNERS:
                name = f"{level}_{corner}.{mode}"
                if name not in names:
                    continue
                generated = folder / f"{name}.sdc"
                with open(generated) as sdc:
                    if not sdc.readline().startswith("# Generated by scripts/handoff_sdc.tcl"):
                        report("mismatch", f"{name}.sdc does not begin with the line of its generator")
                started = time.monotonic()
                own = ROOT / f"constraints/{level}.{mode}.sdc"
                cuts = hold_cuts(own)
                sides = {}
                for side, tool, sdc in (("flow", "openroad", own), ("hand-off", "sta", generated)):
                    sides[side] = port_slacks(tool, level, corner, sdc, folders,
                                              scratch / f"sdc_{name}_{side.replace('-', '')}.log")
                if None in sides.values():
                    continue
                for side, slacks in sides.items():
                    for port, check in sorted(expected - set(slacks)):
                        report("mismatch", f"{name}: no {check} line for {port} under the {side} SDC")
                    for port, check in sorted(set(slacks) - expected):
                        report("mismatch", f"{name}: {port} has a {check} line under the {side} SDC "
                                           "but is no port of the netlist")
                flow, handoff = sides["flow"], sides["hand-off"]
                count = 0
                largest = (0.0, "")
                untimed = {}
                for key in sorted(expected & set(flow) & set(handoff)):
                    port, check = key
                    (before, before_reason), (after, after_reason) = flow[key], handoff[key]
                    if before is None and after is None:
                        if before_reason in UNTIMED and before_reason == after_reason:
                            untimed.setdefault(before_reason, []).append(f"{port} {check}")
                        elif check == "hold" and any(re.fullmatch(pattern, port) for pattern in cuts):
                            untimed.setdefault("false path", []).append(f"{port} {check}")
                        else:
                            report("mismatch", f"{name}: {port} {check} has no figure under either SDC "
                                               f"({before_reason} under the flow's, {after_reason} under the hand-off)")
                    elif before is None or after is None:
                        figures = f"{before} under the flow's, {after} under the hand-off"
                        report("mismatch", f"{name}: {port} {check} has a figure under one SDC only ({figures})")
                    else:
                        count += 1
                        difference = after - before
                        if abs(difference) > SDC_TOLERANCE_PS:
                            report("mismatch", f"{name}: {port} {check} slack {after:.3f} ps under the hand-off "
                                               f"SDC, {before:.3f} ps under the flow's ({difference:+.3f} ps, "
                                               f"tolerance {SDC_TOLERANCE_PS:.0f} ps)")
                        if abs(difference) >= abs(largest[0]):
                            largest = (difference, f"{port} {check}")
                if not count:
                    report("mismatch", f"{name}: no port has a figure under both SDCs")
                compared += count
                if abs(largest[0]) >= abs(worst[0]):
                    worst = (largest[0], f"{name} {largest[1]}")
                without = "; ".join(f"{reason}: {', '.join(keys)}" for reason, keys in sorted(untimed.items()))
                print(f"handoff_check: {name}.sdc {count} slacks of {len(bits)} ports compared, worst "
                      f"{largest[0]:+.4f} ps at {largest[1]}, {time.monotonic() - started:.0f} s; "
                      f"no figure under either ({without or 'none'})", flush=True)
    print(f"handoff_check: {compared} port slacks compared under {len(names)} hand-off "
          f"SDC{'s' if len(names) != 1 else ''}, worst "
          f"{worst[0]:+.4f} ps at {worst[1]}, tolerance {SDC_TOLERANCE_PS:.0f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/handoff/leveret_epc", help="the top's hand-off folder")
    parser.add_argument("--tile", default="build/handoff/epc_tile", help="the tile's hand-off folder")
    parser.add_argument("--only", default=",".join(PARTS), help="parts to run, of " + ",".join(PARTS))
    parser.add_argument("--sdc", nargs="+", metavar="LEVEL_CORNER.MODE",
                        help="hand-off SDCs to compare (default: every level, corner and mode)")
    args = parser.parse_args()
    parts = args.only.split(",")
    if not parts or any(part not in PARTS for part in parts):
        raise SystemExit(f"handoff_check: FAIL --only takes parts of {', '.join(PARTS)}")
    for tool in ("openroad", "sta"):
        if shutil.which(tool) is None:
            raise SystemExit(f"handoff_check: FAIL {tool} not found")

    folders = {"epc_tile": (ROOT / args.tile).resolve(), "leveret_epc": (ROOT / args.top).resolve()}
    every_sdc = [f"{level}_{corner}.{mode}" for level in folders for mode in MODES for corner in CORNERS]
    sdc_names = every_sdc if args.sdc is None else args.sdc
    unknown = sorted(set(sdc_names) - set(every_sdc))
    if unknown:
        raise SystemExit(f"handoff_check: FAIL no hand-off SDC named {', '.join(unknown)}")
    if "sdc" not in parts:
        sdc_names = []
    for level, folder in folders.items():
        names = [f"{level}.v", f"{level}.lef", f"{level}_slow.spef"]
        names += [f"{level}_{corner}.lib" for corner in CORNERS]
        names += [f"{name}.sdc" for name in sdc_names if name.startswith(level + "_")]
        names += [f"{level}_{corner}.spef" for corner in CORNERS if any(
            name.startswith(f"{level}_{corner}.") for name in sdc_names)]
        if level == "leveret_epc" and "arcs" in parts:
            names.append("leveret_epc_slow.func.sdc")
        missing = sorted({name for name in names if not (folder / name).is_file()})
        if missing:
            raise SystemExit(f"handoff_check: FAIL {', '.join(missing)} not in {folder}")
        if "views" not in parts:
            continue

        module, bits, buses = netlist_ports(folder / f"{level}.v")
        if module != level:
            report("mismatch", f"{level}: the netlist's module is {module}")
        print(f"handoff_check: {level} netlist, {len(bits)} port bits, buses "
              + ", ".join(f"{name}[{msb}:{lsb}]" for name, (msb, lsb) in sorted(buses.items())))
        for corner, expected in CORNERS.items():
            _, conditions = liberty_library(folder / f"{level}_{corner}.lib")
            if conditions != expected:
                report("mismatch", f"{level} lib {corner}: written at {conditions[0]} V and {conditions[1]} C, "
                                   f"expected {expected[0]} V and {expected[1]} C")
        check_views(level, folder, bits, buses)

    if "arcs" in parts:
        check_arcs(folders["leveret_epc"], folders["epc_tile"])
    if sdc_names:
        check_sdc(folders, sdc_names)

    mismatches, errors = len(problems["mismatch"]), len(problems["error"])
    verdict = "PASS" if mismatches + errors == 0 else "FAIL"
    print(f"handoff_check: {verdict} {mismatches} mismatch{'es' if mismatches != 1 else ''}, "
          f"{errors} error{'s' if errors != 1 else ''}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
