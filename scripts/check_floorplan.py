#!/usr/bin/env python3
import re
import sys

# the specification's targets and the floorplan's rules
TARGETS = {
    "rls_tile": {
        "utilization_pct": (64.0, 70.0),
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
    },
}
USAGE = "usage: check_floorplan.py rls_tile|rls_solver DEF CONFIG [LEF ...]"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SCAN_ENABLE_FANOUT_MAX = 64
NON_CELLS = ("TAPCELL", "FILLER", "DECAP")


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
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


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

    pins = {}
    for words in statements(section(text, "PINS")):
        if words[0] != "-":
            continue
        name = words[1]
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                x, y = int(words[index + 2]), int(words[index + 3])
                place = (x / scale, y / scale)
                if layer:
                    at = words.index("LAYER") + 2
                    low, high = (int(words[at + 2]), int(words[at + 6])) if words[at] == "(" else (0, 0)
                    place = (x / scale, y / scale, (y + low) / scale, (y + high) / scale)
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        pins[name] = (layer, place, use)
    design["pins"] = pins

    nets = {}
    for words in statements(section(text, "NETS")):
        if words[0] != "-":
            continue
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        nets[words[1]] = connections
    design["nets"] = nets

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


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in TARGETS:
        print(USAGE)
        return 2
    level, def_path, config_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    targets = TARGETS[level]
    results = []
    try:
        settings = read_config(config_path)
        sizes = read_lef_sizes(lef_paths)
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

    # utilization of the core by standard cells
    missing = sorted({entry[0] for name, entry in cells.items() if name not in macros and entry[0] not in sizes})
    area = sum(sizes[entry[0]] for name, entry in cells.items() if name not in macros and entry[0] in sizes)
    utilization = 100.0 * area / ((core_right - core_left) * (core_top - core_bottom))
    if targets["utilization_pct"]:
        low, high = targets["utilization_pct"]
        check("utilization", low <= utilization <= high and not missing,
              "%.1f%% of the core (target %.0f to %.0f%%)" % (utilization, low, high), results)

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
            north = name.startswith("scan_")
            edge = die_top if north else die_bottom
            if place is None or min(abs(value - edge) for value in place[1:]) > 1e-3:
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

    # scan chains: from each scan_in through SI and QN to its scan_out, on one clock
    nets = design["nets"]
    net_of = pin_connections(nets)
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
