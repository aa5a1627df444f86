#!/usr/bin/env python3
"""Scan chains of a level's netlist, traced against the specification's 500 flops."""

import argparse
import json
import re
import sys
from collections import defaultdict

LIMIT = 500
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def fail(text):
    print(f"FAIL scan_chains: {text}")
    sys.exit(1)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """One module of a structural netlist: its ports, buses, instances and assigns."""

    def __init__(self, path, top):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
        if not start:
            fail(f"{path} has no module {top}")
        end = text.find("endmodule", start.end())
        body = text[start.end():end]
        self.path = path
        self.buses = {}
        self.ports = {}
        self.instances = []
        self.assigns = []
        for statement in body.split(";")[1:]:
            statement = " ".join(statement.split())
            if not statement:
                continue
            self.parse(statement)

    def parse(self, statement):
        declaration = re.fullmatch(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement)
        if declaration:
            kind, _, msb, lsb, names = declaration.groups()
            for name in names.split(","):
                name = clean(name)
                if msb is not None:
                    self.buses[name] = (int(msb), int(lsb))
                if kind != "wire":
                    self.ports[name] = kind
            return
        assign = re.fullmatch(rf"assign\s+({IDENTIFIER}(?:\s*\[\d+\])?)\s*=\s*(.+)", statement)
        if assign:
            self.assigns.append((self.bits(assign.group(1)), self.bits(assign.group(2))))
            return
        instance = re.fullmatch(rf"([A-Za-z_]\w*)\s+({IDENTIFIER})\s*\((.*)\)", statement)
        if instance:
            master, name, connections = instance.groups()
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                pins[pin] = self.bits(expression) if expression.strip() else []
            self.instances.append((master, clean(name), pins))
            return
        fail(f"cannot read the statement '{statement[:80]}' in {self.path}")

    def bits(self, expression):
        """Nets of an expression, most significant first."""
        expression = expression.strip()
        if expression.startswith("{"):
            parts = re.findall(rf"{IDENTIFIER}(?:\s*\[\d+(?::\d+)?\])?|\d+'[bhd][0-9a-fA-FxXzZ]+", expression[1:-1])
            return [bit for part in parts for bit in self.bits(part)]
        if re.fullmatch(r"\d+'[bhd][0-9a-fA-FxXzZ]+", expression):
            return ["<constant>"]
        match = re.fullmatch(rf"({IDENTIFIER})\s*(?:\[(\d+)(?::(\d+))?\])?", expression)
        if not match:
            fail(f"cannot read the connection '{expression}' in {self.path}")
        name, high, low = clean(match.group(1)), match.group(2), match.group(3)
        if high is not None and low is None:
            return [f"{name}[{high}]"]
        if high is None and name in self.buses:
            high, low = self.buses[name]
        if high is None:
            return [name]
        step = -1 if int(high) >= int(low) else 1
        return [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]

    def port_bits(self, name):
        if name in self.buses:
            high, low = self.buses[name]
            return [f"{name}[{bit}]" for bit in range(low, high + 1)]
        return [name] if name in self.ports else []


def pin_bits(pins, name, width):
    """Nets of a bus pin in bit order 0 up."""
    nets = pins.get(name, [])
    if len(nets) != width:
        return None
    return list(reversed(nets))


