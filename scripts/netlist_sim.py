import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# KIT MODELS
if "PDK_ROOT" not in os.environ:
    raise SystemExit("PDK_ROOT is not set")
KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
]
SRAM_MODELS = [
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

# The kit's flop models switch Q with no delay. A flop clocked a few delta cycles later,
# behind a clock gate or a tree buffer, would then take the new Q of its neighbor, so every
# flop output is delayed by this amount in the simulated copy of the netlist.
Q_DELAY_NS = 0.1

TOKEN = re.compile(
    r"""(?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
      | (?P<escaped>\\\S+)
      | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
      | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<symbol>\S)""",
    re.S | re.X,
)


class NetlistError(Exception):
    pass


def strip_name(name):
    return name[1:] if name.startswith("\\") else name


# CELL PINS
class CellLibrary:
    def __init__(self, paths):
        self.pins = {}
        self.flops = set()
        declaration = re.compile(r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[\s*\d+\s*:\s*\d+\s*\]\s*)?([^;\[]+);")
        for path in paths:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
            for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
                name, body = module.groups()
                self.pins[name] = {pin.strip(): direction
                                   for direction, names in declaration.findall(body) for pin in names.split(",")}
                if re.search(r"\bihp_dff", body):
                    self.flops.add(name)

    def direction(self, cell, pin):
        if cell not in self.pins or pin not in self.pins[cell]:
            raise NetlistError(f"no model of pin {cell}.{pin}")
        return self.pins[cell][pin]


# NETLIST READER
class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}        # pin -> bits, MSB first
        self.spans = {}       # pin -> character span of the connection


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.ranges = {}
        self.ports = {}
        self.instances = []
        self.assigns = []
        self.tokens = [(match.lastgroup, match.group(match.lastgroup), match.start(), match.end())
                       for match in TOKEN.finditer(self.text) if match.lastgroup != "skip"]
        self.position = 0
        self.parse()

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' at character {token[2]}, found '{token[1]}'")
        self.position += 1
        return token

    def parse(self):
        modules = 0
        while self.position < len(self.tokens):
            word = self.take()[1]
            if word != "module":
                raise NetlistError(f"{self.path}: expected a module, found '{word}'")
            modules += 1
            if modules > 1:
                raise NetlistError(f"{self.path}: holds more than one module, a flat netlist is needed")
            while self.peek() != ";":
                self.take()
            self.header_end = self.take()[3]
            self.parse_body()

    def parse_body(self):
        while True:
            word = self.peek()
            if word == "endmodule":
                self.module_end = self.take()[2]
                return
            if word in ("input", "output", "inout", "wire"):
                self.parse_declaration()
            elif word == "assign":
                self.take()
                target = self.parse_expression()
                self.take("=")
                source = self.parse_expression()
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
                self.assigns.extend(zip(target, source))
            else:
                self.parse_instance()

    def parse_declaration(self):
        kind = self.take()[1]
        if self.peek() == "wire":
            self.take()
        msb = lsb = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
        while True:
            name = self.take()[1]
            if msb is not None:
                self.ranges[name] = (msb, lsb)
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            if self.take()[1] == ";":
                return

    def parse_instance(self):
        cell = self.take()[1]
        instance = Instance(cell, self.take()[1])
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            start = self.tokens[self.position][2]
            instance.pins[pin] = self.parse_expression() if self.peek() != ")" else []
            instance.spans[pin] = (start, self.tokens[self.position][2])
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append(instance)

    def parse_expression(self):
        kind, word, _, _ = self.take()
        if word == "{":
            if self.tokens[self.position][0] == "number" and self.peek(1) == "{":
                count = int(self.take()[1])
                self.take("{")
                inner = self.parse_expression()
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.parse_expression()
            while self.peek() == ",":
                self.take()
                bits += self.parse_expression()
            self.take("}")
            return bits
        if kind == "number":
            return constant_bits(word)
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}: unexpected '{word}' in an expression")
        separator = " " if kind == "escaped" else ""
        if self.peek() == "[":
            self.take()
            high = int(self.take()[1])
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{word}{separator}[{index}]" for index in range(high, low + step, step)]
        if word in self.ranges:
            msb, lsb = self.ranges[word]
            step = -1 if msb >= lsb else 1
            return [f"{word}{separator}[{index}]" for index in range(msb, lsb + step, step)]
        return [word]

    def port_bits(self, name):
        if name not in self.ports:
            raise NetlistError(f"{self.path}: no port {name}")
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(word):
    if "'" not in word:
        return [f"1'b{bit}" for bit in format(int(word), "032b")]
    size, value = word.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    digit_bits = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        bits = format(int(digits), "b")
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("z" if digit == "?" else digit) * digit_bits[base]
            else:
                bits += format(int(digit, 16), f"0{digit_bits[base]}b")
    width = int(size) if size else 32
    fill = bits[0] if bits[0] in "xz" else "0"
    bits = (fill * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


# DRIVERS
class Drivers:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.source = {}
        for name, direction in netlist.ports.items():
            if direction == "input":
                for bit in netlist.port_bits(name):
                    self.source[bit] = ("port", bit)
        for instance in netlist.instances:
            for pin, bits in instance.pins.items():
                if library.direction(instance.cell, pin) != "output":
                    continue
                for bit in bits:
                    self.add(bit, ("cell", instance, pin))
        for target, source in netlist.assigns:
            self.add(target, ("alias", source))

    def add(self, bit, driver):
        if bit.startswith("1'b"):
            return
        if bit in self.source:
            raise NetlistError(f"{self.netlist.path}: net {strip_name(bit)} has two drivers")
        self.source[bit] = driver

    def driver(self, bit):
        seen = set()
        while True:
            if bit.startswith("1'b"):
                return ("constant", bit)
            if bit in seen:
                raise NetlistError(f"assign loop at {strip_name(bit)}")
            seen.add(bit)
            driver = self.source.get(bit)
            if driver is None:
                return ("undriven", bit)
            if driver[0] != "alias":
                return driver
            bit = driver[1]


# PREPARED COPY
def delayed_copy(netlist, library, path):
    edits = []
    wires = []
    assigns = []
    for instance in netlist.instances:
        if instance.cell not in library.flops:
            continue
        for pin in ("Q", "Q_N"):
            if not instance.pins.get(pin):
                continue
            delayed = f"q_delay_{len(wires)}"
            start, end = instance.spans[pin]
            edits.append((start, end, delayed))
            wires.append(f"  wire {delayed};\n")
            assigns.append(f"  assign #{Q_DELAY_NS} {netlist.text[start:end].strip()} = {delayed};\n")

    pieces = ["`timescale 1ns / 1ps\n", netlist.text[:netlist.header_end], "\n"] + wires
    cursor = netlist.header_end
    for start, end, replacement in edits:
        pieces.append(netlist.text[cursor:start])
        pieces.append(replacement)
        cursor = end
    pieces.append(netlist.text[cursor:netlist.module_end])
    pieces.extend(assigns)
    pieces.append(netlist.text[netlist.module_end:])
    Path(path).write_text("".join(pieces))
    return len(wires)


# DATABASE EXPORT
def netlist_from(path, work, timeout):
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"missing netlist: {path}")
    if path.suffix != ".odb":
        return path
    out = Path(work) / f"{path.stem}.v"
    out.unlink(missing_ok=True)
    environment = dict(os.environ, NETLIST_DB=str(path), NETLIST_OUT=str(out))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts" / "write_netlist.tcl")]
    log = Path(work) / "write_netlist.log"
    with open(log, "w") as stream:
        result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0 or not out.is_file():
        raise NetlistError(f"openroad could not write the netlist from {path}, see {log}")
    return out


# SIMULATION
def simulate(bench, top, netlist, work, plusargs, timeout):
    work = Path(work)
    binary = work / f"{top}.vvp"
    compile_log = work / "compile.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", str(binary),
               str(bench), str(netlist)] + [str(model) for model in CELL_MODELS + SRAM_MODELS]
    with open(compile_log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    errors = [line for line in compile_log.read_text().splitlines()
              if re.search(r"\berror\b", line, re.I)]
    if result.returncode != 0 or errors:
        raise NetlistError(f"iverilog failed (exit {result.returncode}), see {compile_log}")

    run_log = work / "simulation.log"
    command = ["vvp", "-n", str(binary)] + [f"+{key}={value}" for key, value in plusargs.items()]
    with open(run_log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    text = run_log.read_text()
    if result.returncode != 0 or re.search(r"\b(ERROR|FATAL|Error|Fatal)\b", text) or "$finish called" not in text:
        raise NetlistError(f"simulation failed (exit {result.returncode}), see {run_log}")
    return text
