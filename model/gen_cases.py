#!/usr/bin/env python3
"""Writes the top-level testbench's cases into tests/cases/ from the reference model."""

import argparse
import math
import pathlib
import random
import sys

import rs
from prehnite_model import (Prehnite, AmbiguousCase, CORE_PERIOD_NS, TRACK_PERIOD_NS,
                            C1_LATENCY_MAX, COLUMNS, ROWS, QUEUE_DEPTH)

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE_DIR = ROOT / "tests" / "cases"
RECORD_SLOTS = 512
MAX_INPUT_WORDS = 65536
META_WORDS = 9
ATTEMPTS = 40

# A gap between landings stays far below the default idle timeout (65,536 core cycles), even
# for a source slower than 100 MB/s, so no case ever closes a set on the idle rule.
LONGEST_GAP = 20000

DATA_ROWS = ROWS - 10
TAIL_MARGIN = 500


class CaseError(Exception):
    pass


# Sets and rows

def product_set(rng, zero_rows=()):
    rows = []
    for row in range(DATA_ROWS):
        if row in zero_rows:
            message = [0] * rs.C1.k
        else:
            message = [rng.randrange(256) for _ in range(rs.C1.k)]
        rows.append(rs.C1.encode(message))

    parity_rows = [[0] * COLUMNS for _ in range(ROWS - DATA_ROWS)]
    for column in range(COLUMNS):
        codeword = rs.C2.encode([rows[row][column] for row in range(DATA_ROWS)])
        for i in range(ROWS - DATA_ROWS):
            parity_rows[i][column] = codeword[DATA_ROWS + i]
    rows.extend(parity_rows)

    for row in rows:
        assert rs.C1.is_codeword(row)
    return rows


def corrupt(rng, row, count, fixed=()):
    """Adds exactly count byte errors, at the fixed columns and at random others.

    Values are drawn again until every decoder reading agrees: counts of 1 to 5 must decode
    back to the row, and 6 or more must be found uncorrectable.
    """
    others = [j for j in range(COLUMNS) if j not in fixed]
    for _ in range(200):
        positions = list(fixed) + rng.sample(others, count - len(fixed))
        word = list(row)
        for position in positions:
            word[position] ^= rng.randrange(1, 256)
        result = rs.C1.decode(word)
        if not result.robust:
            continue
        if count == 0 and result.status == "clean":
            return word
        if 1 <= count <= rs.T and result.status == "corrected" and result.count == count:
            assert result.word == row
            return word
        if count > rs.T and result.status == "uncorrectable":
            return word
    raise CaseError(f"no usable pattern of {count} errors")


class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.words = []

    def idle(self, cycles, noise=False):
        for _ in range(cycles):
            if noise:
                sof = 1 if self.rng.random() < 0.1 else 0
                self.words.append((sof << 8) | self.rng.randrange(256))
            else:
                self.words.append(0)

    def raw(self, data, sof_first=True, stalls=0.0):
        for index, byte in enumerate(data):
            while stalls and index and self.rng.random() < stalls:
                self.idle(self.rng.randrange(1, 4), noise=True)
            sof = 1 if sof_first and index == 0 else 0
            self.words.append(0x8000 | (sof << 8) | byte)

    def codeword(self, track, set_number, row, body, stalls=0.0):
        self.raw([track, set_number, row] + list(body), stalls=stalls)

    def orphan(self, count):
        self.raw([self.rng.randrange(256) for _ in range(count)], sof_first=False)


def stream_set(stream, rows, set_number, order=None, errors=None, track_of=lambda r: r % 16):
    errors = errors or {}
    for row in (order if order is not None else range(ROWS)):
        body = errors.get(row, rows[row])
        stream.codeword(track_of(row), set_number, row, body)


def error_counts(rng, weights):
    counts = list(range(len(weights)))
    return rng.choices(counts, weights=weights)[0]


# Cases

