#!/usr/bin/env python3
"""Self test of the reference model and of the committed cases."""

import pathlib
import random
import sys
import time

import gf256
import rs
from gen_cases import CASE_DIR, RECORD_SLOTS, META_WORDS, product_set, Stream, run_model

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


# Field

def test_field():
    check(gf256.alpha_power(8) == 0x1D, "alpha^8 is 0x1D")
    check(gf256.alpha_power(255) == 1, "alpha^255 is 1")
    check(gf256.inverse(0x02) == 0x8E, "inverse of 0x02 is 0x8E")
    check(gf256.mul(0x80, 0x02) == 0x1D, "0x80 x 0x02 reduces by 0x11D")
    check(sorted(gf256.EXP[:255]) == list(range(1, 256)), "alpha is primitive")
    for a in range(1, 256):
        check(gf256.mul(a, gf256.inverse(a)) == 1, f"inverse of {a:#04x}")
    check(gf256.poly_mul([1, 1], [2, 1]) == [2, 3, 1], "(x + 1)(x + 2) = x^2 + 3x + 2")


def test_generator():
    check(len(rs.GENERATOR) == 11 and rs.GENERATOR[10] == 1, "generator is monic of degree 10")
    for i in range(10):
        check(gf256.poly_eval(rs.GENERATOR, gf256.alpha_power(i)) == 0, f"alpha^{i} is a root")
    check(gf256.poly_eval(rs.GENERATOR, gf256.alpha_power(10)) != 0, "alpha^10 is not a root")


# Hand examples: one error in an all-zero word, so S_i = e * X^i

HAND_C1 = [0x05, 0x0A, 0x14, 0x28, 0x50, 0xA0, 0x5D, 0xBA, 0x69, 0xD2]


def hand_syndromes(code, position, value):
    word = [0] * code.n
    word[position] = value
    return code.syndromes(word)


def test_hand_examples():
    check(hand_syndromes(rs.C1, 238, 0x05) == HAND_C1,
          "C1 syndromes of 0x05 at body byte 238 (x^1)")
    check(hand_syndromes(rs.C2, 63, 0x01) == [1] * 10, "C2 syndromes of 0x01 at row 63 (x^0)")
    check(hand_syndromes(rs.C2, 62, 0x01) == [gf256.alpha_power(i) for i in range(10)],
          "C2 syndromes of 0x01 at row 62 (x^1)")
    result = rs.C1.decode([0] * 238 + [0x05, 0])
    check(result.status == "corrected" and result.positions == [238] and not any(result.word),
          "C1 corrects the hand example")


def test_bad_input_rejected():
    """The hand example check must fail on a field built with the wrong polynomial."""
    exp, log = gf256.build_tables(0x11B)
    saved = gf256.EXP[:], gf256.LOG[:]
    gf256.EXP[:], gf256.LOG[:] = exp, log
    try:
        wrong = hand_syndromes(rs.C1, 238, 0x05)
    finally:
        gf256.EXP[:], gf256.LOG[:] = saved
    rejected = wrong != HAND_C1
    check(rejected, "syndromes in the wrong field were accepted")
    if rejected:
        print(f"    wrong field rejected: S6 = {wrong[6]:#04x}, expected {HAND_C1[6]:#04x}")


# Round trips

def test_round_trips():
    rng = random.Random(1)
    for code in (rs.C1, rs.C2):
        for errors in range(6):
            for _ in range(60):
                codeword = code.encode([rng.randrange(256) for _ in range(code.k)])
                check(code.is_codeword(codeword), f"RS({code.n}) encoder output")
                word = list(codeword)
                for position in rng.sample(range(code.n), errors):
                    word[position] ^= rng.randrange(1, 256)
                result = code.decode(word)
                expected = "clean" if errors == 0 else "corrected"
                check(result.status == expected and result.count == errors
                      and result.word == codeword,
                      f"RS({code.n}) round trip with {errors} errors")


