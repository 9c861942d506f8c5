import sys
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from generate_code import (  # noqa: E402
    BEAT_BITS,
    BURST_BITS,
    CHECK_BITS,
    DATA_BITS,
    FOLDED_BITS,
    WORDS,
    aliasing_flips,
    build_code,
)

CODE = build_code()

# WORD CLASSES
# Numbered as in the class field of an error log record.
CLEAN = 0
SINGLE_BIT = 1
UNCORRECTABLE = 2
ADDRESS_FAULT = 3
REJECTED = 4

CLASS_NAMES = {
    CLEAN: "clean",
    SINGLE_BIT: "single-bit",
    UNCORRECTABLE: "uncorrectable",
    ADDRESS_FAULT: "address fault",
    REJECTED: "rejected",
}

DATA_MASK = (1 << DATA_BITS) - 1
CHECK_MASK = (1 << CHECK_BITS) - 1
BURST_MASK = (1 << BURST_BITS) - 1


@dataclass(frozen=True)
class Decoded:
    syndrome: int
    word_class: int
    data: int            # corrected data, or the data as read when not corrected
    bit: int | None      # code column corrected (0..71), or folded address bit named


# SYNDROMES
def data_syndrome(data, code=CODE):
    syndrome = 0
    bit = 0
    while data:
        if data & 1:
            syndrome ^= code.data_columns[bit]
        data >>= 1
        bit += 1
    return syndrome


def folded_address(word, burst):
    return (burst << BEAT_BITS) | word


def address_syndrome(word, burst, code=CODE):
    folded = folded_address(word, burst)
    syndrome = 0
    for bit in range(FOLDED_BITS):
        if (folded >> bit) & 1:
            syndrome ^= code.address_columns[word][bit]
    return syndrome


# ENCODER
def encode(data, word, burst, fold=True, poison=False, code=CODE):
    check = data_syndrome(data, code)
    if fold:
        check ^= address_syndrome(word, burst, code)
    if poison:
        check ^= code.poison
    return check


# DECODER AND CLASSIFIER
def syndrome_of(data, check, word, burst, fold=True, code=CODE):
    syndrome = data_syndrome(data, code) ^ check
    if fold:
        syndrome ^= address_syndrome(word, burst, code)
    return syndrome


def classify(syndrome, word, code=CODE):
    """Class of a syndrome and the column or address bit it names."""
    if syndrome == 0:
        return CLEAN, None
    if syndrome in code.columns:
        return SINGLE_BIT, code.columns.index(syndrome)
    if syndrome in code.address_columns[word]:
        return ADDRESS_FAULT, code.address_columns[word].index(syndrome)
    return UNCORRECTABLE, None


def decode(data, check, word, burst, fold=True, correct=True, code=CODE):
    """Decodes one word. Single-bit words are corrected only when correct is set."""
    syndrome = syndrome_of(data, check, word, burst, fold, code)
    word_class, bit = classify(syndrome, word, code)
    if word_class == SINGLE_BIT and correct and bit < DATA_BITS:
        data ^= 1 << bit
    return Decoded(syndrome, word_class, data, bit)


def poison_aliasing_flips(code=CODE):
    return aliasing_flips(code.columns, code.poison)


__all__ = [
    "ADDRESS_FAULT", "BEAT_BITS", "BURST_BITS", "BURST_MASK", "CHECK_BITS", "CHECK_MASK",
    "CLASS_NAMES", "CLEAN", "CODE", "DATA_BITS", "DATA_MASK", "Decoded", "FOLDED_BITS",
    "REJECTED", "SINGLE_BIT", "UNCORRECTABLE", "WORDS", "address_syndrome", "classify",
    "data_syndrome", "decode", "encode", "folded_address", "poison_aliasing_flips",
    "syndrome_of",
]
