#!/usr/bin/env python3

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from markab_code import ADDRESS_FAULT, REJECTED, SINGLE_BIT, UNCORRECTABLE, encode  # noqa: E402
from markab_reference import (  # noqa: E402
    CONTROL,
    COUNT_ADDRESS_FAULT,
    COUNT_CORRECTED,
    COUNT_REJECTED,
    COUNT_UNCORRECTABLE,
    FLUSH_DELAY,
    INJECT,
    LOG_COUNT,
    LOG_FIRST,
    OP_CONFIG_READ,
    OP_CONFIG_WRITE,
    OP_READ,
    OP_WRITE,
    STATUS_CLEAN,
    STATUS_CORRECTED,
    STATUS_REJECTED,
    STATUS_UNCORRECTABLE,
    Reference,
    address_of,
    burst_of,
    word_value,
)

BURST = 0x1234567


def register(reference, index):
    return reference.request(OP_CONFIG_READ, index << 2, tag=9)[0].data


def clean_words(reference, burst):
    stored = reference.burst(burst)
    words = [word_value(stored.data, word) for word in range(4)]
    return words, [encode(words[word], word, burst, reference.fold) for word in range(4)]


class HostPort(unittest.TestCase):
    def test_address_map(self):
        self.assertEqual(burst_of(address_of(BURST, 1)), BURST)
        self.assertEqual(burst_of(1 << 29), 1 << 24)
        self.assertEqual(burst_of(0b101 << 5), 0b101 << 21)

    def test_reset_values(self):
        reference = Reference()
        self.assertEqual(register(reference, CONTROL), 3)
        self.assertEqual(register(reference, FLUSH_DELAY), 32)
        self.assertEqual(register(reference, LOG_COUNT), 0)
        self.assertEqual(register(reference, 12), 0)

    def test_write_then_read(self):
        reference = Reference()
        reference.request(OP_WRITE, address_of(BURST, 1), (1 << 128) - 1, 0x00F0)
        reference.request(OP_WRITE, address_of(BURST, 1), (1 << 128) - 1, 0x0000)
        first, second = reference.request(OP_READ, address_of(BURST), tag=5)
        self.assertEqual((first.data, first.status, first.last, first.tag), (0, STATUS_CLEAN, 0, 5))
        self.assertEqual((second.data, second.last), (0xFFFFFFFF << 32, 1))

    def test_rejected(self):
        reference = Reference()
        beats = reference.request(OP_READ, (2 << 30) | address_of(BURST), tag=7)
        self.assertEqual([(beat.status, beat.data, beat.last) for beat in beats],
                         [(STATUS_REJECTED, 0, 0), (STATUS_REJECTED, 0, 1)])
        self.assertEqual(reference.request(OP_WRITE, (1 << 30) | address_of(BURST), 1, 0xFFFF), [])
        self.assertEqual(register(reference, COUNT_REJECTED), 2)
        self.assertEqual((register(reference, LOG_FIRST) >> 27) & 7, REJECTED)
        self.assertEqual(register(reference, LOG_FIRST) & 0x1FFFFFF, (address_of(BURST) >> 5) & 0x1FFFFFF)
        self.assertEqual(reference.burst(BURST).data, [0] * 32)

    def test_fold_lock(self):
        reference = Reference()
        reference.request(OP_CONFIG_WRITE, CONTROL << 2, 0x1)
        self.assertEqual(register(reference, CONTROL), 1)
        reference.request(OP_CONFIG_WRITE, CONTROL << 2, 0x3)
        reference.request(OP_WRITE, address_of(BURST), 1, 0x0001)
        reference.request(OP_CONFIG_WRITE, CONTROL << 2, 0x0)
        self.assertEqual(register(reference, CONTROL), 2)
        reference.reset()
        reference.request(OP_CONFIG_WRITE, CONTROL << 2, 0x0)
        self.assertEqual(register(reference, CONTROL), 0)

    def test_counter_writes_ignored_and_saturate(self):
        reference = Reference()
        reference.request(OP_CONFIG_WRITE, COUNT_REJECTED << 2, 5)
        self.assertEqual(register(reference, COUNT_REJECTED), 0)
        for _ in range(0x10001):
            reference.request(OP_WRITE, 3 << 30, 0, 0)
        self.assertEqual(register(reference, COUNT_REJECTED), 0xFFFF)
        self.assertEqual(register(reference, LOG_COUNT), 8)

    def test_inject_used_once(self):
        reference = Reference()
        reference.request(OP_CONFIG_WRITE, INJECT << 2, 0x1A5)
        self.assertEqual(register(reference, INJECT), 0xA5)
        self.assertEqual(reference.burst_driven(), 0xA5)
        self.assertEqual(reference.burst_driven(), 0)


