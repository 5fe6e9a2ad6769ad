"""Reference model of the Prehnite-RAW data path at codeword granularity."""

from dataclasses import dataclass, field

import rs

CODEWORD_BYTES = 243
HEADER_BYTES = 3
ROWS = 64
COLUMNS = 240
WORDS_PER_ROW = 30
TRACKS = 16
BINS = 16
QUEUE_DEPTH = 16

CORE_PERIOD_NS = 8.695
TRACK_PERIOD_NS = 9.95
DEFAULT_WEAK = 4
DEFAULT_IDLE_TIMEOUT = 0x10000

# Time bounds for deciding whether a buffer's audit has ended, in core cycles. The audit bound
# is the specification's for 4 lanes, and a case is only accepted when its outcome holds for
# any chip inside these bounds.
C1_LATENCY_MAX = 600
AUDIT_MAX = 4800
RECORD_CYCLES = 8


def set_difference(a, b):
    return ((a - b + 128) & 0xFF) - 128


def record_word(kind, track, set_number, position, count):
    return (((kind << 4) | track) << 24) | (set_number << 16) | (position << 8) | count


class AmbiguousCase(Exception):
    """The outcome depends on something the specification leaves to the design or to timing."""


@dataclass
class Buffer:
    state: str = "free"
    set_number: int = 0
    tracks: dict = field(default_factory=dict)
    closed_at_step: int = -1
    audit_end_ns: float = 0.0


@dataclass
class AuditResult:
    set_number: int
    rows_landed: int
    corrected: int
    not_cleared: int
    roots: int
    reason: str

    @property
    def last_set(self):
        return self.set_number | (self.rows_landed << 8)

    @property
    def c2_columns(self):
        return self.corrected | (self.not_cleared << 8) | (self.roots << 16)