def test_beyond_capacity():
    rng = random.Random(2)
    for code in (rs.C1, rs.C2):
        detected = 0
        trials = 0
        for errors in (6, 7, 8, 10, 20):
            for _ in range(60):
                codeword = code.encode([rng.randrange(256) for _ in range(code.k)])
                word = list(codeword)
                for position in rng.sample(range(code.n), errors):
                    word[position] ^= rng.randrange(1, 256)
                result = code.decode(word)
                trials += 1
                if result.status == "uncorrectable":
                    detected += 1
                    check(result.word == word, "uncorrectable word left unchanged")
                else:
                    # A miscorrection must still land on a codeword within five bytes
                    distance = sum(a != b for a, b in zip(result.word, word))
                    check(code.is_codeword(result.word) and distance <= rs.T,
                          f"RS({code.n}) miscorrection is a codeword")
        check(detected >= 0.9 * trials, f"RS({code.n}) detects most patterns beyond t")
        print(f"    RS({code.n}): {detected} of {trials} patterns beyond t found uncorrectable")


def test_inversionless_solver():
    rng = random.Random(3)
    for errors in range(1, 6):
        for _ in range(40):
            codeword = rs.C1.encode([rng.randrange(256) for _ in range(rs.C1.k)])
            for position in rng.sample(range(240), errors):
                codeword[position] ^= rng.randrange(1, 256)
            syndromes = rs.C1.syndromes(codeword)
            reference, _ = rs.berlekamp_massey(syndromes)
            solver = rs.ribm_locator(syndromes)
            scale = gf256.div(solver[0], reference[0])
            check(all(gf256.mul(scale, a) == b for a, b in zip(reference, solver)),
                  "inversionless solver locator is a multiple of the Berlekamp-Massey one")


def test_product_set():
    rows = product_set(random.Random(4))
    for column in range(240):
        check(rs.C2.is_codeword([rows[r][column] for r in range(64)]), f"column {column}")


# Set rules on short streams

def small_stream(sequence, rows):
    stream = Stream(random.Random(5))
    for set_number, row in sequence:
        stream.codeword(row % 16, set_number, row, rows[row])
    return stream


def test_set_rules():
    rows = product_set(random.Random(6))

    sequence = [(10, r) for r in range(64)]
    model = run_model(small_stream(sequence, rows).words)
    check([a.set_number for a in model.audits] == [10] and model.full_sets() == 1,
          "a complete set closes")
    check(model.audits[0].c2_columns == 0, "a clean set audits clean")

    sequence = [(10, r) for r in range(5)] + [(11, r) for r in range(16)]
    model = run_model(small_stream(sequence, rows).words)
    closes = [e[2:] for e in model.events if e[1] == "close"]
    check(closes == [("next16", 10)], "16 codewords of the next set close the oldest")
    check(len([w for k, w in model.records if k == 4]) == 59, "missing rows give type 4")

    sequence = [(10, 0), (12, 0), (10, 1), (12, 0), (12, 1)]
    model = run_model(small_stream(sequence, rows).words)
    reasons = [e[2] for e in model.events if e[1] in ("drop_set", "land", "close")]
    check(reasons == ["rule5", "rule3", "rule1", "rule3", "rule4", "rule6"],
          f"one skip costs one codeword, and rule 4 finds its buffer just closed: {reasons}")

    sequence = [(10, 0), (13, 0), (13, 1), (9, 0), (10, 1)]
    model = run_model(small_stream(sequence, rows).words)
    reasons = [e[2] for e in model.events if e[1] in ("drop_set", "land")]
    check(reasons == ["rule5", "rule3", "rule5", "rule2", "rule2"],
          f"rule 4 closes the old set and opens the new one: {reasons}")

    model = run_model(small_stream([(10, r) for r in range(5)] + [(11, 0)], rows).words)
    model.idle()
    closes = [e[2:] for e in model.events if e[1] == "close"]
    check(closes == [("idle", 10), ("idle", 11)] and not model.open_sets(),
          "the idle timeout closes every open set, oldest first")

    stream = Stream(random.Random(7))
    stream.orphan(3)
    stream.raw([0, 10, 0] + rows[0][:100])
    stream.raw([0x10, 10, 1] + rows[1])
    stream.raw([0, 10, 2] + rows[2])
    stream.orphan(2)
    stream.idle(4)
    stream.raw([0, 10, 3] + rows[3])
    model = run_model(stream.words)
    reasons = [e[2] for e in model.events if e[1] in ("drop_stream", "land")]
    check(reasons == ["short", "header", "rule5", "orphan", "rule1"],
          f"stream drops: {reasons}")


