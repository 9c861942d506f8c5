#!/usr/bin/env python3

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE_PATH = REPOSITORY / "rtl" / "markab_code_pkg.sv"
TABLE_PATH = REPOSITORY / "doc" / "code.rst"

# CODE SIZES
DATA_BITS = 64
CHECK_BITS = 8
WORDS = 4
BEAT_BITS = 2
BURST_BITS = 25
FOLDED_BITS = BEAT_BITS + BURST_BITS

SEED = 0x6D61726B61622D31
SEARCH_LIMIT = 1000

# FOLDED ADDRESS FIELDS
FOLDED_NAMES = (
    ["beat[0]", "beat[1]"]
    + [f"column[{bit}]" for bit in range(6)]
    + [f"row[{bit}]" for bit in range(15)]
    + [f"bank[{bit}]" for bit in range(3)]
    + ["rank"]
)


class CodeError(Exception):
    pass


@dataclass
class Code:
    data_columns: list       # 64 syndromes, one per data bit
    check_columns: list      # 8 unit syndromes, one per check bit
    address_columns: list    # per word, 27 syndromes, one per folded address bit
    poison: int
    seed: int
    attempt: int

    @property
    def columns(self):
        return self.data_columns + self.check_columns


def weight(value):
    return bin(value).count("1")


class Xorshift:
    """Own generator, so the choice depends on nothing in the Python library."""

    def __init__(self, seed):
        self.state = seed & (2**64 - 1) or 1

    def next(self):
        x = self.state
        x ^= (x << 13) & (2**64 - 1)
        x ^= x >> 7
        x ^= (x << 17) & (2**64 - 1)
        self.state = x
        return x

    def below(self, limit):
        return self.next() % limit

    def shuffled(self, items):
        result = list(items)
        for index in range(len(result) - 1, 0, -1):
            other = self.below(index + 1)
            result[index], result[other] = result[other], result[index]
        return result


def gf2_rank(vectors):
    basis = {}
    for vector in vectors:
        while vector:
            top = vector.bit_length() - 1
            if top not in basis:
                basis[top] = vector
                break
            vector ^= basis[top]
    return len(basis)


def stacked_burst_columns(address_columns):
    """Burst-address columns over the four words, word w in bits [8w+7:8w]."""
    stacked = []
    for bit in range(BURST_BITS):
        vector = 0
        for word in range(WORDS):
            vector |= address_columns[word][BEAT_BITS + bit] << (CHECK_BITS * word)
        stacked.append(vector)
    return stacked


# DATA COLUMNS
def hsiao_data_columns():
    # All 56 weight-3 columns and the 8 rotations of a weight-5 column give every row
    # exactly 26 data bits, so the eight XOR trees have the same depth.
    weight_three = [value for value in range(1 << CHECK_BITS) if weight(value) == 3]
    weight_five = []
    for shift in range(CHECK_BITS):
        value = ((0x1F << shift) | (0x1F >> (CHECK_BITS - shift))) & 0xFF
        weight_five.append(value)
    return weight_three + weight_five


# POISON PATTERN
def aliasing_flips(columns, poison):
    """Pairs (flipped bit, bit the decoder would correct) for a poisoned word."""
    position = {column: index for index, column in enumerate(columns)}
    flips = []
    for index, column in enumerate(columns):
        alias = position.get(column ^ poison)
        if alias is not None:
            flips.append((index, alias))
    return flips


def choose_poison(columns):
    # fewest aliasing flips, then smallest value
    candidates = [value for value in range(1 << CHECK_BITS) if weight(value) == 4]
    return min(candidates, key=lambda value: (len(aliasing_flips(columns, value)), value))


