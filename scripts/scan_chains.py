#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PATTERN_BITS = 64
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]|\S")


class NetlistError(Exception):
    pass


# PARSING
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                 # (name, direction, msb, lsb) in declaration order
        self.widths = {}                # net or port name -> (msb, lsb)
        self.instances = {}             # instance -> (cell, {pin: [bits, msb first]})
        self.assigns = {}               # bit -> bit


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token.rstrip() if token.startswith("\\") else token


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            stream = list(tokens_of(handle.read()))
        position = 0
        while position < len(stream):
            if stream[position] != "module":
                raise NetlistError(f"{path}: expected a module, found {stream[position]!r}")
            position, module = parse_module(stream, position + 1, path)
            modules[module.name] = module
    return modules


def statement(stream, position):
    end = stream.index(";", position)
    return stream[position:end], end + 1


def parse_range(words, at):
    if at < len(words) and words[at] == "[":
        close = words.index("]", at)
        msb, lsb = int(words[at + 1]), int(words[at + 3])
        return (msb, lsb), close + 1
    return None, at


def parse_module(stream, position, path):
    header, position = statement(stream, position)
    module = Module(header[0])
    while True:
        if stream[position] == "endmodule":
            return position + 1, module
        words, position = statement(stream, position)
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            width, at = parse_range(words, 1)
            for name in words[at:]:
                if name == ",":
                    continue
                module.widths[name] = width
                if keyword != "wire":
                    module.ports.append((name, keyword, *(width or (None, None))))
        elif keyword == "assign":
            equal = words.index("=")
            left = expand(module, words[1:equal])
            right = expand(module, words[equal + 1:])
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}: {' '.join(words)}")
            module.assigns.update(zip(left, right))
        elif len(words) > 2 and words[2] == "(":
            module.instances[words[1]] = (keyword, connections(module, words[3:-1], path))
        else:
            raise NetlistError(f"{path}: line not understood: {' '.join(words[:12])}")


def connections(module, words, path):
    pins = {}
    at = 0
    while at < len(words):
        if words[at] == ",":
            at += 1
            continue
        if words[at] != "." or words[at + 2] != "(":
            raise NetlistError(f"{path}: connection not understood: {' '.join(words[at:at + 6])}")
        depth, end = 0, at + 2
        while True:
            depth += {"(": 1, ")": -1}.get(words[end], 0)
            if depth == 0:
                break
            end += 1
        pins[words[at + 1]] = expand(module, words[at + 3:end])
        at = end + 1
    return pins


