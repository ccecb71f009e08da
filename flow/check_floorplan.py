#!/usr/bin/env python3
import re
import sys
from pathlib import Path

PLATFORM = Path("/opt/orfs/flow/platforms/asap7/lef")
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef",
        "fakeram7_256x32.lef", "fakeregfile_128x64.lef"]
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# TARGETS
TARGETS = {
    "tdu_tile": {
        "utilization": (0.54, 0.01),
        "orientations": {"R0", "MY"},
        "max_layer": "M6",
        "chains": {"0": "core_clk", "1": "core_clk"},
        "sides": [("*", "north")],
    },
    "tdu": {
        "orientations": {"R0", "MX"},
        "max_layer": "M7",
        "chains": {"16": "core_clk", "17": "core_clk", "18": "cfg_clk"},
        "tile_chains": 16,
        "keep_out": 50.0,
        "sides": [("trc_", "west"), ("core_clk", "west"), ("core_rst_n", "west"), ("fill_", "north"),
                  ("res_", "east"), ("cfg_", "south"), ("scan_", "south"), ("test_", "south")],
        "over": [("fill_", "u_tile5"), ("cfg_", "u_tile1"), ("scan_", "u_tile1"), ("test_", "u_tile1")],
    },
}


def settings(path):
    found = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            found[match.group(1)] = match.group(2).strip()
    return found