def case_workload(rng):
    stream = Stream(rng)
    plan = [(254, 7, 2), (255, 6, 1), (0, 3, 0)]
    expected = []
    for set_number, bad_rows, uncleared in plan:
        rows = product_set(rng)
        columns = rng.sample(range(COLUMNS), uncleared)
        uncorrectable = rng.sample(range(ROWS), bad_rows)
        errors = {}
        for row in range(ROWS):
            if row in uncorrectable:
                count = rng.randrange(6, 10)
                errors[row] = corrupt(rng, rows[row], count, fixed=columns)
            else:
                count = error_counts(rng, [40, 20, 12, 12, 9, 7])
                errors[row] = corrupt(rng, rows[row], count)
        stream_set(stream, rows, set_number, errors=errors)
        expected.append((set_number, uncleared))

    def check(model):
        for audit, (set_number, uncleared) in zip(model.audits, expected):
            require(audit.set_number == set_number and audit.rows_landed == ROWS,
                    f"set {set_number} not audited complete")
            require(audit.not_cleared == uncleared,
                    f"set {set_number}: {audit.not_cleared} columns not cleared")
            require(audit.corrected > 0, f"set {set_number}: no C2 corrections")
        require(len(model.audits) == 3, "three audits")
        require(model.drops_stream == 0 and model.drops_set == 0, "no drops at full rate")
    return stream, check


def case_c1_errors(rng):
    stream = Stream(rng)
    rows = product_set(rng)
    counts = [0, 1, 2, 3, 4, 5, 6, 7, 10] * 7 + [0]
    rng.shuffle(counts)
    errors = {row: corrupt(rng, rows[row], counts[row]) for row in range(ROWS)}
    stream_set(stream, rows, 7, errors=errors)

    def check(model):
        lands = [e for e in model.events if e[1] == "land"]
        require(len(lands) == ROWS, "every row lands")
        for event in lands:
            _, row, _, count, status = event[3]
            if counts[row] > rs.T:
                require(status == "uncorrectable", f"row {row} decoded")
            else:
                require(count == counts[row], f"row {row} count {count}")
        require(len(model.audits) == 1, "one audit")
    return stream, check


def case_c2_columns(rng):
    stream = Stream(rng)
    rows = product_set(rng)
    bad_rows = sorted(rng.sample(range(ROWS), 8))
    designed = [1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 7, 8]
    columns = rng.sample(range(COLUMNS), len(designed))
    fixed = {row: [] for row in bad_rows}
    for column, count in zip(columns, designed):
        for row in rng.sample(bad_rows, count):
            fixed[row].append(column)

    # Extra errors go to columns of their own, so the designed counts stay exact
    spare = [c for c in range(COLUMNS) if c not in columns]
    rng.shuffle(spare)
    errors = {}
    for row in range(ROWS):
        if row in bad_rows:
            extra = max(0, 6 - len(fixed[row])) + rng.randrange(0, 2)
            own = [spare.pop() for _ in range(extra)]
            positions = fixed[row] + own
            errors[row] = corrupt(rng, rows[row], len(positions), fixed=positions)
        else:
            errors[row] = corrupt(rng, rows[row], error_counts(rng, [50, 20, 15, 15]))
    stream_set(stream, rows, 100, errors=errors)

    def check(model):
        require(len(model.audits) == 1, "one audit")
        audit = model.audits[0]
        require(audit.not_cleared == 3, f"{audit.not_cleared} columns not cleared")
        failed = sorted(w >> 8 & 0xFF for kind, w in model.records if kind == 3)
        require(failed == sorted(columns[-3:]), "the 6, 7 and 8 error columns fail")
    return stream, check


def case_records(rng):
    stream = Stream(rng)
    rows = product_set(rng)
    counts = [4, 5] * 12 + [0, 1, 2, 3] * 10
    rng.shuffle(counts)
    errors = {row: corrupt(rng, rows[row], counts[row]) for row in range(ROWS)}
    stream_set(stream, rows, 60, errors=errors, track_of=lambda r: (r * 7) % 16)

    def check(model):
        weak = [w for kind, w in model.records if kind == 1]
        require(len(weak) == 24, f"{len(weak)} type 1 records")
        require(all(kind in (1,) for kind, _ in model.records), "only type 1 records")
    return stream, check


