# ==========================================================================
# test_model.py -- self-test of the reference model and its vectors
# ==========================================================================

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ecmp_model as m  # noqa: E402
import gen_vectors  # noqa: E402


# --------------------------------------------------------------------------
# Table-driven CRC, written apart from the bit-serial one
# --------------------------------------------------------------------------

def crc_table(width, poly):
    top = 1 << (width - 1)
    full = (1 << width) - 1
    table = []
    for byte in range(256):
        crc = byte << (width - 8)
        for _ in range(8):
            crc = ((crc << 1) ^ poly) & full if crc & top else (crc << 1) & full
        table.append(crc)
    return table


def crc_bytes(data, width, poly, init):
    table = crc_table(width, poly)
    full = (1 << width) - 1
    crc = init & full
    for byte in data:
        crc = ((crc << 8) & full) ^ table[((crc >> (width - 8)) ^ byte) & 0xFF]
    return crc


def key_bytes(key):
    return key.to_bytes(40, "big")


def reflect(value, width):
    return int(format(value, "0%db" % width)[::-1], 2)


# --------------------------------------------------------------------------
# Tests
# --------------------------------------------------------------------------

def test_crc_bitwise_matches_table():
    rnd = random.Random(7)
    for _ in range(200):
        key = rnd.getrandbits(320)
        seed = rnd.getrandbits(32)
        assert m.crc32(key, seed) == crc_bytes(key_bytes(key), 32, m.POLY32, seed)
        assert m.crc16(key, seed) == crc_bytes(key_bytes(key), 16, m.POLY16, seed & 0xFFFF)


def test_crc_known_answers():
    check = b"123456789"
    value = int.from_bytes(check, "big")
    # CRC-16/IBM-3740: polynomial 0x1021, start 0xFFFF, no reflection, no final XOR
    assert m.crc_bits(value, 72, 16, m.POLY16, 0xFFFF) == 0x29B1
    # CRC-32C, reflected with final XOR, from the same unreflected engine
    mirrored = int.from_bytes(bytes(reflect(b, 8) for b in check), "big")
    crc = m.crc_bits(mirrored, 72, 32, m.POLY32, 0xFFFFFFFF)
    assert reflect(crc, 32) ^ 0xFFFFFFFF == 0xE3069283


def test_fold():
    assert m.fold(0xFFFFFFFF) == 0x1FFF ^ 0x1FFF ^ 0x3F
    assert m.fold(1 << 13) == 1
    assert m.fold(1 << 26) == 1


def test_mask_and_symmetry():
    rnd = random.Random(11)
    for _ in range(50):
        key = rnd.getrandbits(320)
        mirrored = gen_vectors.mirror(key)
        profile = (0x3F, rnd.getrandbits(32), 1)
        assert m.key_hash(key, profile) == m.key_hash(mirrored, profile)
        assert m.mask_key(key, 0) == 0
        assert m.mask_key(key, 0x3F) == key
    # equal {address, port} pairs are not swapped
    addr = rnd.getrandbits(128)
    tie = (addr << 192) | (addr << 64) | (5 << 48) | (5 << 32) | 0x1234
    assert m.normalize(tie, 0x3F, 1) == tie


def test_lookup_status():
    buckets = {i: m.make_bucket(0x100 + i) for i in range(64)}
    get = buckets.get
    assert m.lookup(m.CLEARED_DESC, get, 0) == (m.INVALID_GROUP, 0)
    assert m.lookup(m.make_desc(0, 12, 1), get, 0) == (m.INVALID_GROUP, 0)
    assert m.lookup(m.make_desc(0, 3, 0), get, 0) == (m.NO_LIVE_MEMBER, 0)
    assert m.lookup(m.make_desc(0, 3, 1) ^ 0x8000, get, 0) == (m.DESC_PARITY, 0)
    assert m.lookup(m.make_desc(2, 1, 1), get, 0x1FFF) == (m.OK, 0x100 + 16 + 15)
    buckets[17] ^= 0x8000
    assert m.lookup(m.make_desc(2, 0, 1), get, 1) == (m.BUCKET_PARITY, 0)


def test_buddy():
    buddy = m.Buddy()
    assert buddy.alloc(0) == 0
    assert buddy.alloc(1) == 2
    assert buddy.alloc(0) == 1
    assert buddy.free_blocks() == 1020
    buddy.release(0, 0)
    buddy.release(1, 0)
    buddy.release(2, 1)
    assert buddy.free_blocks() == 1024
    assert buddy.free[10] == {0}


def test_replacement_and_revival():
    ecmp = m.Ecmp()
    response, _, _ = ecmp.command([(1 << 12) | (2 << 4) | 0, 5, 0x10, 0x11, 0x12])
    assert response[0] == 0x1000
    ecmp.link_event(0x11, 0)
    assert [b & 0x3FFF for b in ecmp.bucket[0:8]] == [0x10, 0x12, 0x12, 0x10, 0x12, 0x12, 0x10, 0x10]
    ecmp.link_event(0x10, 0)
    ecmp.link_event(0x12, 0)
    assert ecmp.no_live[5] and (ecmp.desc[5] >> 14) & 1 == 0
    ecmp.link_event(0x12, 1)
    assert not ecmp.no_live[5] and (ecmp.desc[5] >> 14) & 1 == 1


def test_planted_order_over_10():
    # interface, section 5.2: an allocated group whose planted order is over 10
    ecmp = m.Ecmp()
    assert ecmp.command([(1 << 12) | 1, 7, 0x20])[0][0] == 0x1000
    planted = m.make_desc(0, 11, 1)
    ecmp.command([5 << 12, 7, planted])
    assert ecmp.command([4 << 12, 7])[0][0] & 0xF == m.BAD_ARGUMENT
    assert ecmp.command([(3 << 12), 7] + [m.make_bucket(1)] * 8)[0][0] & 0xF == m.BAD_ARGUMENT
    assert ecmp.command([7 << 12, 7])[0][0] & 0xF == m.NOT_MOVED
    assert ecmp.link_event(0x20, 0) == []
    assert ecmp.desc[7] == planted
    assert ecmp.command([2 << 12, 7])[0][0] & 0xF == m.DONE
    assert ecmp.desc[7] == m.CLEARED_DESC and not ecmp.allocated[7]
    assert ecmp.free_blocks() == 1022


def test_vectors_up_to_date():
    assert compare_vectors(read_vectors()) == []


def test_corrupt_vector_is_caught():
    files = read_vectors()
    lines = files["ecmp_hash.hex"].splitlines(True)
    lines[100] = "%08x\n" % (int(lines[100], 16) ^ 1)
    files["ecmp_hash.hex"] = "".join(lines)
    assert compare_vectors(files) == ["ecmp_hash.hex"]


# --------------------------------------------------------------------------
# Vector comparison
# --------------------------------------------------------------------------

def read_vectors():
    files = {}
    for name in os.listdir(gen_vectors.CASES):
        with open(os.path.join(gen_vectors.CASES, name)) as text:
            files[name] = text.read()
    return files


def compare_vectors(files):
    """Names of the generated files that differ from a fresh generation."""
    fresh = gen_vectors.build()
    return sorted(name for name in fresh if files.get(name) != fresh[name])


if __name__ == "__main__":
    failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print("PASS", name)
            except AssertionError as error:
                failed += 1
                print("FAIL", name, error)
    sys.exit(1 if failed else 0)
