#!/usr/bin/env python3
# Cells of the merge by function

import argparse
import bisect
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NETLIST = ROOT / "build/lpa_top/1_synth.v"
PLACE_LOG = ROOT / "build/lpa_top/logs/top_place.log"
UNIT = "u_merge"
BLACK_BOXES = ("lpa_channel", "lpa_phy", "RM_IHPSG13_2P_512x32_c2_bm_bist")
OUTSIDE = -1

# Kit cells as "inputs > outputs"
LOGIC_CELLS = {
    "sg13g2_a21o_1": "A1 A2 B1 > X", "sg13g2_a21o_2": "A1 A2 B1 > X",
    "sg13g2_a21oi_1": "A1 A2 B1 > Y", "sg13g2_a21oi_2": "A1 A2 B1 > Y",
    "sg13g2_a221oi_1": "A1 A2 B1 B2 C1 > Y", "sg13g2_a22oi_1": "A1 A2 B1 B2 > Y",
    "sg13g2_and2_1": "A B > X", "sg13g2_and2_2": "A B > X",
    "sg13g2_and3_1": "A B C > X", "sg13g2_and3_2": "A B C > X",
    "sg13g2_and4_1": "A B C D > X", "sg13g2_and4_2": "A B C D > X",
    "sg13g2_buf_1": "A > X", "sg13g2_buf_2": "A > X", "sg13g2_buf_4": "A > X",
    "sg13g2_buf_8": "A > X", "sg13g2_buf_16": "A > X",
    "sg13g2_dlygate4sd1_1": "A > X", "sg13g2_dlygate4sd2_1": "A > X", "sg13g2_dlygate4sd3_1": "A > X",
    "sg13g2_ebufn_2": "A TE_B > Z", "sg13g2_ebufn_4": "A TE_B > Z", "sg13g2_ebufn_8": "A TE_B > Z",
    "sg13g2_einvn_2": "A TE_B > Z", "sg13g2_einvn_4": "A TE_B > Z", "sg13g2_einvn_8": "A TE_B > Z",
    "sg13g2_inv_1": "A > Y", "sg13g2_inv_2": "A > Y", "sg13g2_inv_4": "A > Y",
    "sg13g2_inv_8": "A > Y", "sg13g2_inv_16": "A > Y",
    "sg13g2_mux2_1": "A0 A1 S > X", "sg13g2_mux2_2": "A0 A1 S > X",
    "sg13g2_mux4_1": "A0 A1 A2 A3 S0 S1 > X",
    "sg13g2_nand2_1": "A B > Y", "sg13g2_nand2_2": "A B > Y",
    "sg13g2_nand2b_1": "A_N B > Y", "sg13g2_nand2b_2": "A_N B > Y",
    "sg13g2_nand3_1": "A B C > Y", "sg13g2_nand3b_1": "A_N B C > Y", "sg13g2_nand4_1": "A B C D > Y",
    "sg13g2_nor2_1": "A B > Y", "sg13g2_nor2_2": "A B > Y",
    "sg13g2_nor2b_1": "A B_N > Y", "sg13g2_nor2b_2": "A B_N > Y",
    "sg13g2_nor3_1": "A B C > Y", "sg13g2_nor3_2": "A B C > Y",
    "sg13g2_nor4_1": "A B C D > Y", "sg13g2_nor4_2": "A B C D > Y",
    "sg13g2_o21ai_1": "A1 A2 B1 > Y",
    "sg13g2_or2_1": "A B > X", "sg13g2_or2_2": "A B > X",
    "sg13g2_or3_1": "A B C > X", "sg13g2_or3_2": "A B C > X",
    "sg13g2_or4_1": "A B C D > X", "sg13g2_or4_2": "A B C D > X",
    "sg13g2_xnor2_1": "A B > Y", "sg13g2_xor2_1": "A B > X",
}
REGISTER_CELLS = {
    "sg13g2_dfrbp_1": "CLK D RESET_B > Q Q_N", "sg13g2_dfrbp_2": "CLK D RESET_B > Q Q_N",
    "sg13g2_dfrbpq_1": "CLK D RESET_B > Q", "sg13g2_dfrbpq_2": "CLK D RESET_B > Q",
    "sg13g2_sdfbbp_1": "CLK D RESET_B SCD SCE SET_B > Q Q_N",
    "sg13g2_sdfrbp_1": "CLK D RESET_B SCD SCE > Q Q_N", "sg13g2_sdfrbp_2": "CLK D RESET_B SCD SCE > Q Q_N",
    "sg13g2_sdfrbpq_1": "CLK D RESET_B SCD SCE > Q", "sg13g2_sdfrbpq_2": "CLK D RESET_B SCD SCE > Q",
    "sg13g2_dlhq_1": "D GATE > Q", "sg13g2_dlhr_1": "D GATE RESET_B > Q Q_N",
    "sg13g2_dlhrq_1": "D GATE RESET_B > Q",
    "sg13g2_dllr_1": "D GATE_N RESET_B > Q Q_N", "sg13g2_dllrq_1": "D GATE_N RESET_B > Q",
}
GATE_CELLS = {"sg13g2_lgcp_1": "CLK GATE > GCLK", "sg13g2_slgcp_1": "CLK GATE SCE > GCLK"}
TIE_CELLS = {"sg13g2_tiehi": "> L_HI", "sg13g2_tielo": "> L_LO"}
PHYSICAL_CELLS = {
    "sg13g2_antennanp": "A >", "sg13g2_decap_4": ">", "sg13g2_decap_8": ">",
    "sg13g2_fill_1": ">", "sg13g2_fill_2": ">", "sg13g2_fill_4": ">", "sg13g2_fill_8": ">",
    "sg13g2_sighold": "SH >",
}

