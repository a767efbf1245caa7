#!/usr/bin/env python3
import re
import sys

CHAINS = 16
OUTPUTS = {"QN", "Y", "GCLK", "H", "L", "CON", "SN", "rd_out"}
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s{},]+(?:\[\d+\])?)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


def net_name(token):
    return token.strip()


def read_netlist(path):
    cells = {}
    driver = {}
    alias = {}
    with open(path) as netlist:
        text = netlist.read()
    for statement in text.split(";"):
        match = ASSIGN.match(statement)
        if match:
            alias[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire"):
            continue
        cell, inst, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net:
                pins[pin] = net_name(net)
        cells[inst] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = inst
    return cells, driver, alias


def main():
    netlist, header = sys.argv[1:3]
    cells, driver, alias = read_netlist(netlist)
    flops = {inst for inst, (cell, _) in cells.items() if cell.startswith("SDFH")}
    problems = []

    # chains traced back from scan_out, so that functional fanout does not matter
    lengths, inverts, member = [], [], {}
    for chain in range(CHAINS):
        net = alias.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
        head = f"scan_in[{chain}]"
        length = inversions = 0
        seen = set()
        while net != head:
            inst = driver.get(net)
            if inst is None or inst in seen:
                problems.append(f"chain {chain} broken at net {net} (no driver)" if inst is None
                                else f"chain {chain} loops through {inst}")
                break
            seen.add(inst)
            cell, pins = cells[inst]
            if cell.startswith("SDFH"):
                length += 1
                inversions += 1
                member[inst] = chain
                net = pins.get("SI", "")
            elif re.match(r"(BUF|HB)", cell):
                net = pins.get("A", "")
            elif re.match(r"(INV|CKINV)", cell):
                inversions += 1
                net = pins.get("A", "")
            else:
                problems.append(f"chain {chain} broken at {inst} ({cell})")
                break
        lengths.append(length)
        inverts.append(inversions % 2)
    left = len(flops) - len(member)
    if left:
        problems.append(f"{left} of {len(flops)} scan flops are on no chain")

    # nearest clock gate of every flop, through the clock buffers
    gate_of_net = {}

    def nearest_gate(net):
        path = []
        while net not in gate_of_net:
            path.append(net)
            inst = driver.get(net)
            if inst is None:
                gate = None
                break
            cell, pins = cells[inst]
            if cell.startswith("ICG"):
                gate = inst
                break
            if not re.match(r"(BUF|HB|INV|CKINV)", cell):
                gate = None
                break
            net = pins.get("A", "")
        else:
            gate = gate_of_net[net]
        for item in path:
            gate_of_net[item] = gate
        return gate

    gates = {}
    for inst in sorted(flops):
        gate = nearest_gate(cells[inst][1].get("CLK", ""))
        # unit gates (imd_clock_gate) follow the engine's enables, not a register's
        if gate is None or gate.endswith(".u_icg"):
            continue
        entry = gates.setdefault(gate, {"mask": 0, "flop": {}})
        if inst in member:
            entry["mask"] |= 1 << member[inst]
            entry["flop"].setdefault(member[inst], inst)

    def escaped(name):
        return f"{name} " if name.startswith("\\") else name

    def plain(name):
        return name.lstrip("\\").replace('"', "'")

    with open(header, "w") as out:
        # functions, not array parameters, which Icarus cannot take
        for function, values in (("chain_len", lengths), ("chain_inv", inverts)):
            out.write(f"function automatic int {function}(int chain);\n  case (chain)\n")
            for chain, value in enumerate(values):
                out.write(f"    {chain}: return {value};\n")
            out.write("    default: return 0;\n  endcase\nendfunction\n")
        out.write(f"localparam int CHAIN_FLOPS = {len(flops)};\n")
        out.write(f"localparam int GATES = {max(len(gates), 1)};\n")
        out.write(f"logic [GATES-1:0] gate_ena;\n")
        out.write(f"logic [{CHAINS - 1}:0] gate_chains [GATES];\n")
        out.write(f"string gate_name [GATES];\n")
        out.write(f"string gate_flop [GATES][{CHAINS}];\n")
        if not gates:
            out.write("assign gate_ena = '1;\ninitial gate_chains[0] = '0;\n")
        out.write("initial begin\n")
        for index, (gate, entry) in enumerate(sorted(gates.items())):
            out.write(f"  gate_chains[{index}] = {CHAINS}'h{entry['mask']:x};\n")
            out.write(f"  gate_name[{index}] = \"{plain(gate)}\";\n")
            for chain, flop in sorted(entry["flop"].items()):
                out.write(f"  gate_flop[{index}][{chain}] = \"{plain(flop)}\";\n")
        out.write("end\n")
        for index, gate in enumerate(sorted(gates)):
            enable = cells[gate][1].get("ENA")
            if enable is None:
                problems.append(f"clock gate {gate} has no enable")
                continue
            out.write(f"assign gate_ena[{index}] = dut.{escaped(enable)};\n")

    print(f"chains: lengths {' '.join(map(str, lengths))}, {len(member)} of {len(flops)} scan flops, "
          f"{len(gates)} leaf gates")
    for problem in problems:
        print(f"SCAN FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
