#!/usr/bin/env python3
import re
import sys

# the specification's targets and the floorplan's rules
TARGETS = {
    "rls_tile": {
        "utilization_pct": (67.0, 69.0),
        "slvt_pct_max": 28.0,
        "top_signal_layer": "M6",
        "top_supply_layer": "M6",
        "chains": 4,
        "block_chains": 0,
        "strap_pitch_um": 5.4,
    },
    "rls_solver": {
        "utilization_pct": None,
        "slvt_pct_max": 28.0,
        "top_signal_layer": "M7",
        "top_supply_layer": "M9",
        "chains": 36,
        "block_chains": 32,
        "strap_pitch_um": None,
        "tiles": 8,
        "channel_um_max": 12.0,
        "edge_layers": {"south": "M5", "north": "M5", "west": "M4"},
    },
}
USAGE = "usage: check_floorplan.py rls_tile|rls_solver DEF CONFIG [LEF ...] (for rls_solver, the tile abstract among the LEFs)"
LANE_BUSES = ("lane_cap_data", "lane_cap_valid", "lane_tap_value", "lane_tap_valid", "lane_tap_index")
WEST_PORTS = ("scan_mode", "scan_en", "rst_n", "axi_rst_n", "irq")
CLOCK_PORTS = ("clk", "axi_clk")
CLOCK_MIDDLE_UM = 3.0
CLOCK_PAIR_UM = 2.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SCAN_ENABLE_FANOUT_MAX = 64
NON_CELLS = ("TAPCELL", "FILLER", "DECAP")

# pin shapes turned by the pin's orientation
PIN_TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Failed(Exception):
    pass


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(paths):
    """Cell areas of the standard cells, and width and height of the blocks."""
    dimensions, blocks = {}, set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
                elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    dimensions[macro] = (float(words[1]), float(words[3]))
    sizes = {macro: width * height for macro, (width, height) in dimensions.items() if macro not in blocks}
    outlines = {macro: dimensions[macro] for macro in blocks if macro in dimensions}
    return sizes, outlines


def statements(text):
    """Yields the statements of one DEF section, each as a list of words."""
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise Failed("the DEF has no %s section" % name)
    return match.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise Failed("the DEF has no units or die area")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise Failed("the DEF has no rows")
    left = min(int(row[0]) for row in rows) / scale
    bottom = min(int(row[1]) for row in rows) / scale
    right = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows) / scale
    top = max(int(row[1]) for row in rows) / scale + 0.27
    design["core"] = [left, bottom, right, top]

    components = {}
    for words in statements(section(text, "COMPONENTS")):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        status, x, y, orient = None, None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                status = word
                x, y = int(words[index + 2]) / scale, int(words[index + 3]) / scale
                orient = words[index + 5]
        components[name] = (master, status, x, y, orient)
    design["components"] = components

    # a pin's place is its origin and its shape (left, bottom, right, top); a pin with other than
    # one shape, or a shape that does not parse, is left without a layer or a place
    pins = {}
    for words in statements(section(text, "PINS")):
        if words[0] != "-":
            continue
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        layer, place = None, None
        placements = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
        if words.count("LAYER") == 1 and len(placements) == 1:
            at, index = words.index("LAYER"), placements[0]
            try:
                shape = [int(words[at + offset]) for offset in (3, 4, 7, 8)]
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            except (IndexError, ValueError):
                shape, orient = None, None
            if shape and orient in PIN_TURNS:
                turn = PIN_TURNS[orient]
                corners = [turn(shape[0], shape[1]), turn(shape[2], shape[3])]
                left, right = sorted(x + corner[0] for corner in corners)
                bottom, top = sorted(y + corner[1] for corner in corners)
                layer = words[at + 1]
                place = tuple(value / scale for value in (x, y, left, bottom, right, top))
        pins[name] = (layer, place, use)
    design["pins"] = pins

    nets = {}
    routed = False
    for words in statements(section(text, "NETS")):
        if words[0] != "-":
            continue
        routed = routed or "ROUTED" in words
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        nets[words[1]] = connections
    design["nets"] = nets
    design["stage"] = "routed" if routed else "placed"

    supply = {}
    for words in statements(section(text, "SPECIALNETS")):
        if words[0] != "-":
            continue
        layers = set()
        stripes = []
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW") and index + 1 < len(words):
                layers.add(words[index + 1])
                if words[index + 1] == "M6" and "STRIPE" in words[index:index + 6]:
                    start = words.index("(", index)
                    stripes.append(int(words[start + 2]) / scale)
        supply[words[1]] = (layers, stripes)
    design["supply"] = supply
    return design