# ADDRESS COLUMNS
def choose_address_columns(seed):
    weight_two = [value for value in range(1 << CHECK_BITS) if weight(value) == 2]
    generator = Xorshift(seed)
    for attempt in range(SEARCH_LIMIT):
        address_columns = [generator.shuffled(weight_two)[:FOLDED_BITS] for _ in range(WORDS)]
        if gf2_rank(stacked_burst_columns(address_columns)) == BURST_BITS:
            return address_columns, attempt
    raise CodeError(f"no address columns of rank {BURST_BITS} in {SEARCH_LIMIT} attempts")


def build_code(seed=SEED):
    data_columns = hsiao_data_columns()
    check_columns = [1 << bit for bit in range(CHECK_BITS)]
    address_columns, attempt = choose_address_columns(seed)
    poison = choose_poison(data_columns + check_columns)
    code = Code(data_columns, check_columns, address_columns, poison, seed, attempt)
    check_code(code)
    return code


# PROPERTIES
def check_code(code):
    """Raises CodeError when the matrix lacks a property that the decoder relies on."""
    columns = code.columns
    if len(code.data_columns) != DATA_BITS or len(code.check_columns) != CHECK_BITS:
        raise CodeError("wrong number of data or check columns")
    if any(not 0 < column < (1 << CHECK_BITS) for column in columns):
        raise CodeError("a column is zero or wider than the check bits")
    if any(weight(column) % 2 == 0 for column in columns):
        raise CodeError("a data or check column has even weight")
    if code.check_columns != [1 << bit for bit in range(CHECK_BITS)]:
        raise CodeError("check columns are not unit vectors")
    if len(set(columns)) != len(columns):
        raise CodeError("two data or check columns are equal")

    row_sums = [sum((column >> row) & 1 for column in code.data_columns) for row in range(CHECK_BITS)]
    if max(row_sums) - min(row_sums) > 1:
        raise CodeError(f"unbalanced XOR trees, data bits per check bit {row_sums}")

    if len(code.address_columns) != WORDS:
        raise CodeError("address columns not given for every word")
    for word, word_columns in enumerate(code.address_columns):
        if len(word_columns) != FOLDED_BITS:
            raise CodeError(f"word {word} has {len(word_columns)} address columns")
        if any(weight(column) != 2 or column >> CHECK_BITS for column in word_columns):
            raise CodeError(f"word {word} has an address column not of weight 2")
        if len(set(word_columns)) != FOLDED_BITS:
            raise CodeError(f"word {word} has two equal address columns")

    rank = gf2_rank(stacked_burst_columns(code.address_columns))
    if rank != BURST_BITS:
        raise CodeError(f"stacked burst-address columns have rank {rank}, not {BURST_BITS}")

    if weight(code.poison) != 4 or code.poison >> CHECK_BITS:
        raise CodeError("poison pattern is not of weight 4")
    if code.poison in columns:
        raise CodeError("poison pattern equals a data or check column")
    if any(code.poison in word_columns for word_columns in code.address_columns):
        raise CodeError("poison pattern equals an address column")


# PACKAGE TEXT
def hex8(value):
    return f"8'h{value:02X}"


def xor_terms(terms, constant=0):
    if constant:
        terms = ["1'b1"] + terms
    return " ^ ".join(terms) if terms else "1'b0"


def address_rows(code, word):
    """XOR terms and constant of each syndrome bit of address_syndrome for one word."""
    rows = []
    for row in range(CHECK_BITS):
        terms = []
        constant = 0
        for bit in range(FOLDED_BITS):
            if not (code.address_columns[word][bit] >> row) & 1:
                continue
            if bit < BEAT_BITS:
                constant ^= (word >> bit) & 1
            else:
                terms.append(f"burst[{bit - BEAT_BITS}]")
        rows.append((terms, constant))
    return rows