def case_headers(rng):
    stream = Stream(rng)
    set_number = 30
    rows = product_set(rng)
    order = list(range(ROWS))
    rng.shuffle(order)

    # Row 'duplicate' comes twice: first correctable on one track, later raw on another
    duplicate = order[10]
    first_track = duplicate % 16
    second_track = (duplicate + 5) % 16
    bodies = {row: corrupt(rng, rows[row], rng.randrange(0, 4)) for row in range(ROWS)}
    bodies[duplicate] = corrupt(rng, rows[duplicate], 2)
    repeat = corrupt(rng, rows[duplicate], 7)
    sequence = [("row", row) for row in order]
    sequence.insert(40, ("repeat", duplicate))

    bad_headers = [(0x10, 0), (0x20, 0), (0x40, 0), (0x80, 0), (0, 0x40), (0, 0x80)]
    inserts = [("bad", bits) for bits in bad_headers]
    inserts += [("short", length) for length in (1, 3, 120, 242)]
    for item in inserts:
        sequence.insert(rng.randrange(1, len(sequence)), item)

    # Orphan runs follow a good codeword, where every reading of the rules agrees
    orphans = [("orphan", length) for length in (1, 50, 243)]
    for item in orphans:
        after = [i for i, entry in enumerate(sequence) if entry[0] == "row"]
        sequence.insert(rng.choice(after) + 1, item)
    inserts += orphans
    sequence.append(("late", (set_number, 5)))
    sequence.append(("late", (set_number - 1, 0)))

    # Bytes ahead of the first start of codeword never enter the chip and are not counted
    stream.orphan(4)
    for kind, value in sequence:
        if kind == "row":
            stream.codeword(value % 16, set_number, value, bodies[value],
                            stalls=0.02 if value % 5 == 0 else 0.0)
        elif kind == "repeat":
            stream.codeword(second_track, set_number, value, repeat)
        elif kind == "bad":
            track_bits, row_bits = value
            row = rng.randrange(ROWS)
            stream.codeword(track_bits | (row % 16), 33, row_bits | row, rows[row])
        elif kind == "short":
            row = rng.randrange(ROWS)
            data = [row % 16, set_number, row] + rows[row]
            stream.raw(data[:value])
        elif kind == "orphan":
            stream.orphan(value)
        elif kind == "late":
            late_set, row = value
            stream.codeword(row % 16, late_set, row, rows[row])
        if kind != "orphan" and rng.random() < 0.2:
            stream.idle(rng.randrange(1, 6), noise=True)

    def check(model):
        require(model.drops_stream == len(inserts), f"stream drops {model.drops_stream}")
        require(model.drops_set == 2, f"set drops {model.drops_set}")
        require(len(model.audits) == 1 and model.audits[0].rows_landed == ROWS, "set complete")
        require(model.log[second_track * 16 + 6] >= 1, "repeat counted on its own track")
        require(model.log[second_track * 16 + 7] >= 7, "C2 roots on the repeat's track")
    return stream, check


def case_missing_rows(rng):
    stream = Stream(rng)

    # Set 20 lands 59 rows, and 16 codewords of set 21 close it
    missing = sorted(rng.sample(range(DATA_ROWS), 5))
    first = product_set(rng)
    errors = {row: corrupt(rng, first[row], rng.randrange(0, 4)) for row in range(ROWS)}
    stream_set(stream, first, 20, order=[r for r in range(ROWS) if r not in missing],
               errors=errors)

    # Set 21 lands rows 0 to 15 and its parity rows. Its data rows 16 to 53 are zero, so the
    # audit finds clean columns only if missing rows read as zeros.
    second = product_set(rng, zero_rows=range(16, DATA_ROWS))
    errors = {row: corrupt(rng, second[row], rng.randrange(0, 3)) for row in range(ROWS)}
    stream_set(stream, second, 21, order=list(range(16)) + list(range(DATA_ROWS, ROWS)),
               errors=errors)

    # Set 23 twice: rule 3 drops the first, rule 4 closes set 21 with the second
    third = product_set(rng, zero_rows=[r for r in range(DATA_ROWS) if not 20 <= r < 30])
    stream_set(stream, third, 23, order=[20, 20])
    stream.idle(audit_wait(stream))

    # Set 23 opens in the buffer that still holds rows 0 to 15 of set 21
    errors = {row: corrupt(rng, third[row], rng.randrange(0, 3)) for row in range(ROWS)}
    stream_set(stream, third, 23, order=list(range(20, 30)) + list(range(DATA_ROWS, ROWS)),
               errors=errors)

    # Set 25 twice closes set 23
    fourth = product_set(rng)
    stream_set(stream, fourth, 25, order=[0, 0])

    def check(model):
        closes = [(e[2], e[3]) for e in model.events if e[1] == "close"]
        require(closes == [("next16", 20), ("rule4", 21), ("rule4", 23)], f"closes {closes}")
        drops = [e[2] for e in model.events if e[1] == "drop_set"]
        require(drops == ["rule3", "rule6", "rule3", "rule6"], f"set drops {drops}")
        rows_landed = [a.rows_landed for a in model.audits]
        require(rows_landed == [59, 26, 20], f"rows landed {rows_landed}")
        require(model.audits[0].corrected > 200, "missing rows of set 20 corrected by C2")
        require(model.audits[1].c2_columns == 0 and model.audits[2].c2_columns == 0,
                "zero rows read as zeros")
        missing_records = [w for kind, w in model.records if kind == 4]
        require(len(missing_records) == 5 + 38 + 44, f"{len(missing_records)} type 4 records")
    return stream, check


