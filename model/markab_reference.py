#!/usr/bin/env python3

import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from markab_code import (  # noqa: E402
    ADDRESS_FAULT,
    CHECK_BITS,
    CLEAN,
    CODE,
    DATA_BITS,
    REJECTED,
    SINGLE_BIT,
    UNCORRECTABLE,
    WORDS,
    decode,
    encode,
    poison_aliasing_flips,
)

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"

# HOST OPERATIONS
OP_WRITE = 0
OP_READ = 1
OP_CONFIG_WRITE = 2
OP_CONFIG_READ = 3

# RESPONSE STATUS
STATUS_CLEAN = 0
STATUS_CORRECTED = 1
STATUS_UNCORRECTABLE = 2
STATUS_REJECTED = 3

# REGISTER INDICES
CONTROL = 0
INJECT = 1
FLUSH_DELAY = 2
COUNT_CORRECTED = 3
COUNT_UNCORRECTABLE = 4
COUNT_ADDRESS_FAULT = 5
COUNT_REJECTED = 6
COUNT_DISCARDED = 7
COUNT_IGNORED_GRANT = 8
LOG_COUNT = 9
LOG_FIRST = 16
LOG_RECORDS = 8

COUNTER_LIMIT = 0xFFFF
BURST_BYTES = 32
WORD_BYTES = 8


def burst_of(address):
    """Burst address {rank, bank, row, column} of a host byte address."""
    column = (address >> 8) & 0x3F
    row = (address >> 14) & 0x7FFF
    bank = (address >> 5) & 0x7
    rank = (address >> 29) & 0x1
    return (rank << 24) | (bank << 21) | (row << 6) | column


def address_of(burst, half=0):
    column = burst & 0x3F
    row = (burst >> 6) & 0x7FFF
    bank = (burst >> 21) & 0x7
    rank = (burst >> 24) & 0x1
    return (rank << 29) | (row << 14) | (column << 8) | (bank << 5) | (half << 4)


def word_value(data, word):
    return int.from_bytes(bytes(data[word * WORD_BYTES:(word + 1) * WORD_BYTES]), "little")


@dataclass
class Response:
    tag: int
    data: int
    status: int
    last: int


@dataclass
class Burst:
    data: list = field(default_factory=lambda: [0] * BURST_BYTES)
    poisoned: list = field(default_factory=lambda: [False] * WORDS)