def trace(netlist, blocks):
    """Each chain from scan_in[i] to its scan_out: length in flops, inversions, and end."""
    loads = defaultdict(list)
    flops = {}
    plain = []
    for master, name, pins in netlist.instances:
        if re.match(r"DFF\w*x", master):
            plain.append(name)
        if re.match(r"SDF[HL]x\d", master):
            flops[name] = pins["QN"][0]
            loads[pins["SI"][0]].append(("flop", name, None))
        elif re.match(r"(BUF|HB|CKBUF|(CK)?INV)\w*x", master) and "Y" not in pins:
            continue
        elif re.match(r"(BUF|HB|CKBUF)\w*x", master):
            loads[pins["A"][0]].append(("wire", pins["Y"][0], 0))
        elif re.match(r"(CK)?INV\w*x", master):
            loads[pins["A"][0]].append(("wire", pins["Y"][0], 1))
        elif master in blocks:
            width, chains = blocks[master]
            inputs = pin_bits(pins, "scan_in", width)
            outputs = pin_bits(pins, "scan_out", width)
            if inputs is None or outputs is None:
                fail(f"the scan pins of {name} do not have {width} bits each")
            for index, net in enumerate(inputs):
                chain = chains[index]
                loads[net].append(("block", f"{name}/{index}", (outputs[chain["end"]], chain["length"], chain["parity"])))
    for left, right in netlist.assigns:
        for target, source in zip(left, right):
            loads[source].append(("wire", target, 0))

    outputs = {net: index for index, net in enumerate(netlist.port_bits("scan_out"))}
    chains = []
    used = set()
    for index, start in enumerate(netlist.port_bits("scan_in")):
        net, length, parity, path = start, 0, 0, []
        while True:
            # next scan element behind this net, through buffers, inverters and assigns
            found = []
            pending = [(net, 0)]
            seen = set()
            while pending:
                current, inversion = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in outputs and current != start:
                    found.append(("end", current, inversion))
                for kind, target, extra in loads.get(current, []):
                    if kind == "wire":
                        pending.append((target, inversion ^ extra))
                    else:
                        found.append((kind, target, inversion if kind == "flop" else (inversion, extra)))
            if len(found) != 1:
                where = f"after {path[-1]}" if path else f"at scan_in[{index}]"
                if not found:
                    fail(f"chain {index} ends nowhere {where}")
                fail(f"chain {index} forks {where} into {', '.join(target for _, target, _ in found[:4])}")
            kind, target, extra = found[0]
            if kind == "end":
                parity ^= extra
                chains.append({"start": index, "end": outputs[target], "length": length, "parity": parity})
                break
            if target in used:
                fail(f"chain {index} runs into {target} a second time")
            used.add(target)
            path.append(target)
            if kind == "flop":
                parity ^= extra ^ 1
                length += 1
                net = flops[target]
            else:
                inversion, (net, block_length, block_parity) = extra
                parity ^= inversion ^ block_parity
                length += block_length
    loose = sorted(set(flops) - used)
    return chains, len(flops), loose, plain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="MASTER=CHAINS.json of a hardened block")
    parser.add_argument("--out", required=True, help="chains as JSON")
    parser.add_argument("--bench", help="folder for the shift bench's chain table and design instance")
    arguments = parser.parse_args()

    blocks = {}
    for entry in arguments.block:
        master, path = entry.split("=", 1)
        try:
            data = json.load(open(path))
        except (OSError, ValueError) as error:
            fail(f"cannot read the chains of {master} from {path}: {error}")
        blocks[master] = (len(data["chains"]), {chain["start"]: chain for chain in data["chains"]})

    netlist = Netlist(arguments.netlist, arguments.top)
    if not netlist.port_bits("scan_in"):
        fail(f"{arguments.top} has no scan_in port")
    chains, flop_count, loose, plain = trace(netlist, blocks)
    spares = [name for name in plain if name.lstrip("\\").startswith("spare_")]
    unscanned = sorted(set(plain) - set(spares))
    own = sum(chain["length"] for chain in chains)
    json.dump({"top": arguments.top, "netlist": arguments.netlist, "flops": flop_count, "chains": chains},
              open(arguments.out, "w"), indent=1)

    if arguments.bench:
        write_bench(arguments.bench, netlist, arguments.top, chains)

    longest = max(chains, key=lambda chain: chain["length"])
    shortest = min(chains, key=lambda chain: chain["length"])
    crossed = [chain for chain in chains if chain["start"] != chain["end"]]
    problems = []
    if longest["length"] > LIMIT:
        problems.append(f"chain {longest['start']} holds {longest['length']} flops")
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, such as {loose[0]}")
    if crossed:
        problems.append(f"chain {crossed[0]['start']} ends at scan_out[{crossed[0]['end']}]")
    if unscanned:
        problems.append(f"{len(unscanned)} flops without scan, such as {unscanned[0]}")
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict} scan_chains {arguments.top}: {len(chains)} chains, longest {longest['length']} flops "
          f"(chain {longest['start']}), shortest {shortest['length']}, {own} flops on chains, "
          f"{flop_count} of them in this netlist (limit {LIMIT} a chain), {len(spares)} spare flops left out"
          f"{': ' + '; '.join(problems) if problems else ''}")
    return 0 if verdict == "PASS" else 1


def write_bench(folder, netlist, top, chains):
    """The chain table and the design instance, with every other input held at 0."""
    ordered = sorted(chains, key=lambda chain: chain["start"])
    lengths = ", ".join(str(chain["length"]) for chain in ordered)
    parities = ", ".join(str(chain["parity"]) for chain in ordered)
    table = [f"localparam int CHAINS = {len(chains)};",
             f"localparam int LENGTH [CHAINS] = '{{{lengths}}};",
             f"localparam bit INVERTS [CHAINS] = '{{{parities}}};"]
    open(f"{folder}/scan_chains.svh", "w").write("\n".join(table) + "\n")
    connections = []
    for name, kind in netlist.ports.items():
        if name in ("clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif kind == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    instance = [f"{top} dut (", ",\n".join(connections), ");"]
    open(f"{folder}/scan_dut.svh", "w").write("\n".join(instance) + "\n")


if __name__ == "__main__":
    sys.exit(main())