def masters(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                sizes[name] = {"size": (0.0, 0.0), "class": ""}
            elif name and words[:1] == ["SIZE"]:
                sizes[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["CLASS"] and not sizes[name]["class"]:
                sizes[name]["class"] = " ".join(words[1:]).rstrip(" ;")
    return sizes


def sections(path):
    text = Path(path).read_text().replace("\\", "")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    parts = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        body = match.group(1) if match else ""
        parts[name] = [statement.split() for statement in body.split(";") if statement.strip().startswith("-")]
    return units, die, parts


def components(parts, units):
    found = {}
    for words in parts["COMPONENTS"]:
        entry = {"master": words[2], "place": None, "orient": None}
        for tag in ("PLACED", "FIXED", "FIRM", "COVER"):
            if tag in words:
                at = words.index(tag)
                entry["place"] = (float(words[at + 2]) / units, float(words[at + 3]) / units)
                entry["orient"] = ORIENT[words[at + 5]]
        found[words[1]] = entry
    return found


def pins(parts, units):
    found = {}
    for words in parts["PINS"]:
        if "SPECIAL" in words or "POWER" in words or "GROUND" in words:
            continue
        entry = {"layer": None, "place": None}
        if "LAYER" in words:
            entry["layer"] = words[words.index("LAYER") + 1]
        for tag in ("PLACED", "FIXED"):
            if tag in words:
                at = words.index(tag)
                entry["place"] = (float(words[at + 2]) / units, float(words[at + 3]) / units)
        found[words[1]] = entry
    return found


def nets(parts):
    found = {}
    for words in parts["NETS"]:
        found[words[1]] = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
    return found


def box(entry, sizes):
    width, height = sizes[entry["master"]]["size"]
    if entry["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    x, y = entry["place"]
    return (x, y, x + width, y + height)


def side(point, die):
    x, y = point
    gaps = {"west": abs(x - die[0]), "south": abs(y - die[1]), "east": abs(x - die[2]), "north": abs(y - die[3])}
    return min(gaps, key=gaps.get)


def main():
    level, floorplan_def, placed_def = sys.argv[1], sys.argv[2], sys.argv[3]
    extra_lefs = sys.argv[4:]
    target = TARGETS[level]
    config = settings(Path("flow") / level / "config.mk")
    sizes = masters([PLATFORM / name for name in LEFS] + extra_lefs)
    faults = []
    notes = []

    def check(ok, text):
        (notes if ok else faults).append(text)

    # FLOW SETTINGS
    check(config.get("MAX_ROUTING_LAYER") == target["max_layer"],
          f"routing layers up to {config.get('MAX_ROUTING_LAYER')} (target {target['max_layer']})")
    configured = dict(entry.split(":")[::-1] for entry in config.get("SCAN_CHAINS", "").split())
    check(configured == target["chains"], f"scan chains set as {config.get('SCAN_CHAINS')}")
    check(set(config.get("MACRO_ORIENTATIONS", "").split()) == target["orientations"],
          f"macro orientations set as {config.get('MACRO_ORIENTATIONS')}")

    # STARTING UTILIZATION
    # The core is the box that the rows span; macros, cells and taps count.
    units, die, parts = sections(floorplan_def)
    rows = [(float(x) / units, float(y) / units, int(count) * float(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", Path(floorplan_def).read_text(), re.M)]
    row_height = 0.27
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    start = components(parts, units)
    used = sum(sizes[entry["master"]]["size"][0] * sizes[entry["master"]]["size"][1] for entry in start.values()
               if not sizes[entry["master"]]["class"].startswith("CORE SPACER"))
    utilization = used / core_area
    notes.append(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    if "utilization" in target:
        goal, band = target["utilization"]
        check(abs(utilization - goal) <= band, f"starting utilization {utilization:.1%} (target {goal:.0%})")

    # PLACED DESIGN
    units, die, parts = sections(placed_def)
    placed = components(parts, units)
    ports = pins(parts, units)
    connections = nets(parts)
    unplaced = [name for name, entry in placed.items() if entry["place"] is None]
    check(not unplaced, f"{len(unplaced)} instances unplaced")

    macros = {name: entry for name, entry in placed.items() if sizes[entry["master"]]["class"].startswith("BLOCK")}
    wrong = [f"{name} {entry['orient']}" for name, entry in macros.items() if entry["orient"] not in target["orientations"]]
    check(not wrong, f"{len(macros)} macros, orientations outside {sorted(target['orientations'])}: {wrong}")

    top = LAYERS.index(target["max_layer"])
    high = [name for name, entry in ports.items() if entry["layer"] not in LAYERS[:top + 1]]
    check(not high, f"{len(ports)} signal pins, above {target['max_layer']}: {high[:5]}")

    # PIN SIDES
    misplaced = []
    for name, entry in ports.items():
        if entry["place"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        for prefix, wanted in target["sides"]:
            if prefix == "*" or name.startswith(prefix):
                if side(entry["place"], die) != wanted:
                    misplaced.append(f"{name} on the {side(entry['place'], die)} edge")
                break
        for prefix, tile in target.get("over", []):
            if name.startswith(prefix) and tile in placed:
                x0, y0, x1, y1 = box(placed[tile], sizes)
                if not x0 <= entry["place"][0] <= x1:
                    misplaced.append(f"{name} not over {tile}")
    check(not misplaced, f"pin sides: {len(misplaced)} misplaced {misplaced[:5]}")

    # KEEP-OUT
    if "keep_out" in target:
        size = target["keep_out"]
        zone = (die[2] - size, die[1], die[2], die[1] + size)

        def covers(rect):
            return rect[0] <= zone[0] and rect[1] <= zone[1] and rect[2] >= zone[2] and rect[3] >= zone[3]

        placement, routing = [], {}
        for words in parts["BLOCKAGES"]:
            rect = [float(value) / units for value in re.findall(r"-?\d+", " ".join(words[words.index("RECT"):]))[:4]]
            if words[1] == "PLACEMENT":
                placement.append(rect)
            elif words[1] == "LAYER":
                routing.setdefault(words[2], []).append(rect)
        check(any(covers(rect) for rect in placement), "placement blockage over the keep-out")
        missing = [layer for layer in LAYERS[:7] if not any(covers(rect) for rect in routing.get(layer, []))]
        check(not missing, f"routing blockages over the keep-out, missing on {missing}")
        inside = [name for name, entry in placed.items() if entry["place"]
                  and (lambda b: b[0] < zone[2] and b[2] > zone[0] and b[1] < zone[3] and b[3] > zone[1])(box(entry, sizes))]
        check(not inside, f"cells in the keep-out: {inside[:5]}")
        low = set()
        for words in parts["SPECIALNETS"]:
            text = " ".join(words)
            for layer, x1, y1, x2, y2 in re.findall(r"(M\d) \d+ \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", text):
                x1, y1 = int(x1) / units, int(y1) / units
                x2 = x1 if x2 == "*" else int(x2) / units
                y2 = y1 if y2 == "*" else int(y2) / units
                if layer in LAYERS[:7] and min(x1, x2) < zone[2] and max(x1, x2) > zone[0] and min(y1, y2) < zone[3] and max(y1, y2) > zone[1]:
                    low.add(layer)
        check(not low, f"supply wires below M8 in the keep-out: {sorted(low)}")

    # SCAN CHAINS
    pin_net = {}
    by_pin = {}
    for net, ends in connections.items():
        for owner, pin in ends:
            pin_net[(owner, pin)] = net
            by_pin.setdefault(net, []).append((owner, pin))
    scan_flops = {name for name, entry in placed.items() if entry["master"].startswith("SDFH")}
    chained = set()

    # What a net reaches through buffers and inverters: scan inputs, ports and
    # the scan inputs of tiles.
    def reach(net):
        flops, ports_reached, seen, todo = set(), set(), set(), [net]
        tiles = set()
        while todo:
            current = todo.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for owner, pin in by_pin.get(current, []):
                if owner == "PIN":
                    ports_reached.add(pin)
                elif pin == "SI" and owner in scan_flops:
                    flops.add(owner)
                elif pin.startswith("scan_in") and owner in macros:
                    tiles.add(owner)
                elif pin == "A" and re.match(r"(CK)?(BUF|INV|HB)", placed.get(owner, {}).get("master", "")):
                    todo.append(pin_net.get((owner, "Y")))
        return flops, ports_reached, tiles

    for index in target["chains"]:
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        count, last, ended = 0, None, False
        while net:
            flops, reached, tiles = reach(net)
            if f"scan_out[{index}]" in reached:
                ended = True
                break
            if len(flops) != 1 or flops & chained:
                break
            last = flops.pop()
            chained.add(last)
            count += 1
            net = pin_net.get((last, "QN"))
        check(ended and count > 0, f"chain {index}: {count} flops from scan_in[{index}] to scan_out[{index}]")
        check(last is None or "stage1" not in last, f"chain {index} ends on {last}")
    check(chained == scan_flops, f"{len(scan_flops)} scan flops, {len(scan_flops - chained)} outside the chains")
    for index in range(target.get("tile_chains", 0)):
        reaches = sorted(reach(pin_net.get(("PIN", f"scan_in[{index}]")))[2])
        check(len(reaches) == 1, f"chain {index} enters tile {reaches}")

    for text in notes:
        print(f"PASS {text}")
    for text in faults:
        print(f"FAIL {text}")
    print(f"{level}: {'FAIL' if faults else 'PASS'}, {len(notes)} passed, {len(faults)} failed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
