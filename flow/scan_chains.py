#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[.(){},]")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*$", re.S)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
SCAN_PORTS = ("core_clk", "cfg_clk", "scan_en", "test_mode", "scan_in", "scan_out")
ACTIVE_LOW = ("core_rst_n", "cfg_rst_n")


def bare(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}                  # name -> (direction, msb, lsb)
        self.instances = []              # (master, name, {pin: [nets, msb first]})

    def bits(self, port):
        direction, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


def connections(body):
    pins = {}
    tokens = [bare(token) if token.startswith("\\") else token for token in TOKEN.findall(body)]
    position = 0
    while position < len(tokens):
        if tokens[position] != ".":
            raise ValueError(f"unexpected '{tokens[position]}' in a connection list")
        pin = tokens[position + 1]
        if tokens[position + 2] != "(":
            raise ValueError(f"pin {pin} without '('")
        position += 3
        nets = []
        depth = 1
        while depth:
            token = tokens[position]
            position += 1
            if token in "({":
                depth += token == "("
            elif token in ")}":
                depth -= token == ")"
            elif token != ",":
                nets.append(token)
        pins[pin] = nets
        if position < len(tokens) and tokens[position] == ",":
            position += 1
    return pins


def read_netlist(path, modules):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module"):
            name = statement.split()[1].split("(")[0]
            module = modules[name] = Module(name)
            continue
        if module is None:
            raise ValueError(f"{path}: statement outside a module: {statement[:60]}")
        match = DECLARATION.match(statement)
        if match:
            direction, msb, lsb, name = match.groups()
            if direction != "wire":
                module.ports[bare(name)] = (direction, None if msb is None else int(msb),
                                            None if lsb is None else int(lsb))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"{path}: cannot read '{statement[:80]}'")
        master, name, body = match.groups()
        module.instances.append((bare(master), bare(name), connections(body)))
    if module is not None:
        raise ValueError(f"{path}: module {module.name} has no endmodule")


def kind(master, modules):
    if master in modules:
        return "block"
    cell = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)
    if cell.startswith("SDF"):
        return "scan_flop"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith(("INV", "CKINV")):
        return "inverter"
    return "logic"


def trace(top, modules, block_chains):
    """Return {chain: (length, inversion)} and the scan flops found on no chain."""
    sinks = defaultdict(list)
    flops = {}
    for master, name, pins in top.instances:
        role = kind(master, modules)
        if role == "block":
            for port, nets in pins.items():
                if modules[master].ports[port][0] == "input":
                    for bit, net in zip(modules[master].bits(port), nets):
                        sinks[net].append((role, name, bit, pins, master))
            continue
        if role == "scan_flop":
            flops[name] = pins
        for pin, nets in pins.items():
            if pin in ("A", "SI") and nets:
                sinks[nets[0]].append((role, name, pin, pins, master))

    outputs = set(top.bits("scan_out"))
    chains = {}
    visited = set()
    for index in range(len(top.bits("scan_in"))):
        net = f"scan_in[{index}]"
        length = 0
        inversion = 0
        steps = 0
        while True:
            found = []
            queue = [(net, 0)]
            while queue:
                current, parity = queue.pop()
                if current in outputs:
                    found.append(("port", current, parity))
                for role, name, pin, pins, master in sinks.get(current, []):
                    if role == "scan_flop" and pin == "SI":
                        found.append(("flop", name, parity))
                    elif role == "block" and pin.startswith("scan_in["):
                        found.append(("block", (name, pin, pins, master), parity))
                    elif role in ("buffer", "inverter") and pin == "A":
                        queue.append((pins["Y"][0], parity ^ (role == "inverter")))
            if len(found) != 1:
                where = "scan_in" if not length else f"after {length} flops"
                raise ValueError(f"chain {index}: {len(found)} scan loads {where} on net {net}: {found[:4]}")
            role, target, parity = found[0]
            inversion ^= parity
            if role == "port":
                if target != f"scan_out[{index}]":
                    raise ValueError(f"chain {index} ends at {target}")
                break
            if role == "flop":
                if target in visited:
                    raise ValueError(f"chain {index}: flop {target} is on two chains or a loop")
                visited.add(target)
                length += 1
                inversion ^= 1
                net = flops[target]["QN"][0]
            else:
                name, pin, pins, master = target
                chain = int(pin[len("scan_in["):-1])
                block_length, block_inversion = block_chains[master][chain]
                length += block_length
                inversion ^= block_inversion
                out_bits = modules[master].bits("scan_out")
                net = pins["scan_out"][out_bits.index(f"scan_out[{chain}]")]
            steps += 1
            if steps > 10_000_000:
                raise ValueError(f"chain {index} does not end")
        chains[index] = (length, inversion)
    return chains, sorted(set(flops) - visited)


