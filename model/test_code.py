#!/usr/bin/env python3

import argparse
import copy
import random
import sys
import time
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import generate_code  # noqa: E402
from markab_code import (  # noqa: E402
    ADDRESS_FAULT,
    BEAT_BITS,
    BURST_BITS,
    CHECK_BITS,
    CLEAN,
    CODE,
    DATA_BITS,
    SINGLE_BIT,
    UNCORRECTABLE,
    WORDS,
    decode,
    encode,
    poison_aliasing_flips,
)

SAMPLE_SEED = 20
SAMPLES = 16
ADDRESS_PAIRS = 20000


def sample_words(generator, count):
    return [(generator.getrandbits(DATA_BITS), generator.randrange(WORDS), generator.getrandbits(BURST_BITS))
            for _ in range(count)]


def flip(data, check, bit):
    if bit < DATA_BITS:
        return data ^ (1 << bit), check
    return data, check ^ (1 << (bit - DATA_BITS))


# PROPERTY CHECKS
# Each check raises AssertionError on the first word that breaks its property. They take
# the code as an argument so that the same checks can be run on broken matrices.

def check_single_flips(code, generator):
    for data, word, burst in sample_words(generator, SAMPLES):
        for fold in (True, False):
            check = encode(data, word, burst, fold, code=code)
            assert decode(data, check, word, burst, fold, code=code).word_class == CLEAN
            for bit in range(DATA_BITS + CHECK_BITS):
                bad_data, bad_check = flip(data, check, bit)
                decoded = decode(bad_data, bad_check, word, burst, fold, code=code)
                assert decoded.word_class == SINGLE_BIT and decoded.bit == bit, \
                    f"flip of bit {bit} in word {word} gives class {decoded.word_class}"
                assert decoded.data == data, f"flip of bit {bit} not corrected"


def check_double_flips(code, generator):
    named = 0
    for word in range(WORDS):
        data = generator.getrandbits(DATA_BITS)
        burst = generator.getrandbits(BURST_BITS)
        check = encode(data, word, burst, code=code)
        for first in range(DATA_BITS + CHECK_BITS):
            for second in range(first + 1, DATA_BITS + CHECK_BITS):
                bad_data, bad_check = flip(*flip(data, check, first), second)
                decoded = decode(bad_data, bad_check, word, burst, code=code)
                assert decoded.word_class in (UNCORRECTABLE, ADDRESS_FAULT), \
                    f"flips of bits {first} and {second} give class {decoded.word_class}"
                named += decoded.word_class == ADDRESS_FAULT
    return named


def check_wrong_address_bit(code, generator):
    for data, _, burst in sample_words(generator, SAMPLES):
        for bit in range(BURST_BITS):
            wrong = burst ^ (1 << bit)
            for word in range(WORDS):
                check = encode(data, word, burst, code=code)
                decoded = decode(data, check, word, wrong, code=code)
                assert decoded.word_class == ADDRESS_FAULT, \
                    f"wrong burst bit {bit} in word {word} gives class {decoded.word_class}"
                assert decoded.bit == BEAT_BITS + bit, \
                    f"wrong burst bit {bit} in word {word} names folded bit {decoded.bit}"


def independent_rank(vectors):
    rows = list(vectors)
    rank = 0
    for bit in range(WORDS * CHECK_BITS):
        pivot = next((index for index in range(rank, len(rows)) if (rows[index] >> bit) & 1), None)
        if pivot is None:
            continue
        rows[rank], rows[pivot] = rows[pivot], rows[rank]
        for index in range(len(rows)):
            if index != rank and (rows[index] >> bit) & 1:
                rows[index] ^= rows[rank]
        rank += 1
    return rank


def stacked_column(code, bit):
    return sum(code.address_columns[word][BEAT_BITS + bit] << (CHECK_BITS * word) for word in range(WORDS))


def check_address_rank(code):
    rank = independent_rank(stacked_column(code, bit) for bit in range(BURST_BITS))
    assert rank == BURST_BITS, f"stacked burst-address columns have rank {rank}"


def check_every_address_difference(code):
    # Walks all 2**25 - 1 differences in Gray-code order, one column XOR per step.
    columns = [stacked_column(code, bit) for bit in range(BURST_BITS)]
    syndrome = 0
    for step in range(1, 1 << BURST_BITS):
        syndrome ^= columns[(step & -step).bit_length() - 1]
        if syndrome == 0:
            gray = step ^ (step >> 1)
            raise AssertionError(f"burst-address difference 0x{gray:07X} is clean in every word")


def check_address_pairs(code, generator):
    for _ in range(ADDRESS_PAIRS):
        data = generator.getrandbits(DATA_BITS)
        expected = generator.getrandbits(BURST_BITS)
        actual = generator.getrandbits(BURST_BITS)
        if actual == expected:
            continue
        classes = [decode(data, encode(data, word, actual, code=code), word, expected, code=code).word_class
                   for word in range(WORDS)]
        assert any(word_class != CLEAN for word_class in classes), \
            f"burst 0x{actual:07X} read as 0x{expected:07X} is clean in every word"


