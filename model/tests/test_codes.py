# ============================================================
#  test_codes.py   Fabric and link code tests
# ============================================================

import itertools
import random
import subprocess
import sys
from pathlib import Path

import pytest

from model import codes

WORD_PATTERNS = [0, (1 << 64) - 1, 0x0123456789ABCDEF, 0xA5A5_5A5A_F00F_0FF0]
VECTOR_PATTERNS = [0, (1 << 128) - 1, 0x0123456789ABCDEF_FEDCBA9876543210,
                   random.Random(7).getrandbits(128)]


# ------------------------------------------------------------
#  Column rules
# ------------------------------------------------------------

def test_fabric_columns():
    columns = codes.FABRIC_COLUMNS
    assert len(columns) == 64
    assert columns[:8] == (7, 11, 13, 14, 19, 21, 22, 25)
    assert columns[56:] == (31, 47, 55, 59, 61, 62, 79, 87)
    assert [column.bit_count() for column in columns] == [3] * 56 + [5] * 8
    assert len(set(columns)) == 64
    assert list(columns[:56]) == sorted(columns[:56])
    assert list(columns[56:]) == sorted(columns[56:])


def test_link_columns():
    columns = codes.LINK_COLUMNS
    assert len(columns) == 128
    assert columns[:12] == (3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17)
    assert columns[-1] == 136
    assert len(set(columns)) == 128
    assert all(column != 0 for column in columns)
    assert all(column.bit_count() >= 2 for column in columns)
    assert list(columns) == sorted(columns)


# ------------------------------------------------------------
#  Known codewords
# ------------------------------------------------------------

# The all-ones values were counted by hand from the column rules:
# fabric row parity 21 plus the weight-5 columns, link row parity 63
# plus columns 129 to 136. The other values were checked against a plain
# XOR of the columns of the set bits.
@pytest.mark.parametrize("word, check", [
    (0, 0x00),
    (1, 0x07),
    ((1 << 64) - 1, 0xD8),
    (0x0123456789ABCDEF, 0x42),
])
def test_fabric_known_codewords(word, check):
    assert codes.fabric_encode(word) == check
    assert codes.fabric_decode(word, check).status == codes.NONE


@pytest.mark.parametrize("vector, check", [
    (0, 0x00),
    (1, 0x03),
    ((1 << 128) - 1, 0x77),
    (0x0123456789ABCDEF, 0x1C),
    (0x0123456789ABCDEF_FEDCBA9876543210, 0xA2),
])
def test_link_known_codewords(vector, check):
    assert codes.link_encode(vector) == check
    assert codes.link_decode(vector, check).status == codes.NONE


# ------------------------------------------------------------
#  Fabric SEC-DED decode
# ------------------------------------------------------------

@pytest.mark.parametrize("word", WORD_PATTERNS)
def test_fabric_single_errors_corrected(word):
    check = codes.fabric_encode(word)
    for j in range(64):
        result = codes.fabric_decode(word ^ 1 << j, check)
        assert result == (word, check, codes.DATA, j)
    for r in range(8):
        result = codes.fabric_decode(word, check ^ 1 << r)
        assert result == (word, check, codes.CHECK, r)


@pytest.mark.parametrize("word", WORD_PATTERNS)
def test_fabric_double_errors_detected(word):
    check = codes.fabric_encode(word)
    codeword = check << 64 | word
    for first, second in itertools.combinations(range(72), 2):
        received = codeword ^ 1 << first ^ 1 << second
        data, check_received = received & (1 << 64) - 1, received >> 64
        result = codes.fabric_decode(data, check_received)
        assert result.status == codes.UNCORRECTABLE, (first, second)
        assert (result.data, result.check) == (data, check_received)


def test_fabric_correction_disabled():
    word = 0x0123456789ABCDEF
    check = codes.fabric_encode(word)
    result = codes.fabric_decode(word ^ 1 << 40, check, correct=False)
    assert result == (word ^ 1 << 40, check, codes.DATA, 40)
    result = codes.fabric_decode(word, check ^ 0x10, correct=False)
    assert result == (word, check ^ 0x10, codes.CHECK, 4)


@pytest.mark.parametrize("word", WORD_PATTERNS)
def test_poison_is_uncorrectable(word):
    check = codes.fabric_encode(word) ^ codes.POISON
    assert codes.fabric_syndrome(word, check) == 0x03
    assert codes.fabric_decode(word, check) == (word, check, codes.UNCORRECTABLE, -1)


# ------------------------------------------------------------
#  Link SEC decode
# ------------------------------------------------------------

@pytest.mark.parametrize("vector", VECTOR_PATTERNS)
def test_link_single_errors_corrected(vector):
    check = codes.link_encode(vector)
    for m in range(128):
        result = codes.link_decode(vector ^ 1 << m, check)
        assert result == (vector, check, codes.DATA, m)
    for r in range(8):
        result = codes.link_decode(vector, check ^ 1 << r)
        assert result == (vector, check, codes.CHECK, r)


def test_link_unused_syndromes_uncorrectable():
    used = set(codes.LINK_COLUMNS) | {1 << r for r in range(8)} | {0}
    vector = VECTOR_PATTERNS[2]
    check = codes.link_encode(vector)
    unused = [syndrome for syndrome in range(256) if syndrome not in used]
    assert len(unused) == 256 - 1 - 8 - 128
    for syndrome in unused:
        assert codes.link_syndrome(vector, check ^ syndrome) == syndrome
        result = codes.link_decode(vector, check ^ syndrome)
        assert result == (vector, check ^ syndrome, codes.UNCORRECTABLE, -1)


def test_link_correction_disabled():
    vector = VECTOR_PATTERNS[3]
    check = codes.link_encode(vector)
    result = codes.link_decode(vector ^ 1 << 100, check, correct=False)
    assert result == (vector ^ 1 << 100, check, codes.DATA, 100)


# ------------------------------------------------------------
#  Column table entry point
# ------------------------------------------------------------

def test_table_entry_point():
    root = Path(__file__).resolve().parents[2]
    result = subprocess.run([sys.executable, "-m", "model.codes", "--table"],
                            cwd=root, capture_output=True, text=True, check=True)
    lines = result.stdout.splitlines()
    assert sum(line.startswith("d") for line in lines) == 64 + 128
    assert sum(line.startswith("c") for line in lines) == 16
    assert "d0    0x07     00000111" in lines
    assert "d63   0x57     01010111" in lines
    assert "d127  0x88     10001000" in lines
