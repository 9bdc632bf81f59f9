#!/usr/bin/env python3
"""Scan shift simulation of a placed level through every chain, prepared and then judged."""

import argparse
import json
import os
import random
import re
import sys

CELL_SUFFIX = "_ASAP7_75t_"
VT_FLAVOURS = ("R", "L", "SL")
EXTRA_CYCLES = 200
TILE_MODULE = "rls_tile"


class Failed(Exception):
    pass


# netlist reading

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", int(number))
        else:
            yield ("mark", mark)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]


def read_modules(path, bodies=True):
    if not os.path.isfile(path):
        raise Failed("no netlist %s" % path)
    with open(path) as source:
        stream = list(tokens(source.read()))
    modules = {}
    position = 0

    def statement(start):
        end = start
        while stream[end] != ("mark", ";"):
            end += 1
        return stream[start:end], end + 1

    while position < len(stream):
        kind, value = stream[position]
        if (kind, value) != ("name", "module"):
            position += 1
            continue
        module = Module(stream[position + 1][1])
        header, position = statement(position + 2)
        read_header(module, header)
        while not bodies and stream[position] != ("name", "endmodule"):
            position += 1
        while stream[position] != ("name", "endmodule"):
            words, position = statement(position)
            if not words:
                continue
            head = words[0][1]
            if head in ("input", "output", "inout", "wire", "reg", "logic", "tri"):
                read_declaration(module, words)
            elif head == "assign":
                read_assign(module, words)
            elif head in ("parameter", "localparam", "supply0", "supply1", "integer", "timeunit", "timeprecision"):
                continue
            elif words[0][0] == "name" and len(words) > 2:
                read_instance(module, words)
            else:
                raise Failed("%s: cannot read statement '%s' in %s" % (path, " ".join(str(word[1]) for word in words[:8]), module.name))
        position += 1
        modules[module.name] = module
    if not modules:
        raise Failed("%s holds no module" % path)
    return modules


def read_header(module, words):
    direction = None
    bus = None
    position = 0
    while position < len(words):
        kind, value = words[position]
        if value in ("input", "output", "inout"):
            direction = value
            bus = None
        elif value == "[":
            bus = (words[position + 1][1], words[position + 3][1])
            position += 4
        elif kind == "name" and value not in ("wire", "reg", "logic", "signed"):
            module.ports.append(value)
            if direction:
                module.directions[value] = direction
                if bus:
                    module.ranges[value] = bus
        position += 1


def read_declaration(module, words):
    direction = words[0][1]
    rest = [word for word in words[1:] if word[1] not in ("wire", "reg", "logic", "signed")]
    bus = None
    if rest and rest[0] == ("mark", "["):
        if rest[2] != ("mark", ":") or rest[4] != ("mark", "]"):
            raise Failed("cannot read the range of '%s'" % " ".join(str(word[1]) for word in words))
        bus = (rest[1][1], rest[3][1])
        rest = rest[5:]
    for kind, value in rest:
        if kind != "name":
            continue
        if bus:
            module.ranges[value] = bus
        if direction in ("input", "output", "inout"):
            module.directions[value] = direction


def expression_bits(module, words):
    # most significant bit first
    bits = []
    position = 0
    while position < len(words):
        kind, value = words[position]
        if (kind, value) in (("mark", "{"), ("mark", "}"), ("mark", ",")):
            position += 1
        elif kind == "const":
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), base)
            bits.extend("1'b%d" % ((number >> index) & 1) for index in reversed(range(int(width))))
            position += 1
        elif kind == "name":
            if position + 1 < len(words) and words[position + 1] == ("mark", "["):
                if words[position + 3] == ("mark", ":"):
                    high, low = words[position + 2][1], words[position + 4][1]
                    step = -1 if high >= low else 1
                    bits.extend("%s[%d]" % (value, index) for index in range(high, low + step, step))
                    position += 6
                else:
                    bits.append("%s[%d]" % (value, words[position + 2][1]))
                    position += 4
            else:
                bits.extend(module.bits(value))
                position += 1
        else:
            raise Failed("cannot read connection '%s'" % " ".join(str(word[1]) for word in words))
    return bits


def read_assign(module, words):
    equals = words.index(("mark", "="))
    left = expression_bits(module, words[1:equals])
    right = expression_bits(module, words[equals + 1:])
    if len(left) != len(right):
        raise Failed("assign of unequal widths in %s" % module.name)
    module.assigns.extend(zip(left, right))


