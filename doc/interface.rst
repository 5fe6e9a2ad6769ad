Prehnite-RAW interface specification
====================================

Prehnite-RAW takes the read-after-write byte stream of a 16-track tape drive, corrects each
C1 codeword, stores the rows of a sub data set in eight banks, audits the set with the C2 code,
and reports the margin it finds. This document gives everything that is seen at the chip's pins
and through its registers. It is written so that a testbench can check the chip from it alone.

Ports
-----

All signal pads are 3.3 V IO cells. Outputs use the 30 mA output pads and are specified into a
10 pF board load.

===============  =====  ======  ==================================================================
Port             Dir    Side    Function
===============  =====  ======  ==================================================================
``core_clk``     in     north   Core clock, 115 MHz (8.695 ns)
``rst_n``        in     south   Chip reset, active low, asynchronous assertion
``scan_en``      in     south   Scan shift enable, 0 in functional use
``test_mode``    in     south   Test mode, 0 in functional use
``trk_clk``      in     west    Track byte clock, 100 MHz, forwarded with the data
``trk_data``     in     west    Track byte, 8 bits, scan inputs 0 to 7 in test mode
``trk_sof``      in     west    Start of codeword, with the first header byte
``trk_valid``    in     west    Byte valid
``spi_sclk``     in     north   SPI clock, 20 MHz at most, mode 0
``spi_cs_n``     in     north   SPI chip select, active low
``spi_mosi``     in     north   SPI data in
``spi_miso``     out    north   SPI data out
``spi_irq``      out    north   Interrupt, active high
``rw_clk``       out    east    Rewrite clock, core_clk / 2 (57.5 MHz)
``rw_data``      out    east    Rewrite byte, 8 bits, scan outputs 0 to 7 in test mode
``rw_valid``     out    east    Rewrite byte valid
``rw_hold``      in     east    Hold request from the formatter, asynchronous
``rw_overflow``  out    east    A rewrite record was dropped, sticky
===============  =====  ======  ==================================================================

``core_clk``, ``trk_clk`` and ``spi_sclk`` are asynchronous to each other. ``rw_hold`` is
asynchronous to every clock.

Clocks
------

The chip is timed at each input clock's highest frequency with its duty cycle anywhere in the
range below, at the pin. The ranges come from the paths that start or end on a falling edge.

==============  =================  ============  ==============================================
Clock           Highest frequency  Duty cycle    Lowest frequency
==============  =================  ============  ==============================================
``core_clk``    115 MHz            45 to 55%     4 times ``spi_sclk``, and 1.04 times the track
                                                 byte rate, taken over every 16 consecutive
                                                 ``trk_clk`` periods, while the track streams
``trk_clk``     100 MHz plus 0.5%  40 to 60%     None, and it may stop
``spi_sclk``    20 MHz             45 to 55%     None, and it may stop within a frame
==============  =================  ============  ==============================================

The falling edge of ``core_clk`` clocks the register that drives ``rw_clk``, so the duty cycle
moves ``rw_clk`` against ``rw_data`` and is limited to 45 to 55%, which a board oscillator
gives. In mode 0 the master changes ``spi_mosi`` on the falling edge of ``spi_sclk``, and its
20 ns input budget counts from that edge, so the chip has the low time less 20 ns to sample it on
the next rising edge. At 45% that leaves 2.5 ns for the pad and the chip's setup, which the chip
meets. The track input uses only the rising edge of ``trk_clk``, so its range is set by the
minimum pulse width of the registers and the source.

``rw_clk`` is made by the chip. Both of its edges come from falling edges of ``core_clk``, one
core period apart, so its high and low times do not depend on the duty cycle of ``core_clk``.
They differ from one core period only by the output pad's rise and fall delays into 10 pF, which
give the nominal times below (``runs/18_eco_clocks.rst``).

========  ==========  =========  =============================
Corner    High time   Low time   Edge rate at 10 pF, rise/fall
========  ==========  =========  =============================
slow      8.34 ns     9.05 ns    2.44 / 2.54 ns
fast      8.29 ns     9.10 ns    1.18 / 1.22 ns
========  ==========  =========  =============================