# Committed cases

def read_hex(path):
    values = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def compare_case(name, files):
    """Runs the model on a case's stream and lists every difference from its expected files."""
    problems = []
    meta = files["meta"]
    words = files["in"]
    if len(meta) != META_WORDS or meta[0] != len(words):
        return [f"{name}: meta or stream length"]
    model = run_model(words)
    for address, (got, want) in enumerate(zip(model.log, files["log"])):
        if got != want:
            problems.append(f"{name}: log word {address:#04x} is {got:#x}, file has {want:#x}")
    if len(files["log"]) != 256:
        problems.append(f"{name}: log file length")

    count = meta[1]
    records = files["rec"]
    if len(records) != RECORD_SLOTS or any(records[count:]):
        problems.append(f"{name}: record padding")
    for kind in (1, 2, 3, 4):
        got = [w for k, w in model.records if k == kind]
        want = [w for w in records[:count] if w >> 28 == kind]
        if got != want:
            problems.append(f"{name}: type {kind} records differ")

    audits = model.audits
    figures = [len(words), len(model.records), len(audits), model.drops_stream, model.drops_set,
               audits[-1].last_set if audits else 0, audits[-1].c2_columns if audits else 0,
               model.full_sets(), model.landed_bytes]
    for index, (got, want) in enumerate(zip(figures, meta)):
        if got != want:
            problems.append(f"{name}: meta word {index} is {got}, file has {want}")
    return problems


def load_case(name):
    return {kind: read_hex(CASE_DIR / f"{name}.{kind}.hex") for kind in ("in", "log", "rec", "meta")}


def test_cases():
    names = sorted(p.name[:-len(".meta.hex")] for p in CASE_DIR.glob("*.meta.hex"))
    check(names, "cases exist in tests/cases")
    for name in names:
        for kind in ("in", "log", "rec", "meta"):
            first = (CASE_DIR / f"{name}.{kind}.hex").read_text().splitlines()[0]
            check("Generated by model/gen_cases.py" in first, f"{name}.{kind}.hex first line")
        problems = compare_case(name, load_case(name))
        for problem in problems:
            check(False, problem)
        print(f"    {name}: {'matches' if not problems else 'DIFFERS'}")


def test_tampered_case_rejected():
    """A case with one log count changed must be reported."""
    names = sorted(p.name[:-len(".meta.hex")] for p in CASE_DIR.glob("*.meta.hex"))
    if not check(names, "a case to tamper with"):
        return
    files = load_case("c1_errors" if "c1_errors" in names else names[0])
    files["log"][0] += 1
    problems = compare_case("tampered", files)
    check(problems, "a tampered log was accepted")
    if problems:
        print(f"    tampered case rejected: {problems[0]}")


TESTS = [test_field, test_generator, test_hand_examples, test_bad_input_rejected,
         test_round_trips, test_beyond_capacity, test_inversionless_solver, test_product_set,
         test_set_rules, test_cases, test_tampered_case_rejected]


def main():
    passed = 0
    for test in TESTS:
        before = len(failures)
        start = time.monotonic()
        test()
        new = failures[before:]
        status = "PASS" if not new else "FAIL"
        print(f"{status}  {test.__name__}  ({time.monotonic() - start:.1f} s)")
        for message in new[:10]:
            print(f"      {message}")
        passed += not new
    print(f"{passed} of {len(TESTS)} tests passed")
    return 0 if passed == len(TESTS) else 1


if __name__ == "__main__":
    sys.exit(main())