def read_instance(module, words):
    cell = words[0][1]
    position = 1
    if words[position] == ("mark", "#"):
        depth = 0
        while True:
            position += 1
            if words[position] == ("mark", "("):
                depth += 1
            elif words[position] == ("mark", ")"):
                depth -= 1
                if depth == 0:
                    position += 1
                    break
    name = words[position][1]
    pins = {}
    position += 2
    while position < len(words):
        if words[position] == ("mark", "."):
            pin = words[position + 1][1]
            depth = 0
            start = position + 3
            end = start
            while True:
                if words[end] == ("mark", "("):
                    depth += 1
                elif words[end] == ("mark", ")"):
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = expression_bits(module, words[start:end])
            position = end + 1
        else:
            position += 1
    module.instances.append((cell, name, pins))


# cell models

def cell_models(kit, work):
    sources = sorted(name for name in os.listdir(kit) if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    if not sources:
        raise Failed("no cell models in %s" % kit)
    text = ""
    for name in sources:
        with open(os.path.join(kit, name)) as model:
            text += model.read() + "\n"
    with open(os.path.join(kit, "empty.v")) as model:
        text += model.read() + "\n"

    outputs = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\(.*?\))?\s*;(.*?)\bendmodule", text, flags=re.S):
        names = set(re.findall(r"\boutput\s+(?:reg\s+)?([\w\s,]+);", match.group(2)))
        pins = set()
        for group in names:
            pins.update(pin.strip() for pin in group.split(","))
        base = match.group(1)[: -len(CELL_SUFFIX + "R")]
        outputs[base] = pins

    # the kit ships only the regular flavour, so each other flavour is a renamed copy
    path = os.path.join(work, "cells.v")
    with open(path, "w") as cells:
        for flavour in VT_FLAVOURS:
            cells.write(re.sub(r"(\w+)%sR\b" % CELL_SUFFIX, r"\1%s%s" % (CELL_SUFFIX, flavour), text))
            cells.write("\n")
    return outputs, path


def cell_base(cell):
    index = cell.find(CELL_SUFFIX)
    return cell[:index] if index >= 0 else None


# connectivity

class Design:
    def __init__(self, module, cell_outputs, blocks):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.driver = {}
        self.loads = {}
        self.instances = {}
        for port in module.ports:
            for bit in module.bits(port):
                net = self.find(bit)
                if module.directions.get(port) == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.loads.setdefault(net, []).append(("port", bit, None))
        for cell, name, pins in module.instances:
            self.instances[name] = (cell, pins)
            base = cell_base(cell)
            if base is not None:
                if base not in cell_outputs:
                    raise Failed("no model for cell %s (%s)" % (cell, name))
                outputs = cell_outputs[base]
            elif cell in blocks:
                outputs = {port for port, direction in blocks[cell].directions.items() if direction == "output"}
            else:
                raise Failed("no definition for %s (%s)" % (cell, name))
            for pin, bits in pins.items():
                width = len(bits)
                for offset, bit in enumerate(bits):
                    pin_bit = pin if base is not None else "%s[%d]" % (pin, width - 1 - offset)
                    if bit.startswith("1'b"):
                        continue
                    net = self.find(bit)
                    if pin in outputs:
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit, cell))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[bit] = root
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def pin_net(self, instance, pin_bit):
        cell, pins = self.instances[instance]
        match = re.match(r"(\w+)\[(\d+)\]$", pin_bit)
        if pin_bit in pins:
            bits = pins[pin_bit]
            return None if bits[0].startswith("1'b") else self.find(bits[0])
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            bit = bits[len(bits) - 1 - int(match.group(2))]
            return None if bit.startswith("1'b") else self.find(bit)
        return None


def is_buffer(cell):
    base = cell_base(cell) or ""
    return base.startswith(("BUF", "HB"))


def is_inverter(cell):
    base = cell_base(cell) or ""
    return base.startswith(("INV", "CKINV"))


def is_scan_flop(cell):
    return (cell_base(cell) or "").startswith("SDF")


def is_flop(cell):
    base = cell_base(cell) or ""
    return base.startswith(("SDF", "DFF", "DHL", "DLL"))