def package_text(code):
    lines = [
        f"// Generated by model/generate_code.py (seed 0x{code.seed:016X}), do not edit.",
        "package markab_code_pkg;",
        "",
        "  // POISON PATTERN",
        f"  localparam logic [7:0] POISON = {hex8(code.poison)};",
        "",
        "  // DATA SYNDROME",
        "  function automatic logic [7:0] data_syndrome(input logic [63:0] data);",
        "    logic [7:0] syndrome;",
    ]
    for row in range(CHECK_BITS):
        terms = [f"data[{bit}]" for bit in range(DATA_BITS) if (code.data_columns[bit] >> row) & 1]
        lines.append(f"    syndrome[{row}] = {xor_terms(terms)};")
    lines += [
        "    return syndrome;",
        "  endfunction",
        "",
        "  // ADDRESS SYNDROME",
        "  // The beat bits of word w are constants, folded into the equations of that word.",
        "  function automatic logic [7:0] address_syndrome(input logic [1:0] word, input logic [24:0] burst);",
    ]
    for word in range(WORDS):
        lines.append(f"    logic [7:0] syndrome_{word};")
    for word in range(WORDS):
        lines.append("")
        for row, (terms, constant) in enumerate(address_rows(code, word)):
            lines.append(f"    syndrome_{word}[{row}] = {xor_terms(terms, constant)};")
    lines += ["", "    case (word)"]
    for word in range(WORDS):
        lines.append(f"      2'd{word}: return syndrome_{word};")
    lines += [
        "      default: return 8'h00;",
        "    endcase",
        "  endfunction",
        "",
        "  // CORRECTION MASK",
        "  function automatic logic [71:0] flip_mask(input logic [7:0] syndrome);",
        "    logic [71:0] mask;",
    ]
    for bit, column in enumerate(code.columns):
        lines.append(f"    mask[{bit}] = syndrome == {hex8(column)};")
    lines += [
        "    return mask;",
        "  endfunction",
        "",
        "  // ADDRESS BIT NAMED",
        "  function automatic logic [26:0] address_match(input logic [1:0] word, input logic [7:0] syndrome);",
        "    logic [26:0] match;",
        "    case (word)",
    ]
    for word in range(WORDS):
        lines.append(f"      2'd{word}: begin")
        for bit, column in enumerate(code.address_columns[word]):
            lines.append(f"        match[{bit}] = syndrome == {hex8(column)};")
        lines.append("      end")
    lines += [
        "      default: match = '0;",
        "    endcase",
        "    return match;",
        "  endfunction",
        "",
        "endpackage",
    ]
    return "\n".join(lines) + "\n"


# TABLE TEXT
def bits_text(value):
    return f"{value:08b}"