No clock has a lowest frequency for the state it holds, because the registers and SRAMs are
static and the reset synchronizers, the log clear and the pointer and request crossings count
clock edges, not time. Two limits on ``core_clk`` come from budgets that are set in another
clock. A read with six dummy cycles gives the core four ``spi_sclk`` periods for up to 15 core
cycles of request crossing, slot wait, bank read and reply (see "Dummy cycles"), so
``core_clk`` must run at least 3.75 times faster than ``spi_sclk``, and we specify 4 times. The
C1 output stage takes 252 core cycles for each 243-byte codeword and the FIFO holds 16 bytes, so
below 1.04 times the track byte rate, taken over every 16 consecutive ``trk_clk`` periods, the
FIFO fills and overflows (``IRQ_STATUS.fifo_overflow``). A stream
of 40% valid bytes on a 100 MHz ``trk_clk`` (40 MB/s) into a 50 MHz core loses a codeword when
28 valid bytes come in a row, while at most 9 valid bytes in any 16 periods reach a 60 MHz core
without loss. ``trk_clk`` may stop at any time, and a change of the track enable then takes
effect at its next rising edges. Below 1.04 MHz, two SPI writes at 20 MHz no longer span the 3
``trk_clk`` periods that a cleared track enable needs, so firmware must wait that long between
them. The SCLK side holds its state while ``spi_sclk`` is low, so a frame may pause between
edges for any time.

Track input
-----------

