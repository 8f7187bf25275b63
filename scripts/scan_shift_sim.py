#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift_sim.py   Scan shift through every chain of a netlist
# ------------------------------------------------------------------
"""Traces every scan chain of the final netlist of the tile or the top,
through the tiles where a chain crosses them, and shifts a random
pattern through each in Icarus. A chain passes when its pattern leaves
at scan_out, not inverted, after exactly as many shifts as the chain
has flops, and every flop of it holds its own bit of the pattern at
each snapshot. Lock-up latches add no shift. Only the cells that can
reach a scan output with scan_en high are simulated, unless --whole is
given: the top's whole netlist would take hours for its chains of some
6,650 flops. --chains judges some chains only, for a netlist whose
other chains are not stitched yet (coverage then counts the tiles'
flops alone).

    python3 scripts/scan_shift_sim.py --level tile [--netlist V] [--work DIR]
    python3 scripts/scan_shift_sim.py --level top [--netlist V] [--tile-netlist V] [--work DIR] [--chains 0,1,2,3]
"""

import argparse
import os
import pathlib
import random
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
NETLISTS = {
    "tile": BUILD / "eider_tile" / "final" / "6_final.v",
    "top": BUILD / "eider_rs" / "final" / "6_final.v",
}
TOPS = {"tile": "eider_tile", "top": "eider_rs"}
TILE = "eider_tile"
PERIOD_NS = 10.0
EXTRA_CYCLES = 64
SNAPSHOTS = 8
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")


# ========================= Kit models ==============================
def kit_models():
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        sys.exit("FLOW_HOME must name the OpenROAD flow scripts")
    return sorted((pathlib.Path(flow) / "platforms/asap7/verilog/stdcell").glob("asap7sc7p5t_*_RVT_*.v"))


def prepare_models(work):
    """Run-time copies of the kit's models, with 10 ps on every flop
    and latch output. Clock buffers and gates have no delay in the
    models, so a flop behind a deeper branch would otherwise see its
    neighbour's new value at the same edge."""
    copies = []
    for model in kit_models():
        text = model.read_text()
        text = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #0.01 (\2, ", text, flags=re.M)
        copy = work / model.name
        copy.write_text(text)
        copies.append(copy)
    return copies


def run(command, work):
    """A tool run that prints the end of its log when it fails"""
    done = subprocess.run(command, cwd=work, capture_output=True, text=True)
    if done.returncode:
        print("\n".join((done.stdout + done.stderr).splitlines()[-20:]))
        sys.exit(f"{command[0]} failed with exit {done.returncode}")
    return done


def cell_directions():
    """Pin directions of every kit cell, from its model"""
    directions = {}
    for model in kit_models():
        for name, body in re.findall(r"^module (\w+)\s*\(.*?\);(.*?)^endmodule", model.read_text(), re.S | re.M):
            pins = {}
            for way, names in re.findall(r"^\s*(input|output)\s+([^;]*);", body, re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = way
            directions[name] = pins
    return directions


def rvt(cell):
    """The kit ships RVT models only, and every flavour has the same
    logic, so netlist copies name the RVT cells."""
    return re.sub(r"_ASAP7_75t_(?:SL|L)$", "_ASAP7_75t_R", cell)


# ========================= Netlist =================================
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []        # (direction, name, msb, lsb)
        self.buses = {}        # name: (msb, lsb)
        self.instances = []    # (cell, name, {pin: [net, ...] most significant first})

    def port_bits(self, name):
        msb, lsb = self.buses.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"'{bit.lower()}" for bit in bits]