def table_text(code):
    flips = aliasing_flips(code.columns, code.poison)
    lines = [
        f".. Generated by model/generate_code.py (seed 0x{code.seed:016X}), do not edit.",
        "",
        "Code matrix",
        "===========",
        "",
        "Each 64-bit word is protected by eight check bits. The parity-check matrix has",
        "eight rows, one per check bit, and a column for every data bit, every check bit",
        "and every bit of the word's folded address. Columns are given as eight-bit",
        "syndromes, check bit 7 on the left. The syndrome of a word is the XOR of the",
        "columns of its set bits, data, check and folded address alike, so a clean word",
        "has syndrome zero.",
        "",
        "Data and check columns",
        "----------------------",
        "",
        "Data columns have odd weight (the 56 columns of weight 3 and the 8 rotations of",
        "``00011111``) and check columns are unit vectors. Every check bit sums exactly 26",
        "data bits.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Bit",
        "     - Column",
        "     - Bit",
        "     - Column",
        "     - Bit",
        "     - Column",
        "     - Bit",
        "     - Column",
    ]
    columns = code.columns
    names = [f"data {bit}" for bit in range(DATA_BITS)] + [f"check {bit}" for bit in range(CHECK_BITS)]
    rows = (len(columns) + 3) // 4
    for row in range(rows):
        cells = []
        for group in range(4):
            index = row + group * rows
            if index < len(columns):
                cells += [names[index], f"``{bits_text(columns[index])}``"]
            else:
                cells += ["", ""]
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    lines += [
        "",
        "Address columns",
        "---------------",
        "",
        "The folded address of word w has 27 bits: the beat (equal to w) in bits 1:0, then",
        "the 25 bits of the burst address, column, row, bank and rank. Every word has its",
        "own 27 distinct columns of weight 2, so a single wrong address bit gives an even",
        "syndrome that names the bit and is never taken for a data error. Over the four",
        f"words of a burst the 25 burst-address columns, stacked into a {WORDS * CHECK_BITS} x {BURST_BITS} matrix,",
        f"have rank {BURST_BITS} over GF(2), so every wrong burst address gives a non-zero syndrome",
        f"in at least one word. The generator found these sets at search attempt {code.attempt}.",
        "An address bit is named by its folded index, so burst-address bit j is named as",
        "j + 2 in the error log.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Folded bit",
        "     - Field",
        "     - Word 0",
        "     - Word 1",
        "     - Word 2",
        "     - Word 3",
    ]
    for bit in range(FOLDED_BITS):
        lines.append(f"   * - {bit}")
        lines.append(f"     - {FOLDED_NAMES[bit]}")
        for word in range(WORDS):
            lines.append(f"     - ``{bits_text(code.address_columns[word][bit])}``")
    pairs = [first ^ second for index, first in enumerate(columns) for second in columns[index + 1:]]
    named = [sum(syndrome in code.address_columns[word] for syndrome in pairs) for word in range(WORDS)]
    lines += [
        "",
        "Two flipped bits always give a non-zero syndrome of even weight, so a double",
        "error is never clean and never corrected. When that syndrome is of weight 2 it",
        "can equal an address column, and the word is then reported as an address fault",
        f"naming a bit that is not wrong. Of the {len(pairs)} pairs of data and check bits,",
        f"{named[0]}, {named[1]}, {named[2]} and {named[3]} do so in words 0 to 3.",
    ]
    lines += [
        "",
        "Poison pattern",
        "--------------",
        "",
        f"A poisoned word is written with its check bits XORed with ``{bits_text(code.poison)}``",
        f"(0x{code.poison:02X}). The pattern has weight 4, so it is neither zero, nor a data or",
        "check column, nor an address column, and a poisoned word read at its own address",
        "is uncorrectable.",
        "",
        "One flipped bit in a poisoned word can still look like a single-bit error,",
        "because the pattern is the XOR of two code columns. The decoder then corrects the",
        "wrong bit and reports the word as corrected. The pattern was chosen among all",
        f"weight-4 patterns for the fewest such flips. These {len(flips)} flips alias it:",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Flipped bit",
        "     - Syndrome",
        "     - Bit corrected",
    ]
    for flipped, corrected in flips:
        lines.append(f"   * - {names[flipped]}")
        lines.append(f"     - ``{bits_text(code.poison ^ columns[flipped])}``")
        lines.append(f"     - {names[corrected]}")
    return "\n".join(lines) + "\n"


# OUTPUT
def main():
    parser = argparse.ArgumentParser(description="Write the code package and its table.")
    parser.add_argument("--check", action="store_true",
                        help="fail when the committed package or table differs from the generated one")
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=SEED)
    arguments = parser.parse_args()

    try:
        code = build_code(arguments.seed)
    except CodeError as error:
        print(f"generate_code: {error}", file=sys.stderr)
        return 1

    outputs = {PACKAGE_PATH: package_text(code), TABLE_PATH: table_text(code)}
    if arguments.check:
        stale = [path for path, text in outputs.items()
                 if not path.exists() or path.read_text() != text]
        for path in stale:
            print(f"generate_code: {path.relative_to(REPOSITORY)} is not up to date", file=sys.stderr)
        return 1 if stale else 0

    for path, text in outputs.items():
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        print(f"wrote {path.relative_to(REPOSITORY)}")
    print(f"poison 0x{code.poison:02X}, aliasing flips {len(aliasing_flips(code.columns, code.poison))}, "
          f"address search attempt {code.attempt}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