def wrapper(top):
    lines = ["module scan_dut (", "    input wire core_clk,", "    input wire cfg_clk,",
             "    input wire scan_en,", "    input wire test_mode,",
             f"    input wire [{len(top.bits('scan_in')) - 1}:0] scan_in,",
             f"    output wire [{len(top.bits('scan_out')) - 1}:0] scan_out", ");", ""]
    connects = []
    for port, (direction, msb, lsb) in top.ports.items():
        if port in SCAN_PORTS:
            connects.append(f".{port}({port})")
        elif direction == "input":
            width = 1 if msb is None else abs(msb - lsb) + 1
            connects.append(f".{port}({width}'b{int(port in ACTIVE_LOW)})")
        else:
            connects.append(f".{port}()")
    lines.append(f"    {top.name} dut (")
    lines.append(",\n".join(f"        {connect}" for connect in connects))
    lines += ["    );", "", "endmodule", ""]
    return "\n".join(lines)


def cell_shims(modules, model_dir):
    """Map every LVT and SLVT master of the netlists onto the kit's RVT model."""
    declarations = {}
    for path in sorted(Path(model_dir).glob("asap7sc7p5t_*.v")):
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", path.read_text(), re.S | re.M):
            name, ports, body = match.groups()
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            declarations[name] = ([port.strip() for port in ports.split(",")], directions)
    if not declarations:
        raise ValueError(f"no cell models in {model_dir}")
    masters = sorted({master for module in modules.values() for master, _, _ in module.instances
                      if re.search(r"_ASAP7_75t_(L|SL)$", master)})
    lines = []
    for master in masters:
        model = re.sub(r"_(L|SL)$", "_R", master)
        if model not in declarations:
            raise ValueError(f"no model {model} for {master}")
        ports, directions = declarations[model]
        lines.append(f"module {master} ({', '.join(ports)});")
        lines += [f"    {directions[port]} {port};" for port in ports]
        lines.append(f"    {model} rvt ({', '.join(f'.{port}({port})' for port in ports)});")
        lines += ["endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--models", required=True, help="the kit's cell models")
    parser.add_argument("netlists", nargs="+", help="the top's netlist first, then its blocks'")
    arguments = parser.parse_args()
    top_name, out_dir, paths = arguments.top, arguments.out, arguments.netlists
    modules = {}
    for path in paths:
        read_netlist(path, modules)
    if top_name not in modules:
        sys.exit(f"scan chains: FAIL, no module {top_name} in {' '.join(paths)}")

    # BLOCKS FIRST
    block_chains = {}
    for name, module in modules.items():
        if name != top_name:
            block_chains[name], unchained = trace(module, modules, block_chains)
            if unchained:
                sys.exit(f"scan chains: FAIL, {len(unchained)} scan flops of {name} on no chain, e.g. {unchained[0]}")
            for chain, (length, inversion) in block_chains[name].items():
                print(f"{name} chain {chain}: {length} flops, {'inverting' if inversion else 'not inverting'}")

    chains, unchained = trace(modules[top_name], modules, block_chains)
    if unchained:
        sys.exit(f"scan chains: FAIL, {len(unchained)} scan flops of {top_name} on no chain, e.g. {unchained[0]}")
    out_dir.mkdir(parents=True, exist_ok=True)
    with open(out_dir / "chains.txt", "w") as table:
        for chain, (length, inversion) in chains.items():
            table.write(f"{chain} {length} {inversion}\n")
            print(f"{top_name} chain {chain}: {length} flops, {'inverting' if inversion else 'not inverting'}")
    (out_dir / "dut.v").write_text(wrapper(modules[top_name]))
    (out_dir / "cells.v").write_text(cell_shims(modules, arguments.models))


if __name__ == "__main__":
    try:
        main()
    except (ValueError, KeyError, IndexError, OSError) as error:
        sys.exit(f"scan chains: FAIL, {error}")