def expand(module, words):
    """Bits of an expression, most significant first."""
    if not words:
        return []
    if words[0] == "{":
        bits, part = [], []
        for word in words[1:-1] + [","]:
            if word == "," and part.count("{") == part.count("}"):
                bits += expand(module, part)
                part = []
            else:
                part.append(word)
        return bits
    match = re.fullmatch(r"(\d+)'([bB])([01xXzZ_]+)", words[0])
    if match:
        value = match.group(3).replace("_", "").rjust(int(match.group(1)), "0")
        return [f"1'b{bit}" for bit in value[-int(match.group(1)):]]
    name = words[0]
    if len(words) == 1:
        width = module.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    if words[1] == "[" and words[3] == "]":
        return [f"{name}[{words[2]}]"]
    if words[1] == "[" and words[3] == ":":
        msb, lsb = int(words[2]), int(words[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    raise NetlistError(f"expression not understood: {' '.join(words)}")


def pin_bits(modules, cell, pins):
    """{(pin, index): bit} for an instance, with bus pins split by the cell's port ranges."""
    result = {}
    for pin, bits in pins.items():
        if cell in modules:
            port = next((entry for entry in modules[cell].ports if entry[0] == pin), None)
            if port is None:
                raise NetlistError(f"{cell} has no port {pin}")
            _, _, msb, lsb = port
            if msb is not None:
                step = -1 if msb >= lsb else 1
                for index, bit in zip(range(msb, lsb + step, step), bits):
                    result[(pin, index)] = bit
                continue
        result[(pin, None)] = bits[0] if bits else None
    return result


# TRACING
class Level:
    def __init__(self, modules, name):
        if name not in modules:
            raise NetlistError(f"no module {name} in the netlists")
        self.modules = modules
        self.module = modules[name]
        self.drivers = {}
        self.inputs = {}
        self.flops = 0
        for instance, (cell, pins) in self.module.instances.items():
            bits = pin_bits(modules, cell, pins)
            self.inputs[instance] = bits
            for (pin, index), bit in bits.items():
                if bit is None:
                    continue
                if cell in modules:
                    direction = next(entry[1] for entry in modules[cell].ports if entry[0] == pin)
                    driving = direction == "output"
                else:
                    driving = pin in OUTPUT_PINS
                if driving:
                    if bit in self.drivers:
                        raise NetlistError(f"{bit} has two drivers")
                    self.drivers[bit] = (instance, cell, pin, index)
            if cell.startswith("sg13g2_sdf"):
                self.flops += 1
        self.partition_lengths = {}

    def resolve(self, bit):
        seen = set()
        while bit in self.module.assigns:
            if bit in seen:
                raise NetlistError(f"assign loop at {bit}")
            seen.add(bit)
            bit = self.module.assigns[bit]
        return bit

    def chain(self, index, visited, order=None):
        """Length of the chain that ends at scan_out[index], traced back to scan_in[index]."""
        bit = self.resolve(f"scan_out[{index}]")
        length = 0
        inverted = False
        while True:
            if re.fullmatch(r"scan_in\[\d+\]", bit):
                if bit != f"scan_in[{index}]":
                    raise NetlistError(f"chain {index} starts at {bit}")
                if inverted:
                    raise NetlistError(f"chain {index} is inverted")
                return length
            if bit not in self.drivers:
                raise NetlistError(f"chain {index} stops {length} flops back from its scan output, at {bit}, which nothing drives")
            instance, cell, pin, port_index = self.drivers[bit]
            if re.fullmatch(r"sg13g2_(buf|dlygate)\w*", cell):
                bit = self.resolve(self.inputs[instance][("A", None)])
            elif cell.startswith("sg13g2_inv_"):
                inverted = not inverted
                bit = self.resolve(self.inputs[instance][("A", None)])
            elif cell.startswith("sg13g2_sdf") and pin == "Q":
                if instance in visited:
                    raise NetlistError(f"chain {index} passes {instance} twice")
                visited.add(instance)
                if order is not None:
                    order.append(instance)
                length += 1
                bit = self.resolve(self.inputs[instance][("SCD", None)])
            elif cell in self.modules and pin == "scan_out":
                length += self.partition_length(cell, port_index)
                bit = self.resolve(self.inputs[instance][("scan_in", port_index)])
            else:
                raise NetlistError(f"chain {index} stops {length} flops back from its scan output, at {bit}, driven by {cell} {instance}/{pin}")
            if bit is None or bit.startswith("1'b"):
                raise NetlistError(f"chain {index} stops {length} flops back from its scan output, at a scan input that is {bit or 'open'}")

    def partition_length(self, cell, index):
        if cell not in self.partition_lengths:
            inner = Level(self.modules, cell)
            self.partition_lengths[cell] = inner.lengths()
        return self.partition_lengths[cell][index]

    def lengths(self):
        width = self.module.widths.get("scan_out")
        if width is None:
            raise NetlistError(f"{self.module.name} has no scan_out port")
        visited = set()
        lengths = [self.chain(index, visited) for index in range(width[1], width[0] + 1)]
        if len(visited) != self.flops:
            raise NetlistError(f"{self.flops - len(visited)} of {self.flops} scan flops of {self.module.name} are on no chain")
        return lengths


# SHIFT BENCH
def pattern(chain):
    """Bits shifted into one chain, first bit first: a marker, the chain's number, alternating bits."""
    bits = [0] * 8 + [1] + [0] * 7
    bits += [(chain >> bit) & 1 for bit in range(8)]
    bits += [1 - ((chain >> bit) & 1) for bit in range(8)]
    bits += [bit % 2 for bit in range(16)]
    bits += [(bit // 2) % 2 for bit in range(16)]
    return bits


def write_bench(module, lengths, path):
    chains = len(lengths)
    patterns = ",\n        ".join(
        f"{PATTERN_BITS}'b{''.join(str(bit) for bit in reversed(pattern(chain)))}" for chain in range(chains))
    connections = []
    for name, direction, msb, _ in module.ports:
        if name == "clk":
            connections.append(".clk(clk)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name in ("scan_en", "rst_n"):
            connections.append(f".{name}(1'b1)")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    bench = f"""`timescale 1ns/1ps
module scan_shift_bench;
  localparam int CHAINS = {chains};
  localparam int PATTERN = {PATTERN_BITS};
  localparam int LENGTH [CHAINS] = '{{{", ".join(str(length) for length in lengths)}}};
  localparam int LONGEST = {max(lengths)};
  localparam logic [PATTERN-1:0] BITS [CHAINS] = '{{
        {patterns}}};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  int matched [CHAINS];
  int errors = 0;

  {module.name} dut (
    {(","+chr(10)+"    ").join(connections)});

  always #20 clk = ~clk;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) matched[chain] = 0;
    for (int cycle = 0; cycle < LONGEST + PATTERN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < PATTERN ? BITS[chain][cycle] : 1'b0;
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int bit_index = cycle - LENGTH[chain] + 1;
        if (bit_index >= 0 && bit_index < PATTERN) begin
          if (scan_out[chain] === BITS[chain][bit_index]) matched[chain]++;
          else begin
            if (errors < 20)
              $display("MISMATCH chain %0d cycle %0d: bit %0d is %b, shifted in %b", chain, cycle, bit_index,
                       scan_out[chain], BITS[chain][bit_index]);
            errors++;
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %0d of %0d bits", chain, LENGTH[chain], matched[chain], PATTERN);
    if (errors == 0) $display("SCAN SHIFT PASSED %0d chains", CHAINS);
    else $error("SCAN SHIFT FAILED: %0d bits wrong", errors);
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(bench)


# VERDICT
def verdict(log, lengths):
    with open(log) as handle:
        text = handle.read()
    found = {}
    for chain, length, matched in re.findall(r"^chain (\d+): (\d+) flops, (\d+) of \d+ bits$", text, re.M):
        found[int(chain)] = (int(length), int(matched))
    faults = []
    for chain, length in enumerate(lengths):
        if chain not in found:
            faults.append(f"chain {chain}: no result in the log")
        elif found[chain] != (length, PATTERN_BITS):
            faults.append(f"chain {chain}: {found[chain][1]} of {PATTERN_BITS} bits after {length} flops")
    if len(found) != len(lengths):
        faults.append(f"{len(found)} chain results for {len(lengths)} chains")
    if "SCAN SHIFT PASSED" not in text:
        faults.append("the bench did not pass")
    for line in re.findall(r"^MISMATCH.*$", text, re.M)[:5]:
        faults.append(line)
    return faults


# CUT COPY
def cut(netlist, module_name, chain, position, output):
    """A copy of the netlist with the scan input of one flop tied low."""
    modules = parse([netlist])
    level = Level(modules, module_name)
    order = []
    level.chain(chain, set(), order)
    if position >= len(order):
        raise NetlistError(f"chain {chain} has only {len(order)} flops")
    victim = order[len(order) - 1 - position]
    with open(netlist) as handle:
        text = handle.read()
    found = re.search(r"\s" + re.escape(victim) + r"\s+\(", text)
    if not found:
        raise NetlistError(f"{victim} not found in {netlist}")
    start = found.start()
    end = text.index(";", start)
    statement_text = text[start:end]
    changed = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", statement_text)
    if changed == statement_text:
        raise NetlistError(f"no SCD connection on {victim}")
    with open(output, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    return victim


def main():
    parser = argparse.ArgumentParser(description="scan chains of a routed netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace", help="trace the chains and write the shift bench")
    trace.add_argument("--top", required=True)
    trace.add_argument("--bench", required=True)
    trace.add_argument("--lengths", required=True, help="file that receives the chain lengths")
    trace.add_argument("netlists", nargs="+")
    judge = commands.add_parser("verdict", help="judge the simulation log")
    judge.add_argument("--lengths", required=True)
    judge.add_argument("log")
    cutting = commands.add_parser("cut", help="tie one flop's scan input low, as a case file says")
    cutting.add_argument("--case", required=True)
    cutting.add_argument("--top", required=True)
    cutting.add_argument("netlist")
    cutting.add_argument("output")
    arguments = parser.parse_args()

    try:
        if arguments.command == "trace":
            modules = parse(arguments.netlists)
            lengths = Level(modules, arguments.top).lengths()
            write_bench(modules[arguments.top], lengths, arguments.bench)
            with open(arguments.lengths, "w") as handle:
                handle.write(" ".join(str(length) for length in lengths) + "\n")
            print(f"{arguments.top}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all")
        elif arguments.command == "verdict":
            with open(arguments.lengths) as handle:
                lengths = [int(word) for word in handle.read().split()]
            if not lengths:
                raise NetlistError(f"{arguments.lengths} gives no lengths")
            faults = verdict(arguments.log, lengths)
            if faults:
                for fault in faults:
                    print(f"FAIL {fault}")
                print(f"SCAN CHECK FAILED: {len(faults)} faults")
                return 1
            print(f"SCAN CHECK PASSED: {len(lengths)} chains, {PATTERN_BITS} bits through each")
        else:
            with open(arguments.case) as handle:
                text = handle.read()
            chain = re.search(r"^chain (\d+)$", text, re.M)
            position = re.search(r"^flop (\d+)$", text, re.M)
            if not chain or not position:
                raise NetlistError(f"{arguments.case} names no chain and flop")
            chain, position = int(chain.group(1)), int(position.group(1))
            victim = cut(arguments.netlist, arguments.top, chain, position, arguments.output)
            print(f"scan input of {victim} (chain {chain}, flop {position} from scan_in) tied low")
    except (NetlistError, OSError, ValueError) as error:
        print(f"SCAN CHECK FAILED: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