def parse_netlist(text):
    tokens = TOKEN.findall(text)
    position = 0
    modules = {}

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected}, found {token} near token {position}")
        return token

    def peek():
        return tokens[position]

    def expression(module):
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        token = take()
        if "'" in token:
            return constant_bits(token)
        if peek() == "[":
            take("[")
            index = take()
            take("]")
            return [f"{token}[{index}]"]
        return module.port_bits(token)

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(take())
        while take() != ";":
            pass
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if peek() == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                while True:
                    name = take()
                    if msb is not None:
                        module.buses[name] = (msb, lsb)
                    if word != "wire":
                        module.ports.append((word, name, msb, lsb))
                    if take() == ";":
                        break
                continue
            if word == "assign":
                target = expression(module)
                take("=")
                source = expression(module)
                take(";")
                for left, right in zip(target, source):
                    module.instances.append(("assign", f"assign_{len(module.instances)}", {"Y": [left], "A": [right]}))
                continue
            cell, name = word, take()
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = expression(module) if peek() != ")" else []
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            if not cell.startswith(PHYSICAL_CELLS):
                module.instances.append((cell, name, pins))
        modules[module.name] = module
    return modules


def escape(name):
    return name + " " if name.startswith("\\") else name


def write_netlist(modules, path):
    """Verilog of the modules, kit cells renamed to RVT"""
    lines = []
    for module in modules:
        lines.append(f"module {module.name} ({', '.join(name for _, name, _, _ in module.ports)});")
        declared = set()
        for way, name, msb, lsb in module.ports:
            width = f"[{msb}:{lsb}] " if msb is not None else ""
            lines.append(f"  {way} {width}{name};")
            declared.add(name)
        wires = set()
        for _, _, pins in module.instances:
            for bits in pins.values():
                for bit in bits:
                    if bit.startswith("'"):
                        continue
                    base = re.sub(r"\[\d+\]$", "", bit) if not bit.startswith("\\") else bit
                    if base not in declared:
                        wires.add(base)
        for wire in sorted(wires):
            msb, lsb = module.buses.get(wire, (None, None))
            width = f"[{msb}:{lsb}] " if msb is not None else ""
            lines.append(f"  wire {width}{escape(wire)};")
        for cell, name, pins in module.instances:
            if cell == "assign":
                lines.append(f"  assign {escape(pins['Y'][0])} = {escape(pins['A'][0])};")
                continue
            connections = []
            for pin, bits in pins.items():
                values = [f"1'b{bit[1]}" if bit.startswith("'") else escape(bit) for bit in bits]
                joined = values[0] if len(values) == 1 else "{" + ", ".join(values) + "}"
                connections.append(f".{pin}({joined if values else ''})")
            lines.append(f"  {rvt(cell)} {escape(name)} ({', '.join(connections)});")
        lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# ========================= Connectivity ============================
