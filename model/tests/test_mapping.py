# ============================================================
#  test_mapping.py   Burst, lane, beat and DMI mapping tests
# ============================================================

import random

from model import codes

BURSTS = [0, codes.BURST_MASK] + [random.Random(seed).getrandbits(256) for seed in range(6)]


def test_words_and_bytes():
    burst = sum(n << 8 * n for n in range(32))
    words = codes.burst_words(burst)
    assert words[0] == 0x0706050403020100
    assert words[3] == 0x1F1E1D1C1B1A1918
    assert codes.burst_from_words(words) == burst
    assert [codes.burst_byte(burst, n) for n in range(32)] == list(range(32))
    assert codes.ecc_bytes(0x44332211) == [0x11, 0x22, 0x33, 0x44]
    assert codes.ecc_from_bytes([0x11, 0x22, 0x33, 0x44]) == 0x44332211


def test_lane_bytes_are_alternate_burst_bytes():
    burst = sum(n << 8 * n for n in range(32))
    assert codes.lane_vector(burst, 0) == sum((2 * t) << 8 * t for t in range(16))
    assert codes.lane_vector(burst, 1) == sum((2 * t + 1) << 8 * t for t in range(16))


def test_lane_bit_positions():
    for lane in range(2):
        for m in range(128):
            beat, q = divmod(m, 8)
            position = codes.lane_bit(lane, m)
            dfi_cycle, dfi_bit = divmod(position, 128)
            assert dfi_cycle == beat // 8
            assert dfi_bit == 16 * (beat % 8) + 8 * lane + q
            assert codes.lane_vector(1 << position, lane) == 1 << m
            assert codes.lane_vector(1 << position, 1 - lane) == 0


def test_lane_round_trip():
    for burst in BURSTS:
        vectors = [codes.lane_vector(burst, lane) for lane in range(2)]
        assert codes.burst_from_lanes(vectors) == burst


def test_dmi_placement():
    assert codes.dmi_from_checks([0x01, 0x00]) == 0x0001
    assert codes.dmi_from_checks([0x00, 0x01]) == 0x0002
    assert codes.dmi_from_checks([0x80, 0x00]) == 0x4000
    assert codes.dmi_from_checks([0x00, 0x80]) == 0x8000
    assert codes.dmi_from_checks([0xFF, 0x00]) == 0x5555
    assert codes.dmi_from_checks([0x0F, 0xF0]) == 0xAA55
    for checks in ([0x5A, 0xC3], [0x00, 0xFF], [0x81, 0x18]):
        assert codes.checks_from_dmi(codes.dmi_from_checks(checks)) == checks


def test_dfi_round_trip():
    for burst in BURSTS:
        (data0, dmi0), (data1, dmi1) = codes.burst_to_dfi(burst)
        assert data0 == burst & codes.HALF_MASK
        assert data1 == burst >> 128
        assert dmi1 == 0
        assert codes.checks_from_dmi(dmi0) == codes.link_checks(burst)
        assert codes.dfi_to_burst([(data0, dmi0), (data1, dmi1)]) == (burst, codes.link_checks(burst))


def test_read_ignores_second_dmi():
    burst = BURSTS[3]
    (data0, dmi0), (data1, _) = codes.burst_to_dfi(burst)
    assert codes.dfi_to_burst([(data0, dmi0), (data1, 0xFFFF)]) == (burst, codes.link_checks(burst))


def test_phy_word_packing():
    word = codes.phy_word(0x1234, 0xBEEF)
    assert word == 0xBEEF << 128 | 0x1234
    assert codes.phy_fields(word) == (0x1234, 0xBEEF)


def test_byte_select():
    new = codes.BURST_MASK
    assert codes.select_bytes(new, 0, 0x00000001) == 0xFF
    assert codes.select_bytes(new, 0, 0x80000000) == 0xFF << 248
    assert codes.select_bytes(0, new, 0x0000FFFF) == codes.BURST_MASK ^ (1 << 128) - 1
    assert codes.select_bytes(BURSTS[2], BURSTS[4], 0xFFFFFFFF) == BURSTS[2]
    assert codes.select_bytes(BURSTS[2], BURSTS[4], 0) == BURSTS[4]
