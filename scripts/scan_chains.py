#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")
BUFFER = re.compile(r"^(BUF|HB|assign$)")
INVERTER = re.compile(r"^(INV|CKINV)")
# integrated clock gates, which pass the clock from CLK to GCLK whenever scan_en is high
CLOCK_GATE = re.compile(r"^ICG")
SPARE_FLOPS_PER_ISLAND = 2


class Netlist:
    def __init__(self, path, top):
        text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
        if not match:
            raise SystemExit(f"scan: module {top} not found in {path}")
        self.top = top
        self.widths = {}
        self.directions = {}
        self.instances = {}
        self.connections = {}
        statements = match.group(1).split(";")
        for statement in statements[1:]:
            self.read_statement(TOKEN.findall(statement))
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                self.connections.setdefault(net, []).append((name, pin))

    @staticmethod
    def plain(token):
        return token[1:] if token.startswith("\\") else token

    def read_statement(self, tokens):
        if not tokens:
            return
        if tokens[0] in ("input", "output", "inout", "wire"):
            width = 1
            rest = tokens[1:]
            if rest and rest[0] == "[":
                width = abs(int(rest[1]) - int(rest[3])) + 1
                rest = rest[5:]
            for token in rest:
                if token != ",":
                    name = self.plain(token)
                    self.widths[name] = max(width, self.widths.get(name, 1))
                    if tokens[0] != "wire":
                        self.directions[name] = tokens[0]
            return
        if tokens[0] == "assign" and "=" in tokens:
            split = tokens.index("=")
            for target, source in zip(self.bits(tokens[1:split]), self.bits(tokens[split + 1:])):
                if target is not None and source is not None:
                    self.instances[f"assign {target}"] = ("assign", {"A": source, "Y": target})
            return
        if len(tokens) < 3 or tokens[2] != "(":
            return
        cell = tokens[0]
        name = self.plain(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            expression = []
            position += 2
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    depth += 1
                    if depth == 1:
                        position += 1
                        continue
                if token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                expression.append(token)
                position += 1
            bits = self.bits(expression)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    if bit is not None:
                        pins[f"{pin}[{index}]"] = bit
        self.instances[name] = (cell, pins)

    def bits(self, expression):
        found = []
        position = 0
        while position < len(expression):
            token = expression[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if "'" in token:
                found.extend([None] * int(token.split("'")[0]))
                position += 1
                continue
            name = self.plain(token)
            if position + 1 < len(expression) and expression[position + 1] == "[":
                found.append(f"{name}[{expression[position + 2]}]")
                position += 4
                continue
            width = self.widths.get(name, 1)
            if width == 1:
                found.append(name)
            else:
                found.extend(f"{name}[{index}]" for index in reversed(range(width)))
            position += 1
        return found

    def port_bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return []
        if width == 1:
            return [name]
        return [f"{name}[{index}]" for index in range(width)]

    def driver(self, net):
        for inst, pin in self.connections.get(net, []):
            cell = self.instances[inst][0]
            if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "Y":
                return inst, cell
            if CLOCK_GATE.match(cell) and pin == "GCLK":
                return inst, cell
        return None, None


def is_scan_flop(cell):
    return cell.startswith("SDF")


def clock_port(netlist, net):
    inverted = False
    seen = set()
    while net not in seen:
        seen.add(net)
        base = net.split("[")[0]
        if netlist.directions.get(base) == "input":
            return net, inverted
        inst, cell = netlist.driver(net)
        if inst is None:
            return None, inverted
        inverted ^= bool(INVERTER.match(cell))
        net = netlist.instances[inst][1].get("CLK" if CLOCK_GATE.match(cell) else "A")
    return None, inverted


def next_stops(netlist, net, parity, out_ports, blocks, seen):
    stops = []
    if net in out_ports:
        stops.append(("port", net, parity))
    for inst, pin in netlist.connections.get(net, []):
        cell, pins = netlist.instances[inst]
        if is_scan_flop(cell) and pin == "SI":
            stops.append(("flop", inst, parity))
        elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)) and inst not in seen:
            seen.add(inst)
            output = pins.get("Y")
            if output is not None:
                stops += next_stops(netlist, output, parity ^ bool(INVERTER.match(cell)), out_ports, blocks, seen)
        elif cell in blocks and pin.startswith("scan_in["):
            stops.append(("block", (inst, pin), parity))
    return stops