The track input is sampled on the rising edge of ``trk_clk``. A byte is presented when
``trk_valid`` is high and ignored otherwise, so the source may insert idle cycles anywhere.
``trk_data``, ``trk_sof`` and ``trk_valid`` change between 1.0 ns and 4.5 ns after a rising edge
(the source's output delay) and are stable for the rest of the period. The source may run
``trk_clk`` at up to 100 MHz plus 0.5% (9.95 ns), with a duty cycle of 40 to 60% (see "Clocks").

A codeword is 243 bytes: a three-byte header, then the 240-byte C1 codeword (the body).
``trk_sof`` is high with the first header byte and low with every other byte.

======  ==================  ================================================
Byte    Bits                Content
======  ==================  ================================================
0       [7:4] = 0, [3:0]    track, 0 to 15
1       [7:0]               set number, 0 to 255 (wraps)
2       [7:6] = 0, [5:0]    row within the set, 0 to 63
3-242                       body byte 0 to 239
======  ==================  ================================================

The chip drops a codeword and counts it in ``DROPS.stream`` when:

- a header bit that must be zero is one (bad header), or
- ``trk_sof`` arrives before its 243rd byte (short codeword). The new ``trk_sof`` starts the
  next codeword, or
- bytes arrive with no ``trk_sof`` ahead of them, after a drop or a complete codeword (orphan
  bytes). One run of such bytes counts once.

The FIFO takes bytes only from a ``trk_sof`` on. After ``rst_n``, after a soft reset and
whenever the track enable is set again, the bytes ahead of the first ``trk_sof`` never enter the
chip, so they are neither dropped nor counted.

The first ``trk_sof`` that is taken after each of these is given in "First access after a
reset" under "Resets". The FIFO writes each byte on the rising edge of ``trk_clk`` that samples
it, so ``trk_clk`` may stop after the last byte of a stream. A codeword lands about 510 core
cycles after its last byte at the pins (the search of all 240 positions comes before its output),
and never more than 600, whatever ``trk_clk`` does after that byte.

A codeword counts once, whatever is wrong with it. A codeword with a bad header still spans 243
bytes, or up to the next ``trk_sof`` if that comes first, and its bytes are not counted again as
orphan bytes. A run of orphan bytes ends only at a ``trk_sof``, so idle cycles do not split it.
Each of these drops sets ``IRQ_STATUS.codeword_dropped``. A dropped codeword changes no set state, no
histogram and no bank word, and gives no rewrite record.

Codes and byte order
--------------------

Both codes are Reed-Solomon codes over GF(2^8) with the primitive polynomial
x^8 + x^4 + x^3 + x^2 + 1 and alpha = 0x02. The generator polynomial of each has the roots
alpha^0 to alpha^9, so each corrects up to five byte errors.

The C1 code is RS(240,230) along a row. Body byte j (j = 0 first) is the coefficient of
x^(239-j), so bytes 230 to 239 are the parity. The C2 code is RS(64,54) down a column. Byte c of
row r is coefficient r of column c's codeword, with row r the coefficient of x^(63-r), so rows
54 to 63 are the C2 parity rows. A set is 64 rows of 240 bytes.

C1 decoding
-----------

The chip computes the syndromes of each body, solves the key equation and searches all 240
positions before any byte of that codeword leaves the decoder. A codeword is correctable when
the locator length L (the Berlekamp-Massey register length, as in the C2 audit) is at most 5
and exactly L of the 240 positions are roots of the locator. It is then written to its bank with
the L bytes corrected, and its error count is L. Otherwise it is uncorrectable, and its raw
bytes are written to the bank. No byte is ever changed in an uncorrectable codeword. For
example, a body whose polynomial has the roots alpha^1 to alpha^9 but not alpha^0 gives L = 1
and a locator without roots, so it is uncorrectable.

Sets and buffers
----------------

The banks hold two sets. Set ``s`` uses buffer ``s mod 2``. Word ``w`` (0 to 29) of row ``r``
of the set in buffer ``b`` is in bank ``r mod 8`` at address ``{b, r[5:3], w[4:0]}``. Byte
``k`` of the word (bits [8k+7:8k]) is body byte ``8w + k`` of the row. Words 30 and 31 of each
row are never written by the stream.

A row lands when its 30th word has been written into its bank. Only landed rows count.

Each buffer is free, open (rows are landing), or closed (waiting for its audit or being audited).
The oldest open set is called O below. For a codeword of set S that leaves the C1 decoder, the
first rule that applies is taken:

1. S is open: the row is written into it. A row that has landed already is overwritten, and the
   row keeps one entry in the row map. Its track is taken from the latest codeword.
2. S is closed, or S is not later than the newest set accepted since the last reset (in the
   signed 8-bit difference of set numbers): the codeword is dropped (closed set).
3. S is later than the newest set, O exists and S - O is 2 or more (signed 8-bit), and the
   previous codeword out of the C1 decoder was not dropped by this rule (the bad headers, short
   codewords and orphan bytes counted in ``DROPS.stream`` never leave the decoder, so they do
   not count here): the codeword is dropped (skipped set) and nothing else changes. A single
   damaged set byte therefore costs one codeword.
4. S - O is 2 or more as in rule 3, and the previous codeword was dropped by rule 3: every open
   set X with S - X of 2 or more is closed, oldest first, and then the codeword is taken by rule
   5 or 6. When S - O is exactly 2, S needs the buffer that O has just closed, so the codeword
   is dropped by rule 6.
5. S is new and its buffer is free: S is opened in that buffer, with an empty row map, and the
   row is written.
6. S is new and its buffer is not free (open with another set, or closed): the codeword is
   dropped (overrun).

An open set is also closed when:

- its 64th row lands (the set is complete),
- 16 codewords of set O + 1 have landed while it is the oldest open set, or
- no row has landed for ``IDLE_TIMEOUT`` core cycles while no accepted codeword was on its way
  to the banks, in which case every open set is closed, oldest first.

Every landing of set O + 1 counts toward the 16, an overwritten row too.

Every drop by rules 2, 3 and 6 counts in ``DROPS.set`` and sets ``IRQ_STATUS.set_overrun``.
Such codewords give no histogram entry and no record. After any core reset (``rst_n`` or soft
reset) there is no newest set, both buffers are free, and any open set is discarded unaudited.

A closed set is audited once its buffer's turn comes. Sets are audited in the order they
close. The buffer is free again when its audit ends.

C2 audit
--------

The audit reads the set's 240 columns through LANES syndrome lanes (``CONFIG.lanes``, 4 or 8).
With 8 lanes, it reads word g of rows 0 to 63 for g = 0 to 29, one bank read each core cycle,
and lane k takes byte k of each word (column 8g + k). With 4 lanes each word is read twice, for
bytes 0 to 3 and then 4 to 7. A row that has not landed is read as 240 zero bytes.

For each column the chip solves the key equation, which gives the locator length L (0 to 10,
the Berlekamp-Massey register length), and finds the locator's roots among the 64 rows:

- L = 0: the column is clean.
- 1 <= L <= 5 and exactly L roots: the column is corrected with L errors. Each root at a
  landed row adds one to bin 7 of the track that carried that row. Roots at missing rows count
  in the set's totals but in no track's bin.
- otherwise: C2 cannot clear the column, and it gives a column record.

Nothing is written back to the banks.

The audit ends when the set's per-track counts have been added to the log, its missing-row
records have been queued, and ``IRQ_STATUS.set_audited`` has been set. ``AUDIT_CYCLES`` then holds
the core cycles from the landing of the set's last row to that point, and ``LAST_SET`` and
``C2_COLUMNS`` hold the set's results. For a complete set with 8 lanes the audit takes about
2,050 cycles, and the specification's bound is 1.25 x 15,360 / LANES cycles (2,400 with 8 lanes,
4,800 with 4).

Margin log
----------

The margin log keeps 16 bins of 32 bits for each track in the log SRAM, at log address
``{track, bin}``.

