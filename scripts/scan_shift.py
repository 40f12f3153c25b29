#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TESTBENCH = os.path.join(ROOT, "tests", "cases", "scan_shift_tb.sv")
SEQUENTIAL_CELLS = os.path.join(ROOT, "tests", "cases", "scan_shift_cells.sv")
MACRO_MODELS = [os.path.join(ROOT, "tb", "models", "fakeregfile_64x64.sv")]

# Cells that scan_shift_cells.sv models, and those on the scan path.
OWN_MODELS = re.compile(r"(SDF|DFF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)")
BUFFERS = re.compile(r"(BUF|HB|CKBUF)")
INVERTERS = re.compile(r"(INV|CKINV)")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")


class ScanError(Exception):
    pass


# netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.instances = {}
        self.aliases = []

    def port_bits(self, direction=None):
        bits = []
        for port_direction, name, msb, lsb in self.ports:
            if direction and port_direction != direction:
                continue
            bits.extend([name] if msb is None else [f"{name}[{index}]" for index in span(msb, lsb)])
        return bits


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def plain_name(token):
    return token[1:] if token.startswith("\\") else token


def expression(tokens, position, module):
    """Bits of one connection, msb first, and the position after it."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = expression(tokens, position, module)
            bits.extend(part)
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        digits = value[1:].replace("_", "")
        number = 0 if re.search("[xXzZ]", digits) else int(digits, base)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
    name = plain_name(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        msb = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            return [f"{name}[{index}]" for index in span(msb, int(tokens[position + 3]))], position + 5
        return [f"{name}[{msb}]"], position + 3
    if name in module.widths:
        return [f"{name}[{index}]" for index in span(*module.widths[name])], position
    return [name], position


def read_module(body):
    statements = body.split(";")
    module = Module(plain_name(TOKEN.findall(statements[0])[0]))
    for statement in statements[1:]:
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword in ("input", "output", "inout", "wire"):
            msb = lsb = None
            names = tokens[1:]
            if names and names[0] == "[":
                msb, lsb = int(names[1]), int(names[3])
                names = names[5:]
            for name in (plain_name(name) for name in names if name != ","):
                if msb is not None:
                    module.widths[name] = (msb, lsb)
                if keyword != "wire":
                    module.ports.append((keyword, name, msb, lsb))
        elif keyword == "assign":
            left, _ = expression(tokens, 1, module)
            right, _ = expression(tokens, tokens.index("=") + 1, module)
            module.aliases.extend(zip(left, right))
        else:
            pins = {}
            position = 3
            while position < len(tokens):
                if tokens[position] == ".":
                    pin = plain_name(tokens[position + 1])
                    if tokens[position + 3] == ")":
                        pins[pin] = []
                        position += 4
                        continue
                    pins[pin], position = expression(tokens, position + 3, module)
                position += 1
            module.instances[plain_name(tokens[1])] = (tokens[0], pins)
    return module


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
            module = read_module(body)
            modules[module.name] = module
    return modules


def kit_directions():
    """Pin directions of the kit's cells and the register file, from their LEF."""
    directions = {}
    paths = glob.glob(os.path.join(KIT_DIR, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    paths.append(os.path.join(KIT_DIR, "lef", "fakeregfile_64x64.lef"))
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
    return directions


class Connectivity:
    """Driver and loads of every net bit of one module, by instance and pin bit."""

    def __init__(self, module, modules, directions):
        self.module = module
        self.loads = {}
        self.driver = {}
        self.outputs = set(module.port_bits("output"))
        for name, (cell, pins) in module.instances.items():
            if cell in modules:
                block = modules[cell]
                cell_directions = {port: direction for direction, port, _, _ in block.ports}
                buses = {port for _, port, msb, _ in block.ports if msb is not None}
            else:
                cell_directions = directions.get(cell, {})
                buses = set()
            for pin, bits in pins.items():
                direction = cell_directions.get(pin, "input")
                for index, bit in enumerate(bits):
                    pin_bit = f"{pin}[{len(bits) - 1 - index}]" if pin in buses else pin
                    if direction == "output":
                        self.driver[bit] = (name, pin_bit)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin_bit))
        for left, right in module.aliases:
            self.loads.setdefault(right, []).append(("=", left))

    def pin_net(self, instance, pin_bit):
        cell, pins = self.module.instances[instance]
        if pin_bit in pins:
            return pins[pin_bit][0] if pins[pin_bit] else None
        match = re.fullmatch(r"(.*)\[(\d+)\]", pin_bit)
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            index = len(bits) - 1 - int(match.group(2))
            return bits[index] if 0 <= index < len(bits) else None
        return None


# chain tracing

