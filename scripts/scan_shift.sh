#!/bin/bash
# Scan shift simulation of a level's routed netlist (Verilator)
#   scripts/scan_shift.sh rxeq_channel|rxeq_top [NETLIST...]
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: scripts/scan_shift.sh rxeq_channel|rxeq_top [NETLIST...]}
shift
case $level in
    rxeq_channel) netlists=(build/rxeq_channel/final.v) ;;
    rxeq_top) netlists=(build/rxeq_top/final.v build/rxeq_channel/final.v) ;;
    *) echo "FAIL unknown level $level"; exit 1 ;;
esac
if [ $# -gt 0 ]; then
    netlists=("$@")
fi
out=build/scan/$level
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# Chain lengths, cell models and the DUT hookup, from the netlists
python3 - "$level" "$out" "$platform" "${netlists[@]}" <<'PYTHON' | tee "$out/trace.log"
import glob
import gzip
import os
import re
import sys

level, out, platform = sys.argv[1:4]
netlist_files = sys.argv[4:]

# Structural Verilog as OpenROAD and Yosys write it

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
PLAIN = re.compile(r"[A-Za-z_][\w$]*$")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//.*", " ", text)
    for escaped, name, constant, number, symbol in TOKEN.findall(text):
        if escaped:
            yield ("name", escaped if PLAIN.match(escaped) else "\\" + escaped)
        elif name:
            yield ("name", name)
        elif constant:
            yield ("const", constant)
        elif number:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []


class Parser:
    def __init__(self, text, path):
        self.tokens = list(tokenize(text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise SyntaxError(f"{self.path}: unexpected end of file")
        if value is not None and token[1] != value:
            raise SyntaxError(f"{self.path}: expected '{value}', found '{token[1]}' "
                              f"at token {self.position}")
        self.position += 1
        return token[1]

    def number(self):
        kind, value = self.peek()
        if kind != "number":
            raise SyntaxError(f"{self.path}: expected a number, found '{value}'")
        self.position += 1
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def modules(self):
        while self.peek()[0] != "end":
            self.take("module")
            yield self.module()

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.take())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                if self.peek()[1] in ("wire", "reg"):
                    self.take()
                bits = self.range()
                while True:
                    name = self.take()
                    if bits is not None:
                        module.width[name] = bits
                    if word != "wire":
                        module.direction[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                for left, right in zip(target, source):
                    module.instances.append(("assign", left, {"A": [right], "Y": [left]}))
            else:
                self.instance(module, word)

    def instance(self, module, master):
        if self.peek()[1] == "#":
            depth = 0
            while True:
                symbol = self.take()
                depth += symbol == "("
                depth -= symbol == ")"
                if symbol == ")" and depth == 0:
                    break
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    # Bits of an expression, most significant first
    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "const":
            self.take()
            size, digits = value.split("'")
            bits = bin(int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]))
            bits = bits[2:].zfill(int(size))[-int(size):]
            return [f"1'b{bit}" for bit in bits]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
        elif name in module.width:
            msb, lsb = module.width[name]
        else:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


modules = {}
for path in netlist_files:
    if not os.path.isfile(path):
        print(f"FAIL netlist {path} not found")
        sys.exit(1)
    try:
        with open(path) as file:
            for module in Parser(file.read(), path).modules():
                modules[module.name] = module
    except (SyntaxError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
if level not in modules:
    print(f"FAIL module {level} not defined in {' '.join(netlist_files)}")
    sys.exit(1)

# Macro models, for their pin directions
macros = {}
for path in sorted(glob.glob("sim/*.v")):
    text = open(path).read()
    for name, body in re.findall(r"module\s+(\w+)\s*\((.*?)\);", text, re.S):
        macros[name] = {pin: direction for direction, pin in
                        re.findall(r"(input|output)\s+(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", body)}

# Cell functions from the kit's typical Liberty

def used_masters(name, seen):
    for master, _, _ in modules[name].instances:
        if master in modules and master not in seen:
            seen.add(master)
            used_masters(master, seen)
        elif master not in modules and master != "assign":
            seen.add(master)
    return seen


library_cells = sorted(master for master in used_masters(level, {level})
                       if master not in modules and master not in macros)
vt_names = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
needed = {}
for cell in library_cells:
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
    if not match:
        print(f"FAIL no model for {cell}")
        sys.exit(1)
    needed.setdefault(vt_names[match.group(1)], set()).add(cell)

cell_text = {}
for vt, cells in needed.items():
    for path in sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_{vt}_TT_nldm_*.lib*")):
        if "FAKE" in path or "250407" in path:
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        starts = [(match.start(), match.group(1)) for match in
                  re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, (position, cell) in enumerate(starts):
            if cell in cells:
                end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                cell_text[cell] = text[position:end]

# Fill and tap cells have no Liberty view and no pins
connected = set()
for module in modules.values():
    connected.update(master for master, _, pins in module.instances if pins)
physical = [cell for cell in library_cells if cell not in cell_text and cell not in connected]
missing = [cell for cell in library_cells if cell not in cell_text and cell in connected]
if missing:
    print(f"FAIL no Liberty cell for {' '.join(missing)}")
    sys.exit(1)
library_cells = [cell for cell in library_cells if cell in cell_text]


def verilog_expression(function):
    expression = function.strip()
    if re.search(r"'|\w\s+[\w(!]|\)\s*[\w(!]", expression):
        raise ValueError(f"unsupported Liberty function '{function}'")
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", expression)


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: match.group(1) if match.group(1)
                            in ("not", "and", "or") else f"values['{match.group(1)}']", expression)))