====  ==================================================================================
Bin   Count
====  ==================================================================================
0-5   C1 codewords of the track that landed with 0 to 5 corrected bytes
6     C1 codewords of the track that landed uncorrectable
7     C2 roots at rows that the track carried, added when the set's audit ends
8-15  Not used, never written by the chip
====  ==================================================================================

A codeword counts when its row lands. Counts wrap modulo 2^32.

After ``rst_n`` the chip writes zero to all 256 log words, which takes 256 core cycles. The
track input accepts nothing until this has ended, and SPI log accesses are refused meanwhile.
A soft reset keeps the log. Firmware may write any log word over SPI, for example to clear it.

Rewrite records
---------------

A rewrite record is four bytes, sent in this order:

====  =============================================================================
Byte  Content
====  =============================================================================
0     [7:4] type, [3:0] track
1     set number
2     row (types 1, 2, 4) or column 0 to 239 (type 3)
3     error count: L for type 1, 0 for type 2, the locator length L for type 3, 0 for type 4
====  =============================================================================

====  =====================================  =============================================
Type  Cause                                  Track field
====  =====================================  =============================================
1     C1 codeword landed with L >= WEAK      the codeword's track
2     C1 codeword landed uncorrectable       the codeword's track
3     Column that C2 cannot clear            0
4     Row missing from a closed set          0
====  =====================================  =============================================

Type 1 records are made only when ``WEAK_THRESHOLD`` is not zero. Records wait in a queue of
16 entries. A record's entry is freed at the core edge after the launch of its first byte, so
a record that arrives at that edge or earlier while all 16 entries are taken is dropped. A record that finds the queue full is dropped, which sets ``rw_overflow`` and
``IRQ_STATUS.record_dropped``. Column records leave in column order as the audit finds them. The
missing-row records of a set follow its column records in row order. While the port is free, each
is queued only once the queue holds fewer than 8 records, so they never overflow the queue, and
the audit waits for them. While the port is held by ``rw_hold`` (from the second ``rw_clk`` rise
that samples it high to the second that samples it low), a missing-row record does not wait. It
is queued if an entry is free and is dropped like any other record if not, so an audit ends and
frees its set's buffer however long the hold lasts.

Rewrite port
------------

The port sends one byte per ``rw_clk`` period. ``rw_data`` and ``rw_valid`` change 1.5 core
periods (13.04 ns) before each rising edge of ``rw_clk``, give or take what the chip's own clock
paths move the two apart, and the formatter samples them on that edge. That is a tenth of a
nanosecond or so at slow, as an estimate by hand from the Liberty: the register that forms
``rw_clk`` is clocked 0.6 to 0.7 ns ahead of the data registers, but it takes the falling edge,
which the clock's input pad delays about 0.55 ns more than the rising one. Sign-off times both
budgets. The output budget is
7.5 ns of setup and 2.0 ns of hold at the formatter.

The rewrite outputs are launched on every second rising edge of ``core_clk``, the edge 1.5 core
periods before a rise of ``rw_clk``. A record queued at a ``core_clk`` edge is launched at the
first launch edge after it, so one or two core periods later, when the port is idle and
``rw_hold`` allows. ``rw_overflow`` follows the same rule:

- A record that is dropped at edge D sets ``IRQ_STATUS.record_dropped`` at D+1, so ``spi_irq``
  rises at D+2 if the bit is enabled, and ``rw_overflow`` is launched high at D+1 or D+2,
  whichever is a launch edge. At the pins, ``rw_overflow`` therefore changes one core period
  before ``spi_irq`` or with it, and never earlier.
- A write to ``OVERFLOW`` clears the flag at C5 after its edge 56 (C3 takes the request and C4
  decides it), and ``rw_overflow`` is launched low at C6 or C7, whichever is a launch edge.

``rw_valid`` is high for the four bytes of each record. Records may follow each other with no
gap, so the formatter counts bytes in fours from the first valid byte after ``rw_valid`` was low.
When ``rw_data`` carries no record it holds its last value. The port launches no first byte of a new
record once ``rw_hold`` has been high for 3 ``rw_clk`` periods. A record that has started always completes.

``rw_overflow`` changes with ``rw_data`` and stays high until firmware writes ``OVERFLOW``.

SPI port
--------

The SPI port is a mode 0 slave (clock idle low, data sampled on the rising edge), most
significant bit first. The master changes ``spi_mosi`` on the falling edge of ``spi_sclk``, at
most 20 ns after it, and the chip samples it on the next rising edge.
``spi_miso`` is launched on the rising edge of ``spi_sclk``, one full period before the master
samples it on the next rising edge, and is held for at least the chip's minimum clock-to-output
after that edge. ``spi_miso`` is high at all times except while the status byte and the data of a read are
sent, and so also with ``spi_cs_n`` high and during a frame with an unknown command.