class Chain:
    def __init__(self, module, entry):
        self.module = module
        self.entry = entry
        self.exit = None
        self.own_flops = []
        self.length = 0
        self.inverting = False
        self.blocks = []


class Tracer:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.connectivity = {}
        self.chains = {}

    def connect(self, module_name):
        if module_name not in self.connectivity:
            self.connectivity[module_name] = Connectivity(self.modules[module_name], self.modules, self.directions)
        return self.connectivity[module_name]

    def next_stops(self, connectivity, net):
        """Scan inputs and ports that a net reaches through buffers and inverters."""
        stops = []
        pending = [(net, False)]
        seen = set()
        while pending:
            bit, inverted = pending.pop()
            if bit is None or bit in seen:
                continue
            seen.add(bit)
            if bit in connectivity.outputs and bit.startswith("scan_out["):
                stops.append(("port", bit, None, inverted))
            for instance, pin in connectivity.loads.get(bit, []):
                if instance == "=":
                    pending.append((pin, inverted))
                    continue
                cell = connectivity.module.instances[instance][0]
                if cell.startswith("SDF") and pin == "SI":
                    stops.append(("flop", instance, cell, inverted))
                elif cell in self.modules and pin.startswith("scan_in["):
                    stops.append(("block", instance, pin, inverted))
                elif pin == "A" and BUFFERS.match(cell):
                    pending.append((connectivity.pin_net(instance, "Y"), inverted))
                elif pin == "A" and INVERTERS.match(cell):
                    pending.append((connectivity.pin_net(instance, "Y"), not inverted))
        return stops

    def trace(self, module_name, entry):
        key = (module_name, entry)
        if key in self.chains:
            return self.chains[key]
        connectivity = self.connect(module_name)
        chain = Chain(module_name, entry)
        net = entry
        inverted = False
        visited = set()
        while True:
            stops = self.next_stops(connectivity, net)
            if len(stops) != 1:
                where = ", ".join(f"{kind} {name}" for kind, name, _, _ in stops) or "nothing"
                raise ScanError(f"{module_name}: chain from {entry}: net {net} reaches {where}")
            kind, name, detail, stop_inverted = stops[0]
            inverted ^= stop_inverted
            if kind == "port":
                chain.exit = name
                break
            if name in visited:
                raise ScanError(f"{module_name}: chain from {entry} loops at {name}")
            visited.add(name)
            if kind == "flop":
                if not detail.startswith("SDFH"):
                    raise ScanError(f"{module_name}: {name} ({detail}) is not a rising-edge scan flop")
                chain.own_flops.append(name)
                chain.length += 1
                inverted = not inverted
                net = connectivity.pin_net(name, "QN")
            else:
                cell = connectivity.module.instances[name][0]
                inner = self.trace(cell, detail)
                chain.blocks.append((name, detail, inner))
                chain.length += inner.length
                inverted ^= inner.inverting
                net = connectivity.pin_net(name, inner.exit)
        chain.inverting = inverted
        self.chains[key] = chain
        return chain


def trace_chains(modules, top):
    tracer = Tracer(modules, kit_directions())
    module = modules[top]
    chains = []
    for entry in [bit for bit in module.port_bits("input") if bit.startswith("scan_in[")]:
        chains.append(tracer.trace(top, entry))
    chains.sort(key=lambda chain: int(re.search(r"\d+", chain.entry).group()))

    problems = []
    for chain in chains:
        if chain.exit != chain.entry.replace("scan_in", "scan_out"):
            problems.append(f"{top}: chain from {chain.entry} ends at {chain.exit}")
        for instance, pin, inner in chain.blocks:
            if inner.exit != pin.replace("scan_in", "scan_out"):
                problems.append(f"{top}: {instance} chain from {pin} ends at {inner.exit}")

    # every scan flop on one chain, every block chain used once
    def check_module(module_name, module_chains):
        own = {name for name, (cell, _) in modules[module_name].instances.items() if cell.startswith("SDF")}
        on_chains = [flop for chain in module_chains for flop in chain.own_flops]
        if len(on_chains) != len(set(on_chains)):
            problems.append(f"{module_name}: a scan flop is on two chains")
        left = own - set(on_chains)
        if left:
            problems.append(f"{module_name}: {len(left)} scan flops on no chain, such as {sorted(left)[0]}")

    check_module(top, chains)
    for block in {cell for chain in chains for _, _, inner in chain.blocks for cell in [inner.module]}:
        check_module(block, [inner for (module_name, _), inner in tracer.chains.items() if module_name == block])
    for name, (cell, pins) in module.instances.items():
        if cell not in modules:
            continue
        used = sorted(pin for chain in chains for instance, pin, _ in chain.blocks if instance == name)
        expected = sorted(bit for bit in modules[cell].port_bits("input") if bit.startswith("scan_in["))
        if used != expected:
            problems.append(f"{top}: {name} chains used {used}, has {expected}")
    return chains, problems


