#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# CLASSES
CELL_CLASSES = [
    "logic",
    "flops",
    "clock gates",
    "tie cells",
    "clock tree",
    "port buffers",
    "design repair buffers",
    "timing repair buffers",
    "hold buffers",
]
OTHER_CLASSES = ["taps", "fill and decap", "macros", "tiles"]  # not counted as cells

# NAME PREFIXES
# Those found in the routed DEFs of both levels. Cones that timing repair
# rebuilt (remap*) are left to logic.
CLOCK_TREE = re.compile(r"^clkbuf_")
PORT_BUFFER = re.compile(r"^(input|output)\d")
DESIGN_REPAIR = re.compile(r"^(load_slew|wire|max_length)\d")
TIMING_REPAIR = re.compile(r"^rebuffer\d")
HOLD = re.compile(r"^hold\d")

# MASTERS
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")
MACRO = re.compile(r"^fake")
NETLIST_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def classify(name, master):
    name = name.lstrip("\\")
    if not STANDARD_CELL.search(master):
        return "macros" if MACRO.match(master) else "tiles"
    if TAP.match(master):
        return "taps"
    if FILL.match(master):
        return "fill and decap"
    if TIE.match(master):
        return "tie cells"
    if FLOP.match(master):
        return "flops"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if CLOCK_TREE.match(name):
        return "clock tree"
    if HOLD.match(name):
        return "hold buffers"
    if PORT_BUFFER.match(name):
        return "port buffers"
    if DESIGN_REPAIR.match(name):
        return "design repair buffers"
    if TIMING_REPAIR.match(name):
        return "timing repair buffers"
    return "logic"


def def_components(def_path):
    """Name and master of each component, streamed; the count must match the section's."""
    declared = None
    found = 0
    statement = ""
    with open(def_path) as lines:
        for line in lines:
            if declared is None:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.lstrip().startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            while ";" in statement:
                head, statement = statement.split(";", 1)
                words = head.split()
                if not words:
                    continue
                if words[0] != "-" or len(words) < 3:
                    raise ValueError(f"unreadable component '{head.strip()[:80]}'")
                found += 1
                yield words[1], words[2]
        else:
            raise ValueError(f"{def_path}: no COMPONENTS section, or no END COMPONENTS")
    if found != declared:
        raise ValueError(f"{def_path}: {found} components read, {declared} declared")


def netlist_instances(netlist_path, top):
    """Cell and name of each instance in the top module of a flat gate-level netlist."""
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    inside = False
    found = 0
    with open(netlist_path) as lines:
        for line in lines:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            if line.lstrip().startswith("endmodule"):
                break
            match = instance.match(line)
            if match and match.group(1) not in NETLIST_KEYWORDS:
                found += 1
                yield match.group(2), match.group(1)
    if not found:
        raise ValueError(f"{netlist_path}: no instances in module {top}")


def count(pairs):
    return Counter(classify(name, master) for name, master in pairs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_path", type=Path, help="routed DEF of the level")
    parser.add_argument("--netlist", type=Path, help="synthesized netlist of the level, for a column at synthesis")
    arguments = parser.parse_args()

    routed = count(def_components(arguments.def_path))
    synthesized = count(netlist_instances(arguments.netlist, arguments.level)) if arguments.netlist else None

    print(f"cell classes: {arguments.level}, {arguments.def_path}")
    header = f"  {'class':<24}{'routed':>12}"
    if synthesized is not None:
        header += f"{'synthesis':>12}{'added':>12}"
    print(header)

    def row(label, key=None, total=None):
        routed_count = total[0] if total else routed[key]
        text = f"  {label:<24}{routed_count:>12,}"
        if synthesized is not None:
            synth_count = total[1] if total else synthesized[key]
            text += f"{synth_count:>12,}{routed_count - synth_count:>+12,}"
        print(text)

    for key in CELL_CLASSES:
        row(key, key)
    cells = (sum(routed[key] for key in CELL_CLASSES),
             sum(synthesized[key] for key in CELL_CLASSES) if synthesized is not None else 0)
    row("cells", total=cells)
    for key in OTHER_CLASSES:
        row(key, key)


if __name__ == "__main__":
    try:
        main()
    except (ValueError, OSError) as error:
        sys.exit(f"cell classes: {error}")