Frames
~~~~~~

A frame starts when ``spi_cs_n`` falls and ends when it rises. Bits are counted from the first
rising edge of the frame, bit 0 first.

=========  ====================  ===========================================================
Bits       Direction             Content
=========  ====================  ===========================================================
0-7        master to chip        command: 0x02 write, 0x03 read; other values are ignored
8-23       master to chip        register address, bit 23 is the address's least significant
24-55      master to chip        write: data, bit 55 is the least significant
24-29      (ignored)             read: six dummy cycles
30-37      chip to master        read: status byte (sampled by the master on edges 31 to 38)
38-69      chip to master        read: data (sampled on edges 39 to 70)
=========  ====================  ===========================================================

The chip launches bit n of its answer on rising edge n and the master samples it on edge n + 1,
counting edges from 1. A write takes effect only if all 56 bits were clocked. A read frame may
end at any point after its last edge. A frame that is cut short does nothing, apart from a read
that was issued into the core after bit 23, which has its effect (a read of ``DROPS`` clears
it).

Status byte: 0x00 when the access was done. Bit 0 is set when the access was refused, because the
unit behind it was in reset or the log was being cleared. While the chip is in reset ``spi_miso``
stays high, so the master reads 0xFF. A refused write sets ``STATUS.write_refused``.

Dummy cycles
~~~~~~~~~~~~

Every access crosses into core_clk on a request toggle, and a read's data comes back with an
acknowledge toggle that the SCLK side synchronizes. Counting from the rising edge of bit 23 at
20 MHz, the worst case is:

======================================================  ============
Step                                                    Time
======================================================  ============
Request synchronizer, two stages and alignment          3 cycles
Wait for a bank slot (reader, then writer) or log slot  4 cycles
Bank read, request to data                              7 cycles
Data into the holding register, acknowledge toggle      1 cycle
Total, at 8.695 ns                                      130.4 ns
======================================================  ============

The acknowledge must be stable before edge 24 + D - 2, since it passes two SCLK stages before
the shift register loads on edge 24 + D. (D - 2) x 50 ns must exceed 130.4 ns, so D = 5 at
least. We use D = 6, which leaves 69 ns of margin for the synchronizer's setup, the SCLK duty
cycle and the register read path.

Timing between frames
~~~~~~~~~~~~~~~~~~~~~

- ``spi_cs_n`` must stay high for at least 100 ns between frames.
- The first rising edge of ``spi_sclk`` must come at least 25 ns after ``spi_cs_n`` falls.
- After ``rst_n`` rises, the first frame and the first log access wait as given in "First
  access after a reset".

On the last bit of a write, the address, the data and a request toggle are loaded into holding
registers that only ``rst_n`` clears. The core takes the write from them with no acknowledge, so
``spi_cs_n`` may rise half a period after the last edge. The SCLK side holds only its shift
register, bit counter and frame decode. These are reset while ``spi_cs_n`` is high or the chip is
in reset. After a chip reset they stay in reset until the core has seen ``spi_cs_n`` high once,
so a frame that was in progress when the reset ended is ignored to its end.

Registers
~~~~~~~~~

Addresses are register numbers, each holding 32 bits. Bits not listed read as zero and ignore
writes. A write to an RO or RC register changes nothing, and a write to ``STATUS`` can only
clear write_refused. A read of an unused address returns zero with status 0x00, and a write to one changes
nothing and is never refused, also in soft reset. The chip decodes all 16 address bits, so every
address that the table does not list is unused: 0x000D to 0x00FF, 0x0200 to 0x1FFF and 0x4000 to
0xFFFF. An address that differs from a register, log or bank address only in its upper bits,
such as 0xA000 or 0x8003, reaches nothing.

===========  ================  ====  ==========  ===============================================
Address      Name              Type  Reset       Content
===========  ================  ====  ==========  ===============================================
0x0000       ``ID``            RO    0x50520001  Chip identifier
0x0001       ``CONFIG``        RO    see text    [7:0] lanes, [15:8] bank latency (7)
0x0002       ``CONTROL``       RW    0x00000001  [0] track_enable, [1] soft_reset
0x0003       ``WEAK``          RW    0x00000004  [2:0] weak threshold, 0 disables type 1 records
0x0004       ``IDLE_TIMEOUT``  RW    0x00010000  [23:0] core cycles, 0 disables the idle rule
0x0005       ``IRQ_STATUS``    W1C   0           [0] set_audited, [1] record_dropped,
                                                 [2] codeword_dropped, [3] set_overrun,
                                                 [4] fifo_overflow