def scan_successors(design, net):
    # scan inputs and scan outputs that a net reaches through buffers and inverters
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin, cell in design.loads.get(net, []):
            if instance == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inverted))
            elif cell == TILE_MODULE and pin.startswith("scan_in["):
                found.append(("tile", (instance, pin), inverted))
            elif is_scan_flop(cell) and pin == "SI":
                found.append(("flop", instance, inverted))
            elif (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                output = design.pin_net(instance, "Y")
                if output is not None:
                    pending.append((output, inverted ^ int(is_inverter(cell))))
    return found


def clock_root(design, instance, pin):
    net = design.pin_net(instance, pin)
    for _ in range(64):
        if net is None or net not in design.driver:
            return None
        source, source_pin = design.driver[net]
        if source == "port":
            return source_pin
        cell = design.instances[source][0]
        if is_buffer(cell) or is_inverter(cell):
            net = design.pin_net(source, "A")
        elif (cell_base(cell) or "").startswith("ICG"):
            net = design.pin_net(source, "CLK")
        else:
            return None
    return None


def data_port(design, instance):
    net = design.pin_net(instance, "D")
    for _ in range(16):
        if net is None or net not in design.driver:
            return None
        source, source_pin = design.driver[net]
        if source == "port":
            return source_pin
        if not is_buffer(design.instances[source][0]):
            return None
        net = design.pin_net(source, "A")
    return None


def trace_chains(design, tile_chains, async_ports=()):
    module = design.module
    scan_in = module.bits("scan_in")
    scan_out = module.bits("scan_out")
    if "scan_in" not in module.directions or len(scan_in) != len(scan_out):
        raise Failed("%s has no matching scan_in and scan_out buses" % module.name)

    chains = []
    on_chain = {}
    for index, (first, last) in enumerate(zip(reversed(scan_in), reversed(scan_out))):
        net = design.find(first)
        length = 0
        own = 0
        inversions = 0
        members = []
        clocks = set()
        problem = None
        while True:
            successors = scan_successors(design, net)
            if len(successors) != 1:
                targets = ", ".join("%s %s" % (kind, target) for kind, target, _ in successors) or "nothing"
                problem = "after %d flops the chain reaches %s" % (length, targets)
                break
            kind, target, inverted = successors[0]
            inversions += inverted
            if kind == "port":
                if target != last:
                    problem = "ends on %s" % target
                break
            if kind == "flop":
                if target in on_chain:
                    problem = "%s is reached twice (also on chain %d)" % (target, on_chain[target])
                    break
                on_chain[target] = index
                members.append(target)
                length += 1
                own += 1
                inversions += 1
                clocks.add(clock_root(design, target, "CLK"))
                net = design.pin_net(target, "QN")
            else:
                instance, pin = target
                if tile_chains is None:
                    problem = "passes through %s with no tile netlist given" % instance
                    break
                chain = int(re.match(r"scan_in\[(\d+)\]", pin).group(1))
                segment = tile_chains[chain]
                members.append("%s/%s" % (instance, pin))
                length += segment["length"]
                inversions += segment["inversions"]
                clocks.add(clock_root(design, instance, "clk"))
                net = design.pin_net(instance, "scan_out[%d]" % chain)
            if net is None:
                problem = "stops at an unconnected output after %d flops" % length
                break
        if members and members[-1] in design.instances and data_port(design, members[-1]) in async_ports:
            problem = "ends on %s, a synchronizer's first stage" % members[-1]
        chains.append({
            "index": index,
            "scan_in": first,
            "scan_out": last,
            "length": length,
            "own": own,
            "inversions": inversions % 2,
            "clocks": sorted(str(clock) for clock in clocks),
            "segments": len(members),
            "problem": problem,
        })

    flops = [name for name, (cell, _) in design.instances.items() if is_flop(cell)]
    unchained = [name for name in flops if name not in on_chain]
    return chains, flops, unchained


# testbench

def write_bench(path, module, chains, cycles):
    clocks = [port for port in ("clk", "axi_clk") if port in module.directions]
    held = {"scan_en": 1, "scan_mode": 1}
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    for port in module.ports:
        width = "[%d:%d] " % module.ranges[port] if port in module.ranges else ""
        kind = "reg" if module.directions[port] == "input" else "wire"
        lines.append("  %s %s%s;" % (kind, width, port))
    lines += ["", "  reg [%d:0] pattern [0:%d];" % (len(chains) - 1, cycles - 1), "  integer cycle;", "  integer out_file;", ""]
    lines.append("  %s dut (%s);" % (module.name, ", ".join(".%s(%s)" % (port, port) for port in module.ports)))
    lines += ["", "  // both clocks at 10 ns and in phase, scan_in set after each edge, scan_out read before the next",
              "  initial begin"]
    for port in module.ports:
        if module.directions[port] != "input" or port == "scan_in":
            continue
        lines.append("    %s = '%d;" % (port, held.get(port, 0)))
    lines += [
        '    $readmemb("pattern.txt", pattern);',
        '    out_file = $fopen("scan_out.txt", "w");',
        "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
        "      scan_in = pattern[cycle];",
        "      #4;",
        '      $fdisplay(out_file, "%b", scan_out);',
        "      #1;",
    ]
    lines += ["      %s = 1;" % clock for clock in clocks]
    lines += ["      #5;"]
    lines += ["      %s = 0;" % clock for clock in clocks]
    lines += ["    end", "    $fclose(out_file);", '    $display("scan shift done after %0d cycles", cycle);', "    $finish;",
              "  end", "", "endmodule", ""]
    with open(path, "w") as bench:
        bench.write("\n".join(lines))


def prepare(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    for stale in ("scan_out.txt", "chains.json"):
        if os.path.exists(os.path.join(arguments.work, stale)):
            os.remove(os.path.join(arguments.work, stale))
    cell_outputs, cells_path = cell_models(arguments.kit, arguments.work)

    blocks = {}
    files = [cells_path]
    tile_chains = None
    if arguments.tile_netlist:
        tile_modules = read_modules(arguments.tile_netlist)
        if TILE_MODULE not in tile_modules:
            raise Failed("%s has no module %s" % (arguments.tile_netlist, TILE_MODULE))
        tile = tile_modules[TILE_MODULE]
        tile_design = Design(tile, cell_outputs, {})
        tile_chains, _, unchained = trace_chains(tile_design, None)
        broken = [chain for chain in tile_chains if chain["problem"] or chain["length"] == 0]
        if broken or unchained:
            raise Failed("the tile netlist's own chains are broken, run the tile's check first")
        blocks[TILE_MODULE] = tile
        files.append(os.path.abspath(arguments.tile_netlist))
    if arguments.ram_model:
        blocks.update(read_modules(arguments.ram_model, bodies=False))
        files.append(os.path.abspath(arguments.ram_model))

    modules = read_modules(arguments.netlist)
    if arguments.top not in modules:
        raise Failed("%s has no module %s" % (arguments.netlist, arguments.top))
    module = modules[arguments.top]
    design = Design(module, cell_outputs, blocks)
    chains, flops, unchained = trace_chains(design, tile_chains, arguments.async_ports)

    longest = max(chain["length"] for chain in chains)
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(arguments.seed)
    pattern = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles)]
    with open(os.path.join(arguments.work, "pattern.txt"), "w") as output:
        for row in pattern:
            output.write("".join(str(bit) for bit in reversed(row)) + "\n")

    write_bench(os.path.join(arguments.work, "scan_shift_tb.v"), module, chains, cycles)
    files += [os.path.abspath(arguments.netlist), os.path.join(arguments.work, "scan_shift_tb.v")]
    with open(os.path.join(arguments.work, "files.f"), "w") as output:
        output.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    summary = {
        "top": arguments.top,
        "netlist": os.path.abspath(arguments.netlist),
        "chains": chains,
        "flops": len(flops),
        "unchained": unchained[:20],
        "unchained_count": len(unchained),
        "cycles": cycles,
    }
    with open(os.path.join(arguments.work, "chains.json"), "w") as output:
        json.dump(summary, output, indent=1)
    print("scan shift: %s, %d chains traced, %d flops, longest chain %d, %d cycles to simulate"
          % (arguments.top, len(chains), len(flops), longest, cycles))
    return 0