class Cell:
    def __init__(self, name, text):
        self.name = name
        self.pins = {}
        self.functions = {}
        headers = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        for index, header in enumerate(headers):
            segment = text[header.end():headers[index + 1].start() if index + 1 < len(headers) else len(text)]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", segment).group(1)
            if direction == "internal":
                continue
            self.pins[header.group(1)] = direction
            function = re.search(r"\b(?:state_)?function\s*:\s*\"([^\"]*)\"", segment)
            if function and direction == "output":
                self.functions[header.group(1)] = function.group(1)
        self.flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text)
        self.latch = re.search(r"\blatch\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text)
        gating = re.search(r"\bclock_gating_integrated_cell\s*:\s*\"?(\w+)", text)
        self.gating = gating.group(1) if gating else None
        self.inputs = [pin for pin, direction in self.pins.items() if direction == "input"]
        self.outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        self.scan_output = None
        self.scan_inverts = False
        self.follow = None
        if not self.flop and not self.latch and not self.gating and len(self.inputs) == 1 \
                and len(self.outputs) == 1:
            function = self.functions[self.outputs[0]].replace(" ", "").strip("()")
            if function in (self.inputs[0], "!" + self.inputs[0]):
                self.follow = function.startswith("!")

    def attribute(self, body, name):
        match = re.search(rf"\b{name}\s*:\s*\"([^\"]*)\"", body)
        return match.group(1) if match else None

    def model(self):
        pins = list(self.pins)
        lines = [f"module {self.name} ({', '.join(pins)});"]
        if self.inputs:
            lines.append(f"    input {', '.join(self.inputs)};")
        if self.outputs:
            lines.append(f"    output {', '.join(self.outputs)};")
        if self.gating:
            if self.gating != "latch_posedge_precontrol":
                raise ValueError(f"{self.name}: clock gate type {self.gating}")
            clock, = re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?clock_gate_clock_pin\s*:\s*true", cell_text[self.name])
            enables = re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?clock_gate_(?:enable|test)_pin\s*:\s*true",
                                 cell_text[self.name])
            lines += ["    reg enable_latch;",
                      f"    always @(*) if (!{clock}) enable_latch = {' | '.join(enables)};",
                      f"    assign {self.outputs[0]} = {clock} & enable_latch;"]
        elif self.flop:
            state, inverse, body = self.flop.groups()
            clocked_on = self.attribute(body, "clocked_on")
            next_state = self.attribute(body, "next_state")
            if self.attribute(body, "clear") or self.attribute(body, "preset"):
                raise ValueError(f"{self.name}: flop with clear or preset")
            edge = "negedge" if clocked_on.strip().startswith("!") else "posedge"
            clock = clocked_on.replace("!", "").strip()
            lines += [f"    reg {state};",
                      f"    wire {inverse} = ~{state};",
                      f"    always @({edge} {clock}) {state} <= {verilog_expression(next_state)};"]
            for pin in self.outputs:
                lines.append(f"    assign {pin} = {verilog_expression(self.functions[pin])};")
            if "SI" in self.pins and "SE" in self.pins:
                for pin in self.outputs:
                    responses = set()
                    for scan_in in (False, True):
                        for data in (False, True):
                            values = {name: False for name in self.inputs}
                            values.update(SE=True, SI=scan_in, D=data)
                            values[state] = evaluate(next_state, values)
                            values[inverse] = not values[state]
                            responses.add((scan_in, evaluate(self.functions[pin], values)))
                    if len(responses) == 2 and len({output for _, output in responses}) == 2:
                        self.scan_output = pin
                        self.scan_inverts = (True, False) in responses
        elif self.latch:
            state, inverse, body = self.latch.groups()
            enable = verilog_expression(self.attribute(body, "enable"))
            data = verilog_expression(self.attribute(body, "data_in"))
            lines += [f"    reg {state};",
                      f"    wire {inverse} = ~{state};",
                      f"    always @(*) if ({enable}) {state} = {data};"]
            for pin in self.outputs:
                lines.append(f"    assign {pin} = {verilog_expression(self.functions[pin])};")
        else:
            for pin in self.outputs:
                lines.append(f"    assign {pin} = {verilog_expression(self.functions[pin])};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


cells = {}
try:
    for name in library_cells:
        cells[name] = Cell(name, cell_text[name])
    with open(f"{out}/cells.v", "w") as file:
        for name in library_cells:
            file.write(cells[name].model())
        for name in physical:
            file.write(f"module {name};\nendmodule\n")
except (ValueError, AttributeError, KeyError) as error:
    print(f"FAIL cell models: {error}")
    sys.exit(1)

# Connectivity of each module

class Graph:
    def __init__(self, module):
        self.module = module
        self.drivers = {}
        self.loads = {}
        for port in module.ports:
            msb, lsb = module.width.get(port, (None, None))
            bits = [port] if msb is None else \
                [f"{port}[{index}]" for index in range(msb, lsb + (-1 if msb >= lsb else 1), -1 if msb >= lsb else 1)]
            for bit in bits:
                role = self.drivers if module.direction[port] == "input" else self.loads
                role.setdefault(bit, []).append(("port", bit, bit))
        for master, name, pins in module.instances:
            directions = self.directions(master)
            for pin, bits in pins.items():
                if isinstance(directions, dict) and pin in directions:
                    direction = directions[pin]
                elif master == "assign":
                    direction = "input" if pin == "A" else "output"
                else:
                    direction = None
                widths = modules[master].width.get(pin) if master in modules else None
                count = len(bits)
                for offset, bit in enumerate(bits):
                    if bit.startswith("1'b"):
                        continue
                    pin_bit = pin if count == 1 and not widths else f"{pin}[{count - 1 - offset + (min(widths) if widths else 0)}]"
                    entry = (name, master, pin_bit)
                    if direction == "output":
                        self.drivers.setdefault(bit, []).append(entry)
                    elif direction == "input":
                        self.loads.setdefault(bit, []).append(entry)
        self.outputs = {name: pins for _, name, pins in module.instances}
        self.masters = {name: master for master, name, _ in module.instances}

    @staticmethod
    def directions(master):
        if master in modules:
            return modules[master].direction
        if master in macros:
            return macros[master]
        if master in cells:
            return cells[master].pins
        return None

    def net_of(self, instance, pin_bit):
        pins = self.outputs[instance]
        match = re.match(r"(\w+)\[(\d+)\]$", pin_bit)
        if pin_bit in pins:
            bits = pins[pin_bit]
            return bits[0] if bits else None
        name, index = match.group(1), int(match.group(2))
        bits = pins.get(name, [])
        msb, lsb = modules[self.masters[instance]].width[name]
        position = msb - index if msb >= lsb else index - msb
        return bits[position] if 0 <= position < len(bits) else None


graphs = {}


def graph(name):
    if name not in graphs:
        graphs[name] = Graph(modules[name])
    return graphs[name]


class ChainError(Exception):
    pass


# The next scan element after a net, through buffers and inverters
def successor(module_graph, net):
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversions = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        drivers = module_graph.drivers.get(current, [])
        if len(drivers) != 1:
            names = ", ".join(f"{master} {name}" for name, master, _ in drivers) or "nothing"
            raise ChainError(f"net {current} in {module_graph.module.name} has {len(drivers)} drivers ({names})")
        for instance, master, pin in module_graph.loads.get(current, []):
            if instance == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, None, inversions))
            elif master == "assign":
                frontier.append((module_graph.outputs[instance]["Y"][0], inversions))
            elif master in cells:
                cell = cells[master]
                if cell.scan_output and pin == "SI":
                    found.append(("flop", instance, master, inversions))
                elif cell.follow is not None:
                    frontier.append((module_graph.outputs[instance][cell.outputs[0]][0],
                                     inversions + cell.follow))
            elif master in modules and pin.startswith("scan_in["):
                found.append(("block", instance, master, inversions, pin))
    if len(found) != 1:
        targets = ", ".join(f"{entry[2] or ''} {entry[1]}".strip() for entry in found) or "no scan input"
        raise ChainError(f"net {net} in {module_graph.module.name} reaches {targets}")
    return found[0]