class Prehnite:
    def __init__(self, weak=DEFAULT_WEAK, idle_timeout=DEFAULT_IDLE_TIMEOUT):
        self.weak = weak
        self.idle_timeout = idle_timeout

        self.log = [0] * (TRACKS * BINS)
        self.banks = [[0] * 512 for _ in range(8)]
        self.records = []
        self.audits = []
        self.events = []
        self.ambiguities = []
        self.drops_stream = 0
        self.drops_set = 0
        self.landed_bytes = 0

        # stream parser
        self.cycle = 0
        self.current = None
        self.in_orphan_run = False
        self.started = False

        # set state
        self.buffers = [Buffer(), Buffer()]
        self.newest = None
        self.previous_rule3 = False
        self.next_set_landed = 0
        self.step = 0
        self.last_landing_cycle = None
        self.longest_landing_gap = 0
        self.audit_queue_end_ns = 0.0

    # Track input, one call per trk_clk cycle

    def clock(self, valid, sof, data):
        if valid:
            self._byte(sof, data & 0xFF)
        self.cycle += 1

    def run_words(self, words):
        for word in words:
            self.clock((word >> 15) & 1, (word >> 8) & 1, word & 0xFF)

    def _byte(self, sof, data):
        # The FIFO takes nothing ahead of the first start of codeword after reset
        if not self.started and not sof:
            return
        self.started = True
        if sof:
            if self.current is not None:
                self._drop_stream("short", len(self.current))
            self.current = [data]
            self.in_orphan_run = False
        elif self.current is not None:
            self.current.append(data)
        elif not self.in_orphan_run:
            self.in_orphan_run = True
            self._drop_stream("orphan", 0)
            return
        else:
            return

        if len(self.current) == CODEWORD_BYTES:
            codeword = self.current
            self.current = None
            self._codeword(codeword, self.cycle)

    def _drop_stream(self, reason, detail):
        self.drops_stream = min(self.drops_stream + 1, 0xFFFF)
        self.events.append((self.cycle, "drop_stream", reason, detail))

    def _codeword(self, codeword, last_cycle):
        track_byte, set_number, row_byte = codeword[:HEADER_BYTES]
        if track_byte & 0xF0 or row_byte & 0xC0:
            self._drop_stream("header", (track_byte, set_number, row_byte))
            return
        body = codeword[HEADER_BYTES:]
        self.step += 1
        result = rs.C1.decode(body)
        self._check_decode(result, ("C1", set_number, row_byte))
        self._set_rules(track_byte, set_number, row_byte, result, last_cycle)

    # Set rules 1 to 6

    def _open_sets(self):
        sets = [b.set_number for b in self.buffers if b.state == "open"]
        return sorted(sets, key=lambda s: set_difference(s, self.newest))

    def _buffer_of(self, set_number, state):
        for buffer in self.buffers:
            if buffer.state == state and buffer.set_number == set_number:
                return buffer
        return None

    def _set_rules(self, track, set_number, row, result, cycle):
        taken_by_rule3 = False
        try:
            buffer = self._buffer_of(set_number, "open")
            if buffer is not None:
                self._land(buffer, track, row, result, cycle, "rule1")
                return

            closed = self._buffer_of(set_number, "closed") is not None
            if closed or (self.newest is not None and set_difference(set_number, self.newest) <= 0):
                self._drop_set("rule2", set_number, row)
                return

            open_sets = self._open_sets()
            oldest = open_sets[0] if open_sets else None
            if oldest is not None and set_difference(set_number, oldest) >= 2:
                if not self.previous_rule3:
                    taken_by_rule3 = True
                    self._drop_set("rule3", set_number, row)
                    return
                for other in open_sets:
                    if set_difference(set_number, other) >= 2:
                        self._close(self._buffer_of(other, "open"), "rule4", cycle)

            # Rule 4 goes on to rule 5. When it has just closed the buffer that the new set
            # needs, that buffer is not free, and rule 6 drops the codeword.
            buffer = self.buffers[set_number & 1]
            if buffer.state == "closed":
                self._settle_audit(buffer, cycle)
            if buffer.state == "free":
                buffer.state = "open"
                buffer.set_number = set_number
                buffer.tracks = {}
                self.newest = set_number
                self.events.append((cycle, "open", set_number))
                self._land(buffer, track, row, result, cycle, "rule5")
            else:
                self._drop_set("rule6", set_number, row)
        finally:
            self.previous_rule3 = taken_by_rule3

    def _settle_audit(self, buffer, cycle):
        if buffer.closed_at_step == self.step:
            return
        decision_ns = cycle * TRACK_PERIOD_NS
        if decision_ns > buffer.audit_end_ns:
            buffer.state = "free"
            return
        self.ambiguities.append(
            f"cycle {cycle}: buffer {self.buffers.index(buffer)} (set {buffer.set_number}) "
            f"may still be in its audit")
        raise AmbiguousCase(self.ambiguities[-1])

    def _drop_set(self, reason, set_number, row):
        self.drops_set = min(self.drops_set + 1, 0xFFFF)
        self.events.append((self.cycle, "drop_set", reason, (set_number, row)))

    # Landing of a row

    def _land(self, buffer, track, row, result, cycle, reason):
        buffer_index = self.buffers.index(buffer)
        bank = row % 8
        for word in range(WORDS_PER_ROW):
            value = 0
            for k in range(8):
                value |= result.word[8 * word + k] << (8 * k)
            self.banks[bank][(buffer_index << 8) | ((row >> 3) << 5) | word] = value
        buffer.tracks[row] = track

        if result.correctable:
            self._count(track, result.count)
            if self.weak and result.count >= self.weak:
                self._record(1, track, buffer.set_number, row, result.count)
        else:
            self._count(track, 6)
            self._record(2, track, buffer.set_number, row, 0)

        self.landed_bytes += CODEWORD_BYTES
        if self.last_landing_cycle is not None:
            self.longest_landing_gap = max(self.longest_landing_gap, cycle - self.last_landing_cycle)
        self.last_landing_cycle = cycle
        self.events.append((cycle, "land", reason, (buffer.set_number, row, track, result.count,
                                                    result.status)))

        if len(buffer.tracks) == ROWS:
            self._close(buffer, "complete", cycle)

        open_sets = self._open_sets()
        if open_sets and set_difference(buffer.set_number, open_sets[0]) == 1:
            self.next_set_landed += 1
            if self.next_set_landed == 16:
                self._close(self._buffer_of(open_sets[0], "open"), "next16", cycle)

    def _count(self, track, bin_number):
        address = track * BINS + bin_number
        self.log[address] = (self.log[address] + 1) & 0xFFFFFFFF

    def _record(self, kind, track, set_number, position, count):
        self.records.append((kind, record_word(kind, track, set_number, position, count)))

    # Closing and audit

    def idle(self):
        """The idle rule: no row landed for IDLE_TIMEOUT core cycles."""
        for set_number in self._open_sets():
            self._close(self._buffer_of(set_number, "open"), "idle", self.cycle)

    def _close(self, buffer, reason, cycle):
        was_oldest = self._open_sets()[0] == buffer.set_number
        buffer.state = "closed"
        buffer.closed_at_step = self.step
        if was_oldest:
            self.next_set_landed = 0
        self.events.append((cycle, "close", reason, buffer.set_number))

        records_before = len(self.records)
        self._audit(buffer, reason)
        records = len(self.records) - records_before

        close_ns = cycle * TRACK_PERIOD_NS + C1_LATENCY_MAX * CORE_PERIOD_NS
        start_ns = max(close_ns, self.audit_queue_end_ns)
        self.audit_queue_end_ns = start_ns + (AUDIT_MAX + RECORD_CYCLES * records) * CORE_PERIOD_NS
        buffer.audit_end_ns = self.audit_queue_end_ns

    def _audit(self, buffer, reason):
        buffer_index = self.buffers.index(buffer)
        corrected = 0
        not_cleared = 0
        roots = 0
        bin7 = [0] * TRACKS
        for column in range(COLUMNS):
            word, k = divmod(column, 8)
            values = []
            for row in range(ROWS):
                if row in buffer.tracks:
                    bank_word = self.banks[row % 8][(buffer_index << 8) | ((row >> 3) << 5) | word]
                    values.append((bank_word >> (8 * k)) & 0xFF)
                else:
                    values.append(0)
            result = rs.C2.decode(values)
            self._check_decode(result, ("C2", buffer.set_number, column))
            if result.status == "corrected":
                corrected += 1
                roots += result.count
                for row in result.positions:
                    if row in buffer.tracks:
                        bin7[buffer.tracks[row]] += 1
            elif result.status == "uncorrectable":
                not_cleared += 1
                self._record(3, 0, buffer.set_number, column, result.count)
                if result.roots:
                    self.ambiguities.append(
                        f"C2 set {buffer.set_number} column {column}: not cleared with "
                        f"{result.roots} roots, so the root total depends on the design")

        for row in range(ROWS):
            if row not in buffer.tracks:
                self._record(4, 0, buffer.set_number, row, 0)

        for track in range(TRACKS):
            address = track * BINS + 7
            self.log[address] = (self.log[address] + bin7[track]) & 0xFFFFFFFF

        self.audits.append(AuditResult(buffer.set_number, len(buffer.tracks), corrected,
                                       not_cleared, roots, reason))

    def _check_decode(self, result, where):
        if not result.robust:
            self.ambiguities.append(
                f"{where}: locator length {result.length}, degree {result.degree}")

    # Results

    def open_sets(self):
        return self._open_sets()

    def full_sets(self):
        return sum(1 for audit in self.audits if audit.rows_landed == ROWS)

    def drops_register(self):
        return (self.drops_set << 16) | self.drops_stream