def check_poison(code, generator):
    listed = set(poison_aliasing_flips(code))
    for data, word, burst in sample_words(generator, SAMPLES):
        for fold in (True, False):
            check = encode(data, word, burst, fold, poison=True, code=code)
            decoded = decode(data, check, word, burst, fold, code=code)
            assert decoded.word_class == UNCORRECTABLE, f"poisoned word gives class {decoded.word_class}"
            aliasing = set()
            for bit in range(DATA_BITS + CHECK_BITS):
                bad_data, bad_check = flip(data, check, bit)
                decoded = decode(bad_data, bad_check, word, burst, fold, code=code)
                assert decoded.word_class != CLEAN, f"poisoned word with bit {bit} flipped is clean"
                if decoded.word_class == SINGLE_BIT:
                    aliasing.add((bit, decoded.bit))
            assert aliasing == listed, \
                f"aliasing flips {sorted(aliasing ^ listed)} differ from the listed ones"


# TESTS OF THE MATRIX IN USE
class GeneratedCode(unittest.TestCase):
    def setUp(self):
        self.generator = random.Random(SAMPLE_SEED)

    def test_generator_properties(self):
        generate_code.check_code(CODE)

    def test_committed_files_up_to_date(self):
        code = generate_code.build_code()
        self.assertEqual(generate_code.PACKAGE_PATH.read_text(), generate_code.package_text(code))
        self.assertEqual(generate_code.TABLE_PATH.read_text(), generate_code.table_text(code))

    def test_single_flips_corrected(self):
        check_single_flips(CODE, self.generator)

    def test_double_flips_detected(self):
        named = check_double_flips(CODE, self.generator)
        pairs = (DATA_BITS + CHECK_BITS) * (DATA_BITS + CHECK_BITS - 1) // 2
        print(f"\n  double flips naming an address bit: {named} of {WORDS * pairs}", end=" ")

    def test_wrong_address_bit_named(self):
        check_wrong_address_bit(CODE, self.generator)

    def test_address_rank(self):
        check_address_rank(CODE)

    def test_every_address_difference(self):
        started = time.monotonic()
        check_every_address_difference(CODE)
        print(f"\n  2**25 - 1 differences in {time.monotonic() - started:.0f} s", end=" ")

    def test_random_address_pairs(self):
        check_address_pairs(CODE, self.generator)

    def test_poison(self):
        check_poison(CODE, self.generator)
        self.assertTrue(poison_aliasing_flips(CODE))


# TESTS ON BROKEN MATRICES
# Every broken matrix must be refused by the generator and fail at least one check.
def broken_codes():
    codes = {}

    code = copy.deepcopy(CODE)
    code.data_columns[5] = code.data_columns[6]
    codes["duplicate data column"] = (code, [check_single_flips])

    code = copy.deepcopy(CODE)
    code.data_columns[9] = 0x03
    codes["even data column"] = (code, [check_double_flips])

    code = copy.deepcopy(CODE)
    code.address_columns[2][7] = code.address_columns[2][8]
    codes["duplicate address column"] = (code, [check_wrong_address_bit])

    code = copy.deepcopy(CODE)
    for word in range(1, WORDS):
        code.address_columns[word] = list(code.address_columns[0])
    codes["address columns equal in every word"] = (code, [check_address_rank, check_address_pairs])

    code = copy.deepcopy(CODE)
    code.poison = code.address_columns[0][0]
    codes["poison equal to an address column"] = (code, [check_poison])

    code = copy.deepcopy(CODE)
    code.poison = code.data_columns[0] ^ code.data_columns[1] ^ code.data_columns[2]
    codes["poison of odd weight"] = (code, [check_poison])
    return codes


class BrokenCode(unittest.TestCase):
    def test_generator_refuses(self):
        for name, (code, _) in broken_codes().items():
            with self.subTest(name):
                with self.assertRaises(generate_code.CodeError):
                    generate_code.check_code(code)

    def test_checks_fail(self):
        for name, (code, checks) in broken_codes().items():
            for check in checks:
                with self.subTest(f"{name}, {check.__name__}"):
                    arguments = [code]
                    if "generator" in check.__code__.co_varnames[:check.__code__.co_argcount]:
                        arguments.append(random.Random(SAMPLE_SEED))
                    with self.assertRaises(AssertionError):
                        check(*arguments)


def main():
    parser = argparse.ArgumentParser(description="Check the code against its properties.")
    parser.add_argument("--broken", metavar="NAME", choices=sorted(broken_codes()),
                        help="run the checks on one deliberately broken matrix and fail")
    arguments, rest = parser.parse_known_args()
    if arguments.broken:
        code, checks = broken_codes()[arguments.broken]
        for check in checks:
            extra = [random.Random(SAMPLE_SEED)] if check.__code__.co_argcount > 1 else []
            check(code, *extra)
        return 0
    program = unittest.main(argv=[sys.argv[0]] + rest, exit=False, verbosity=2)
    return 0 if program.result.wasSuccessful() else 1


if __name__ == "__main__":
    sys.exit(main())
