#!/usr/bin/env python3
"""Reference model and stimulus for the C2 audit unit test.

Writes stimulus.txt (sets, row maps, tracks and bank words) and expected.txt (the records,
flushed counts and totals of each set's audit) for tb_c2_audit.sv.
"""

import argparse
import os
import random

PRIMITIVE = 0x11D
ROWS = 64
COLUMNS = 240
WORDS = 30
PARITY = 10
T = 5

EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= PRIMITIVE
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    return EXP[255 - LOG[a]]


def evaluate(coefficients, x):
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


def generator():
    g = [1]
    for i in range(PARITY):
        product = [0] * (len(g) + 1)
        for k, coefficient in enumerate(g):
            product[k] ^= mul(coefficient, EXP[i])
            product[k + 1] ^= coefficient
        g = product
    return g


GENERATOR_HIGH = list(reversed(generator()))


def encode(message):
    """Systematic RS(64,54): row 0 is the highest power, rows 54 to 63 are parity."""
    remainder = list(message) + [0] * PARITY
    for i in range(len(message)):
        factor = remainder[i]
        if factor:
            for j in range(1, PARITY + 1):
                remainder[i + j] ^= mul(GENERATOR_HIGH[j], factor)
    return list(message) + remainder[len(message):]


def syndromes(column):
    result = [0] * PARITY
    for byte in column:
        for i in range(PARITY):
            result[i] = mul(result[i], EXP[i]) ^ byte
    return result


def berlekamp_massey(s):
    """Textbook Berlekamp-Massey. Returns the locator (lowest power first) and its length L."""
    locator = [1] + [0] * PARITY
    previous = [1] + [0] * PARITY
    length = 0
    shift = 1
    previous_discrepancy = 1
    for r in range(PARITY):
        discrepancy = s[r]
        for i in range(1, length + 1):
            discrepancy ^= mul(locator[i], s[r - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = mul(discrepancy, inverse(previous_discrepancy))
        updated = list(locator)
        for i in range(PARITY + 1 - shift):
            updated[i + shift] ^= mul(scale, previous[i])
        if 2 * length <= r:
            previous = locator
            length = r + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = updated
    return locator, length


def audit_column(column):
    """Returns (kind, L, root rows) with kind 'clean', 'corrected' or 'failed'."""
    locator, length = berlekamp_massey(syndromes(column))
    if length == 0:
        return "clean", 0, []
    if length > T:
        return "failed", length, []
    roots = [row for row in range(ROWS)
             if evaluate(locator[:length + 1], EXP[(row + 192) % 255]) == 0]
    if len(roots) != length:
        return "failed", length, roots
    return "corrected", length, roots


def make_set(rng, number, missing_count, hard_fraction):
    columns = []
    for _ in range(COLUMNS):
        codeword = encode([rng.randrange(256) for _ in range(ROWS - PARITY)])
        assert not any(syndromes(codeword))
        if rng.random() < hard_fraction:
            errors = rng.randrange(6, 12)
        else:
            errors = rng.choice([0, 0, 0, 1, 2, 3, 4, 5])
        for row in rng.sample(range(ROWS), errors):
            codeword[row] ^= rng.randrange(1, 256)
        columns.append(codeword)
    missing = set(rng.sample(range(ROWS), missing_count))
    if missing_count and rng.random() < 0.5:
        missing |= {rng.choice([0, 63])}
    tracks = [rng.randrange(16) for _ in range(ROWS)]
    return {
        "set": number,
        "buffer": number % 2,
        "columns": columns,
        "missing": sorted(missing),
        "tracks": tracks,
        "close_age": rng.choice([0, 0, 1, rng.randrange(65536), 65535 - rng.randrange(3000)]),
        "delay": rng.randrange(1, 400),
    }


def audit(data):
    landed = [row not in data["missing"] for row in range(ROWS)]
    counts = [0] * 16
    records = []
    corrected = failed = roots_total = 0
    kinds = {"clean": 0, "corrected": 0, "failed_long": 0, "failed_roots": 0}
    for c in range(COLUMNS):
        column = [data["columns"][c][row] if landed[row] else 0 for row in range(ROWS)]
        kind, length, roots = audit_column(column)
        if kind == "corrected":
            corrected += 1
            roots_total += length
            for row in roots:
                if landed[row]:
                    counts[data["tracks"][row]] += 1
            kinds["corrected"] += 1
        elif kind == "failed":
            failed += 1
            records.append((c, length))
            kinds["failed_long" if length > T else "failed_roots"] += 1
        else:
            kinds["clean"] += 1
    return {
        "rows": sum(landed),
        "corrected": corrected,
        "failed": failed,
        "roots": roots_total,
        "counts": counts,
        "records": records,
        "kinds": kinds,
    }


def bank_words(rng, data):
    """Words of each row in row order. Missing rows hold stale bytes that must read as zero."""
    words = []
    for row in range(ROWS):
        for w in range(WORDS):
            value = 0
            for k in range(8):
                if row in data["missing"]:
                    byte = rng.randrange(256)
                else:
                    byte = data["columns"][8 * w + k][row]
                value |= byte << (8 * k)
            words.append(value)
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sets", type=int, default=10)
    parser.add_argument("--reset-set", type=int, default=-1,
                        help="set whose audit the bench cuts by a datapath reset")
    parser.add_argument("--out", default=".")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    first = rng.randrange(256)
    totals = {"clean": 0, "corrected": 0, "failed_long": 0, "failed_roots": 0}
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.txt"), "w") as stimulus, \
            open(os.path.join(args.out, "expected.txt"), "w") as expected:
        stimulus.write(f"{args.sets}\n")
        for index in range(args.sets):
            number = (first + index) % 256
            shape = index % 5
            if shape in (0, 1):
                data = make_set(rng, number, 0, 0.04)
            elif shape == 2:
                data = make_set(rng, number, rng.randrange(1, 4), 0.02)
            elif shape == 3:
                data = make_set(rng, number, 0, 0.3)
            else:
                data = make_set(rng, number, rng.randrange(8, 30), 0.0)
            result = audit(data)
            for kind, count in result["kinds"].items():
                totals[kind] += count
            landed_map = sum(1 << row for row in range(ROWS) if row not in data["missing"])
            track_map = sum(track << (4 * row) for row, track in enumerate(data["tracks"]))
            cut = 1 if index == args.reset_set else 0
            stimulus.write(f"{data['set']:x} {data['buffer']:x} {data['close_age']:x} "
                           f"{data['delay']:x} {cut:x}\n")
            stimulus.write(f"{landed_map:016x}\n{track_map:064x}\n")
            for word in bank_words(rng, data):
                stimulus.write(f"{word:016x}\n")
            expected.write(f"{data['set']:x} {result['rows']:x} {result['corrected']:x} "
                           f"{result['failed']:x} {result['roots']:x} "
                           f"{len(result['records']):x} {len(data['missing']):x}\n")
            expected.write(" ".join(f"{count:x}" for count in result["counts"]) + "\n")
            for column, length in result["records"]:
                expected.write(f"{column:x} {length:x}\n")
            for row in data["missing"]:
                expected.write(f"{row:x}\n")
    print("columns:", " ".join(f"{kind} {count}" for kind, count in totals.items()))


if __name__ == "__main__":
    main()