class ReadPath(unittest.TestCase):
    def setUp(self):
        self.reference = Reference()
        self.reference.request(OP_WRITE, address_of(BURST, 0), 0x0123456789ABCDEF_FEDCBA9876543210, 0xFFFF)

    def test_single_bit(self):
        words, checks = clean_words(self.reference, BURST)
        words[1] ^= 1 << 40
        beats = self.reference.read_from_dram(BURST, words, checks, tag=1)
        self.assertEqual(beats[0].status, STATUS_CORRECTED)
        self.assertEqual(beats[0].data, 0x0123456789ABCDEF_FEDCBA9876543210)
        self.assertEqual(self.reference.counters[COUNT_CORRECTED], 1)
        low = register(self.reference, LOG_FIRST)
        self.assertEqual(((low >> 25) & 3, (low >> 27) & 7, (low >> 30) & 1), (1, SINGLE_BIT, 0))

    def test_single_bit_without_correction(self):
        self.reference.request(OP_CONFIG_WRITE, CONTROL << 2, 0x2)
        words, checks = clean_words(self.reference, BURST)
        words[0] ^= 1
        beats = self.reference.read_from_dram(BURST, words, checks, tag=1)
        self.assertEqual(beats[1].status, STATUS_UNCORRECTABLE)
        self.assertEqual(beats[0].data & 1, 1)

    def test_wrong_row(self):
        other = BURST ^ (1 << 10)
        words, checks = clean_words(self.reference, BURST)
        beats = self.reference.read_from_dram(other, words, checks, tag=1)
        self.assertEqual(beats[0].status, STATUS_UNCORRECTABLE)
        self.assertEqual(self.reference.counters[COUNT_ADDRESS_FAULT], 4)
        high = register(self.reference, LOG_FIRST + 1)
        low = register(self.reference, LOG_FIRST)
        self.assertEqual((low >> 27) & 7, ADDRESS_FAULT)
        self.assertEqual((low >> 25) & 3, 3)
        self.assertEqual((high >> 8) & 0x1F, 12)

    def test_fill_poisons_partial_words_only(self):
        words, checks = clean_words(self.reference, BURST)
        checks[2] ^= 0x0F
        checks[0] ^= 0x0F
        classes = self.reference.fill(BURST, words, checks, be=0x000000FF)
        self.assertEqual(classes[0], UNCORRECTABLE)
        self.assertEqual(self.reference.burst(BURST).poisoned, [False, False, True, False])
        self.assertEqual(self.reference.counters[COUNT_UNCORRECTABLE], 2)
        self.assertEqual((register(self.reference, LOG_FIRST) >> 30) & 1, 1)
        beats = self.reference.request(OP_READ, address_of(BURST), tag=2)
        self.assertEqual(beats[0].status, STATUS_UNCORRECTABLE)
        self.reference.request(OP_WRITE, address_of(BURST, 1), 0, 0x00FF)
        self.assertEqual(self.reference.request(OP_READ, address_of(BURST), tag=3)[0].status, STATUS_CLEAN)


if __name__ == "__main__":
    unittest.main(verbosity=1)