class Design:
    """Drivers and sinks of one module's nets, with the pin directions
    of the kit's cells and of the tile"""

    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.drivers = {}
        self.input_bits = set()
        for way, name, _, _ in module.ports:
            if way == "input":
                self.input_bits.update(module.port_bits(name))
        for index, (cell, name, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                if self.direction(cell, pin) == "output":
                    for bit_index, bit in enumerate(bits):
                        self.drivers[bit] = (index, pin, bit_index)

    def direction(self, cell, pin):
        if cell == "assign":
            return "output" if pin == "Y" else "input"
        return self.directions.get(rvt(cell), self.directions.get(cell, {})).get(pin)


def tile_directions(tile_module):
    return {way_name: way for way, way_name, _, _ in tile_module.ports}


def is_flop(cell):
    return cell.startswith(("SDF", "DFF"))


def is_gate(cell):
    return cell.startswith("ICG")


def is_latch(cell):
    return cell.startswith(("DLL", "DHL"))


class Cell:
    """One stage of a chain: its instance path, its kind (rise, fall,
    low latch, high latch), the pin that drives the chain on, and the
    inversions between that pin and scan_out"""

    def __init__(self, path, kind, pin, after):
        self.path = path
        self.kind = kind
        self.pin = pin
        self.after = after

    @property
    def name(self):
        return "/".join(self.path)

    @property
    def is_flop(self):
        return self.kind in ("rise", "fall")


def trace_back(design, net, tile_traces):
    """Walks a chain from a net back to the input port that feeds it.
    Returns (port or None, cells in shift order, inversions, fault)."""
    cells = []
    inversions = 0
    seen = set()
    while True:
        if net in design.input_bits:
            cells.reverse()
            return net, cells, inversions, None
        if net in seen:
            return None, cells, inversions, f"loop at {net}"
        seen.add(net)
        if net not in design.drivers:
            return None, cells, inversions, f"{net} is undriven"
        index, pin, bit_index = design.drivers[net]
        cell, name, pins = design.module.instances[index]
        if cell == TILE:
            port, inner_cells, inner_inversions, fault, port_pin, port_index = tile_traces(pin, bit_index)
            if fault:
                return None, cells, inversions, f"inside {name}: {fault}"
            cells += [Cell((name, *inner.path), inner.kind, inner.pin, inner.after + inversions)
                      for inner in reversed(inner_cells)]
            inversions += inner_inversions
            net = pins[port_pin][port_index]
        elif is_flop(cell) and pin in ("QN", "Q"):
            kind = "fall" if cell.startswith(("SDFL", "DFFL")) else "rise"
            cells.append(Cell((name,), kind, pin, inversions))
            inversions += pin == "QN"
            if "SI" not in pins:
                return None, cells, inversions, f"{name} ({cell}) is no scan flop"
            net = pins["SI"][0]
        elif is_latch(cell) and pin == "Q":
            kind = "low latch" if cell.startswith("DLL") else "high latch"
            cells.append(Cell((name,), kind, pin, inversions))
            net = pins["D"][0]
        elif cell == "assign" or cell.startswith(("BUF", "HB", "INV", "CKINV")):
            inversions += "INV" in cell
            net = pins["A"][0]
        else:
            return None, cells, inversions, f"{net} is driven by {name} ({cell}) pin {pin}"


def races(cells):
    """Links on which a bit can pass two flops in one shift: a
    rising-edge flop into a falling-edge flop with no low latch between"""
    count = 0
    previous = None
    for cell in cells:
        if cell.kind == "high latch":
            continue
        count += cell.kind == "fall" and previous == "rise"
        previous = cell.kind
    return count


# ========================= Reduction ===============================
def reduce(design, roots, tile_inputs=None):
    """The instances that can reach the roots with scan_en high: flops
    through SI, SE and CLK, clock gates through CLK and SE, tiles
    through the inputs that their own reduction keeps. D and ENA are
    left open, so the shift is shown not to depend on them."""
    keep = set()
    reached_inputs = set()
    pending = list(roots)
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited or net.startswith("'"):
            continue
        visited.add(net)
        if net in design.input_bits:
            reached_inputs.add(net)
            continue
        if net not in design.drivers:
            continue
        index = design.drivers[net][0]
        keep.add(index)
        cell, _, pins = design.module.instances[index]
        if is_flop(cell):
            followed = ("SI", "SE", "CLK")
        elif is_gate(cell):
            followed = ("SE", "CLK")
        elif cell == TILE:
            followed = tile_inputs
        else:
            followed = [pin for pin in pins if design.direction(cell, pin) == "input"]
        for pin in followed:
            pending += pins.get(pin, [])
    reduced = Module(design.module.name)
    reduced.ports = design.module.ports
    reduced.buses = design.module.buses
    reduced.instances = [design.module.instances[index] for index in sorted(keep)]
    return reduced, reached_inputs


# ========================= Testbench ===============================
def hierarchical(path, pin):
    return "dut." + ".".join(escape(part) for part in path) + f".{pin}"


def testbench(module, chains, cycles, snapshot_cells, first_snapshot, work):
    """Each shift cycle strobes scan_out and sets scan_in in the low
    phase before the rising edge, so a correct chain of n flops shows a
    bit at scan_out n strobes after the one at which it went in."""
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    connections = []
    for way, name, msb, lsb in module.ports:
        vector = f"[{msb}:{lsb}] " if msb is not None else ""
        width = abs(msb - lsb) + 1 if msb is not None else 1
        if way == "input":
            start = "1'b1" if name == "scan_en" else f"{width}'d0"
            lines.append(f"  reg {vector}{name} = {start};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    clocks = [name for _, name, _, _ in module.ports if name in ("clk", "aclk")]
    if "clk" not in clocks:
        sys.exit(f"{module.name} has no port clk")
    half = PERIOD_NS / 2
    lines += [
        f"  reg [{chains - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer trace;",
        "  integer snapshots;",
        f"  {module.name} dut ({', '.join(connections)});",
    ]
    lines += [f"  always #{half} {clock} = ~{clock};" for clock in clocks]

    # Every flop's output, in chain order
    lines.append("  task snapshot;")
    lines.append("    begin")
    for cell in snapshot_cells:
        lines.append(f'      $fwrite(snapshots, "%b", {hierarchical(cell.path, cell.pin)});')
    lines += ['      $fwrite(snapshots, "\\n");', "    end", "  endtask"]

    lines += [
        "  initial begin",
        '    $readmemb("stimulus.mem", stimulus);',
        '    trace = $fopen("trace.txt", "w");',
        '    snapshots = $fopen("snapshots.txt", "w");',
        f"    #{half - 0.2};",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      $fdisplay(trace, \"%b\", scan_out[{chains - 1}:0]);",
        f"      if (cycle >= {first_snapshot} && cycle < {first_snapshot + SNAPSHOTS}) snapshot;",
        f"      scan_in[{chains - 1}:0] = stimulus[cycle];",
        f"      #{PERIOD_NS};",
        "    end",
        "    $fclose(trace);",
        "    $fclose(snapshots);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path = work / "scan_tb.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--level", choices=("tile", "top"), default="tile")
    parser.add_argument("--netlist", type=pathlib.Path)
    parser.add_argument("--tile-netlist", type=pathlib.Path, default=NETLISTS["tile"])
    parser.add_argument("--work", type=pathlib.Path)
    parser.add_argument("--whole", action="store_true", help="simulate every cell, not only the scan paths")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--chains", help="judge only these chains, as in 0,1,2,3")
    args = parser.parse_args()
    netlist = args.netlist or NETLISTS[args.level]
    work = (args.work or BUILD / "checks" / f"scan_shift_{args.level}").resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Netlists and their connectivity
    directions = cell_directions()
    modules = parse_netlist(netlist.read_text())
    top = modules.get(TOPS[args.level])
    if top is None:
        sys.exit(f"no module {TOPS[args.level]} in {netlist}")
    tile = None
    if args.level == "top":
        tile = parse_netlist(args.tile_netlist.read_text()).get(TILE)
        if tile is None:
            sys.exit(f"no module {TILE} in {args.tile_netlist}")
        directions[TILE] = tile_directions(tile)
    design = Design(top, directions)
    tile_design = Design(tile, directions) if tile else None

    traces = {}

    def tile_traces(pin, bit_index):
        key = (pin, bit_index)
        if key not in traces:
            port, cells, inversions, fault = trace_back(tile_design, tile.port_bits(pin)[bit_index], None)
            port_pin = re.sub(r"\[\d+\]$", "", port or "")
            port_index = tile.port_bits(port_pin).index(port) if port else None
            traces[key] = (port, cells, inversions, fault, port_pin, port_index)
        return traces[key]

    # Chains, traced back from each scan_out bit
    outputs = top.port_bits("scan_out")
    inputs = top.port_bits("scan_in")
    count = len(outputs)
    failures = []
    if sorted(inputs) != sorted(f"scan_in[{chain}]" for chain in range(count)):
        print(f"FAIL  ports: scan_in has {len(inputs)} bits and scan_out {count}")
        failures.append("ports")
    selected = list(range(count))
    if args.chains:
        selected = sorted({int(chain) for chain in args.chains.split(",")})
        if not selected or not set(selected) <= set(range(count)):
            sys.exit(f"--chains {args.chains}: the netlist has chains 0 to {count - 1}")
        print(f"note: chains {', '.join(map(str, selected))} only; coverage counts the tiles' flops alone")
    chains = []
    for chain in selected:
        out_bit = f"scan_out[{chain}]"
        in_bit = f"scan_in[{chain}]"
        port, cells, inversions, fault = trace_back(design, out_bit, tile_traces)
        if fault is None and port != in_bit:
            fault = f"{out_bit} is fed from {port}"
        if fault is None and inversions % 2:
            fault = f"{out_bit} repeats {in_bit} inverted ({inversions} inversions)"
        if fault is None and not any(cell.is_flop for cell in cells):
            fault = f"{out_bit} holds no flop"
        chains.append((chain, [cell for cell in cells if cell.is_flop], cells, fault))

    # Every flop of the level, tiles included, is in exactly one chain
    tiles = [name for cell, name, _ in top.instances if cell == TILE]
    all_flops = [] if args.chains else [name for cell, name, _ in top.instances if is_flop(cell)]
    plain = [] if args.chains else [name for cell, name, _ in top.instances if is_flop(cell) and not cell.startswith("SDF")]
    if tile:
        tile_flops = [name for cell, name, _ in tile.instances if is_flop(cell)]
        all_flops += [f"{instance}/{flop}" for instance in tiles for flop in tile_flops]
        plain += [name for cell, name, _ in tile.instances if is_flop(cell) and not cell.startswith("SDF")]
    chained = [cell.name for _, flops, _, _ in chains for cell in flops]
    repeated = len(chained) - len(set(chained))
    missing = len(set(all_flops) - set(chained))
    strays = len(set(chained) - set(all_flops))
    coverage = (f"{len(all_flops)} flops ({len(tiles)} tiles), {len(set(chained))} in chains, "
                f"{missing} in none, {repeated} in two, {len(plain)} without scan")
    if strays:
        coverage += f", {strays} in chains but not counted"
    if missing or repeated or strays or plain or not all_flops:
        print(f"FAIL  coverage: {coverage}")
        failures.append("coverage")
    else:
        print(f"PASS  coverage: {coverage}")

    # Netlist for the simulation
    traced = [(chain, flops, cells) for chain, flops, cells, fault in chains if fault is None]
    for chain, flops, _, fault in chains:
        if fault:
            print(f"FAIL  chain {chain}: {len(flops)} flops traced back from scan_out, {fault}")
            failures.append(f"chain {chain}")
    if not traced:
        print("SCAN SHIFT FAIL")
        return 1

    roots = [f"scan_out[{chain}]" for chain, _, _ in traced]
    if args.whole:
        written = [tile, top] if tile else [top]
    else:
        written = []
        tile_inputs = None
        if tile:
            reduced_tile, reached = reduce(tile_design, tile.port_bits("scan_out"))
            tile_inputs = sorted({re.sub(r"\[\d+\]$", "", bit) for bit in reached})
            written.append(reduced_tile)
        reduced_top, _ = reduce(design, roots, tile_inputs)
        written.append(reduced_top)
    simulated = sum(len(module.instances) * (len(tiles) if module.name == TILE and args.level == "top" else 1)
                    for module in written)
    netlist_copy = work / "netlist.v"
    write_netlist(written, netlist_copy)
    models = prepare_models(work)

    # Random pattern on every chain, with snapshots of every flop once
    # the longest chain is full
    longest = max(len(flops) for _, flops, _ in traced)
    cycles = longest + max(EXTRA_CYCLES, SNAPSHOTS)
    pattern = random.Random(args.seed)
    bits = [[pattern.randrange(2) for _ in range(cycles)] for _ in range(count)]
    with open(work / "stimulus.mem", "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(bits[chain][cycle]) for chain in reversed(range(count))) + "\n")
    snapshot_cells = [cell for _, flops, _ in traced for cell in flops]

    bench = testbench(top, count, cycles, snapshot_cells, longest, work)
    binary = work / "scan_tb.vvp"
    run(["iverilog", "-g2012", "-o", str(binary), str(bench), str(netlist_copy), *map(str, models)], work)
    run(["vvp", "-n", str(binary)], work)
    trace = [line.strip() for line in (work / "trace.txt").read_text().splitlines()]
    if len(trace) != cycles:
        sys.exit(f"the simulation traced {len(trace)} of {cycles} cycles")
    snapshots = [line.strip() for line in (work / "snapshots.txt").read_text().splitlines()]
    if len(snapshots) != SNAPSHOTS or any(len(line) != len(snapshot_cells) for line in snapshots):
        sys.exit(f"the simulation wrote {len(snapshots)} of {SNAPSHOTS} snapshots, "
                 f"not all of {len(snapshot_cells)} flops")

    # A bit that enters at strobe k leaves after exactly one shift per
    # flop, and flop i (from 1) holds the bit of strobe s - i at strobe s
    start = 0
    for chain, flops, cells in traced:
        seen = [line[count - 1 - chain] for line in trace]
        length = len(flops)
        falls = sum(cell.kind == "fall" for cell in flops)
        latches = sum(not cell.is_flop for cell in cells)
        crossed = len({cell.path[0] for cell in flops if len(cell.path) > 1}) if tile else 0
        expected = [str(bit) for bit in bits[chain][:cycles - length]]
        actual = seen[length:]
        wrong = [index for index, (want, got) in enumerate(zip(expected, actual)) if want != got]

        missed = set()
        for offset, line in enumerate(snapshots):
            strobe = longest + offset
            for position, cell in enumerate(flops, start=1):
                want = bits[chain][strobe - position] ^ (cell.after % 2)
                if line[start + position - 1] != str(want):
                    missed.add(position)
        start += length
        wrong_flops = [flops[position - 1].name for position in sorted(missed)]

        where = f", through {crossed} tiles" if crossed else ""
        summary = f"{length} flops{where}, {falls} falling, {latches} lock-up latches"
        if not wrong and not wrong_flops:
            print(f"PASS  chain {chain}: {summary}, {len(expected)} bits out intact after {length} shifts, "
                  f"every flop holds its own bit at {SNAPSHOTS} snapshots")
            continue
        details = []
        if wrong:
            inverted = all(got == ("1" if want == "0" else "0") for want, got in zip(expected, actual))
            found = [shift for shift in range(cycles - EXTRA_CYCLES // 2)
                     if all(seen[shift + index] == str(bits[chain][index]) for index in range(EXTRA_CYCLES // 2))]
            if inverted:
                details.append("the pattern leaves inverted")
            else:
                details.append(f"{len(wrong)} of {len(expected)} bits wrong, first at bit {wrong[0]} ({actual[wrong[0]]})")
                if found:
                    details.append(f"the pattern leaves after {found[0]} shifts")
        if wrong_flops:
            details.append(f"{len(wrong_flops)} flops miss their own bit, first {wrong_flops[0]}")
        links = races(cells)
        if links:
            details.append(f"a rising-edge flop feeds a falling-edge flop straight on {links} link{'s' * (links != 1)}")
        print(f"FAIL  chain {chain}: {summary}, expected after {length} shifts, {'; '.join(details)}")
        failures.append(f"chain {chain}")

    mode = "whole netlist" if args.whole else "scan paths"
    print(f"simulated {simulated} cells ({mode}) for {cycles} cycles")
    print("SCAN SHIFT FAIL" if failures else "SCAN SHIFT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