class Reference:
    def __init__(self):
        self.reset()

    # RESET
    def reset(self):
        self.memory = {}
        self.control = 0x3
        self.inject = 0
        self.flush_delay = 32
        self.counters = {index: 0 for index in range(COUNT_CORRECTED, COUNT_IGNORED_GRANT + 1)}
        self.log = []  # newest first, (low, high)
        self.fold_locked = False

    @property
    def correct(self):
        return bool(self.control & 1)

    @property
    def fold(self):
        return bool(self.control & 2)

    def burst(self, burst):
        return self.memory.setdefault(burst, Burst())

    def count(self, index):
        self.counters[index] = min(self.counters[index] + 1, COUNTER_LIMIT)

    def record(self, burst, word, word_class, fill=False, syndrome=0, bit=0):
        low = (burst & 0x1FFFFFF) | (word << 25) | (word_class << 27) | (int(fill) << 30)
        high = (syndrome & 0xFF) | ((bit & 0x1F) << 8)
        self.log = [(low, high)] + self.log[:LOG_RECORDS - 1]

    # HOST PORT
    def request(self, op, address, wdata=0, be=0, tag=0):
        """Takes one host request and returns the responses that it produces, in order."""
        if op in (OP_WRITE, OP_READ) and address >> 30:
            self.count(COUNT_REJECTED)
            # A rejected request logs its address bits [29:5] as they stand, not as a burst address.
            self.record((address >> 5) & 0x1FFFFFF, 0, REJECTED)
            if op == OP_WRITE:
                self.fold_locked = True
            if op == OP_READ:
                return [Response(tag, 0, STATUS_REJECTED, 0), Response(tag, 0, STATUS_REJECTED, 1)]
            return []

        if op == OP_WRITE:
            self.fold_locked = True
            stored = self.burst(burst_of(address))
            half = (address >> 4) & 1
            for byte in range(16):
                if (be >> byte) & 1:
                    stored.data[16 * half + byte] = (wdata >> (8 * byte)) & 0xFF
            # A word written whole by one beat loses its poison. Beats that cover a word
            # only together, in one entry, also clear it in the block, which this model misses.
            for word in (2 * half, 2 * half + 1):
                mask = (be >> (8 * (word - 2 * half))) & 0xFF
                if mask == 0xFF:
                    stored.poisoned[word] = False
            return []

        if op == OP_READ:
            return self.read_clean(burst_of(address), tag)

        index = (address >> 2) & 0x3F
        if op == OP_CONFIG_WRITE:
            self.write_register(index, wdata & 0xFFFFFFFF)
            return []
        return [Response(tag, self.read_register(index), STATUS_CLEAN, 1)]

    def read_clean(self, burst, tag):
        """Read of a burst whose DRAM words come back exactly as the block wrote them."""
        stored = self.burst(burst)
        words = [word_value(stored.data, word) for word in range(WORDS)]
        checks = [encode(words[word], word, burst, self.fold, stored.poisoned[word]) for word in range(WORDS)]
        return self.read_from_dram(burst, words, checks, tag)

    def read_from_dram(self, burst, words, checks, tag):
        """Response beats, counters and log for a host read given the words on the DFI."""
        data, classes = self.decode_burst(burst, words, checks, fill=False, correct=self.correct)
        if any(word_class in (UNCORRECTABLE, ADDRESS_FAULT) for word_class in classes):
            status = STATUS_UNCORRECTABLE
        elif SINGLE_BIT in classes:
            status = STATUS_CORRECTED if self.correct else STATUS_UNCORRECTABLE
        else:
            status = STATUS_CLEAN
        low = data[0] | (data[1] << 64)
        high = data[2] | (data[3] << 64)
        return [Response(tag, low, status, 0), Response(tag, high, status, 1)]

    def fill(self, burst, words, checks, be):
        """RMW fill of a burst; be is the entry's 32-bit byte enable mask. Returns the classes."""
        data, classes = self.decode_burst(burst, words, checks, fill=True, correct=True)
        stored = self.burst(burst)
        for word in range(WORDS):
            enables = (be >> (WORD_BYTES * word)) & 0xFF
            if enables != 0xFF and classes[word] in (UNCORRECTABLE, ADDRESS_FAULT):
                stored.poisoned[word] = True
            for byte in range(WORD_BYTES):
                if not (enables >> byte) & 1:
                    stored.data[WORD_BYTES * word + byte] = (data[word] >> (8 * byte)) & 0xFF
        return classes

    def decode_burst(self, burst, words, checks, fill, correct):
        data = []
        classes = []
        for word in range(WORDS):
            decoded = decode(words[word], checks[word], word, burst, self.fold, correct)
            classes.append(decoded.word_class)
            data.append(decoded.data if decoded.word_class == SINGLE_BIT else words[word])
            if decoded.word_class == SINGLE_BIT:
                self.count(COUNT_CORRECTED)
            elif decoded.word_class == UNCORRECTABLE:
                self.count(COUNT_UNCORRECTABLE)
            elif decoded.word_class == ADDRESS_FAULT:
                self.count(COUNT_ADDRESS_FAULT)
            if decoded.word_class != CLEAN:
                bit = decoded.bit if decoded.word_class == ADDRESS_FAULT else 0
                self.record(burst, word, decoded.word_class, fill, decoded.syndrome, bit)
        return data, classes

    # DFI AND SCHEDULER EVENTS
    def burst_driven(self):
        """A burst went out on the DFI write port. Returns the mask XORed into word 0's check bits."""
        mask = self.inject
        self.inject = 0
        return mask

    def read_discarded(self):
        self.count(COUNT_DISCARDED)

    def grant_ignored(self):
        self.count(COUNT_IGNORED_GRANT)

    # CONFIGURATION REGISTERS
    def write_register(self, index, value):
        if index == CONTROL:
            fold = self.control & 2 if self.fold_locked else value & 2
            self.control = (value & 1) | fold
        elif index == INJECT:
            self.inject = value & 0xFF
        elif index == FLUSH_DELAY:
            self.flush_delay = value & 0xFF

    def read_register(self, index):
        if index == CONTROL:
            return self.control
        if index == INJECT:
            return self.inject
        if index == FLUSH_DELAY:
            return self.flush_delay
        if index in self.counters:
            return self.counters[index]
        if index == LOG_COUNT:
            return len(self.log)
        if LOG_FIRST <= index < LOG_FIRST + 2 * LOG_RECORDS:
            record = (index - LOG_FIRST) // 2
            if record >= len(self.log):
                return 0
            return self.log[record][(index - LOG_FIRST) % 2]
        return 0


