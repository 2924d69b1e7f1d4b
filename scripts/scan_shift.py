#!/usr/bin/env python3
"""Scan chain trace and shift bench for one level's netlist (run by scripts/scan_shift.sh)."""

import argparse
import json
import pathlib
import re
import sys

FLOP = re.compile(r"^SDF[HL]x\d")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)\b")

# A walking one, then random bits
WALK = 64
RANDOM = 256


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def output_ports(paths):
    """Output pins of every module in the given Verilog sources, ANSI headers or not."""
    outputs = {}
    for path in paths:
        text = strip_comments(pathlib.Path(path).read_text())
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            body = re.sub(r"\[[^\]]*\]", " ", body)
            pins = set()
            direction = None
            for token, word in re.findall(r"(\b(?:input|output|inout)\b|;)|(\w+)\s*(?=[,;)])", body):
                if token == ";":
                    direction = None
                elif token:
                    direction = token
                elif direction == "output":
                    pins.add(word)
            outputs[name] = pins
    return outputs


def net_name(text):
    return text.strip()


def parse_netlist(path):
    """Ports and instances of the single module in a netlist written by OpenROAD."""
    text = strip_comments(pathlib.Path(path).read_text())
    modules = re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        raise SystemExit(f"scan_shift: FAIL {path} holds {len(modules)} modules, expected one")
    name, body = modules[0]
    ports = {}
    instances = []
    assigns = []
    for statement in body.split(";"):
        statement = " ".join(statement.split("\n")).strip()
        if not statement or statement.startswith("("):
            continue
        declaration = re.match(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
        if declaration:
            direction, _, high, low, port = declaration.groups()
            if high is None:
                ports[port] = (direction, None)
            else:
                ports[port] = (direction, (int(high), int(low)))
            continue
        if re.match(r"^wire\b", statement):
            continue
        assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement)
        if assign:
            assigns.append((net_name(assign.group(1)), net_name(assign.group(2))))
            continue
        instance = re.match(r"^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not instance:
            raise SystemExit(f"scan_shift: FAIL unparsed statement in {path}: {statement[:120]}")
        master, inst, pins = instance.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
            net = net.strip()
            if net.startswith("{"):
                elements = [net_name(element) for element in net.strip("{}").split(",")]
                for index, element in enumerate(reversed(elements)):
                    if re.search(r"\[\d+:\d+\]$", element):
                        raise SystemExit(f"scan_shift: FAIL unparsed connection in {path}: {element}")
                    connections[f"{pin}[{index}]"] = element
            else:
                connections[pin] = net_name(net)
        instances.append((master, inst, connections))
    return name, ports, instances, assigns


def bits(ports, wanted):
    direction, width = ports[wanted]
    if width is None:
        return [wanted]
    high, low = width
    return [f"{wanted}[{index}]" for index in range(min(high, low), max(high, low) + 1)]


def trace(netlist_path, outputs, tile_chains):
    """Follow every scan_out back to its scan_in. Returns the chains and the faults found."""
    module, ports, instances, assigns = parse_netlist(netlist_path)
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in ports:
            raise SystemExit(f"scan_shift: FAIL {module} has no port {port}")

    drivers = {}
    faults = []
    for port, (direction, _) in ports.items():
        if direction == "input":
            for bit in bits(ports, port):
                drivers[bit] = ("port", bit, None)
    for master, inst, connections in instances:
        base = FLAVOUR.sub("_ASAP7_75t_R", master)
        if base not in outputs:
            faults.append(f"no model for {master} ({inst})")
            continue
        for pin, net in connections.items():
            if pin.split("[")[0] in outputs[base] and net:
                if net in drivers:
                    faults.append(f"net {net} has two drivers, {inst}/{pin} and {drivers[net][1]}")
                drivers[net] = (master, inst, pin, connections)
    for target, source in assigns:
        if target in drivers:
            faults.append(f"net {target} has two drivers, an assign and {drivers[target][1]}")
        drivers[target] = ("assign", source, None)

    scan_flops = {inst for master, inst, _ in instances if FLOP.match(master)}
    tiles = {inst for master, inst, _ in instances if master == "epc_tile"} if tile_chains else set()
    chains = []
    used = {}
    for chain, out_bit in enumerate(bits(ports, "scan_out")):
        length = 0
        invert = 0
        net = out_bit
        seen = set()
        members = []
        while True:
            if net in seen:
                faults.append(f"chain {chain}: loop at net {net}")
                break
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                faults.append(f"chain {chain}: net {net} has no driver")
                break
            if driver[0] == "port":
                if driver[1] != f"scan_in[{chain}]":
                    faults.append(f"chain {chain}: starts at {driver[1]}")
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            master, inst, pin, connections = driver
            if FLOP.match(master) and pin == "QN":
                length += 1
                invert ^= 1
                members.append(inst)
                net = connections.get("SI", "")
            elif BUFFER.match(master):
                net = connections.get("A", "")
            elif INVERTER.match(master):
                invert ^= 1
                net = connections.get("A", "")
            elif inst in tiles and re.fullmatch(r"scan_out\[\d+\]", pin):
                index = int(pin[9:-1])
                tile_length, tile_invert = tile_chains[index]
                length += tile_length
                invert ^= tile_invert
                members.append(f"{inst}/{index}")
                net = connections.get(f"scan_in[{index}]", "")
            else:
                faults.append(f"chain {chain}: net {net} is driven by {master} {inst}/{pin}, "
                              f"after {length} flops from scan_out")
                break
        for member in members:
            if member in used:
                faults.append(f"{member} is on chains {used[member]} and {chain}")
            used[member] = chain
        chains.append((length, invert))

    missing = [flop for flop in scan_flops if flop not in used]
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    for tile in sorted(tiles):
        for index in range(len(tile_chains)):
            if f"{tile}/{index}" not in used:
                faults.append(f"chain {index} of {tile} is on no chain")
    return module, ports, instances, chains, faults, len(scan_flops)


def simulation_netlist(netlist_path, destination):
    """The netlist with every cell on the RVT model and a 50 ps delay after each flop output.

    The platform ships RVT models only, and the flavours share their function. With zero-delay
    clock buffers and gates, a flop whose clock arrives a few deltas late would take its
    neighbour's new value, so each flop output reaches its net through a delayed assign."""
    text = FLAVOUR.sub("_ASAP7_75t_R", pathlib.Path(netlist_path).read_text())
    delays = []

    def delay_output(match):
        def rename(pin):
            if not pin.group(2).strip():
                return pin.group(0)
            name = f"flop_output_{len(delays)}"
            delays.append((name, pin.group(2)))
            return f"{pin.group(1)}({name})"
        return re.sub(r"(\.QN?\s*)\(([^()]*)\)", rename, match.group(0))

    text = re.sub(r"^\s*(?:SDF|DFF)\w+\s+(?:\\\S+|\S+)\s*\(.*?\);", delay_output, text,
                  flags=re.M | re.S)
    wires = "".join(f" wire {name};\n" for name, _ in delays)
    assigns = "".join(f" assign #0.05 {net} = {name};\n" for name, net in delays)
    text = text.replace(");\n", ");\n" + wires, 1).replace("endmodule", assigns + "endmodule", 1)
    destination.write_text("`timescale 1ns/1ps\n" + text)


def tile_standin(tile_chains, destination):
    """Chain model of epc_tile for the top's simulation, with the lengths traced in the tile."""
    lines = ["`timescale 1ns/1ps",
             "module epc_tile (input clk, input rst_n, input win_valid, input [5:0] win_index,",
             "  input [63:0] win_data, input win_apply, output win_free, output wb_valid,",
             "  output [2:0] wb_row, output [63:0] wb_data, input wb_ready, input cfg_load,",
             "  input cfg_data, input scan_en, input [3:0] scan_in, output [3:0] scan_out);",
             "  assign win_free = 1'b0;",
             "  assign wb_valid = 1'b0;",
             "  assign wb_row = 3'd0;",
             "  assign wb_data = 64'd0;"]
    for index, (length, invert) in enumerate(tile_chains):
        lines += [f"  reg [{length - 1}:0] chain{index};",
                  f"  always @(posedge clk) if (scan_en) chain{index} <= #0.05 "
                  f"{{chain{index}[{length - 2}:0], scan_in[{index}]}};",
                  f"  assign scan_out[{index}] = chain{index}[{length - 1}] ^ 1'b{invert};"]
    lines.append("endmodule")
    destination.write_text("\n".join(lines) + "\n")


def bench(module, ports, chains, seed, destination):
    """Shift bench: scan_en high, a walking one and random bits into every scan_in."""
    longest = max(length for length, _ in chains)
    stream = WALK + RANDOM
    cycles = longest + stream
    count = len(chains)
    clocks = [port for port in ("clk", "ring_clk") if port in ports]
    lines = ["`timescale 1ns/1ps",
             "module scan_shift_tb;",
             "  reg clk = 0;",
             "  always #2.5 clk = ~clk;",
             f"  reg [{count - 1}:0] scan_in = 0;",
             f"  wire [{count - 1}:0] scan_out;",
             f"  reg [{stream - 1}:0] stream [0:{count - 1}];",
             "  integer cycle = 0;",
             "  integer errors = 0;",
             "  integer checked = 0;",
             "  integer chain, bit_index, random;",
             ""]

    connections = []
    for port, (direction, width) in ports.items():
        if port in clocks:
            connections.append(f".{port}(clk)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            value = "1'b1" if port in ("scan_en", "rst_n", "ring_rst_n") else "'0"
            connections.append(f".{port}({value})")
    lines.append(f"  {module} dut ({', '.join(connections)});")
    lines.append("")

    lines += ["  initial begin",
              f"    random = {seed};",
              f"    for (chain = 0; chain < {count}; chain = chain + 1) begin",
              f"      stream[chain] = {stream}'d1;",
              f"      for (bit_index = {WALK}; bit_index < {stream}; bit_index = bit_index + 1)",
              "        stream[chain][bit_index] = $random(random);",
              "    end",
              "  end",
              ""]

    lengths = ", ".join(str(length) for length, _ in chains)
    inverts = "".join(str(invert) for _, invert in reversed(chains))
    lines += [f"  integer length [0:{count - 1}];",
              f"  reg [{count - 1}:0] invert = {count}'b{inverts};",
              "  initial begin"]
    lines += [f"    length[{index}] = {length};" for index, (length, _) in enumerate(chains)]
    lines += ["  end", ""]

    # Check scan_out, then present the next bit, on the falling edge
    lines += ["  reg [0:0] expected;",
              "  always @(negedge clk) begin",
              f"    for (chain = 0; chain < {count}; chain = chain + 1) begin",
              f"      if (cycle >= length[chain] && cycle - length[chain] < {stream}) begin",
              "        expected = stream[chain][cycle - length[chain]] ^ invert[chain];",
              "        checked = checked + 1;",
              "        if (scan_out[chain] !== expected) begin",
              "          errors = errors + 1;",
              "          if (errors <= 20)",
              "            $display(\"mismatch chain %0d cycle %0d: scan_out %b, expected %b\",",
              "                     chain, cycle, scan_out[chain], expected);",
              "        end",
              "      end",
              f"      scan_in[chain] <= cycle < {stream} ? stream[chain][cycle] : 1'b0;",
              "    end",
              "    cycle = cycle + 1;",
              f"    if (cycle == {cycles + 1}) begin",
              "      $display(\"SCAN checked %0d bits, %0d mismatches\", checked, errors);",
              "      $display(\"SCAN END\");",
              "      $finish;",
              "    end",
              "  end",
              "endmodule"]
    destination.write_text("\n".join(lines) + "\n")
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--tile-chains", help="chains.json of the tile, for the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = pathlib.Path(args.out)

    tile_chains = None
    models = list(args.models)
    if args.tile_chains:
        tile_chains = [tuple(chain) for chain in json.loads(pathlib.Path(args.tile_chains).read_text())["chains"]]
        tile_standin(tile_chains, out / "epc_tile_chains.v")
        models.append(str(out / "epc_tile_chains.v"))
    outputs = output_ports(models)

    module, ports, instances, chains, faults, flops = trace(args.netlist, outputs, tile_chains)
    for index, (length, invert) in enumerate(chains):
        print(f"chain {index}: {length} flops{', inverting' if invert else ''}")
    print(f"scan flops in {module}: {flops}")
    for fault in faults[:20]:
        print(f"fault: {fault}")
    (out / "chains.json").write_text(json.dumps({"module": module, "chains": chains, "faults": faults}) + "\n")
    if faults:
        print(f"scan_shift: FAIL {len(faults)} faults in the chains of {module}")
        return 1

    simulation_netlist(args.netlist, out / "netlist_sim.v")
    cycles = bench(module, ports, chains, args.seed, out / "scan_shift_tb.sv")
    print(f"bench: {cycles} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