def pair_track(row, offset):
    """Track of a row, from a linear map of the row bits with no column zero.

    Rows that differ in any one bit, such as the two rows of a pair or the same row of two
    neighbouring pairs, carry different tracks, and so do the four rows of each pair of pairs.
    """
    track = offset
    for bit, column in enumerate((1, 2, 4, 8, 3, 6)):
        if row >> bit & 1:
            track ^= column
    return track


def case_track_pairs(rng):
    stream = Stream(rng)
    plan = [(40, 0x0, False), (41, 0x9, True)]
    designed = []
    for set_number, offset, shuffled in plan:
        rows = product_set(rng)

        # Each row gets 6 to 9 errors, a count that differs from its partner in the pair.
        # Every column takes at most five, so C2 corrects it and finds a root at each error.
        counts = []
        for _ in range(ROWS // 2):
            counts += rng.sample(range(6, 10), 2)
        load = [0] * COLUMNS
        errors = {}
        for row in range(ROWS):
            lightest = sorted(range(COLUMNS), key=lambda c: (load[c], rng.random()))
            columns = lightest[:counts[row]]
            for column in columns:
                load[column] += 1
            errors[row] = corrupt(rng, rows[row], counts[row], fixed=columns)
        require(max(load) <= rs.T, "a column with more than five errors")

        tracks = {row: pair_track(row, offset) for row in range(ROWS)}
        order = list(range(ROWS))
        if shuffled:
            rng.shuffle(order)
        stream_set(stream, rows, set_number, order=order, errors=errors,
                   track_of=lambda r: tracks[r])
        designed.append((set_number, counts, tracks, sum(1 for n in load if n)))

    def check(model):
        lands = [e[3] for e in model.events if e[1] == "land"]
        require(len(lands) == 2 * ROWS, "every row lands")
        require(all(status == "uncorrectable" for *_, status in lands), "a row was corrected")
        require(len(model.audits) == 2, "two audits")
        bin7 = [0] * 16
        for audit, (set_number, counts, tracks, columns) in zip(model.audits, designed):
            require(audit.set_number == set_number and audit.rows_landed == ROWS,
                    f"set {set_number} not audited complete")
            require(audit.not_cleared == 0, f"set {set_number}: a column not cleared")
            require(audit.corrected == columns and audit.roots == sum(counts),
                    f"set {set_number}: {audit.corrected} columns, {audit.roots} roots")
            for pair in range(ROWS // 2):
                low, high = 2 * pair, 2 * pair + 1
                require(tracks[low] != tracks[high] and counts[low] != counts[high],
                        f"set {set_number}: rows {low} and {high} alike")
                for row in (low, high):
                    require(tracks[row] != tracks[row ^ 2], f"set {set_number}: row {row} "
                            f"and row {row ^ 2} on one track")
            for row in range(ROWS):
                bin7[tracks[row]] += counts[row]
        first, second = designed[0][2], designed[1][2]
        require(all(first[row] != second[row] for row in range(ROWS)),
                "a row on the same track in both sets")
        require([model.log[16 * track + 7] for track in range(16)] == bin7,
                "bin 7 differs from the roots at the designed rows")
    return stream, check


def audit_wait(stream):
    """Idle cycles after which every audit so far has ended, at the model's loosest bounds."""
    model = run_model(stream.words)
    end_ns = model.audit_queue_end_ns
    return max(0, math.ceil(end_ns / TRACK_PERIOD_NS) - len(stream.words) + 100)


CASES = {
    "workload": case_workload,
    "c1_errors": case_c1_errors,
    "c2_columns": case_c2_columns,
    "headers": case_headers,
    "missing_rows": case_missing_rows,
    "records": case_records,
    "track_pairs": case_track_pairs,
}


def require(condition, message):
    if not condition:
        raise CaseError(message)


# Building and writing

def run_model(words):
    model = Prehnite()
    model.run_words(words)
    return model


def build(name):
    reasons = []
    for attempt in range(ATTEMPTS):
        rng = random.Random(f"prehnite:{name}:{attempt}")
        try:
            stream, check = CASES[name](rng)
            model = run_model(stream.words)
            if model.ambiguities:
                raise CaseError(model.ambiguities[0])
            check(model)
        except (CaseError, AmbiguousCase) as error:
            reasons.append(f"attempt {attempt}: {error}")
            continue

        require(not model.open_sets(), f"{name}: a set is left open")
        require(model.longest_landing_gap < LONGEST_GAP, f"{name}: gap of {model.longest_landing_gap}")
        require(len(model.records) <= RECORD_SLOTS, f"{name}: too many records")
        column_records = {}
        for kind, word in model.records:
            if kind == 3:
                set_number = word >> 16 & 0xFF
                column_records[set_number] = column_records.get(set_number, 0) + 1
        require(all(n <= 2 * QUEUE_DEPTH for n in column_records.values()),
                f"{name}: column records could overflow the queue")

        # Tail idle covers the C1 latency, every pending audit and the record drain
        end_ns = max(model.audit_queue_end_ns,
                     len(stream.words) * TRACK_PERIOD_NS + C1_LATENCY_MAX * CORE_PERIOD_NS)
        end_ns += TAIL_MARGIN * CORE_PERIOD_NS
        stream.idle(math.ceil(end_ns / TRACK_PERIOD_NS) - len(stream.words))
        require(len(stream.words) <= MAX_INPUT_WORDS, f"{name}: stream too long")
        return attempt, stream.words, model
    raise CaseError(f"{name}: no attempt passed\n  " + "\n  ".join(reasons[-5:]))


def case_files(name, words, model):
    header = f"// Generated by model/gen_cases.py, case {name}. Do not edit."
    audits = model.audits
    meta = [
        len(words),
        len(model.records),
        len(audits),
        model.drops_stream,
        model.drops_set,
        audits[-1].last_set if audits else 0,
        audits[-1].c2_columns if audits else 0,
        model.full_sets(),
        model.landed_bytes,
    ]
    assert len(meta) == META_WORDS
    records = [word for _, word in model.records]
    records += [0] * (RECORD_SLOTS - len(records))
    return {
        f"{name}.in.hex": [header] + [f"{w:04x}" for w in words],
        f"{name}.log.hex": [header] + [f"{w:08x}" for w in model.log],
        f"{name}.rec.hex": [header] + [f"{w:08x}" for w in records],
        f"{name}.meta.hex": [header] + [f"{w:08x}" for w in meta],
    }


def summary_line(name, attempt, words, model):
    kinds = [sum(1 for k, _ in model.records if k == kind) for kind in (1, 2, 3, 4)]
    audits = ", ".join(f"{a.set_number}:{a.rows_landed}r/{a.corrected}c/{a.not_cleared}f"
                       for a in model.audits)
    return (f"{name:13s} attempt {attempt:2d}  words {len(words):6d}  records {kinds}  "
            f"drops {model.drops_stream}/{model.drops_set}  audits [{audits}]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to build (default: all)")
    parser.add_argument("--out", type=pathlib.Path, default=CASE_DIR)
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    args = parser.parse_args()

    failed = False
    for name in args.names or CASES:
        attempt, words, model = build(name)
        print(summary_line(name, attempt, words, model))
        for file_name, lines in case_files(name, words, model).items():
            path = args.out / file_name
            text = "\n".join(lines) + "\n"
            if args.check:
                if not path.exists() or path.read_text() != text:
                    print(f"  differs: {path}")
                    failed = True
            else:
                args.out.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