# TEST CASES
def header(text):
    return f"// Generated by model/markab_reference.py --write-cases, do not edit. {text}"


def flip(data, check, bit):
    if bit < DATA_BITS:
        return data ^ (1 << bit), check
    return data, check ^ (1 << (bit - DATA_BITS))


def code_vectors(generator):
    lines = [header("Fields: data[63:0] burst[24:0] word fold poison check[7:0].")]
    special = [0, (1 << DATA_BITS) - 1, 0x0123456789ABCDEF, 0x8000000000000001]
    for index in range(200):
        data = special[index] if index < len(special) else generator.getrandbits(DATA_BITS)
        burst = [0, 0x1FFFFFF][index % 2] if index < 8 else generator.getrandbits(25)
        word = index % WORDS
        fold = int(index % 5 != 4)
        poison = int(index % 7 == 6)
        check = encode(data, word, burst, bool(fold), bool(poison))
        lines.append(f"{data:016x} {burst:07x} {word:x} {fold:x} {poison:x} {check:02x}")
    return lines


def syndrome_vectors(generator):
    lines = [header("Fields: data[63:0] check[7:0] burst[24:0] word fold correct "
                    "class syndrome[7:0] corrected_data[63:0] bit[7:0]. "
                    "Class 0 clean, 1 single-bit, 2 uncorrectable, 3 address fault. "
                    "Bit is the code column corrected (0 to 63 data, 64 to 71 check), "
                    "or the folded address bit named, or ff.")]

    def add(data, check, burst, word, fold, correct):
        decoded = decode(data, check, word, burst, bool(fold), bool(correct))
        bit = 0xFF if decoded.bit is None else decoded.bit
        lines.append(f"{data:016x} {check:02x} {burst:07x} {word:x} {fold:x} {correct:x} "
                     f"{decoded.word_class:x} {decoded.syndrome:02x} {decoded.data:016x} {bit:02x}")

    def sample():
        return generator.getrandbits(DATA_BITS), generator.getrandbits(25), generator.randrange(WORDS)

    for _ in range(20):
        data, burst, word = sample()
        add(data, encode(data, word, burst), burst, word, 1, 1)
    for bit in range(DATA_BITS + CHECK_BITS):
        data, burst, word = sample()
        add(*flip(data, encode(data, word, burst), bit), burst, word, 1, 1)
    for bit in range(0, DATA_BITS + CHECK_BITS, 4):
        data, burst, word = sample()
        add(*flip(data, encode(data, word, burst, fold=False), bit), burst, word, 0, 0)
    for _ in range(60):
        data, burst, word = sample()
        first, second = generator.sample(range(DATA_BITS + CHECK_BITS), 2)
        add(*flip(*flip(data, encode(data, word, burst), first), second), burst, word, 1, 1)
    for bit in range(25):
        data, burst, word = sample()
        add(data, encode(data, word, burst), burst ^ (1 << bit), word, 1, 1)
    for _ in range(30):
        data, burst, word = sample()
        add(data, encode(data, word, burst), generator.getrandbits(25), word, 1, 1)
    for _ in range(20):
        data, burst, word = sample()
        add(data, encode(data, word, burst, poison=True), burst, word, 1, 1)
    for _ in range(20):
        data, burst, word = sample()
        bit = generator.randrange(DATA_BITS + CHECK_BITS)
        add(*flip(data, encode(data, word, burst, poison=True), bit), burst, word, 1, 1)
    return lines