def judge(arguments):
    if arguments.status != 0:
        raise Failed("the simulation ended with status %d, see %s" % (arguments.status, os.path.join(arguments.work, "simulation.log")))
    summary_path = os.path.join(arguments.work, "chains.json")
    if not os.path.isfile(summary_path):
        raise Failed("no %s, prepare has not run" % summary_path)
    with open(summary_path) as source:
        summary = json.load(source)
    chains = summary["chains"]
    cycles = summary["cycles"]

    with open(os.path.join(arguments.work, "pattern.txt")) as source:
        pattern = [line.strip() for line in source if line.strip()]
    output_path = os.path.join(arguments.work, "scan_out.txt")
    if not os.path.isfile(output_path):
        raise Failed("no %s, the simulation did not run" % output_path)
    with open(output_path) as source:
        observed = [line.strip() for line in source if line.strip()]
    if len(observed) != cycles:
        raise Failed("%s has %d cycles of %d" % (output_path, len(observed), cycles))
    width = len(chains)
    for line in observed:
        if len(line) != width or set(line) - set("01xXzZ"):
            raise Failed("cannot read scan output line '%s'" % line)

    failures = 0
    for chain in chains:
        index = chain["index"]
        column = width - 1 - index
        sent = [row[column] for row in pattern]
        seen = [row[column].lower() for row in observed]
        length = chain["length"]
        inversion = chain["inversions"]
        problems = []
        if chain["problem"]:
            problems.append(chain["problem"])
        if len(chain["clocks"]) != 1 or chain["clocks"][0] == "None":
            problems.append("clocks %s" % ", ".join(chain["clocks"]))

        # the cycle at which the first pattern bit comes out, whatever the netlist says
        delay = None
        for candidate in range(cycles - EXTRA_CYCLES // 2):
            window = range(candidate, cycles)
            if all(seen[cycle] in "01" for cycle in window):
                expected = [str(int(sent[cycle - candidate]) ^ inversion) for cycle in window]
                inverse = [str(1 - int(bit)) for bit in expected]
                tail = [seen[cycle] for cycle in window]
                if tail == expected or tail == inverse:
                    delay = candidate
                    if tail == inverse:
                        problems.append("pattern comes out with the opposite polarity")
                    break
        if delay is None:
            problems.append("pattern never comes out")
        elif delay != length:
            problems.append("pattern comes out after %d cycles, the netlist has %d flops" % (delay, length))
        else:
            unknown_before = all(seen[cycle] not in "01" for cycle in range(length))
            if not unknown_before:
                problems.append("known value before the chain is full")
        status = "FAIL" if problems else "pass"
        print("%s chain %d (%s to %s): %d flops, %s, clock %s%s"
              % (status, index, chain["scan_in"], chain["scan_out"], length,
                 "inverting" if inversion else "non-inverting", "/".join(chain["clocks"]),
                 "" if not problems else ": " + "; ".join(problems)))
        failures += bool(problems)

    passed = len(chains) - failures
    own = sum(chain["own"] for chain in chains)
    unchained = summary["unchained_count"]
    if unchained:
        failures += 1
        print("FAIL %d flops on no chain, for example %s" % (unchained, ", ".join(summary["unchained"][:5])))
    if own != summary["flops"]:
        failures += 1
        print("FAIL the chains hold %d of the netlist's %d flops" % (own, summary["flops"]))
    verdict = "PASS" if not failures else "FAIL"
    inside = sum(chain["length"] for chain in chains) - own
    print("SCAN SHIFT %s %s: %d of %d chains shift, %d of %d flops on chains%s"
          % (verdict, summary["top"], passed, len(chains), own, summary["flops"],
             ", %d more in the tiles" % inside if inside else ""))
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="trace the chains and write the cell models, pattern and testbench")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--top", required=True)
    setup.add_argument("--kit", required=True)
    setup.add_argument("--work", required=True)
    setup.add_argument("--tile-netlist")
    setup.add_argument("--ram-model")
    setup.add_argument("--async-ports", nargs="*", default=[], help="asynchronous inputs, whose first flop ends no chain")
    setup.add_argument("--seed", type=int, default=1)
    verdict = commands.add_parser("judge", help="compare the simulated scan outputs with the pattern")
    verdict.add_argument("--work", required=True)
    verdict.add_argument("--status", type=int, default=0, help="exit status of the simulation")
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            return prepare(arguments)
        return judge(arguments)
    except Failed as error:
        print("SCAN SHIFT FAIL: %s" % error)
        return 1
    except (OSError, ValueError, IndexError, KeyError) as error:
        print("SCAN SHIFT FAIL: cannot run (%s: %s)" % (type(error).__name__, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