# Rows of the table, in the order of the stages
ROWS = {
    "inputs": "input registers",
    "rebuild": "time rebuild from time marks",
    "queues": "queues: slots, clock-gated store, fill flags",
    "comparisons": "comparisons of the next cycle's bounds",
    "pick": "selection, pick and output",
    "credits": "credits",
    "other": "other",
}

# Register names of lpa_merge by row
# Yosys names a flop after the public wire on its Q where there is one, so
# some flops carry the name of a signal that the register drives. Each such
# alias is listed with the RTL register behind it.
REGISTERS = {
    "g_queue[].g_slot[].slot_entry_q": ("queues", "slot_q, slot 0"),
    "g_queue[].g_slot[].above": ("queues", "slot_q, slots 1 and 2, named above"),
    "g_queue[].g_slot[].u_gate/u_cell": ("queues", "slot clock gates"),
    "g_queue[].g_store[].store_entry_q": ("queues", "store entries"),
    "g_queue[].g_store[].u_gate/u_cell": ("queues", "store clock gates"),
    "g_queue[].write_index_q": ("queues", "write_index_q"),
    "g_queue[].read_index_q": ("queues", "read_index_q"),
    "count_q": ("queues", "count_q"),
    "occupied_q": ("queues", "occupied_q, bit 0"),
    "g_queue[].g_slot[].from_above": ("queues", "occupied_q, bits 1 to 3, named from_above"),
    "arriving_q": ("queues", "arriving_q"),
    "valid_q": ("rebuild", "valid_q"),
    "record_q": ("rebuild", "record_q"),
    "upper_q": ("rebuild", "upper_q"),
    "entry_in": ("rebuild", "record_q and upper_q, named entry_in"),
    "upper_next_q": ("rebuild", "upper_next_q"),
    "last_low_q": ("rebuild", "last_low_q"),
    "horizon_q": ("rebuild", "horizon_q, beside the rebuild stage"),
    "ahead_q": ("comparisons", "ahead_q"),
    "ahead": ("comparisons", "ahead_q, named ahead"),
    "ahead_of_next_q": ("comparisons", "ahead_of_next_q"),
    "filled_q": ("pick", "filled_q"),
    "ready_q": ("pick", "ready_q"),
    "out_count": ("pick", "out_count"),
    "out_record": ("pick", "out_record"),
    "credit": ("credits", "credit"),
    "arrive_valid_q": ("inputs", "arrive_valid_q"),
    "arrive_record_q": ("inputs", "arrive_record_q"),
    "arrive_horizon_q": ("inputs", "arrive_horizon_q"),
}