block_chains = {}


# Length, inversions and exit port of the chain from a module's scan_in bit
def trace(module_name, scan_in):
    key = (module_name, scan_in)
    if key in block_chains:
        return block_chains[key]
    module_graph = graph(module_name)
    net = scan_in
    length = 0
    inversions = 0
    visited = set()
    while True:
        try:
            step = successor(module_graph, net)
        except ChainError as error:
            raise ChainError(f"{error}, after {length} flops") from None
        inversions += step[3]
        if step[0] == "port":
            block_chains[key] = (length, inversions, step[1])
            return block_chains[key]
        instance, master = step[1], step[2]
        if instance in visited:
            raise ChainError(f"chain loops at {instance}")
        visited.add(instance)
        if step[0] == "flop":
            length += 1
            inversions += cells[master].scan_inverts
            net = module_graph.outputs[instance][cells[master].scan_output][0]
        else:
            inner_length, inner_inversions, exit_port = trace(master, step[4])
            length += inner_length
            inversions += inner_inversions
            net = module_graph.net_of(instance, exit_port)
            if net is None:
                raise ChainError(f"{exit_port} of {instance} is unconnected")


top = modules[level]
if "scan_in" not in top.width:
    print(f"FAIL {level} has no scan_in bus")
    sys.exit(1)