def check(name, ok, detail, results):
    results.append((name, ok, detail))
    print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))


def pin_connections(nets):
    """Maps (instance, pin) and PIN names to their net."""
    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    return net_of


def trace_clock(instance, components, nets, net_of, drivers):
    net = net_of.get((instance, "CLK"))
    for _ in range(32):
        if net is None:
            return None
        for owner, pin in nets[net]:
            if owner == "PIN":
                return pin
        driver = drivers.get(net)
        if driver is None:
            return None
        master = components[driver][0]
        if master.startswith("ICG"):
            net = net_of.get((driver, "CLK"))
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = net_of.get((driver, "A"))
        else:
            return None
    return None


def on_edge(place, side, die):
    if place is None:
        return False
    die_left, die_bottom, die_right, die_top = die
    left, bottom, right, top = place[2:]
    edge = {"south": (bottom, die_bottom), "north": (top, die_top),
            "west": (left, die_left), "east": (right, die_right)}[side]
    return abs(edge[0] - edge[1]) <= 1e-3


def port_tile(port, design, net_of):
    """Lane of the tile whose scan port of the same kind a scan port meets, downstream of a scan_in
    and upstream of a scan_out, also through the flow's buffers and inverters."""
    components, nets = design["components"], design["nets"]
    kind = port.split("[")[0]
    hop = ("A", "Y") if kind == "scan_in" else ("Y", "A")
    pending = [net for net, connections in nets.items() if ("PIN", port) in connections]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in nets[net]:
            if instance not in components:
                continue
            master = components[instance][0]
            match = re.match(r"u_tile_(\d+)$", instance)
            if master == "rls_tile" and match and pin.startswith(kind):
                return int(match.group(1))
            if pin == hop[0] and re.match(r"(BUF|INV|HB)", master):
                pending.append(net_of.get((instance, hop[1])))
    return None


