#!/usr/bin/env python3
"""Vectors and result checks for the riBM solver and C1 decoder unit benches."""

import argparse
import json
import os
import random

import rs_model as rs

C1_N = 240
C2_N = 64
TRACK_PERIOD = 9.95
CORE_PERIOD = 8.695


def hex_field(values, width):
    """Pack byte values with element 0 in the lowest bits."""
    word = 0
    for i, value in enumerate(values):
        word |= value << (8 * i)
    return format(word, "0%dx" % (width // 4))


def unpack(text, count):
    word = int(text, 16)
    return [(word >> (8 * i)) & 0xFF for i in range(count)]


# Solver vectors

def solver_cases(rng, per_group):
    cases = []
    for n in (C1_N, C2_N):
        for errors in range(11):
            for _ in range(per_group):
                word = rs.random_codeword(n, rng)
                positions = rng.sample(range(n), errors)
                pattern = {j: rng.randrange(1, 256) for j in positions}
                received = list(word)
                for j, value in pattern.items():
                    received[j] ^= value
                cases.append({"n": n, "errors": errors, "received": received,
                              "pattern": {str(j): v for j, v in pattern.items()}})
    rng.shuffle(cases)
    return cases


def write_solver(directory, seed, per_group):
    rng = random.Random(seed)
    cases = solver_cases(rng, per_group)
    lines = []
    for case in cases:
        s = rs.syndromes(case["received"])
        lam, om, length = rs.ribm(s)
        case["syndromes"] = s
        lines.append(hex_field(s, 80) + hex_field(lam, 48) + hex_field(om, 40)
                     + format(length, "x"))
    with open(os.path.join(directory, "solver_vectors.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(directory, "solver_cases.json"), "w") as handle:
        json.dump(cases, handle)
    print("solver vectors: %d" % len(cases))


def check_solver(directory):
    """Check the solver results dumped by the bench against the error patterns."""
    with open(os.path.join(directory, "solver_cases.json")) as handle:
        cases = json.load(handle)
    with open(os.path.join(directory, "solver_results.txt")) as handle:
        results = [line.split() for line in handle if line.strip()]
    failures = 0
    detected = 0
    miscorrected = 0
    if len(results) != len(cases):
        print("FAIL: %d results for %d cases" % (len(results), len(cases)))
        return 1
    for index, (case, result) in enumerate(zip(cases, results)):
        n = case["n"]
        pattern = {int(j): v for j, v in case["pattern"].items()}
        lam = unpack(result[0], 6)
        om = unpack(result[1], 5)
        length = int(result[2], 16)
        odd = [lam[k] if k % 2 else 0 for k in range(6)]
        roots = {}
        for j in range(n):
            x = rs.EXP[(j + 256 - n) % 255]
            if rs.poly_eval(lam, x) == 0:
                # e = x^10 Omega(x) / odd part of Lambda(x)
                numerator = rs.mul(rs.power(x, 10), rs.poly_eval(om, x))
                denominator = rs.poly_eval(odd, x)
                roots[j] = rs.mul(numerator, rs.inverse(denominator)) if denominator else None
        correctable = length <= rs.T and len(roots) == length
        if case["errors"] <= rs.T:
            ok = correctable and length == case["errors"] and roots == pattern
        else:
            reference = rs.decode(case["received"])
            if reference[2]:
                miscorrected += 1
                fixed = list(case["received"])
                for j, value in roots.items():
                    fixed[j] ^= value
                ok = correctable and fixed == reference[0]
            else:
                detected += 1
                ok = not correctable
        if not ok:
            failures += 1
            if failures <= 10:
                print("FAIL case %d: n=%d errors=%d L=%d roots=%s pattern=%s"
                      % (index, n, case["errors"], length, roots, pattern))
    print("solver roots and values: %d cases, %d beyond t detected, %d beyond t miscorrected "
          "as the reference does" % (len(cases), detected, miscorrected))
    print("%d passed, %d failed" % (len(cases) - failures, failures))
    return 1 if failures else 0


# Decoder stream

def frame(stream):
    """Framing rules of the C1 input applied to a byte stream of (sof, data).

    Returns the complete codewords with a good header, in order, and the drop
    counts. A bad header drops the codeword but it still takes its 243 bytes.
    """
    codewords = []
    drops = {"header": 0, "short": 0, "orphan": 0}
    is_open = False
    dropped = False
    orphan_run = False
    received = []
    for sof, data in stream:
        if sof:
            if is_open and not dropped:
                drops["short"] += 1
            is_open = True
            dropped = False
            orphan_run = False
            received = [data]
        elif is_open:
            received.append(data)
            if len(received) == 3:
                if received[0] & 0xF0 or received[2] & 0xC0:
                    drops["header"] += 1
                    dropped = True
            if len(received) == 243:
                is_open = False
                if not dropped:
                    codewords.append(received)
        else:
            if not orphan_run:
                drops["orphan"] += 1
                orphan_run = True
    return codewords, drops


def codeword_bytes(rng, errors):
    header = [rng.randrange(16), rng.randrange(256), rng.randrange(64)]
    return header + rs.add_errors(rs.random_codeword(C1_N, rng), errors, rng)


def faulty_stream(rng, count):
    stream = []
    for _ in range(count):
        kind = rng.choice(["good", "good", "good", "short", "header", "orphan", "late_sof"])
        data = codeword_bytes(rng, rng.randrange(11))
        if kind == "header":
            if rng.randrange(2):
                data[0] |= rng.choice([0x10, 0x80, 0xF0])
            else:
                data[2] |= rng.choice([0x40, 0x80])
        if kind == "short":
            data = data[:rng.choice([1, 2, 3, 4, rng.randrange(5, 243), 242])]
        if kind == "orphan":
            # After a short codeword these bytes extend it instead
            stream += [(0, rng.randrange(256)) for _ in range(rng.randrange(1, 20))]
        if kind == "late_sof":
            # Bad header cut short by the next codeword: counted once, as a header drop
            data[2] |= 0x80
            data = data[:rng.randrange(3, 243)]
        stream += [(1 if i == 0 else 0, b) for i, b in enumerate(data)]
    # Orphan bytes after a complete codeword, then a closing codeword
    stream += [(0, rng.randrange(256)) for _ in range(5)]
    data = codeword_bytes(rng, 2)
    stream += [(1 if i == 0 else 0, b) for i, b in enumerate(data)]
    return stream


def clean_stream(rng, count, errors_of):
    stream = []
    for index in range(count):
        data = codeword_bytes(rng, errors_of(index))
        stream += [(1 if i == 0 else 0, b) for i, b in enumerate(data)]
    return stream


def schedule(stream, rng, timing):
    """Place the bytes on core cycles. Returns one (valid, sof, data) per cycle."""
    if timing == "burst":
        times = list(range(len(stream)))
    elif timing == "rate":
        # One byte per track period, as it leaves the FIFO
        offset = rng.random()
        times = [int(offset + i * TRACK_PERIOD / CORE_PERIOD) for i in range(len(stream))]
    else:
        times = []
        time = 0
        for _ in stream:
            time += 1 + (rng.randrange(4) if rng.random() < 0.3 else 0)
            times.append(time)
    cycles = [(0, 0, 0)] * (times[-1] + 1)
    for time, (sof, data) in zip(times, stream):
        cycles[time] = (1, sof, data)
    return cycles


def expected_records(stream):
    """One record per codeword that must come out: header word, then 240 bytes."""
    framed, drops = frame(stream)
    records = []
    for received in framed:
        word, count, ok = rs.decode(received[3:])
        info = ((0 if ok else 1) << 21) | (count << 18) | (received[0] << 14) \
            | (received[1] << 6) | received[2]
        records.append([info] + word)
    return records, drops


def write_decoder(directory, seed, codewords):
    rng = random.Random(seed)
    runs = [
        ("rate, 0 to 5 errors", "rate", clean_stream(rng, codewords, lambda i: i % 6)),
        ("rate, 6 to 10 errors", "rate", clean_stream(rng, codewords, lambda i: 6 + i % 5)),
        ("one byte per cycle, 0 to 10 errors", "burst",
         clean_stream(rng, codewords, lambda i: (i * 7) % 11)),
        ("random gaps, faults", "gaps", faulty_stream(rng, codewords)),
        ("rate, faults", "rate", faulty_stream(rng, codewords)),
    ]
    cycles_out = []
    records = []
    totals = {"header": 0, "short": 0, "orphan": 0}
    for name, timing, stream in runs:
        run_records, drops = expected_records(stream)
        cycles = schedule(stream, rng, timing)
        cycles_out += [(valid, sof, data, 1 if i == 0 else 0, 0)
                       for i, (valid, sof, data) in enumerate(cycles)]
        cycles_out += [(0, 0, 0, 0, 0)] * 600
        records += run_records
        for key in totals:
            totals[key] += drops[key]
        print("decoder run '%s': %d codewords out, %d cycles, drops %s"
              % (name, len(run_records), len(cycles), drops))

    # Reset in mid-traffic. Codewords before it may come out or not, the
    # stream is cut where the reset falls, and the next codeword starts in
    # the first cycle out of reset.
    before = clean_stream(rng, 4, lambda i: i + 1)
    after = clean_stream(rng, max(4, codewords // 4), lambda i: i % 11)
    reset_first = len(records)
    records += expected_records(before)[0]
    cycles = schedule(before, rng, "rate")
    cut = rng.randrange(len(cycles) // 2, len(cycles))
    cycles_out += [(valid, sof, data, 1 if i == 0 else 0, 0)
                   for i, (valid, sof, data) in enumerate(cycles[:cut])]
    reset_after = len(records)
    after_records = expected_records(after)[0]
    records += after_records
    cycles = schedule(after, rng, "burst")
    cycles_out += [(valid, sof, data, 0, 1 if i == 0 else 0)
                   for i, (valid, sof, data) in enumerate(cycles)]
    cycles_out += [(0, 0, 0, 0, 0)] * 600
    print("decoder run 'reset in mid-traffic': reset after %d cycles, %d codewords after it"
          % (cut, len(after_records)))

    with open(os.path.join(directory, "decoder_stream.hex"), "w") as handle:
        for valid, sof, data, marker, reset in cycles_out:
            handle.write("%03x\n" % ((reset << 11) | (marker << 10) | (valid << 9) | (sof << 8)
                                      | data))
    with open(os.path.join(directory, "decoder_expected.hex"), "w") as handle:
        for record in records:
            handle.write(" ".join("%06x" % value for value in record) + "\n")
    with open(os.path.join(directory, "decoder_params.txt"), "w") as handle:
        handle.write("%d %d %d %d %d %d %d\n" % (len(cycles_out), len(records), totals["header"],
                                                 totals["short"], totals["orphan"], reset_first,
                                                 reset_after))
    correctable = sum(1 for record in records if not record[0] >> 21)
    print("decoder expected: %d codewords, %d correctable, drops %s"
          % (len(records), correctable, totals))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["solver", "check-solver", "decoder"])
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=40)
    arguments = parser.parse_args()
    os.makedirs(arguments.directory, exist_ok=True)
    if arguments.action == "solver":
        write_solver(arguments.directory, arguments.seed, arguments.count)
    elif arguments.action == "check-solver":
        raise SystemExit(check_solver(arguments.directory))
    else:
        write_decoder(arguments.directory, arguments.seed, arguments.count)


if __name__ == "__main__":
    main()