def trace(netlist, in_name, out_name, blocks):
    in_ports = netlist.port_bits(in_name)
    out_ports = netlist.port_bits(out_name)
    if not in_ports or not out_ports:
        raise SystemExit(f"scan: no ports {in_name} and {out_name} on {netlist.top}")
    chained = set()
    chains = []
    problems = []
    for index, start in enumerate(in_ports):
        net = start
        length = 0
        parity = 0
        clocks = set()
        flops = []
        end = None
        while end is None:
            stops = next_stops(netlist, net, parity, set(out_ports), blocks, set())
            if len(stops) != 1:
                last = flops[-1] if flops else start
                kind = "nothing" if not stops else f"{len(stops)} scan inputs"
                problems.append(f"chain {index}: net {net} after {last} reaches {kind}")
                break
            kind, where, parity = stops[0]
            if kind == "port":
                end = where
            elif kind == "flop":
                if where in chained:
                    problems.append(f"chain {index}: {where} is reached twice")
                    break
                chained.add(where)
                flops.append(where)
                length += 1
                parity ^= 1
                pins = netlist.instances[where][1]
                port, inverted = clock_port(netlist, pins.get("CLK"))
                clocks.add((port, inverted))
                net = pins.get("QN")
                if net is None:
                    problems.append(f"chain {index}: {where} drives nothing")
                    break
            else:
                inst, pin = where
                cell, pins = netlist.instances[inst]
                bit = int(pin[len("scan_in["):-1])
                inner = blocks[cell][bit]
                length += inner["length"]
                parity ^= inner["inverts"]
                port, inverted = clock_port(netlist, pins.get("clk"))
                clocks.add((port, inverted))
                flops.append(f"{inst} chain {bit}")
                net = pins.get(f"scan_out[{bit}]")
                if net is None:
                    problems.append(f"chain {index}: {inst} has no scan_out[{bit}]")
                    break
        if end is None:
            continue
        if end != out_ports[index]:
            problems.append(f"chain {index}: starts at {start} and ends at {end}")
            continue
        if len(clocks) != 1:
            problems.append(f"chain {index}: flops on several clocks {sorted(map(str, clocks))}")
            continue
        clock, inverted = clocks.pop()
        if clock is None or inverted:
            problems.append(f"chain {index}: no clock port, or an inverted one, behind its flops")
            continue
        chains.append({"index": index, "in": start, "out": end, "length": length, "inverts": parity,
                       "clock": clock, "first": flops[0], "last": flops[-1]})
    unchained = [name for name, (cell, pins) in netlist.instances.items() if is_scan_flop(cell) and name not in chained]
    # A spare flip-flop joins no chain until an ECO uses it. Spares are set aside by name, and every
    # island must hold exactly its two, so that a real register out of the chains still fails.
    islands = {name.split("_")[1] for name in netlist.instances if name.startswith("spare_")}
    spares = [name for name, (cell, pins) in netlist.instances.items() if is_scan_flop(cell) and name.startswith("spare_")]
    if len(spares) != SPARE_FLOPS_PER_ISLAND * len(islands):
        problems.append(f"{len(spares)} spare flops in {len(islands)} islands, "
                        f"{SPARE_FLOPS_PER_ISLAND * len(islands)} expected")
    set_aside = [name for name in unchained if name.startswith("spare_")]
    unchained = [name for name in unchained if not name.startswith("spare_")]
    if set_aside:
        print(f"scan {netlist.top}: {len(set_aside)} unused spare flops set aside, {len(spares) - len(set_aside)} in chains")
    if unchained:
        problems.append(f"{len(unchained)} scan flops are in no chain, such as {unchained[0]}")
    return chains, problems