def check_top_pins(design, settings, outlines, targets, net_of, results):
    """Lane pins under their half column, tile scan pins above their column, clocks at the middle
    of the south edge and the rest on the west edge beside the band."""
    components, die = design["components"], design["die"]
    lanes = targets["tiles"]

    # tile outlines from their placement and the abstract
    tiles = {}
    for lane in range(lanes):
        entry = components.get("u_tile_%d" % lane)
        if entry and entry[0] == "rls_tile" and entry[1] in ("PLACED", "FIXED") and "rls_tile" in outlines:
            width, height = outlines["rls_tile"]
            if entry[4] in ("W", "E", "FW", "FE"):
                width, height = height, width
            tiles[lane] = (entry[2], entry[3], entry[2] + width, entry[3] + height)
    missing = ["u_tile_%d" % lane for lane in range(lanes) if lane not in tiles]
    check("tiles", not missing and "TILE_CHANNEL_MIN" in settings,
          "%d of %d tiles placed with an outline from the abstract%s%s, TILE_CHANNEL_MIN %s"
          % (len(tiles), lanes, "" if "rls_tile" in outlines else " (no rls_tile among the LEFs)",
             (": " + " ".join(missing) + " missing") if missing else "", settings.get("TILE_CHANNEL_MIN")),
          results)
    if missing or "TILE_CHANNEL_MIN" not in settings:
        return
    channel = float(settings["TILE_CHANNEL_MIN"])
    band_top = min(tile[1] for tile in tiles.values())

    # two rows of four, lane 2j south and 2j+1 north in column j, channels between them
    gaps = []
    for lane in range(0, lanes, 2):
        south, north = tiles[lane], tiles[lane + 1]
        gaps.append(north[1] - south[3])
        if lane + 2 < lanes:
            gaps.extend([tiles[lane + 2][0] - south[2], tiles[lane + 3][0] - north[2]])
    stacked = all(abs(tiles[lane][0] - tiles[lane + 1][0]) <= 1e-3 for lane in range(0, lanes, 2))
    check("tile channels", stacked and 0 < min(gaps) and max(gaps) <= targets["channel_um_max"],
          "columns %s, channels %.3f to %.3f um (at most %.0f um)"
          % ("stacked" if stacked else "not stacked", min(gaps), max(gaps), targets["channel_um_max"]), results)

    # bus widths, each an equal share a lane
    signal_pins = {name: entry for name, entry in design["pins"].items() if entry[2] == "SIGNAL"}
    bits = {}
    for name in signal_pins:
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        if match:
            bits.setdefault(match.group(1), set()).add(int(match.group(2)))
    uneven = [bus for bus in LANE_BUSES
              if not bits.get(bus) or len(bits[bus]) % lanes or bits[bus] != set(range(len(bits[bus])))]

    # the side and window planned for every pin: x along the south and north edges, y along the west
    planned = {}
    for name in signal_pins:
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        bus, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        if bus in LANE_BUSES and bus not in uneven and bit is not None:
            lane = bit // (len(bits[bus]) // lanes)
            left, bottom, right, top = tiles[lane]
            middle = (left + right) / 2
            window = (left - channel / 2, middle) if lane % 2 == 0 else (middle, right + channel / 2)
            planned[name] = ("lane", lane, "south", window)
        elif bus in ("scan_in", "scan_out") and bit is not None:
            lane = port_tile(name, design, net_of)
            if lane is None:
                planned[name] = ("west", None, "west", (die[1], band_top))
            elif lane in tiles:
                left, bottom, right, top = tiles[2 * (lane // 2)]
                planned[name] = ("scan", lane // 2, "north", (left, right))
        elif name.startswith("s_axi_") or name in WEST_PORTS:
            planned[name] = ("west", None, "west", (die[1], band_top))
        elif name in CLOCK_PORTS:
            planned[name] = ("clock", None, "south", (die[0], die[2]))

    # every pin parsed and planned
    unparsed = sorted(name for name, (layer, place, use) in signal_pins.items() if layer is None or place is None)
    unplanned = sorted(name for name in signal_pins if name not in planned)
    check("pin groups", not unparsed and not unplanned and not uneven,
          "%d signal pins, %d unparsed, %d outside the planned groups%s%s"
          % (len(signal_pins), len(unparsed), len(unplanned),
             (": " + " ".join((unparsed + unplanned)[:5])) if unparsed or unplanned else "",
             (", buses not shared evenly by %d lanes: %s" % (lanes, " ".join(uneven))) if uneven else ""),
          results)

    def misplaced(group):
        names = sorted(name for name, entry in planned.items() if entry[0] == group)
        wrong = []
        for name in names:
            layer, place, use = signal_pins[name]
            side, window = planned[name][2], planned[name][3]
            if not on_edge(place, side, die) or layer != targets["edge_layers"][side]:
                wrong.append(name)
                continue
            along = place[1] if side == "west" else place[0]
            if not window[0] - 1e-3 <= along <= window[1] + 1e-3:
                wrong.append(name)
        return names, wrong

    def listed(names):
        return (": " + " ".join(names[:5])) if names else ""

    names, wrong = misplaced("lane")
    check("lane pins", names and not wrong,
          "%d of %d lane pins off the south edge under their half column on %s%s"
          % (len(wrong), len(names), targets["edge_layers"]["south"], listed(wrong)), results)

    # lanes west to east
    spans = {}
    for name, entry in planned.items():
        if entry[0] == "lane" and signal_pins[name][1] is not None:
            place = signal_pins[name][1]
            low, high = spans.get(entry[1], (place[0], place[0]))
            spans[entry[1]] = (min(low, place[0]), max(high, place[0]))
    crossed = ["%d and %d" % (lane, lane + 1) for lane in range(lanes - 1)
               if lane not in spans or lane + 1 not in spans or spans[lane][1] >= spans[lane + 1][0]]
    check("lane order", len(spans) == lanes and not crossed,
          "%d lanes placed, %s" % (len(spans), "lanes out of order west to east: " + ", ".join(crossed)
                                   if crossed else "0 to %d west to east" % (lanes - 1)),
          results)

    names, wrong = misplaced("scan")
    check("tile scan pins", names and not wrong,
          "%d of %d tile scan pins off the north edge above their column on %s%s"
          % (len(wrong), len(names), targets["edge_layers"]["north"], listed(wrong)), results)

    names, wrong = misplaced("west")
    check("west pins", names and not wrong,
          "%d of %d pins off the west edge beside the band on %s%s"
          % (len(wrong), len(names), targets["edge_layers"]["west"], listed(wrong)), results)

    # both clocks together at the middle of the south edge, between the two middle lanes
    names, wrong = misplaced("clock")
    places = {name: signal_pins[name][1] for name in CLOCK_PORTS if name in signal_pins}
    middle = (die[0] + die[2]) / 2
    ok = len(names) == len(CLOCK_PORTS) and not wrong
    if ok:
        xs = [place[0] for place in places.values()]
        west_lane, east_lane = lanes // 2 - 1, lanes // 2
        ok = (max(abs(x - middle) for x in xs) <= CLOCK_MIDDLE_UM and max(xs) - min(xs) <= CLOCK_PAIR_UM
              and west_lane in spans and east_lane in spans
              and spans[west_lane][1] < min(xs) and max(xs) < spans[east_lane][0])
    check("clock pins", ok,
          "%s, die middle x %.3f (south edge on %s, within %.0f um of the middle and %.0f um of each other, "
          "between lanes %d and %d)"
          % (", ".join("%s at %s" % (name, describe_pin(signal_pins.get(name), die)) for name in CLOCK_PORTS),
             middle, targets["edge_layers"]["south"], CLOCK_MIDDLE_UM, CLOCK_PAIR_UM,
             lanes // 2 - 1, lanes // 2), results)


def describe_pin(entry, die):
    if entry is None or entry[1] is None:
        return "no place"
    layer, place, use = entry
    side = next((side for side in ("south", "north", "west", "east") if on_edge(place, side, die)), "inside")
    return "x %.3f y %.3f %s %s" % (place[0], place[1], layer, side)


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in TARGETS:
        print(USAGE)
        return 2
    level, def_path, config_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    targets = TARGETS[level]
    results = []
    try:
        settings = read_config(config_path)
        sizes, outlines = read_lef_sizes(lef_paths)
        design = read_def(def_path)
    except (OSError, Failed) as error:
        print("FAIL input: %s" % error)
        return 1

    die_left, die_bottom, die_right, die_top = design["die"]
    core_left, core_bottom, core_right, core_top = design["core"]
    components = design["components"]
    cells = {name: entry for name, entry in components.items() if not entry[0].startswith(NON_CELLS)}
    macros = {name: entry for name, entry in components.items() if entry[0] not in sizes}

    # every cell placed, inside the core and outside the macros' keep-outs
    unplaced = [name for name, entry in components.items() if entry[1] is None]
    check("placed", not unplaced, "%d of %d components unplaced" % (len(unplaced), len(components)), results)
    outside = [name for name, entry in cells.items() if entry[1] is not None and name not in macros
               and not (core_left - 1e-6 <= entry[2] < core_right and core_bottom - 1e-6 <= entry[3] < core_top)]
    check("keep-outs", not outside, "%d cells outside the core area" % len(outside), results)

    # hardened blocks in R0, SRAMs unrotated (R0 or mirrored about the y axis, to face their pins)
    turned = [name for name, entry in macros.items()
              if entry[4] != "N" and not (entry[0].startswith("fakeram") and entry[4] == "FN")]
    check("macro orientation", not turned, "%d macros, %d turned%s" % (len(macros), len(turned),
          (": " + " ".join(sorted(turned)[:4])) if turned else ""), results)

    # utilization of the core by standard cells, as placed or as routed by the DEF's own stage
    missing = sorted({entry[0] for name, entry in cells.items() if name not in macros and entry[0] not in sizes})
    area = sum(sizes[entry[0]] for name, entry in cells.items() if name not in macros and entry[0] in sizes)
    utilization = 100.0 * area / ((core_right - core_left) * (core_top - core_bottom))
    if targets["utilization_pct"]:
        low, high = targets["utilization_pct"]
        check("utilization", low <= utilization <= high and not missing,
              "%.1f%% of the core by the %s cells (target %.0f to %.0f%%)%s"
              % (utilization, design["stage"], low, high,
                 (", no size for " + " ".join(missing[:4])) if missing else ""), results)

    # threshold mix
    logic = [entry[0] for name, entry in cells.items() if name not in macros]
    slvt = 100.0 * sum(1 for master in logic if master.endswith("_SL")) / max(1, len(logic))
    check("vt mix", slvt <= targets["slvt_pct_max"],
          "SLVT %.1f%% of %d cells (at most %.0f%%)" % (slvt, len(logic), targets["slvt_pct_max"]), results)

    # routing layers in the settings and on the pins
    top_layer = targets["top_signal_layer"]
    check("routing layers", settings.get("MAX_ROUTING_LAYER") == top_layer,
          "MAX_ROUTING_LAYER is %s (%s)" % (settings.get("MAX_ROUTING_LAYER"), top_layer), results)
    high_pins = [name for name, (layer, place, use) in design["pins"].items()
                 if use == "SIGNAL" and (layer is None or LAYERS.index(layer) > LAYERS.index(top_layer))]
    check("pin layers", not high_pins, "%d signal pins above %s or without a layer" % (len(high_pins), top_layer), results)
    supply_layers = set().union(*[layers for layers, stripes in design["supply"].values()]) if design["supply"] else set()
    top_supply = LAYERS.index(targets["top_supply_layer"])
    check("supply layers", bool(supply_layers) and all(LAYERS.index(layer) <= top_supply for layer in supply_layers),
          "grid on %s (up to %s)" % (" ".join(sorted(supply_layers)), targets["top_supply_layer"]), results)

    # pin sides of the tile
    if level == "rls_tile":
        signal_pins = {name: entry for name, entry in design["pins"].items() if entry[2] == "SIGNAL"}
        misplaced = []
        for name, (layer, place, use) in signal_pins.items():
            side = "north" if name.startswith("scan_") else "south"
            if not on_edge(place, side, design["die"]):
                misplaced.append(name)
        check("pin sides", not misplaced,
              "%d of %d pins off their edge (scan north, the rest south)%s"
              % (len(misplaced), len(signal_pins), (": " + " ".join(sorted(misplaced)[:5])) if misplaced else ""),
              results)
        clock = signal_pins.get("clk")
        middle = (die_left + die_right) / 2
        check("clock pin", clock is not None and clock[1] is not None and abs(clock[1][0] - middle) <= 0.05,
              "clk at x %s, middle %.3f" % (clock[1][0] if clock and clock[1] else None, middle), results)

        # one M6 strap a net every pitch, over the whole height
        pitch = targets["strap_pitch_um"]
        expected = int((core_top - core_bottom) // pitch)
        for net in ("VDD", "VSS"):
            stripes = sorted(design["supply"].get(net, (set(), []))[1])
            steps = {round(b - a, 3) for a, b in zip(stripes, stripes[1:])}
            check("grid %s" % net, len(stripes) >= expected and steps == {pitch},
                  "%d M6 straps at pitches %s um" % (len(stripes), sorted(steps)), results)

    nets = design["nets"]
    net_of = pin_connections(nets)

    # pin sides of the top
    if level == "rls_solver":
        check_top_pins(design, settings, outlines, targets, net_of, results)

    # scan chains: from each scan_in through SI and QN to its scan_out, on one clock
    drivers = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in components and pin in ("QN", "Q", "Y", "GCLK", "H", "L", "CON", "SN"):
                drivers[net] = instance
    flops = {name for name, entry in components.items() if entry[0].startswith("SDF")}
    plain = [name for name, entry in components.items() if re.match(r"(DFF|DHL|DLL)", entry[0])]
    check("scan flops", not plain, "%d scan flops, %d flops without scan" % (len(flops), len(plain)), results)

    readers = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if pin == "SI" and instance in flops:
                readers.setdefault(net, []).append(instance)
    def scan_successors(net):
        """Scan inputs and ports that a net reaches, also behind the flow's buffers and inverters."""
        found, ports, blocks, pending, seen = [], [], [], [net], set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in nets[net]:
                if instance == "PIN":
                    ports.append(pin)
                elif pin == "SI" and instance in flops:
                    found.append(instance)
                elif instance in macros and pin.startswith("scan_in"):
                    blocks.append((instance, pin))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", components[instance][0]):
                    pending.append(net_of.get((instance, "Y")))
        return found, ports, blocks

    chained = set()
    chain_count = 0
    block_chains = 0
    for port in sorted(design["pins"]):
        if not port.startswith("scan_in"):
            continue
        chain_count += 1
        out_port = port.replace("scan_in", "scan_out")
        net = next((net for net, connections in nets.items() if ("PIN", port) in connections), None)
        length, clocks, problem, ended, through = 0, set(), None, False, []
        while net is not None:
            following, ports, blocks = scan_successors(net)
            if out_port in ports and not following and not blocks:
                ended = True
                break
            # a hardened block's own chain, from its scan input to the scan output of the same bit
            if len(blocks) == 1 and not following:
                block, pin = blocks[0]
                through.append(block)
                net = net_of.get((block, pin.replace("scan_in", "scan_out")))
                continue
            if len(following) != 1:
                problem = "net %s reaches %d scan inputs" % (net, len(following))
                break
            flop = following[0]
            if flop in chained:
                problem = "loop at %s" % flop
                break
            chained.add(flop)
            length += 1
            clocks.add(trace_clock(flop, components, nets, net_of, drivers))
            net = net_of.get((flop, "QN"))
        if through:
            block_chains += 1
            ok = ended and length == 0 and len(through) == 1
            detail = "through %s to %s" % (through[0], out_port)
        else:
            ok = ended and len(clocks) == 1 and None not in clocks
            detail = "%d flops to %s on %s" % (length, out_port, " ".join(sorted(map(str, clocks))))
        check("chain %s" % port, ok, detail + (", " + problem if problem else ""), results)
    check("chains", chain_count == targets["chains"] and block_chains == targets["block_chains"] and chained == flops,
          "%d chains (%d planned), %d through blocks (%d planned), %d of %d scan flops chained"
          % (chain_count, targets["chains"], block_chains, targets["block_chains"], len(chained), len(flops)), results)

    # scan enable reaches every scan flop through a buffer tree
    enable_net = next((net for net, connections in nets.items() if ("PIN", "scan_en") in connections), None)
    pending = [enable_net] if enable_net else []
    reached, widest, tree = 0, 0, set()
    while pending:
        net = pending.pop()
        if net is None or net in tree:
            continue
        tree.add(net)
        loads = [(instance, pin) for instance, pin in nets[net] if instance != "PIN" and (instance, pin) != (drivers.get(net), "Y")]
        widest = max(widest, len(loads))
        for instance, pin in loads:
            if pin == "SE" and instance in flops:
                reached += 1
            elif pin == "A" and re.match(r"(BUF|INV|HB)", components[instance][0]):
                pending.append(net_of.get((instance, "Y")))
    check("scan enable tree", reached == len(flops) and widest <= SCAN_ENABLE_FANOUT_MAX,
          "%d of %d scan flops reached, widest net of the tree %d loads (at most %d)"
          % (reached, len(flops), widest, SCAN_ENABLE_FANOUT_MAX), results)

    failed = [name for name, ok, detail in results if not ok]
    print("%d passed, %d failed" % (len(results) - len(failed), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