0x0006       ``IRQ_ENABLE``    RW    0           Same bits as IRQ_STATUS
0x0007       ``STATUS``        RO*   0           [0] log_clearing, [1] soft_reset active,
                                                 [2] audit_busy, 1 while a set is audited. It
                                                 rises within two cycles of a close and falls a
                                                 cycle before set_audited is set. If the next
                                                 set closed while it was 1, it reads 0 for one
                                                 cycle between the two audits.
                                                 [3] write_refused (W1C)
0x0008       ``AUDIT_CYCLES``  RO    0           Last set: core cycles from last landing to
                                                 audit end, held at 0xFFFFFFFF
0x0009       ``LAST_SET``      RO    0           Last set: [7:0] set, [14:8] rows landed
0x000A       ``C2_COLUMNS``    RO    0           Last set: [7:0] columns corrected, [15:8]
                                                 columns not cleared, [31:16] roots in the
                                                 corrected columns
0x000B       ``DROPS``         RC    0           [15:0] stream drops, [31:16] set drops
0x000C       ``OVERFLOW``      W     0           Any write clears ``rw_overflow``
0x0100-1FF   log words         RW    zero        Log word ``{track, bin}`` at 0x0100 + 16 x
                                                 track + bin
0x2000-3FFF  bank words        RW    —           See below
===========  ================  ====  ==========  ===============================================

``DROPS`` counters saturate at 0xFFFF and are cleared when ``DROPS`` is read (RC). ``spi_irq`` is
high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set.

Bank window: address ``0x2000 + {bank[2:0], word[8:0], half}`` addresses half ``half`` (0 for
bits [31:0], 1 for bits [63:32]) of word ``word`` of bank ``bank``. A read returns that half of
the word. A write to half 0 only stores the data in the bank data register. A write to half 1
writes ``{data, bank data register}`` to the whole word. ``rst_n`` clears the bank data register to
zero, and it clears no bank word, so the banks hold unknown data after power-up. Firmware should
access only a buffer that is free, since the stream and the audit do not wait for it.

Requests that meet
------------------

=========================================  ================================================
Requests in one cycle                      Outcome
=========================================  ================================================
C2 reader, writer and SPI on one bank      The reader takes its fixed slot, the writer goes
                                           next and SPI takes what is left.
Writer and SPI writes on one write bus     Banks 0 and 2, 1 and 3, 4 and 6, 5 and 7 share a
                                           write bus. At most one write per bus goes out in
                                           a cycle, the writer's first.
SPI write and the stream on one word       Both writes happen, in an order that is free.
SPI or reader read of a word being         The read returns the old or the new word (free).
written
C1 update, audit update and SPI on the     SPI first, then C1, then the audit. An update is
log                                        a read and a write of one word with nothing
                                           between them, so an SPI write and an update to the
                                           same word land in an order that is free.
Two record sources in one cycle            Column records first, then C1, then missing rows.
                                           Each waits at most two cycles for the queue.
SPI write to ``IRQ_STATUS`` or             The bits written with 1 clear at C4 after the
``STATUS.write_refused``, and an event     write's edge 56. A bit that the event sets at C4
that sets the same bit                     stays set.
SPI read of ``DROPS`` and a drop           The read returns the counts and clears them at
                                           C4 after its edge 24. A drop counted at C4 is
                                           left for the next read.
=========================================  ================================================

Resets
------

Each reset stops the logic behind it, and no port accepts a transfer while that logic is in
reset. Any clock may be stopped while ``rst_n`` is low, and ``core_clk`` must run once it is
high. Each clock domain is out of reset after the second rising edge of its own clock that
follows the rise of ``rst_n``, so a ``trk_clk`` that starts late delays only the track domain.

================  ===============================================  ==================================
Reset             What it does alone                               Minimum length
================  ===============================================  ==================================
``rst_n`` low     Resets every register of the chip. Both FIFO      100 ns. Every register takes it
                  pointers reset at once. After release the log     asynchronously, and its release
                  is cleared (256 cycles). Track bytes count from   passes each domain's own reset
                  the first ``trk_sof`` after that. ``rw_valid``    synchronizer.
                  and ``rw_overflow`` are low. SPI reads give
                  0xFF.