# simulation files

def kit_models(cells, out_dir):
    """The kit's models of the combinational cells in use, each renamed for its threshold voltage."""
    sources = {}
    for path in glob.glob(os.path.join(KIT_DIR, "verilog", "stdcell", "asap7sc7p5t_*_RVT_TT_*.v")):
        if "_SEQ_" in path:
            continue
        with open(path) as handle:
            for match in re.finditer(r"^module (\S+) .*?^endmodule", handle.read(), flags=re.S | re.M):
                sources[match.group(1)] = match.group(0)
    text = []
    for cell in sorted(cells):
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", cell)
        if base not in sources:
            raise ScanError(f"no simulation model of {cell}")
        model = re.sub(r"\bspecify\b.*?\bendspecify\b", "", sources[base], flags=re.S)
        text.append(model.replace(f"module {base} ", f"module {cell} ", 1))
    path = os.path.join(out_dir, "kit_cells.v")
    with open(path, "w") as handle:
        handle.write("\n\n".join(text) + "\n")
    return path


def write_dut(module, chains, out_dir):
    own = {"clk", "cfg_clk", "rst_n", "cfg_rst_n", "scan_en", "scan_in", "scan_out"}
    lines = [f"localparam int CHAINS = {len(chains)};",
             "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain.length) for chain in chains) + "};",
             "localparam bit INVERT [CHAINS] = '{" + ", ".join(str(int(chain.inverting)) for chain in chains) + "};",
             "logic [CHAINS-1:0] scan_in;",
             "wire [CHAINS-1:0] scan_out;"]
    connections = []
    for direction, name, msb, lsb in module.ports:
        connections.append(f"    .{name}({name})")
        if name in own:
            continue
        width = "" if msb is None else f"[{msb}:{lsb}] "
        if direction == "input":
            lines.append(f"logic {width}{name} = '0;")
        else:
            lines.append(f"wire {width}{name};")
    lines.append(f"{module.name} dut (\n" + ",\n".join(connections) + "\n);")
    with open(os.path.join(out_dir, "scan_shift_dut.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module whose chains are shifted")
    parser.add_argument("--netlist", action="append", required=True,
                        help="stitched netlist, the top's first and then those of its blocks")
    parser.add_argument("--out", required=True, help="folder for the simulation")
    parser.add_argument("--sim", required=True, help="simulator command, given -f FILES --top TB --seed N")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains and stop")
    args = parser.parse_args()

    for path in args.netlist:
        if not os.path.isfile(path):
            print(f"SCAN FAIL: no netlist {path}")
            return 1
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        print(f"SCAN FAIL: no module {args.top} in {' '.join(args.netlist)}")
        return 1
    try:
        chains, problems = trace_chains(modules, args.top)
    except ScanError as error:
        print(f"SCAN FAIL: {error}")
        return 1

    print(f"{'chain':>11} {'own':>6} {'blocks':>7} {'length':>7}  polarity")
    for chain in chains:
        block_flops = chain.length - len(chain.own_flops)
        polarity = "inverting" if chain.inverting else "not inverting"
        print(f"{chain.entry:>11} {len(chain.own_flops):>6} {block_flops:>7} {chain.length:>7}  {polarity}"
              f"  {' '.join(instance for instance, _, _ in chain.blocks)}")
    for problem in problems:
        print(f"SCAN FAIL: {problem}")
    if problems or not chains:
        return 1
    if args.trace_only:
        return 0

    os.makedirs(args.out, exist_ok=True)
    cells = {cell for module in modules.values() for cell, _ in module.instances.values()}
    cells = {cell for cell in cells if cell not in modules and cell != "fakeregfile_64x64" and not OWN_MODELS.match(cell)}
    try:
        kit_file = kit_models(cells, args.out)
    except ScanError as error:
        print(f"SCAN FAIL: {error}")
        return 1
    write_dut(modules[args.top], chains, args.out)
    files = [kit_file, SEQUENTIAL_CELLS] + MACRO_MODELS + [os.path.abspath(path) for path in args.netlist]
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write(f"+incdir+{os.path.abspath(args.out)}\n")
        handle.write("\n".join(files + [TESTBENCH]) + "\n")

    command = shlex.split(args.sim) + ["-f", os.path.join(args.out, "files.f"), "--top", "scan_shift_tb", "--seed", "1"]
    log_path = os.path.join(args.out, "sim.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith("SCAN"):
            print(line)
    passed = result.returncode == 0 and any(line.strip() == "SCAN PASS" for line in lines)
    if not passed:
        print("\n".join(lines[-10:]))
        print(f"SCAN FAIL: simulation exit {result.returncode}, log {log_path}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