def poison_flips(generator):
    lines = [header(f"Poison pattern {CODE.poison:02x}. Fields: flipped_bit[7:0] corrected_bit[7:0] "
                    "syndrome[7:0] data[63:0] check[7:0] burst[24:0] word. "
                    "Data and check are a poisoned word with the flipped bit applied, "
                    "which decodes as single-bit at corrected_bit.")]
    for flipped, corrected in poison_aliasing_flips():
        data = generator.getrandbits(DATA_BITS)
        burst = generator.getrandbits(25)
        word = generator.randrange(WORDS)
        bad_data, bad_check = flip(data, encode(data, word, burst, poison=True), flipped)
        decoded = decode(bad_data, bad_check, word, burst)
        assert decoded.word_class == SINGLE_BIT and decoded.bit == corrected
        lines.append(f"{flipped:02x} {corrected:02x} {decoded.syndrome:02x} {bad_data:016x} "
                     f"{bad_check:02x} {burst:07x} {word:x}")
    return lines


def host_sequence(generator):
    lines = [header("One host request (kind 0) or expected response beat (kind 1) per line, "
                    "all DRAM words returned as written, and bursts never written holding zero data "
                    "with check bits for their own address, folded. Fields: kind op address[31:0] "
                    "data[127:0] be[15:0] tag[7:0] status last.")]
    reference = Reference()
    bursts = [burst_of(generator.getrandbits(30) & ~0x1F) for _ in range(4)]
    tag = 0

    def send(op, address, wdata=0, be=0):
        nonlocal tag
        tag = (tag + 1) & 0xFF
        lines.append(f"0 {op:x} {address:08x} {wdata:032x} {be:04x} {tag:02x} 0 0")
        for response in reference.request(op, address, wdata, be, tag):
            lines.append(f"1 0 00000000 {response.data:032x} 0000 {response.tag:02x} "
                         f"{response.status:x} {response.last:x}")

    def config(index):
        return index << 2

    send(OP_CONFIG_READ, config(CONTROL))
    send(OP_CONFIG_WRITE, config(CONTROL), 0x1)
    send(OP_CONFIG_READ, config(CONTROL))
    send(OP_CONFIG_WRITE, config(CONTROL), 0x3)
    send(OP_CONFIG_READ, config(FLUSH_DELAY))
    for burst in bursts:
        send(OP_READ, address_of(burst))
    for step in range(40):
        burst = generator.choice(bursts)
        kind = generator.random()
        if kind < 0.55:
            be = generator.choice([0xFFFF, 0x00FF, 0xFF00, 0x0001, 0x8000, 0x0000,
                                   generator.getrandbits(16)])
            send(OP_WRITE, address_of(burst, generator.randrange(2)), generator.getrandbits(128), be)
        elif kind < 0.9:
            send(OP_READ, address_of(burst))
        else:
            send(generator.choice([OP_WRITE, OP_READ]), address_of(burst) | (generator.randrange(1, 4) << 30),
                 generator.getrandbits(128), 0xFFFF)
    send(OP_CONFIG_WRITE, config(CONTROL), 0x1)
    send(OP_CONFIG_READ, config(CONTROL))
    for index in (COUNT_CORRECTED, COUNT_UNCORRECTABLE, COUNT_ADDRESS_FAULT, COUNT_REJECTED,
                  LOG_COUNT, LOG_FIRST, LOG_FIRST + 1, 12):
        send(OP_CONFIG_READ, config(index))
    send(OP_CONFIG_WRITE, config(COUNT_REJECTED), 0x1234)
    send(OP_CONFIG_READ, config(COUNT_REJECTED))
    for burst in bursts:
        send(OP_READ, address_of(burst))
    return lines


CASE_FILES = {
    "code_vectors.txt": code_vectors,
    "syndrome_vectors.txt": syndrome_vectors,
    "poison_flips.txt": poison_flips,
    "host_sequence.txt": host_sequence,
}


def main():
    parser = argparse.ArgumentParser(description="Reference model of the host-visible behaviour.")
    parser.add_argument("--write-cases", action="store_true", help="write the test cases into tests/cases")
    parser.add_argument("--check-cases", action="store_true", help="fail when a committed case file is stale")
    arguments = parser.parse_args()
    if not (arguments.write_cases or arguments.check_cases):
        parser.error("give --write-cases or --check-cases")

    stale = []
    for name, generate in CASE_FILES.items():
        text = "\n".join(generate(random.Random(name))) + "\n"
        path = CASES / name
        if arguments.check_cases:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
            continue
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        print(f"wrote {path.relative_to(REPOSITORY)} ({text.count(chr(10)) - 1} lines)")
    for name in stale:
        print(f"markab_reference: tests/cases/{name} is not up to date", file=sys.stderr)
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