def stand_in(netlist, cell, chains):
    ports = {}
    for name, (master, pins) in netlist.instances.items():
        if master != cell:
            continue
        for pin in pins:
            base, _, bit = pin.partition("[")
            ports[base] = max(ports.get(base, 0), int(bit[:-1]) + 1 if bit else 0)
    lines = [f"// generated by scripts/scan_chains.py: scan stand-in of {cell}", f"module {cell} ("]
    declarations = []
    for base, width in sorted(ports.items()):
        direction = "output" if base == "scan_out" else "input"
        vector = f"[{width - 1}:0] " if width else ""
        declarations.append(f"  {direction} logic {vector}{base}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("")
    for chain in chains:
        k = chain["index"]
        lines.append(f"  logic [{chain['length'] - 1}:0] chain{k} = 'x;")
        lines.append(f"  always @(posedge clk) if (scan_en) chain{k} <= {{chain{k}, scan_in[{k}]}};")
        lines.append(f"  assign scan_out[{k}] = chain{k}[{chain['length'] - 1}] ^ 1'b{chain['inverts']};")
        lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def wrapper(netlist, chains, in_name, out_name):
    clocks = sorted({chain["clock"] for chain in chains})
    width = netlist.widths[in_name]
    lines = ["// generated by scripts/scan_chains.py: the netlist held in shift mode", "module scan_dut ("]
    lines.append("  input logic [%d:0] clocks," % (len(clocks) - 1))
    lines.append(f"  input logic [{width - 1}:0] scan_in,")
    lines.append(f"  output logic [{width - 1}:0] scan_out")
    lines.append(");")
    lines.append("")
    connections = []
    for name, direction in netlist.directions.items():
        if name == in_name:
            connections.append(f"    .{name}(scan_in)")
        elif name == out_name:
            connections.append(f"    .{name}(scan_out)")
        elif name == "scan_en":
            connections.append(f"    .{name}(1'b1)")
        elif name in clocks:
            connections.append(f"    .{name}(clocks[{clocks.index(name)}])")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(f"  {netlist.top} netlist (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    table = ["// generated by scripts/scan_chains.py: chains found in the netlist"]
    table.append(f"localparam int PORTS = {width};")
    table.append(f"localparam int CHAINS = {len(chains)};")
    table.append(f"localparam int CLOCKS = {len(clocks)};")
    for key, values in (("CHAIN_PORT", [chain["index"] for chain in chains]),
                        ("CHAIN_LENGTH", [chain["length"] for chain in chains]),
                        ("CHAIN_INVERTS", [chain["inverts"] for chain in chains]),
                        ("CHAIN_CLOCK", [clocks.index(chain["clock"]) for chain in chains])):
        table.append(f"localparam int {key} [CHAINS] = '{{{', '.join(map(str, values))}}};")
    return "\n".join(lines) + "\n", "\n".join(table) + "\n"


def main():
    parser = argparse.ArgumentParser(description="finds the scan chains of a netlist and writes its shift bench")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for chains.json and the generated bench files")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=CHAINS.json",
                        help="a partition instantiated here, with the chains found in its own netlist")
    parser.add_argument("--expect", type=int, help="number of chains that the level must have")
    arguments = parser.parse_args()

    blocks = {}
    for entry in arguments.block:
        cell, _, path = entry.partition("=")
        blocks[cell] = {chain["index"]: chain for chain in json.loads(Path(path).read_text())["chains"]}

    netlist = Netlist(arguments.netlist, arguments.top)
    chains, problems = trace(netlist, "scan_in", "scan_out", blocks)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for chain in chains:
        print(f"scan {arguments.top}: chain {chain['index']}, {chain['length']} flops on {chain['clock']}, "
              f"{'inverting' if chain['inverts'] else 'not inverting'}, {chain['first']} to {chain['last']}")
    ports = len(netlist.port_bits("scan_in"))
    if arguments.expect is not None and ports != arguments.expect:
        problems.append(f"{ports} scan inputs, where {arguments.expect} chains are expected")
    if problems or not chains:
        for problem in problems or ["no chain found"]:
            print(f"scan {arguments.top}: {problem}", file=sys.stderr)
        return 1

    (out / "chains.json").write_text(json.dumps({"top": arguments.top, "chains": chains}, indent=1) + "\n")
    dut, table = wrapper(netlist, chains, "scan_in", "scan_out")
    (out / "scan_dut.sv").write_text(dut)
    (out / "scan_chains.svh").write_text(table)
    for cell, inner in blocks.items():
        (out / f"{cell}_standin.sv").write_text(stand_in(netlist, cell, inner.values()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
