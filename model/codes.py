# ============================================================
#  codes.py   Fabric and link ECC, burst lane mapping
# ============================================================

import argparse
from typing import NamedTuple

POISON = 0x03

WORDS = 4
LANES = 2
BURST_MASK = (1 << 256) - 1
HALF_MASK = (1 << 128) - 1

NONE = "none"
DATA = "data"
CHECK = "check"
UNCORRECTABLE = "uncorrectable"


class Decoded(NamedTuple):
    data: int
    check: int
    status: str
    bit: int


# ------------------------------------------------------------
#  Single-error-correcting code from its data columns
# ------------------------------------------------------------

class SecCode:

    def __init__(self, columns):
        self.columns = tuple(columns)
        self.width = len(self.columns)
        self.data_mask = (1 << self.width) - 1
        self.rows = tuple(
            sum(1 << j for j, column in enumerate(self.columns) if column >> r & 1)
            for r in range(8))
        self.data_bit = {column: j for j, column in enumerate(self.columns)}
        self.check_bit = {1 << r: r for r in range(8)}
        assert len(self.data_bit) == self.width
        assert not set(self.data_bit) & set(self.check_bit)

    def encode(self, data):
        check = 0
        for r, row in enumerate(self.rows):
            check |= ((data & row).bit_count() & 1) << r
        return check

    def syndrome(self, data, check):
        return check ^ self.encode(data)

    def decode(self, data, check, correct=True):
        syndrome = self.syndrome(data, check)
        if syndrome == 0:
            return Decoded(data, check, NONE, -1)
        if syndrome in self.data_bit:
            j = self.data_bit[syndrome]
            if correct:
                data ^= 1 << j
            return Decoded(data, check, DATA, j)
        if syndrome in self.check_bit:
            r = self.check_bit[syndrome]
            if correct:
                check ^= syndrome
            return Decoded(data, check, CHECK, r)
        return Decoded(data, check, UNCORRECTABLE, -1)


def _values(predicate):
    return [value for value in range(256) if predicate(value)]


FABRIC_COLUMNS = tuple(_values(lambda v: v.bit_count() == 3)[:56]
                       + _values(lambda v: v.bit_count() == 5)[:8])
LINK_COLUMNS = tuple(_values(lambda v: v.bit_count() >= 2)[:128])

FABRIC = SecCode(FABRIC_COLUMNS)
LINK = SecCode(LINK_COLUMNS)


def fabric_encode(word):
    return FABRIC.encode(word)


def fabric_syndrome(word, check):
    return FABRIC.syndrome(word, check)


def fabric_decode(word, check, correct=True):
    return FABRIC.decode(word, check, correct)


def link_encode(vector):
    return LINK.encode(vector)


def link_syndrome(vector, check):
    return LINK.syndrome(vector, check)


def link_decode(vector, check, correct=True):
    return LINK.decode(vector, check, correct)


# ------------------------------------------------------------
#  Burst words and fabric check bytes
# ------------------------------------------------------------

def burst_words(burst):
    return [burst >> 64 * w & (1 << 64) - 1 for w in range(WORDS)]


def burst_from_words(words):
    return sum(word << 64 * w for w, word in enumerate(words))


def ecc_bytes(ecc):
    return [ecc >> 8 * w & 0xFF for w in range(WORDS)]


def ecc_from_bytes(checks):
    return sum(check << 8 * w for w, check in enumerate(checks))


def fabric_ecc(burst):
    return ecc_from_bytes([fabric_encode(word) for word in burst_words(burst)])


def burst_byte(burst, n):
    return burst >> 8 * n & 0xFF


def select_bytes(new, old, mask):
    byte_mask = sum(0xFF << 8 * n for n in range(32) if mask >> n & 1)
    return new & byte_mask | old & ~byte_mask & BURST_MASK


# ------------------------------------------------------------
#  Byte lanes
# ------------------------------------------------------------

def lane_bit(lane, m):
    beat, q = divmod(m, 8)
    return 128 * (beat // 8) + 16 * (beat % 8) + 8 * lane + q


def lane_vector(burst, lane):
    return sum(burst_byte(burst, 2 * beat + lane) << 8 * beat for beat in range(16))


def burst_from_lanes(vectors):
    burst = 0
    for lane, vector in enumerate(vectors):
        for beat in range(16):
            burst |= (vector >> 8 * beat & 0xFF) << 8 * (2 * beat + lane)
    return burst


def link_checks(burst):
    return [link_encode(lane_vector(burst, lane)) for lane in range(LANES)]


# ------------------------------------------------------------
#  DFI cycles with DMI
# ------------------------------------------------------------

def dmi_from_checks(checks):
    dmi = 0
    for lane, check in enumerate(checks):
        for k in range(8):
            dmi |= (check >> k & 1) << 2 * k + lane
    return dmi


def checks_from_dmi(dmi):
    return [sum((dmi >> 2 * k + lane & 1) << k for k in range(8)) for lane in range(LANES)]


def burst_to_dfi(burst, checks=None):
    if checks is None:
        checks = link_checks(burst)
    return [(burst & HALF_MASK, dmi_from_checks(checks)),
            (burst >> 128 & HALF_MASK, 0)]


def dfi_to_burst(cycles):
    (first, dmi), (second, _) = cycles
    return first | second << 128, checks_from_dmi(dmi)


def phy_word(data, dmi):
    return dmi << 128 | data


def phy_fields(word):
    return word & HALF_MASK, word >> 128 & 0xFFFF


# ------------------------------------------------------------
#  Column tables
# ------------------------------------------------------------

def column_table(title, columns):
    lines = [title, "", f"{'bit':<6}{'column':<9}rows 7..0"]
    for j, column in enumerate(columns):
        lines.append(f"d{j:<5}0x{column:02X}     {column:08b}")
    for r in range(8):
        lines.append(f"c{r:<5}0x{1 << r:02X}     {1 << r:08b}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.codes")
    parser.add_argument("--table", action="store_true", help="print the column tables")
    arguments = parser.parse_args()
    if not arguments.table:
        parser.print_help()
        return 2
    print(column_table("Fabric SEC-DED (72,64), H columns", FABRIC_COLUMNS))
    print()
    print(column_table("Link SEC (136,128), H columns per byte lane", LINK_COLUMNS))
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
