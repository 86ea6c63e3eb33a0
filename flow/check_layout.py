#!/usr/bin/env python3
# ============================================================================
# check_layout.py   Placed layout held to the floorplan and scan targets
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

SIGNAL_LAYERS = "Metal1-TopMetal1"
GRID_LAYERS = ["TopMetal1", "TopMetal2"]
TARGET_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 5.0
CHANNEL = (80.0, 150.0)
PIN_CLEARANCE = 50.0
ROW_HEIGHT = 3.78
MAX_FANOUT = 8

# Pin sides of the signal pads by port name
PAD_SIDES = [
    (r"fe_clk|fe_lpp|fe_wob_\d+", "W"),
    (r"fe_bits_\d+|hc_\w+|clk|rst_n|test_mode|scan_en", "S"),
    (r"ho_\w+", "E"),
]

# Turn of a direction vector by each DEF orientation
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

failures = []


def check(condition, text):
    print(("ok    " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    lines = open(path).read().splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"set\s+(\w+)\s+(.*)$", lines[index])
        index += 1
        if not match:
            continue
        value = match.group(2).strip()
        while value.count("{") > value.count("}") and index < len(lines):
            value += " " + lines[index].strip()
            index += 1
        settings[match.group(1)] = value.strip("{} ").split() if value.startswith("{") else value
    return settings


def read_lef(paths):
    layers = {}
    macros = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            kind = re.search(r"TYPE\s+(\w+)", body)
            layers[name] = kind.group(1) if kind else ""
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
            pins = {}
            for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                rects = [tuple(map(float, rect.split()))
                         for rect in re.findall(r"RECT\s+([-\d. ]+?)\s*;", pin_body)]
                pins[pin] = (direction.group(1) if direction else "INPUT", rects)
            macros[name] = {"size": tuple(map(float, size.groups())) if size else (0.0, 0.0),
                            "class": kind.group(1) if kind else "", "pins": pins}
    return layers, macros


def statements(text, section):
    match = re.search(rf"^{section}\b.*?;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        raise SystemExit(f"check_layout: the DEF has no {section} section")
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def wires(body):
    tokens = body.replace("(", " ( ").replace(")", " ) ").split()
    shapes = []
    index = 0
    while index < len(tokens):
        if tokens[index] not in ("ROUTED", "NEW", "FIXED", "COVER"):
            index += 1
            continue
        layer = tokens[index + 1]
        index += 2
        width = float(tokens[index]) if re.match(r"^[\d.]+$", tokens[index]) else 0.0
        shape = ""
        points = []
        while index < len(tokens) and tokens[index] not in ("NEW", ";", "ROUTED", "FIXED", "COVER"):
            if tokens[index] == "SHAPE":
                shape = tokens[index + 1]
            if tokens[index] == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
                index += 3
            elif points and re.match(r"^[A-Za-z]", tokens[index]) and tokens[index] not in ("SHAPE", "MASK"):
                if tokens[index - 1] != "SHAPE":
                    shapes.append((layer, shape, True, (points[-1][0], points[-1][1], points[-1][0], points[-1][1])))
            index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            half = width / 2
            across_x = half if x1 == x2 else 0.0
            across_y = half if y1 == y2 else 0.0
            shapes.append((layer, shape, False, (min(x1, x2) - across_x, min(y1, y2) - across_y,
                                                 max(x1, x2) + across_x, max(y1, y2) + across_y)))
    return shapes


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(float(v) / scale for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)", text).groups())
    rows = []
    for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        rows.append((float(x) / scale, float(y) / scale, (float(x) + int(count) * float(step)) / scale))
    components = {}
    for item in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", item, re.S)
        unplaced = re.match(r"-\s+(\S+)\s+(\S+)", item)
        if match:
            components[match.group(1)] = (match.group(2), match.group(3), float(match.group(4)) / scale,
                                          float(match.group(5)) / scale, match.group(6))
        else:
            components[unplaced.group(1)] = (unplaced.group(2), "UNPLACED", 0.0, 0.0, "N")
    blockages = []
    for item in statements(text, "BLOCKAGES"):
        kind = re.match(r"-\s+(LAYER\s+(\S+)|PLACEMENT)", item)
        for rect in re.findall(r"RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", item):
            blockages.append((kind.group(2) or "PLACEMENT", tuple(float(v) / scale for v in rect)))
    nets = {}
    net_shapes = []
    for item in statements(text, "NETS"):
        name = item.split()[1]
        head = item.split("+ ROUTED")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if "ROUTED" in item:
            for layer, shape, is_via, rect in wires(item[item.index("+ ROUTED") + 2:]):
                net_shapes.append((name, layer, shape, is_via, tuple(v / scale for v in rect)))
    special = []
    for item in statements(text, "SPECIALNETS"):
        name = item.split()[1]
        for layer, shape, is_via, rect in wires(item):
            special.append((name, layer, shape, is_via, tuple(v / scale for v in rect)))
    return die, rows, components, blockages, nets, net_shapes, special


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def box_of(component, macros):
    master, status, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def facing(component, macros):
    master = macros[component[0]]
    width, height = master["size"]
    points = [((r[0] + r[2]) / 2 - width / 2, (r[1] + r[3]) / 2 - height / 2)
              for direction, rects in master["pins"].values() if direction != "INOUT" for r in rects]
    mean_x = sum(p[0] for p in points) / len(points) / width
    mean_y = sum(p[1] for p in points) / len(points) / height
    vector = (0, -1 if mean_y < 0 else 1) if abs(mean_y) > abs(mean_x) else (-1 if mean_x < 0 else 1, 0)
    return TURNS[component[4]](*vector)


def clearance(box, direction, obstacles):
    free = float("inf")
    for other in obstacles:
        if direction[0]:
            if other[1] < box[3] and box[1] < other[3]:
                gap = other[0] - box[2] if direction[0] > 0 else box[0] - other[2]
                if gap >= 0:
                    free = min(free, gap)
        elif other[0] < box[2] and box[0] < other[2]:
            gap = other[1] - box[3] if direction[1] > 0 else box[1] - other[3]
            if gap >= 0:
                free = min(free, gap)
    return free


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, nets, components, macros):
        self.components = components
        self.macros = macros
        self.net_of = {}
        self.pins_of = nets
        for net, pins in nets.items():
            for pin in pins:
                self.net_of[pin] = net

    def direction(self, component, pin):
        if component == "PIN":
            return "PORT"
        return self.macros[self.components[component][0]]["pins"].get(pin, ("INPUT", []))[0]

    def driver(self, net):
        for component, pin in self.pins_of.get(net, []):
            if self.direction(component, pin) == "OUTPUT":
                return component
        return None

    def master(self, component):
        return self.components[component][0]

    def through(self, net, stop):
        # Walks back through buffers and inverters to the first other driver
        driver = self.driver(net)
        while driver and not stop(driver) and re.match(r"sg13g2_(buf|inv)_", self.master(driver)):
            driver = self.driver(self.net_of.get((driver, "A")))
        return driver

    def loads(self, net):
        # Loads of a net, seen through the buffers that repair put on it
        found = []
        for component, pin in self.pins_of.get(net, []):
            if component != "PIN" and self.direction(component, pin) == "INPUT":
                if re.match(r"sg13g2_buf_", self.master(component)) and (component, "X") in self.net_of:
                    found += self.loads(self.net_of[(component, "X")])
                else:
                    found.append((component, pin))
        return found


def clock_pad(netlist, net, seen=None):
    driver = netlist.driver(net)
    if driver is None:
        return None
    if netlist.master(driver).startswith("sg13g2_IOPad"):
        return driver
    for pin in ("CLK", "A1", "A"):
        if (driver, pin) in netlist.net_of:
            return clock_pad(netlist, netlist.net_of[(driver, pin)])
    return None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check a placed layout against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", action="append", required=True, help="settings, then overrides of a variant")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--placed", action="store_true", help="placement is done, so the chains must be stitched")
    args = parser.parse_args()

    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    layers, macros = read_lef(args.lef)
    die, rows, components, blockages, nets, net_shapes, special = read_def(args.def_file)
    missing = {c[0] for c in components.values()} - set(macros)
    if missing:
        raise SystemExit(f"check_layout: no LEF for {sorted(missing)[:5]}")
    if not [l for l, t in layers.items() if t == "ROUTING"]:
        raise SystemExit("check_layout: no technology LEF among the --lef files")

    # Flow settings
    check(settings.get("signal_layers") == SIGNAL_LAYERS, f"signal layers {settings.get('signal_layers')} are {SIGNAL_LAYERS}")
    check(settings.get("grid_layers") == GRID_LAYERS, f"grid layers {settings.get('grid_layers')} are {' '.join(GRID_LAYERS)}")

    # L and reserved corner
    reserved_x, reserved_y = die[2] / 2, die[3] / 2
    inner_x = reserved_x + float(settings["l_gap"])
    inner_y = reserved_y - float(settings["l_gap"])
    ring_inner = float(settings["io_offset"]) + float(settings["io_length"])
    reserved = (ring_inner, reserved_y, reserved_x, die[3] - ring_inner)
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + ROW_HEIGHT)
    cut = (core[0], inner_y, inner_x, core[3])
    l_area = (core[2] - core[0]) * (core[3] - core[1]) - (cut[2] - cut[0]) * (cut[3] - cut[1])

    check(not [r for r in rows if overlaps((r[0], r[1], r[2], r[1] + ROW_HEIGHT), cut)], "no row in the reserved corner or its ring band")
    cells_in = [n for n, c in components.items() if c[1] != "UNPLACED" and overlaps(box_of(c, macros), reserved)]
    check(not cells_in, f"no cell in the reserved corner ({len(cells_in)} found{': ' + cells_in[0] if cells_in else ''})")
    wires_in = [s for s in special + net_shapes if overlaps(s[4], reserved) or (s[3] and covers(reserved, s[4]))]
    check(not wires_in, f"no wire or via in the reserved corner ({len(wires_in)} found"
          + (f": {wires_in[0][0]} on {wires_in[0][1]} at {wires_in[0][4][:2]})" if wires_in else ")"))
    blocked = {b[0] for b in blockages if covers(b[1], reserved)}
    needed = {l for l, t in layers.items() if t in ("ROUTING", "CUT")} | {"PLACEMENT"}
    check(needed <= blocked, f"reserved corner blocked on every layer (missing: {' '.join(sorted(needed - blocked)) or 'none'})")

    # Utilization over the L
    cell_area = sum(macros[c[0]]["size"][0] * macros[c[0]]["size"][1] for c in components.values()
                    if macros[c[0]]["class"].startswith(("CORE", "BLOCK")) and not macros[c[0]]["class"].startswith("CORE SPACER"))
    utilization = 100.0 * cell_area / l_area
    check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization over the L {utilization:.1f} % within {UTILIZATION_TOLERANCE:.0f} points of {TARGET_UTILIZATION:.0f} %"
          f" (over the core box {100.0 * cell_area / ((core[2] - core[0]) * (core[3] - core[1])):.1f} %)")

    # Pads
    pads = {n[len("u_pad_"):]: c for n, c in components.items() if n.startswith("u_pad_")}
    check(len(pads) == 68, f"68 pads placed ({len(pads)} found)")
    side_of = {}
    for name, component in pads.items():
        box = box_of(component, macros)
        middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        side_of[name] = min((middle[0], "W"), (die[2] - middle[0], "E"), (middle[1], "S"), (die[3] - middle[1], "N"))[1]
    for pattern, side in PAD_SIDES:
        wrong = [n for n in pads if re.fullmatch(pattern, n) and side_of[n] != side]
        check(not wrong, f"signal pads {pattern} on side {side}" + (f" ({wrong[0]} is not)" if wrong else ""))
    along = {n: (pads[n][3] if side_of[n] in "WE" else pads[n][2]) for n in pads}
    in_corner = [n for n in pads if (side_of[n] == "W" and along[n] + 80 > reserved_y) or (side_of[n] == "N" and along[n] < reserved_x)]
    check(not in_corner, "no pad on the reserved corner's pad sites" + (f" ({in_corner[0]})" if in_corner else ""))
    check(all(n.startswith(("vdd", "vss", "iovdd", "iovss")) for n in pads if side_of[n] == "N"), "north edge holds supplies only")
    for side, last in (("W", max), ("N", min)):
        edge = sorted((n for n in pads if side_of[n] == side), key=lambda n: along[n], reverse=last is max)
        check({re.sub(r"_\d+$", "", n) for n in edge[:2]} == {"vdd", "vss"}, f"VDD and VSS next to the reserved corner on side {side}")
    south = sorted((n for n in pads if side_of[n] == "S" and not n.startswith(("vdd", "vss", "iovdd", "iovss"))), key=lambda n: along[n])
    check(all(n.startswith("fe_bits") for n in south[:8]), "fe_bits at the west end of the south edge")
    host = sorted((n for n in pads if n.startswith("ho_")), key=lambda n: along[n])
    check("ho_clk" in host and abs(host.index("ho_clk") - (len(host) - 1) / 2) <= 1, "ho_clk in the middle of the host bus")

    # SRAMs
    srams = {n: c for n, c in components.items() if macros[c[0]]["class"].startswith("BLOCK")}
    boxes = {n: box_of(c, macros) for n, c in srams.items()}
    rotated = {n for n, c in srams.items() if c[4] in ("W", "E", "FW", "FE")}
    check(len(srams) == 10 and all(c[1] in ("FIXED", "FIRM") for c in srams.values()), f"ten SRAMs placed and fixed ({len(srams)} found)")
    outside = [n for n, b in boxes.items() if not covers(core, b) or overlaps(b, cut)]
    check(not outside, "every SRAM inside the L" + (f" ({outside[0]} is not)" if outside else ""))
    clash = [(a, b) for a in boxes for b in boxes if a < b and overlaps(boxes[a], boxes[b])]
    check(not clash, "no SRAMs overlap")
    comb = sorted((n for n in srams if n in rotated and boxes[n][3] <= inner_y), key=lambda n: boxes[n][0])
    east = [n for n in srams if boxes[n][0] >= inner_x and boxes[n][1] >= inner_y]
    check(len(comb) == 6, f"six rotated SRAMs in the comb along the south arm ({len(comb)} found)")
    pairs = [(comb[i], comb[i + 1]) for i in range(0, len(comb) - 1, 2)]
    facing_pairs = [p for p in pairs if facing(srams[p[0]], macros) == (1, 0) and facing(srams[p[1]], macros) == (-1, 0)
                    and CHANNEL[0] <= boxes[p[1]][0] - boxes[p[0]][2] <= CHANNEL[1]]
    check(len(pairs) == 3 and len(facing_pairs) == 3, f"comb pairs face a shared channel of {CHANNEL[0]:.0f} to {CHANNEL[1]:.0f} um ({len(facing_pairs)} of 3)")
    upright = [n for n in east if n not in rotated]
    check(len(east) == 4 and len(upright) == 3, f"east arm holds three unrotated SRAMs and one rotated ({len(upright)} and {len(east) - len(upright)})")
    shared = [(a, b) for a in upright for b in upright if facing(srams[a], macros) == (0, 1) and facing(srams[b], macros) == (0, -1)
              and CHANNEL[0] <= boxes[b][1] - boxes[a][3] <= CHANNEL[1]]
    check(len(shared) >= 1, "two unrotated SRAMs face a shared channel")
    walls = list(boxes.values()) + [cut, (core[0] - 1e3, core[1] - 1e3, core[0], core[3] + 1e3), (core[2], core[1] - 1e3, core[2] + 1e3, core[3] + 1e3),
                                    (core[0] - 1e3, core[1] - 1e3, core[2] + 1e3, core[1]), (core[0] - 1e3, core[3], core[2] + 1e3, core[3] + 1e3)]
    for name in sorted(srams):
        free = clearance(boxes[name], facing(srams[name], macros), [w for w in walls if w != boxes[name]])
        check(free >= PIN_CLEARANCE, f"pins of {name} face {free:.0f} um of free space")

    # Supply grid layers
    grid = [s for s in special if not s[3] and s[0] in ("VDD", "VSS")]
    upright_boxes = [boxes[n] for n in srams if n not in rotated]
    stray = [s for s in grid if not ((s[2] == "RING" and s[1] in GRID_LAYERS) or (s[2] == "FOLLOWPIN" and s[1] == "Metal1")
                                      or (s[2] == "STRIPE" and s[1] in GRID_LAYERS)
                                      or (s[2] == "STRIPE" and s[1] == "Metal5" and any(covers(b, s[4]) for b in upright_boxes))
                                      or s[2] in ("DRCFILL", "IOWIRE", "") )]
    check(grid and not stray, f"grid on {' and '.join(GRID_LAYERS)}, rails on Metal1, Metal5 only over unrotated SRAMs"
          + (f" ({stray[0][1]} {stray[0][2]} at {stray[0][4][:2]})" if stray else ""))
    top = GRID_LAYERS[-1]
    high = [s for s in net_shapes if s[1] == top]
    check(not high, f"no signal wire on {top}")

    # Scan chains
    netlist = Netlist(nets, components, macros)
    flops = {n for n, c in components.items() if {"SCD", "SCE"} <= set(macros[c[0]]["pins"])}
    check(len(flops) > 0, f"scan flip-flops in the design ({len(flops)})")
    domains = dict(zip(settings["scan_domains"][0::2], settings["scan_domains"][1::2]))
    domain_of = {}
    for flop in flops:
        pad = clock_pad(netlist, netlist.net_of.get((flop, "CLK")))
        domain_of[flop] = domains.get(pad)
    untraced = [f for f, d in domain_of.items() if d is None]
    check(not untraced, "clock of every scan flip-flop traced to a clock pad" + (f" ({untraced[0]})" if untraced else ""))

    enable = netlist.net_of.get(("u_pad_scan_en", "p2c"))
    sce_roots = Counter()
    for flop in flops:
        driver = netlist.through(netlist.net_of.get((flop, "SCE")), lambda d: False)
        sce_roots[driver] += 1
    check(set(sce_roots) == {"u_pad_scan_en"}, "every SCE reaches the scan_en pad through buffers only")
    fanout = max((len(netlist.pins_of[n]) - 1 for n in set(netlist.net_of.get((f, "SCE")) for f in flops) if n), default=0)
    check(enable is not None and fanout <= MAX_FANOUT, f"scan enable tree drives at most {MAX_FANOUT} pins a net ({fanout})")

    if not args.placed:
        print("note  chains are not judged before placement")
    else:
        seen = set()
        lengths = []
        for chain in range(16):
            pad = f"u_pad_fe_bits_{chain}" if chain < 8 else f"u_pad_fe_wob_{chain - 8}"
            net = netlist.net_of.get((pad, "p2c"))
            order = []
            end = None
            while net is not None and end is None:
                loads = [(c, p) for c, p in netlist.loads(net) if p == "SCD" and c in flops]
                muxes = [c for c, p in netlist.loads(net) if p == "A1" and netlist.master(c).startswith("sg13g2_mux2")]
                if order and muxes:
                    end = muxes[0]
                elif len(loads) == 1 and loads[0][0] not in seen:
                    order.append(loads[0][0])
                    seen.add(loads[0][0])
                    net = netlist.net_of.get((loads[0][0], "Q"))
                else:
                    net = None
            expected = netlist.through(netlist.net_of.get((f"u_pad_ho_data_{chain}", "c2p")), lambda d: netlist.master(d).startswith("sg13g2_mux2"))
            chain_domains = {domain_of.get(f) for f in order}
            lengths.append((next(iter(chain_domains)) if len(chain_domains) == 1 else None, len(order)))
            check(end is not None and end == expected and len(chain_domains) == 1,
                  f"chain {chain}: {pad} to the test mux of ho_data[{chain}], {len(order)} flip-flops of "
                  + (" ".join(sorted(map(str, chain_domains))) or "no domain"))
            if order:
                last = order[-1]
                source = netlist.through(netlist.net_of.get((last, "D")), lambda d: False)
                first_stage = source is None or netlist.master(source).startswith(("sg13g2_IOPad", "sg13g2_tie")) \
                    or (source in domain_of and domain_of[source] != domain_of[last])
                check(not first_stage, f"chain {chain} ends on {last}, not on the first stage of a synchronizer")
        check(len(seen) == len(flops), f"every scan flip-flop in exactly one chain ({len(seen)} of {len(flops)})")
        by_domain = defaultdict(list)
        for domain, length in lengths:
            by_domain[domain].append(length)
        for domain, values in sorted(by_domain.items(), key=lambda item: str(item[0])):
            check(domain is not None and max(values) - min(values) <= 1,
                  f"chains of {domain} balanced: {len(values)} chains of {min(values)} to {max(values)}")

    print(f"check_layout: {len(failures)} failed" if failures else "check_layout: all passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