msb, lsb = top.width["scan_in"]
chain_count = abs(msb - lsb) + 1
lengths = []
inverts = []
for chain in range(chain_count):
    try:
        length, inversions, exit_port = trace(level, f"scan_in[{chain}]")
        if exit_port != f"scan_out[{chain}]":
            raise ChainError(f"scan_in[{chain}] arrives at {exit_port}")
        print(f"chain {chain} length {length} inverting {inversions % 2}")
    except ChainError as error:
        print(f"FAIL chain {chain} trace: {error}")
        length, inversions = 0, 0
    lengths.append(length)
    inverts.append(inversions % 2)


# Every flop in the level must sit on a chain
def flop_count(name):
    scan = plain = 0
    for master, _, _ in modules[name].instances:
        if master in modules:
            inner_scan, inner_plain = flop_count(master)
            scan += inner_scan
            plain += inner_plain
        elif master in cells and (cells[master].flop or cells[master].latch):
            scan += cells[master].scan_output is not None
            plain += cells[master].scan_output is None
    return scan, plain


scan_flops, plain_flops = flop_count(level)
chained = sum(lengths)
if not any(lengths):
    print(f"FAIL {level}: no chain traced")
    sys.exit(1)
if plain_flops or (chained != scan_flops and all(lengths)):
    print(f"FAIL flops: {chained} on chains, {scan_flops} scan flops, {plain_flops} without scan")