``soft_reset``    Resets the core datapath: C1 decoder, writer,    8 core cycles. Two SPI writes, one
                  set state, audit, log updates and the record      to set and one to clear it, are
                  queue. The record being sent completes. The       always further apart.
                  FIFO stops taking bytes. The log, the FIFO
                  pointers, the SPI side and the registers are
                  kept, apart from ``AUDIT_CYCLES``,
                  ``LAST_SET`` and ``C2_COLUMNS``, which read 0.
                  Bank and log accesses are refused.
``track_enable``  The FIFO stops taking bytes. Bytes            3   ``trk_clk`` periods, always met
cleared           already taken are delivered, so the codeword     by SPI writes.
                  that was cut off is dropped as short or
                  orphan. Taking resumes at the first
                  ``trk_sof`` after the bit is set again.
``spi_cs_n``      Resets the SPI shift register and bit counter    100 ns (the frame gap).
high              only. Holding registers are kept.
================  ===============================================  ==================================

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port takes its first transfer a fixed number of clock edges after the pin event that ends
the reset. In the table, Cn is the n-th rising edge of ``core_clk`` after that event, and T1,
T2 and T3 are the first, second and third rising edges of ``trk_clk`` after the ``core_clk`` edge
named with them. Edge 24 and edge 56 are rising edges of ``spi_sclk`` in a frame, counted as in "Frames",
and the request edge of an access is edge 24 of a read or edge 56 of a write. The soft reset and
the track enable end with edge 56 of the SPI write that clears ``soft_reset`` or sets
``track_enable``.

=================  ===============  =================  ======================  ======================  ============
Reset              Port             Counted from       First accepted          One cycle earlier       Window
=================  ===============  =================  ======================  ======================  ============
``rst_n``          Track input      Rise of ``rst_n``  ``trk_sof`` on T3       ``trk_sof`` on T2 is    2,263.2 to
                                                       after C259              not taken               2,282.0 ns
``rst_n``          SPI register or  Rise of ``rst_n``  Frame whose             ``spi_cs_n`` falls      17.4 to
                   bank access                         ``spi_cs_n`` falls      after C2: the frame is  26.1 ns
                                                       after C3                ignored
``rst_n``          SPI log read     Rise of ``rst_n``  Edge 24 after C255      Edge 24 after C254:     2,208.5 to
                                                                               refused                 2,217.2 ns
``rst_n``          SPI log write    Rise of ``rst_n``  Every frame that is     Cannot occur            None
                                                       not ignored
``rst_n``          Rewrite port     Rise of ``rst_n``  First ``rw_clk`` rise   ``rw_clk`` stays low    None
                                                       at the fall of
                                                       ``core_clk`` after C2
Soft reset         Track input      Edge 56 of the     ``trk_sof`` on T3       ``trk_sof`` on T2 is    54.6 to
                                    write that ends    after C5                not taken               73.5 ns
                                    it
``track_enable``   Track input      Edge 56 of the     As for the soft reset   As for the soft reset   As for the
                                    write that sets                                                    soft reset
                                    it again
Soft reset         SPI bank or log  Edge 56 of the     Request edge after C2,  Cannot occur            None
                   access           write that ends    which every later
                                    it                 frame meets
``spi_cs_n`` high  SPI frame        Fall of            First ``spi_sclk``      A rise with             None
                                    ``spi_cs_n``       rise after the fall is  ``spi_cs_n`` high is
                                                       bit 0                   ignored
=================  ===============  =================  ======================  ======================  ============

For a given phase of the clocks, the rule in edges is exact. The window gives, over all phases,
with ``core_clk`` at 8.695 ns and ``trk_clk`` between 9.95 and 10 ns, the time from the pin event to the pin edge that the rule
names (the ``trk_clk`` rise that samples ``trk_sof``, the fall of ``spi_cs_n`` or edge 24). A
transfer at or before the first figure always gets the outcome of the earlier cycle, one after
the second figure is always accepted, and in between both outcomes are allowed. In silicon, an
edge that comes within a flop's setup and hold window of the edge it is compared with may count
either way, which widens each window by that much.

An SPI request passes two synchronizer stages and is captured on the third ``core_clk`` edge
after its request edge. It is decided in the cycle that follows, against the state of the unit
behind it.