RULE = """\
Registers and clock gates go to a row by their own names (table below). A
logic cell goes to the row of the registers that its output reaches through
the fewest logic cells, where any pin of a flip-flop or clock gate ends a
path and a buffer adds no depth. Where registers of several rows are reached
at that depth, the cell goes to the earliest of those rows in the table. A
cell whose nearest ends include a register of no known name, a top port, a
black box or a cell outside the unit, or that reaches none at all, is
counted as other. Buffers are not counted."""

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)
DECLARATIONS = {"input", "output", "inout", "wire"}
CONSTANTS = {"0": -1, "1": -2, "x": -3, "z": -3}


def say(text):
    print(f"merge_cells: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def pin_table():
    table = {}
    for kind, cells in (("logic", LOGIC_CELLS), ("register", REGISTER_CELLS), ("gate", GATE_CELLS),
                        ("tie", TIE_CELLS), ("physical", PHYSICAL_CELLS)):
        for master, pins in cells.items():
            inputs, outputs = pins.split(">")
            table[master] = (kind, set(inputs.split()), set(outputs.split()))
    return table


class Source:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text(errors="replace")
        self.lines = [match.start() for match in re.finditer("\n", self.text)]
        self.tokens = []
        position = 0
        while position < len(self.text):
            match = TOKEN.match(self.text, position)
            if match.lastgroup not in ("space", "attribute"):
                value = match.group()
                if match.lastgroup == "escaped":
                    value = value[1:]
                self.tokens.append((match.lastgroup, value, position))
            position = match.end()
        self.index = 0

    def error(self, position, text):
        fail(f"{self.path}:{bisect.bisect_left(self.lines, position) + 1}: {text}")

    def peek(self):
        if self.index >= len(self.tokens):
            return ("end", "", len(self.text))
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            self.error(token[2], "unexpected end of the netlist")
        if expected is not None and token[1] != expected:
            self.error(token[2], f"expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token

    def identifier(self):
        token = self.take()
        if token[0] not in ("name", "escaped"):
            self.error(token[2], f"expected a name, found {token[1]!r}")
        return token[1]

    def integer(self):
        token = self.take()
        if token[0] != "number" or not token[1].isdigit():
            self.error(token[2], f"expected an integer, found {token[1]!r}")
        return int(token[1])


class Module:
    def __init__(self, name, position):
        self.name = name
        self.position = position
        self.ports = []
        self.wires = {}
        self.assigns = []
        self.instances = []


def constant_bits(source, token):
    text = token[1].replace("_", "")
    if "'" not in text:
        return list(bin(int(text))[2:].zfill(32)[-32:])
    width, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].lower()
    width = int(width) if width else 32
    if base == "d":
        if not digits.isdigit():
            source.error(token[2], f"unreadable constant {token[1]}")
        bits = list(bin(int(digits))[2:])
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["x"] * size
            elif digit in "0123456789abcdef"[:2 ** size]:
                bits += list(bin(int(digit, 16))[2:].zfill(size))
            else:
                source.error(token[2], f"unreadable constant {token[1]}")
    bits = bits[-width:]
    return ["0"] * (width - len(bits)) + bits


def parse_expression(source, module):
    """Bits of an expression, most significant first, as wire bits or constants."""
    token = source.peek()
    if token[1] == "{":
        source.take("{")
        following = source.tokens[source.index + 1] if source.index + 1 < len(source.tokens) else None
        if source.peek()[0] == "number" and following and following[1] == "{":
            count = source.integer()
            source.take("{")
            inner = parse_expression(source, module)
            source.take("}")
            source.take("}")
            return inner * count
        bits = parse_expression(source, module)
        while source.peek()[1] == ",":
            source.take(",")
            bits += parse_expression(source, module)
        source.take("}")
        return bits
    if token[0] == "number":
        source.take()
        return [("const", bit) for bit in constant_bits(source, token)]
    name = source.identifier()
    if name not in module.wires:
        source.error(token[2], f"{name} is not declared in {module.name}")
    high, low = module.wires[name]
    if source.peek()[1] != "[":
        indices = range(high, low - 1, -1) if high >= low else range(high, low + 1)
        return [(name, index) for index in indices]
    source.take("[")
    first = source.integer()
    last = first
    if source.peek()[1] == ":":
        source.take(":")
        last = source.integer()
    source.take("]")
    for index in (first, last):
        if not min(high, low) <= index <= max(high, low):
            source.error(token[2], f"{name}[{index}] is outside [{high}:{low}]")
    step = -1 if first >= last else 1
    return [(name, index) for index in range(first, last + step, step)]


def parse_netlist(source):
    modules = {}
    while source.peek()[0] != "end":
        token = source.take()
        if token[1] != "module":
            source.error(token[2], f"unknown construct {token[1]!r} outside a module")
        module = Module(source.identifier(), token[2])
        if module.name in modules:
            source.error(token[2], f"module {module.name} is defined twice")
        modules[module.name] = module

        # Port list
        if source.peek()[1] == "(":
            source.take("(")
            while source.peek()[1] != ")":
                module.ports.append(source.identifier())
                if source.peek()[1] == ",":
                    source.take(",")
            source.take(")")
        source.take(";")

        # Declarations, assignments and instances
        while True:
            token = source.take()
            word = token[1]
            if word == "endmodule":
                break
            if token[0] == "name" and word in DECLARATIONS:
                high = low = 0
                if source.peek()[1] == "signed":
                    source.take()
                if source.peek()[1] == "[":
                    source.take("[")
                    high = source.integer()
                    source.take(":")
                    low = source.integer()
                    source.take("]")
                while True:
                    name = source.identifier()
                    previous = module.wires.get(name)
                    if previous is not None and previous != (high, low):
                        source.error(token[2], f"{name} declared with two widths")
                    module.wires[name] = (high, low)
                    separator = source.take()
                    if separator[1] == ";":
                        break
                    if separator[1] != ",":
                        source.error(separator[2], f"unknown construct {separator[1]!r} in a declaration")
            elif token[0] == "name" and word == "assign":
                left = parse_expression(source, module)
                source.take("=")
                right = parse_expression(source, module)
                source.take(";")
                if len(left) != len(right):
                    source.error(token[2], f"assignment of {len(right)} bits to {len(left)}")
                module.assigns.append((left, right))
            elif token[0] in ("name", "escaped") and source.peek()[0] in ("name", "escaped"):
                if token[0] == "name" and word in ("reg", "always", "initial", "parameter", "localparam",
                                                   "defparam", "function", "task", "generate", "specify"):
                    source.error(token[2], f"unknown construct {word!r} in {module.name}")
                name = source.identifier()
                source.take("(")
                connections = {}
                while source.peek()[1] != ")":
                    if source.peek()[1] != ".":
                        source.error(source.peek()[2], f"connection by position on {name}")
                    source.take(".")
                    pin = source.identifier()
                    source.take("(")
                    bits = [] if source.peek()[1] == ")" else parse_expression(source, module)
                    source.take(")")
                    if pin in connections:
                        source.error(token[2], f"pin {pin} of {name} connected twice")
                    connections[pin] = bits
                    if source.peek()[1] == ",":
                        source.take(",")
                source.take(")")
                source.take(";")
                module.instances.append((word, name, connections, token[2]))
            else:
                source.error(token[2], f"unknown construct {word!r} in {module.name}")
        for port in module.ports:
            if port not in module.wires:
                source.error(module.position, f"port {port} of {module.name} is not declared")
    return modules


class Design:
    """The netlist flattened below the top, with every net as a union of bits."""

    def __init__(self, source, modules, top, masters):
        self.source = source
        self.modules = modules
        self.masters = masters
        self.parent = [0, 1, 2]
        self.cells = []
        self.ports = {}
        module = modules[top]
        bits = self.elaborate(module, "", [top])
        for port in module.ports:
            high, low = module.wires[port]
            for index in range(min(high, low), max(high, low) + 1):
                self.ports[f"{port}[{index}]" if high != low else port] = bits[(port, index)]

    def new_bit(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, bit):
        root = bit
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[bit] != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first < 3 and second < 3:
                return
            if second < 3:
                first, second = second, first
            self.parent[second] = first

    def resolve(self, bits, wires):
        return [-CONSTANTS[value] - 1 if kind == "const" else wires[(kind, value)] for kind, value in bits]

    def elaborate(self, module, path, stack):
        wires = {}
        for name, (high, low) in module.wires.items():
            for index in range(min(high, low), max(high, low) + 1):
                wires[(name, index)] = self.new_bit()
        for left, right in module.assigns:
            for first, second in zip(self.resolve(left, wires), self.resolve(right, wires)):
                self.join(first, second)
        for master, name, connections, position in module.instances:
            instance_path = path + name
            pins = {pin: self.resolve(bits, wires) for pin, bits in connections.items()}
            if master in self.modules:
                if master in stack:
                    self.source.error(position, f"{master} instantiates itself")
                child = self.modules[master]
                inner = self.elaborate(child, instance_path + "/", stack + [master])
                for pin, outer in pins.items():
                    if pin not in child.ports:
                        self.source.error(position, f"{master} has no port {pin}")
                    high, low = child.wires[pin]
                    indices = range(high, low - 1, -1) if high >= low else range(high, low + 1)
                    if len(outer) != len(indices):
                        self.source.error(position, f"{len(outer)} bits on the {len(indices)}-bit port "
                                          f"{pin} of {instance_path}")
                    for bit, index in zip(outer, indices):
                        self.join(bit, inner[(pin, index)])
            elif master in self.masters:
                kind, inputs, outputs = self.masters[master]
                for pin, bits in pins.items():
                    if pin not in inputs and pin not in outputs:
                        self.source.error(position, f"{master} has no pin {pin} ({instance_path})")
                    if len(bits) > 1:
                        self.source.error(position, f"{len(bits)} bits on pin {pin} of {instance_path}")
                connected = {pin: bits[0] for pin, bits in pins.items() if bits}
                self.cells.append((instance_path, master, kind, connected))
            elif master in BLACK_BOXES:
                flat = {f"{pin}[{index}]": bit for pin, bits in pins.items() for index, bit in enumerate(bits)}
                self.cells.append((instance_path, master, "black box", flat))
            else:
                self.source.error(position, f"unknown cell master {master} ({instance_path})")
        return wires


def register_key(relative):
    """Register name within the unit, without bit index, cell suffix or generate indices."""
    name = re.sub(r"\$_[A-Za-z0-9_]+_$", "", relative)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def main():
    parser = argparse.ArgumentParser(description="Count the top's own cells and the merge's cells by function.")
    parser.add_argument("netlist", nargs="?", type=Path, default=NETLIST)
    parser.add_argument("--top", help="top module, when several modules are never instantiated")
    parser.add_argument("--unit", default=UNIT, help="instance whose cells are split by function")
    parser.add_argument("--place-log", type=Path, default=PLACE_LOG)
    arguments = parser.parse_args()

    # Read the netlist
    if not arguments.netlist.is_file():
        fail(f"no netlist {arguments.netlist}")
    say(f"reading {arguments.netlist}")
    source = Source(arguments.netlist)
    modules = parse_netlist(source)
    masters = pin_table()
    instantiated = {master for module in modules.values() for master, *_ in module.instances}
    tops = sorted(name for name in modules if name not in instantiated)
    top = arguments.top or (tops[0] if len(tops) == 1 else None)
    if top is None:
        fail(f"the netlist has {len(tops)} top modules ({', '.join(tops) or 'none'}), name one with --top")
    if top not in modules:
        fail(f"the netlist has no module {top}")
    say(f"{len(modules)} modules, top {top}")

    # Flatten it
    design = Design(source, modules, top, masters)
    say(f"flattened {top}: {len(design.cells)} cells and black boxes")

    # Connect the pins to nets
    drivers = defaultdict(list)
    sinks = defaultdict(list)
    for number, (path, master, kind, pins) in enumerate(design.cells):
        outputs = masters[master][2] if kind != "black box" else set()
        for pin, bit in pins.items():
            net = design.find(bit)
            (drivers if pin in outputs else sinks)[net].append((number, pin))
    port_nets = defaultdict(list)
    for port, bit in design.ports.items():
        port_nets[design.find(bit)].append(port)
    for net, driven in drivers.items():
        if len(driven) > 1:
            names = ", ".join(f"{design.cells[number][0]}/{pin}" for number, pin in driven)
            fail(f"net driven by {len(driven)} cell outputs: {names}")

    # Count the top's own cells
    kinds = Counter()
    for path, master, kind, pins in design.cells:
        if kind == "black box":
            kinds["black box"] += 1
        elif master.startswith("sg13g2_buf_"):
            kinds["buffer"] += 1
        else:
            kinds[kind] += 1

    # Follow every tie through the buffers, which the floorplan removes first
    def tied_pins(numbers):
        loads = 0
        ports = []
        for number in numbers:
            nets = [design.find(bit) for bit in design.cells[number][3].values()]
            while nets:
                net = nets.pop()
                ports += port_nets[net]
                for sink, pin in sinks[net]:
                    path, master, kind, pins = design.cells[sink]
                    if master.startswith("sg13g2_buf_"):
                        nets += [design.find(pins[name]) for name in masters[master][2] if name in pins]
                    else:
                        loads += 1
        return loads, sorted(ports)

    ties = [number for number, cell in enumerate(design.cells) if cell[2] == "tie"]
    tie_loads, tie_ports = tied_pins(ties)
    counted = kinds["logic"] + kinds["register"] + kinds["gate"] + kinds["tie"]
    project = counted - kinds["tie"] + tie_loads
    constant_pins = sum(len(sinks[net]) for net in (0, 1, 2))

    # Split off the unit
    prefix = arguments.unit + "/"
    unit = [number for number, cell in enumerate(design.cells) if cell[0].startswith(prefix)]
    if not unit:
        fail(f"no cells under {arguments.unit}")
    unit_set = set(unit)
    unit_buffers = sum(1 for number in unit if design.cells[number][1].startswith("sg13g2_buf_"))
    say(f"{arguments.unit}: {len(unit)} cells, {unit_buffers} of them buffers")

    # Give the registers and clock gates their rows
    row_of = {}
    named = Counter()
    logic = []
    for number in unit:
        path, master, kind, pins = design.cells[number]
        if kind in ("register", "gate"):
            key = register_key(path[len(prefix):])
            row_of[number] = REGISTERS[key][0] if key in REGISTERS else "other"
            named[key] += 1
        elif kind in ("logic", "tie"):
            logic.append(number)

    # Collect the loads of every logic cell
    # A load outside the unit, a black box pin or a top port ends a path as
    # OUTSIDE, whose row is other.
    say(f"tracing the output cones of {len(logic)} logic cells")
    logic_set = set(logic)
    loads_of = {}
    for number in logic:
        path, master, kind, pins = design.cells[number]
        loads = set()
        for pin in masters[master][2]:
            if pin in pins:
                net = design.find(pins[pin])
                loads |= {sink if sink in unit_set else OUTSIDE for sink, _ in sinks[net]}
                if port_nets[net]:
                    loads.add(OUTSIDE)
        loads_of[number] = loads

    # Order the logic cells with their loads first
    order = []
    state = {}
    for start in logic:
        if start in state:
            continue
        state[start] = "open"
        stack = [(start, iter(sorted(loads_of[start] & logic_set)))]
        while stack:
            number, following = stack[-1]
            for load in following:
                if state.get(load) == "open":
                    fail(f"combinational loop through {design.cells[load][0]}")
                if load not in state:
                    state[load] = "open"
                    stack.append((load, iter(sorted(loads_of[load] & logic_set))))
                    break
            else:
                state[number] = "done"
                order.append(number)
                stack.pop()

    # Find each cell's nearest registers
    # A buffer adds no depth, since the floorplan removes it.
    depth = {}
    reached = {}
    for number in order:
        nearest = None
        registers = set()
        for load in loads_of[number]:
            if load in logic_set:
                distance, found = depth[load], reached[load]
            else:
                distance, found = 0, {load}
            if not found:
                continue
            if nearest is None or distance < nearest:
                nearest, registers = distance, set(found)
            elif distance == nearest:
                registers |= found
        weight = 0 if design.cells[number][1].startswith("sg13g2_buf_") else 1
        depth[number] = (nearest or 0) + weight
        reached[number] = registers

    # Give each logic cell its row
    shared = Counter()
    for number in logic:
        rows = {row_of.get(register, "other") for register in reached.get(number, ())}
        row_of[number] = first_row(rows)
        if len(rows) > 1 and not design.cells[number][1].startswith("sg13g2_buf_"):
            shared[tuple(row for row in ROWS if row in rows)] += 1

    # Tally the rows, a tie cell as one cell for each pin it ties
    table = {row: Counter() for row in ROWS}
    for number in unit:
        path, master, kind, pins = design.cells[number]
        if master.startswith("sg13g2_buf_") or kind in ("black box", "physical"):
            continue
        column = {"register": "registers", "gate": "gates"}.get(kind, "logic")
        table[row_of[number]][column] += tied_pins([number])[0] if kind == "tie" else 1
    for row in ROWS:
        table[row]["total"] = table[row]["registers"] + table[row]["gates"] + table[row]["logic"]
    all_rows = Counter()
    for row in ROWS:
        all_rows.update(table[row])
    unit_total = all_rows["total"]
    if unit_total == 0:
        fail(f"{arguments.unit} holds only buffers")

    # Cross-check with the placement's count
    if not arguments.place_log.is_file():
        fail(f"no place log {arguments.place_log}")
    placed = None
    for line in arguments.place_log.read_text(errors="replace").splitlines():
        found = re.match(r"place: (\d+) cells of the top's own logic, (\d+) of them buffers", line)
        if found:
            placed = int(found.group(1)) - int(found.group(2))
            placed_line = line
    if placed is None:
        fail(f"{arguments.place_log} has no count of the top's own logic")

    # Report the top
    print()
    print(f"Cells of the top's own logic in {arguments.netlist.name} ({top}, black boxes aside)")
    lines = (
        ("black boxes (partitions, PHY, SRAMs)", kinds["black box"]),
        ("kit cells", counted + kinds["buffer"] + kinds["physical"]),
        ("fill, decap and antenna cells", kinds["physical"]),
        ("buffers (sg13g2_buf_*)", kinds["buffer"]),
        ("without buffers", counted),
        ("  flip-flops and latches", kinds["register"]),
        ("  clock gates", kinds["gate"]),
        ("  logic cells", kinds["logic"]),
        ("  tie cells", kinds["tie"]),
        ("cell pins tied, through buffers", tie_loads),
        ("top ports tied, through buffers", len(tie_ports)),
        ("cell pins on constants", constant_pins),
        ("without buffers, one tie cell per tied cell pin", project),
        ("placement's count without buffers", placed),
    )
    for label, count in lines:
        print(f"  {label:52} {count:>8,}")
    print(f"  ({placed_line.strip()})")
    print()
    print("The floorplan removes the buffers and gives every tied pin, top ports")
    print("included, a tie cell of its own. The placement takes the ties off the top's")
    print("scan outputs again, so the placed count is the netlist's without buffers")
    print("and ties, plus one tie cell for each tied cell pin. Tied top ports:")
    print(f"  {' '.join(tie_ports) or 'none'}")
    if project == placed:
        print(f"This count agrees with the placement's {placed:,}.")
    else:
        print(f"This count differs from the placement's {placed:,} by {project - placed:+,}, "
              "so the placed netlist is not this one.")

    # Report the unit
    print()
    print(f"{arguments.unit}: {unit_total:,} of {project:,} cells without buffers "
          f"({100.0 * unit_total / project:.1f}%), {unit_buffers:,} buffers aside")
    print()
    print(f"Cells of {arguments.unit} by function")
    print(f"  {'function':46} {'flops':>6} {'gates':>6} {'logic':>7} {'total':>7} {'share':>6}")
    for row in tuple(ROWS) + ("all",):
        counts = all_rows if row == "all" else table[row]
        label = "all" if row == "all" else ROWS[row]
        print(f"  {label:46} {counts['registers']:>6,} {counts['gates']:>6,} {counts['logic']:>7,} "
              f"{counts['total']:>7,} {100.0 * counts['total'] / unit_total:>5.1f}%")
    print()
    print(RULE)
    print()
    print("Logic cells with nearest registers in several rows")
    if not shared:
        print("  none")
    for rows, count in sorted(shared.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {count:>6,}  {' and '.join(rows)}, counted in {first_row(set(rows))}")
    print()
    print("Registers and clock gates by name")
    print(f"  {'name in the netlist':36} {'row':12} {'cells':>6}  register")
    for key in sorted(named, key=lambda key: (list(ROWS).index(REGISTERS.get(key, ('other',))[0]), key)):
        row, register = REGISTERS.get(key, ("other", "no known register"))
        print(f"  {key:36} {row:12} {named[key]:>6,}  {register}")


def first_row(rows):
    if not rows or "other" in rows:
        return "other"
    return next(row for row in ROWS if row in rows)


if __name__ == "__main__":
    main()
