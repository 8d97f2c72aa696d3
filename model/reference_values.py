#!/usr/bin/env python3
# ============================================================================
# reference_values.py   Expected hash, generator and rank values
# ============================================================================

import sys

MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF


# ---------------------------------------------------------------- lookup3

def rot(x, k):
    return ((x << k) | (x >> (32 - k))) & MASK32


def mix(a, b, c):
    a = (a - c) & MASK32; a ^= rot(c, 4);  c = (c + b) & MASK32
    b = (b - a) & MASK32; b ^= rot(a, 6);  a = (a + c) & MASK32
    c = (c - b) & MASK32; c ^= rot(b, 8);  b = (b + a) & MASK32
    a = (a - c) & MASK32; a ^= rot(c, 16); c = (c + b) & MASK32
    b = (b - a) & MASK32; b ^= rot(a, 19); a = (a + c) & MASK32
    c = (c - b) & MASK32; c ^= rot(b, 4);  b = (b + a) & MASK32
    return a, b, c


def final(a, b, c):
    c ^= b; c = (c - rot(b, 14)) & MASK32
    a ^= c; a = (a - rot(c, 11)) & MASK32
    b ^= a; b = (b - rot(a, 25)) & MASK32
    c ^= b; c = (c - rot(b, 16)) & MASK32
    a ^= c; a = (a - rot(c, 4)) & MASK32
    b ^= a; b = (b - rot(a, 14)) & MASK32
    c ^= b; c = (c - rot(b, 24)) & MASK32
    return a, b, c


def hashlittle(data, initval):
    """Byte-oriented lookup3, used here only to check mix and final."""
    length = len(data)
    a = b = c = (0xDEADBEEF + length + initval) & MASK32
    if length == 0:
        return c
    words = data + bytes((12 - length % 12) % 12)
    offset = 0
    while length > 12:
        a = (a + int.from_bytes(words[offset:offset + 4], "little")) & MASK32
        b = (b + int.from_bytes(words[offset + 4:offset + 8], "little")) & MASK32
        c = (c + int.from_bytes(words[offset + 8:offset + 12], "little")) & MASK32
        a, b, c = mix(a, b, c)
        length -= 12
        offset += 12
    a = (a + int.from_bytes(words[offset:offset + 4], "little")) & MASK32
    b = (b + int.from_bytes(words[offset + 4:offset + 8], "little")) & MASK32
    c = (c + int.from_bytes(words[offset + 8:offset + 12], "little")) & MASK32
    a, b, c = final(a, b, c)
    return c


def hashword(words, initval):
    length = len(words)
    a = b = c = (0xDEADBEEF + (length << 2) + initval) & MASK32
    index = 0
    while length > 3:
        a = (a + words[index]) & MASK32
        b = (b + words[index + 1]) & MASK32
        c = (c + words[index + 2]) & MASK32
        a, b, c = mix(a, b, c)
        length -= 3
        index += 3
    if length >= 3:
        c = (c + words[index + 2]) & MASK32
    if length >= 2:
        b = (b + words[index + 1]) & MASK32
    if length >= 1:
        a = (a + words[index]) & MASK32
        a, b, c = final(a, b, c)
    return c


def key_hash(key, seed):
    words = [(key >> 0) & MASK32, (key >> 32) & MASK32, (key >> 64) & MASK32,
             (key >> 96) & 0xFFF]
    return hashword(words, seed)


# ---------------------------------------------------------------- generator

def xorshift(x):
    x ^= (x << 13) & MASK64
    x ^= x >> 7
    x ^= (x << 17) & MASK64
    return x


# ---------------------------------------------------------------- rank

def rank(estimate, u):
    if estimate == 0:
        return 0xFFFFFF
    if u == 0:
        return 0
    lead_e = estimate.bit_length() - 1
    below = ((estimate << 8) >> lead_e) & 0xFF
    table = (1 << 26) // (256 + below)
    lead_u = u.bit_length() - 1
    u_norm = u >> (lead_u - 18) if lead_u >= 18 else u << (18 - lead_u)
    product = u_norm * table
    q = product.bit_length() - 1
    assert q in (35, 36)
    exponent = q + lead_u - lead_e - 3
    assert 1 <= exponent <= 56
    mantissa = (product >> (q - 18)) & 0x3FFFF
    return (exponent << 18) | mantissa


def rank_value(r):
    """Real value of a rank, 1.M times 2^(E-33), for a closeness check."""
    exponent = r >> 18
    mantissa = r & 0x3FFFF
    return (1 + mantissa / 2.0 ** 18) * 2.0 ** (exponent - 33)


# ---------------------------------------------------------------- main

def main():
    failures = 0

    # lookup3 self-check against the published vectors of hashlittle
    text = b"Four score and seven years ago"
    for initval, expected in ((0, 0x17770551), (1, 0xCD628161)):
        got = hashlittle(text, initval)
        status = "ok" if got == expected else "WRONG"
        failures += got != expected
        print(f"hashlittle check initval {initval}: {got:08x} ({status})")

    # hashword of four words equals hashlittle of their 16 bytes
    sample = [0x01234567, 0x89ABCDEF, 0xDEADBEEF, 0x00000ABC]
    data = b"".join(w.to_bytes(4, "little") for w in sample)
    if hashword(sample, 7) != hashlittle(data, 7):
        failures += 1
        print("hashword and hashlittle disagree")

    print()
    print("lookup3 of 108-bit keys")
    keys = [
        0,
        0x0123_4567_89AB_CDEF_0011_2233_4455,
        (0x5 << 104) | (0x06 << 96) | (0x01BB << 80) | (0xC350 << 64)
        | (0x0A00_0002 << 32) | 0xC0A8_0101,
        (1 << 108) - 1,
    ]
    seeds = [0, 0x9E3779B9, 0x3C6EF372, 0xDAA66D2B, 0x78DDE6E4, 0x12345678]
    for key in keys:
        for seed in seeds:
            print(f"  key {key:027x} seed {seed:08x} hash {key_hash(key, seed):08x}")

    print()
    print("xorshift from 0x9E3779B97F4A7C15")
    x = 0x9E3779B97F4A7C15
    for step in range(1, 9):
        x = xorshift(x)
        print(f"  step {step}: state {x:016x} u {x >> 40:06x}")
    print("xorshift from 0x0000000000000001")
    x = 1
    for step in range(1, 5):
        x = xorshift(x)
        print(f"  step {step}: state {x:016x} u {x >> 40:06x}")

    print()
    print("rank")
    estimates = [0, 1, 1 << 16, 1 << 24, 1 << 31, (1 << 32) - 1, 1500, 0x00FF_FFFF]
    us = [0, 1, 0x000100, 0x800000, 0xFFFFFF, 0x9E3779, 0x5A5A5A]
    for estimate in estimates:
        for u in us:
            r = rank(estimate, u)
            if estimate and u:
                ratio = rank_value(r) / (u / estimate)
                if not 0.995 < ratio < 1.005:
                    failures += 1
                    print(f"  rank of {u:#x}/{estimate:#x} is far from the quotient")
            print(f"  estimate {estimate:08x} u {u:06x} rank {r:06x}")

    print()
    print(f"{failures} self-check failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