After ``rst_n`` rises, the core leaves reset at C2 and samples ``spi_cs_n`` from C3 on. A frame
whose ``spi_cs_n`` fell before that is ignored to its end: ``spi_miso`` stays high, a read gives
a status of 0xFF and data of all ones, and a write changes nothing and sets no flag. If
``spi_cs_n`` falls between C3 and C5, the SCLK side is released at C5, still before the first
``spi_sclk`` rise. The banks leave reset at C3, and every bank access in a frame that is not
ignored is done. The log is cleared from C3 to C258. A log read whose edge 24 comes after C255
reaches the log after the clear and returns zero, also for the last word cleared (0x01FF). An earlier one
is refused with status 0x01 and zero data. A write frame that is not ignored reaches edge 56 only
after the clear has ended, which is why a log write is never refused after ``rst_n``.

The enable of the track FIFO rises at C259 after ``rst_n``, and at C5 after the write that ends
a soft reset or sets the track enable. It reaches the ``trk_clk`` domain through a two-flop
synchronizer, and the first ``trk_sof`` taken is the one sampled on T3. A codeword whose
``trk_sof`` is sampled on T2 or earlier never enters the chip. Its other bytes are ignored too, because the
FIFO waits for the next ``trk_sof``, and nothing of it is counted in ``DROPS``. When ``trk_clk``
stands still through ``rst_n`` and starts after C259, the track domain's own reset synchronizer
decides instead. No ``trk_sof`` before the fifth ``trk_clk`` rise after ``rst_n`` rises is taken,
and one on the fifth is.

Clearing ``track_enable`` or setting ``soft_reset`` stops the FIFO on the same edges. The last byte taken is the one
sampled on T2 after C5 of the write that clears it. A codeword whose last byte is sampled on T2
lands, and one that is cut later is dropped as short at the next ``trk_sof``.

A soft reset refuses a bank or log access whose request edge comes after C2 of the write that
sets ``soft_reset`` and not after C2 of the write that clears it. The request edge of the next
frame always comes later than C2. Every bank and log access between the two writes is therefore
refused (status 0x01, and a write sets ``STATUS.write_refused``), and every one after the
clearing write is done. Register accesses and the rewrite port go on throughout: ``rw_clk``
runs, ``rw_hold`` is sampled, a record that is being sent completes, and records are queued
again from the first landing after the clear. The minimum length of the soft reset covers the
bytes that the FIFO took before it, which must reach the C1 decoder while the decoder is still
in reset.

The rewrite port takes ``rst_n`` directly, and its clock stands still until the core leaves
reset. At the first ``rw_clk`` rise ``rw_valid`` is low. A record can be launched at C3 at the
earliest and is then seen on the second ``rw_clk`` rise. ``rw_hold`` is sampled from C3 on, and
the three periods of the hold rule count from the first ``rw_clk`` rise. No record exists that
early after ``rst_n``, since records come only from landings and audits.

The fall of ``spi_cs_n`` releases the SCLK side asynchronously, and this reset has no window.
The logic counts any ``spi_sclk`` rise after the fall as bit 0. The time between the fall and the
first rise in "Timing between frames" is the recovery time that the chip's timing is closed for.

Firmware that does not count edges can start its first frame 100 ns after ``rst_n`` rises. Its
first log access is safe in a frame that starts once ``STATUS.log_clearing`` reads 0, or 2.5 us
after the rise. A track source that does not count edges can send its first ``trk_sof`` 2.3 us
after ``rst_n`` rises, or 100 ns after edge 56 of the write.

Test mode
---------

With ``test_mode`` high, every register is clocked from ``core_clk`` through the test clock
muxes, the soft reset and the ``spi_cs_n`` reset are forced inactive, and the reset
synchronizers are bypassed, so only ``rst_n`` resets a register. The track enable resets
nothing (it only gates the FIFO's writes), so it needs no forcing. With ``scan_en`` high as
well, every clock gate is open and the eight scan chains shift at up to 25 MHz, in on
``trk_data[7:0]`` and out on ``rw_data[7:0]``. In shift the tester places each edge of
``core_clk`` within 0.5 ns of its nominal time (high for 20 ns at 25 MHz), and holds ``spi_mosi``
low through the shift and the capture, since it is no scan input.

With ``scan_en`` low and ``test_mode`` high, a ``core_clk`` pulse is a capture. A register behind
a clock gate loads its functional input only if the gate's enable is high in the shifted state,
and otherwise keeps its shifted bit. Every other register loads its functional input, the
falling-edge registers on the falling edge. ``scan_en`` changes only while ``core_clk`` is low,
between 5 ns after a falling edge and 5 ns before the next rising edge. In test mode ``rst_n``
changes only while ``scan_en`` is low, between 1 ns and 10 ns after a rising edge of ``core_clk``,
so a reset pulse releases every register before the falling edge that follows and after the
rising edge that precedes.