else:
    print(f"flops: {chained} on chains of {scan_flops} scan flops")

# Bench parameters and DUT hookup
with open(f"{out}/scan_shift_chains.svh", "w") as file:
    file.write(f"localparam int CHAINS = {chain_count};\n")
    file.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n")
    file.write(f"localparam bit INVERT [CHAINS] = '{{{', '.join(str(bit) for bit in inverts)}}};\n")
    file.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")

# Keep each block as one module, so that the four channels share code
with open(f"{out}/scan_shift.vlt", "w") as file:
    file.write("`verilator_config\n")
    for name in modules:
        if name != level:
            file.write(f'no_inline -module "{name}"\n')

connections = []
for port in top.ports:
    direction = top.direction[port]
    if port.startswith("clk"):
        value = "clock"
    elif port in ("scan_in", "scan_out"):
        value = port
    elif re.match(r"rst_\w*_n$", port) or port in ("scan_en", "scan_mode"):
        value = "1'b1"
    elif direction == "input":
        value = "'0"
    else:
        value = ""
    connections.append(f"    .{port}({value})")
with open(f"{out}/scan_shift_dut.svh", "w") as file:
    file.write(f"{level} dut (\n" + ",\n".join(connections) + "\n);\n")
PYTHON
trace_time=$(($(date +%s) - start))

# Build
macro_models=(sim/fakeregfile_64x64.v sim/fakeram7_256x256.v sim/fakeram_256x64.v)
if ! verilator --binary --timing -j 4 --build-jobs 4 -fno-dfg --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-UNOPTFLAT \
    --top-module scan_shift_tb -Mdir "$out/obj" -I"$out" \
    --MAKEFLAGS OPT_FAST=-O0 --MAKEFLAGS OPT_SLOW=-O0 --MAKEFLAGS OPT_GLOBAL=-O0 \
    "$out/scan_shift.vlt" tb/scan_shift_tb.sv "$out/cells.v" "${macro_models[@]}" "${netlists[@]}" \
    > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "FAIL $level: the simulation did not build (see $out/build.log)"
    exit 1
fi
build_time=$(($(date +%s) - start - trace_time))

# Shift, from random flop contents
run_start=$(date +%s)
timeout 600 "$out/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} \
    > "$out/shift.log" 2>&1 || echo "FAIL $level: the simulation stopped with status $?" >> "$out/shift.log"
run_time=$(($(date +%s) - run_start))
grep -E '^(PASS|FAIL|DONE)' "$out/shift.log" || true
echo "times: trace ${trace_time} s, build ${build_time} s, shift ${run_time} s"

# Every chain must pass, in the trace and in the shift
chains=$(sed -n 's/^localparam int CHAINS = \([0-9]*\);/\1/p' "$out/scan_shift_chains.svh")
passed=$(grep -c '^PASS chain' "$out/shift.log" || true)
if grep -q '^FAIL' "$out/trace.log" "$out/shift.log" || ! grep -q '^DONE' "$out/shift.log" \
    || [ "$passed" -ne "$chains" ]; then
    echo "FAIL $level scan shift"
    exit 1
fi
echo "PASS $level scan shift: $chains chains"
