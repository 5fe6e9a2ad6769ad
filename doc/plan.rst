Prehnite-RAW design plan
========================

Prehnite-RAW checks what the tape drive has just written. The read-after-write heads return a
byte stream of C1 codewords from 16 tracks. We correct each codeword with its C1 code, store the
corrected rows of a sub data set (a set) in eight banks, and then run the C2 code down all 240
columns of the set to measure how much margin is left. Nothing is written back. Weak C1 codewords
and columns that C2 cannot clear leave as rewrite records on a byte port to the formatter, and
per-track histograms of the error counts stay in a log that the drive firmware reads over SPI.

The chip is one flat level, ``prehnite``, in IHP SG13G2 with a 64-pad ring. The core below the
pads is ``prehnite_core``. What the chip does at its pins is specified in ``interface.rst``. This
document describes how it is built and derives the sizes and margins.

Units
-----

=================  ===========  ===============================================================
Unit               Clock        Job
=================  ===========  ===============================================================
``track_fifo``     trk_clk to   Asynchronous FIFO of 16 entries (byte and start flag) with Gray
                   core_clk     pointers
``c1_decoder``     core_clk     Header check, syndromes, key equation, Chien search and Forney
                                step, correction from the delay SRAM
``c1_writer``      core_clk     Packs corrected bytes into 64-bit words, keeps the row map of each
                                set, applies the set rules
``bank_array``     core_clk     Crossbar, the eight bank wrappers and their pin registers
``c2_audit``       core_clk     Column reader, LANES syndrome lanes, shared key-equation solvers
                                and root search, per-set counts
``margin_log``     core_clk     Log clear, histogram updates in the log SRAM, record queue
``rewrite_port``   rw_clk_div   Byte serializer, hold synchronizer, overflow flag
``spi_port``       spi_sclk     Shift register, bit counter, frame decode, holding registers
``reg_file``       core_clk     Request handling, registers, interrupt
``clock_reset``    all          Reset synchronizers, test clock muxes, divider, rewrite clock
                                gate, forwarded clock
=================  ===========  ===============================================================

The planned count is about 36,000 cells with LANES = 8 and about 27,000 with LANES = 4. One riBM
solver alone is about 5,300 cells, 16 processing elements of two GF(2^8) multipliers of about 145
cells each with their registers. The first synthesis counts the units, and LANES is set to the
value whose count lies nearest 32,000 (see ``runs/``).

C1 decoder
----------

The decoder takes one byte per cycle from the FIFO. It checks the header, then computes the ten
syndromes while the body streams in. The key equation is solved by the reformulated
inversionless Berlekamp-Massey algorithm (riBM) with 3t + 1 = 16 processing elements, one
iteration per cycle. The longest path of an iteration is one GF(2^8) multiply, one add and one
select. Ten iterations and the load take 12 cycles.

The Chien search and Forney step then walk the 240 positions, one per cycle, with the GF inverse
and the final multiply pipelined. The walk saves up to five positions and error values, which move
to the output stage's own registers when the walk ends, so the next codeword's walk never changes
the corrections of one that is still leaving. Only when it has ended do we know whether the number
of roots equals the locator length (the solver's Berlekamp-Massey register length), so the output
of the codeword starts after the walk. A codeword whose root count differs from that length leaves
raw. The length decides and not the locator's degree, because a body that is not a codeword can
leave the solver with a constant locator and a length of 1. Releasing bytes during the walk would
send false corrections to the banks for a codeword that later proves uncorrectable.

Raw body bytes wait in the two-port 512 x 16 delay SRAM from arrival until output. At the
fastest track rate a byte arrives every 9.95 ns, or every 1.144 core cycles, and a codeword of
243 bytes takes 278 core cycles. Its output starts about 255 cycles after its last byte
(12 solver cycles, the 240-cycle walk and a few pipeline stages). By then the 240 bytes of this
codeword and about 255 / 1.144 - 3 = 220 body bytes of the next are stored, about 460 entries.
During the output one entry is read per cycle and 0.87 are written, so the occupancy falls from
there. The peak is about 465 of 512 entries.

The output stage needs 240 of the 278 cycles of a codeword, and the walk 252 with the solver, so
the decoder keeps up with the stream with about 10% to spare.

Sets, banks and the writer
--------------------------

The writer packs eight bytes into a word and writes the 30 words of a row into bank ``row mod 8``
at ``{set[0], row[5:3], word[4:0]}``. Two sets fit in the banks, one in each buffer. The writer
keeps, for each buffer, the set number, the map of landed rows and the track of each row. The
set rules of ``interface.rst`` run on each codeword as its first byte leaves the decoder.

A finished word waits in a single slot until its bank grants the write. One slot is enough,
because words finish at least 8 core cycles apart and a word waits at most two cycles for the
reader's slot. The row lands 2 cycles after its 30th word is granted, about 5 cycles after the
codeword's last byte, and the next codeword's first byte comes at least 12 cycles after that last
byte. Its set rules are therefore decided at most 2 cycles after its first byte, before its first
word finishes at the eighth byte. The slot can hold an undecided word, which leaves or is dropped
when the decision comes, but no bench run has made one. An assertion in the writer fails if a
word finishes while the slot holds one that is not leaving.

Each bank has three requesters. The C2 reader has a fixed slot, the writer comes next and SPI
takes what is left. The reader uses a bank in one cycle of eight, so the writer waits at most two
cycles and SPI a few more. The two banks of one channel half (0 and 2, 1 and 3, 4 and 6, 5 and 7)
share a write bus, so each bus is arbitrated as one resource, the writer before SPI. All writes
are whole words and the bit masks are tied high.

Every bank has the same seven-stage read path:

1. the issue register in the crossbar,
2. the input register at the macro's address and data pins,
3. the SRAM access,
4. the output register at its DOUT pins,
5. the return register in the crossbar,
6. the bank select register,
7. the requester's input register.

A read presented in cycle n is in the requester's register in cycle n + 7 for every bank. The C2
lanes take words on that fixed schedule, so the latency is a constant of the design and not a
handshake.

C2 audit
--------

The audit starts when a set closes. With 8 lanes the reader issues one bank read every cycle, word
``g`` of rows 0 to 63 for column groups ``g`` = 0 to 29, so consecutive reads visit the banks in
rotation, and lane ``k`` takes byte ``k`` of each word. With 4 lanes each word is read twice.
Rows that have not landed are replaced by zeros at the lane inputs, so stale words of an earlier
set never reach the lanes.

Each lane accumulates the ten syndromes of one column over 64 cycles. Every four lanes share one
riBM solver of the C1 design, and each solver is followed by a root search that tests 8 of the 64
positions per cycle. The lanes, solvers and root search sit behind a clock gate that is open only
during an audit, which is about 11% of the time at full rate.

Audit time for a complete set with 8 lanes:

==============================================  ==========
Step                                            Cycles
==============================================  ==========
Reads, 30 groups of 64                          1,920
Bank latency                                    7
Last group's solver (4 x 12) and root search    about 64
Log flush, 16 tracks by read-modify-write       about 48
Missing-row records (none for a complete set)   0
Start and end                                   about 10
Total                                           about 2,050
==============================================  ==========

The bound is 1.25 x 15,360 / 8 = 2,400 cycles. With 4 lanes the reads take 3,840 cycles and the
total is about 3,970 of 4,800. A solver serves four columns of 12 cycles in each 64-cycle group
(48 of 64), and a root search four columns of 8 cycles (32 of 64).

Margin log and records
----------------------

The log SRAM (256 x 32) holds 16 bins for each track. After ``rst_n`` a clear sequence writes
zero to every word, and the FIFO takes no bytes until it has ended. A C1 landing updates one word
by read-modify-write. C2 results are counted per set in registers and added to the log when the
set's audit ends, since one update per column would take more than the log's single port can
give. SPI accesses, C1 updates and audit flushes share the port in that order.

Records wait in a queue of 16 entries. The port sends one record in 8 core cycles. A set where
every column fails gives one column record per 8 cycles, so the queue fills only while
``rw_hold`` holds it or while C1 records arrive on top of such a set. Missing-row records come
after the column records and, while the port sends, only while the queue is less than half
full, so a dropout never overflows the queue by itself. While ``rw_hold`` holds the port they do
not wait. The audit's end is what frees the set's buffer, and a wait as long as the hold would
make the set after next overrun, so we drop records at a full queue instead, as for every other
kind.

Clocks
------

==============  =================  ===========  =============================================
Clock           Source             Period       Notes
==============  =================  ===========  =============================================
``core_clk``    pad, north         8.695 ns     Timed at slow 1.08 V 125 C, hold also at fast
``trk_clk``     pad, west          10.0 ns,     Asynchronous to core_clk
                                   timed at
                                   9.95 ns
``spi_sclk``    pad, north         50.0 ns      Asynchronous, runs only during a frame
``rw_clk_div``  gate on            17.39 ns     Clocks the rewrite port registers, high
                core_clk                        for 4.35 ns from each data launch
``rw_clk``      output pad, east   17.39 ns     Forwarded, rises 1.5 core cycles after each
                                                data launch
==============  =================  ===========  =============================================

The rewrite data are launched on the rising edge of ``rw_clk_div``. That clock is ``core_clk``
through a clock gate that opens for every second edge, the one at which the divider rises, and it
stays shut while the core is in reset. Clocking the port from the divider's output would work in
silicon, but in a zero-delay simulation of the RTL or of a netlist the port's edge then comes a
step after the core's, and the port takes a record queued on that very core edge. The silicon
takes the record one ``rw_clk`` period later, since hold timing makes the queue's new data arrive
after the port's edge. With the gate the port's edges come in the same step as the core's, and
simulation and silicon agree. The forwarded clock comes
from a falling-edge register of core_clk that samples the divider's inverted output, so it rises
13.04 ns after the launch. Against the 7.5 ns output delay and 2.0 ns hold this leaves 5.5 ns for
clock-to-output and pad, and 17.39 - 13.04 - 2.0 = 2.35 ns of hold, before skew and uncertainty.
Sampling the divider's true output instead would give a rising edge 4.35 ns after the launch and
fail setup by 3 ns, which neither timing (the SDC declares the edges) nor a zero-delay
simulation would show, so the testbench checks the phase.

``trk_clk`` is timed at 9.95 ns because the workload runs the track input 0.5% above the
specified 100 MB/s, and the power check allows no clock faster than its SDC period.

The track FIFO writes each byte into its entry on the ``trk_clk`` edge that samples it, so that the
last byte of a stream never waits for another edge. The track inputs therefore run from their pads
into the entries and, through the write decision, into the entries' clock gates, in the
9.95 - 4.5 - 0.30 = 5.15 ns that the source's output delay and the uncertainty leave. The decision
takes the enable straight from its two-flop synchronizer, so the first ``trk_sof`` taken after the
core raises the enable is the one on the third ``trk_clk`` edge.

The duty cycle of each input clock is given in the interface specification, and the constraints
move every falling edge early and late by its range. Three kinds of path feel it. The ``rw_clk``
register samples the divider on the falling edge of ``core_clk``, and the rewrite outputs are
timed against ``rw_clk``, whose edges are falling edges of ``core_clk``. MOSI leaves the master on
the falling edge of SCLK, so the chip has the low time less the 20 ns input budget, 2.5 ns at 45%
and 20 MHz, to sample it on the next rising edge. Nothing may delay that path beyond the pad, so
it must carry no hold cell.

SRAM clock schedule
~~~~~~~~~~~~~~~~~~~

Every SRAM of the kit clocks its inputs through a long internal path, so its Liberty gives the
inputs a large hold and a negative setup. Clocked together with the registers that drive them,
each input path would have to be about 1 ns long, and up to release 1.2 the hold repair filled
the buses with about 1,100 delay cells. Instead each SRAM clock pin is clocked a planned lead L
ahead of its registers, so the clock arrival meets the hold. The bank and delay SRAM figures below
are the Liberty's at the slews of the release 1.2 layout, with the 5% derates. The log SRAM's
inputs come through logic with slow edges, so its row gives the Liberty at a clock slew of 0.19 ns
(slow) and 0.08 ns (fast) and a sharp data edge, which is the worse case for it.

==================  ========  ===========  ===========  ==============  ==========
SRAM                Inputs    Hold, slow   Setup, slow  Clock to DOUT,  Lead L at
                              / fast (ns)  (ns)         slow / fast     slow
==================  ========  ===========  ===========  ==============  ==========
Bank, 512 x 64      DIN       1.03 / 0.40  -0.8         6.45 / 2.33 ns  1.2 ns
                    ADDR      0.97 / 0.40  -0.7
                    controls  0.52 / 0.25  up to 0.38
Delay, 512 x 16,    ADDR      0.98 / 0.40  -0.7         6.40 / 2.30 ns  1.2 ns
two ports           DIN       0.70 / 0.27  -0.5
                    controls  0.48 / 0.22  up to 0.37
Log, 256 x 32       ADDR      1.02 / 0.40  -0.6         5.18 / 1.85 ns  1.0 ns
                    DIN       0.90 / 0.34  -0.6
                    controls  0.41 / 0.19  up to 0.41
==================  ========  ===========  ===========  ==============  ==========

An input register's clock-to-output is 0.35 to 0.39 ns at slow and 0.15 to 0.16 ns at fast. With
the 0.05 ns hold uncertainty, the 0.1 ns margin that the hold repair keeps and about 0.1 ns (slow)
and 0.05 ns (fast) of derate on the two branches that the SRAM and its registers do not share,
the worst bank input (DIN) needs a lead of 1.03 + 0.05 + 0.1 - 0.37 + 0.1 = 0.91 ns at slow and
0.40 + 0.05 + 0.1 - 0.15 + 0.05 = 0.45 ns at fast. A lead built of tree buffers shrinks at the fast corner to 0.38 of itself for the routed tree
of release 1.4 (mean register arrival 1.01 ns against 2.65 ns), and the wire of a far branch keeps
more of its delay there, so the fast corner binds and the banks and the delay SRAM take 1.2 ns at
slow, 0.39 to 0.50 ns at fast as built. That is at or under the 0.45 ns of the sum, which holds
the repair's 0.1 ns margin as well, so the tap search judges each branch by the timer's hold at
both corners rather than by the sum, and keeps 0.15 ns in hand. The log SRAM's
worst input (ADDR) needs 0.90 ns and 0.45 ns by the same sum, so 1.0 ns at slow. Its logic adds
to the hold side of every path, so the tap search may settle on less lead for it where the hold
is in hand (below).

The lead costs the SRAM's input setup and the hold of its DOUT registers, and gives the same time
to the read:

- Input setup. A bank's input registers sit at its pins, so its input paths have 8.695 - 0.261
  - 0.39 + 0.7 = 8.7 ns less the lead, about 7.5 ns. The log SRAM's inputs come through the margin
  log's logic, which left 2.3 ns at slow before the lead.
- DOUT hold at fast. The DOUT register takes the SRAM output 2.33 x 0.95 = 2.2 ns after the
  SRAM's early edge, against its own hold of about -0.1 ns, so a lead of up to about 2 ns at fast
  would be safe. The planned 0.5 ns leaves about 1.7 ns (bank) and 1.2 ns (log, with its faster
  access).
- Read. The SRAM access to the DOUT register is the longest stage of the bank path (Floorplan),
  1.3 ns of slack with no lead. The lead adds to it, about 2.4 ns at slow. It stays the tightest
  stage of the read, with a slack that varies by bank with the lead built (2.12 to 2.46 ns in
  the release 1.3 layout, against 1.30 to 1.47 ns in release 1.2). The issue stage comes next
  (2.71 to 3.60 ns), and the return, select and requester stages keep 5.9 ns and more.

The clock tree stage builds the lead. After the tree is built, each SRAM clock pin leaves its
leaf for a branch of its own: a strong buffer beside a tap on an ungated net of the core_clk tree,
the wire to the SRAM, and a small buffer at the clock pin, since the SRAM's hold grows with the
slew at its clock pin (2.5 ns behind a millimetre of unbuffered wire). The tap buffer keeps the
long wire off the tree above, so no other sink moves. The taps are tried nearest first, and the
first whose branch puts the SRAM the lead ahead of the earliest register that starts a path to
it, within 0.15 ns, with 0.15 ns of hold in hand at both corners, is kept. If none does, the
branch nearest the lead among those with the hold in hand stands, and failing that the one with
the most hold in hand. The hold repairs of every stage keep off the nets into SRAM inputs, whose
hold the lead meets, so sign-off alone judges them; their slacks go into the run record. The nets early enough are the
root and the trunk below it, which stand near the core's centre, so the branches are 0.57 to
1.43 mm long, the log SRAM's the longest. The lead is set once for each SRAM kind in the flow's settings, and the stage
reports the lead built and the hold at both corners for each clock pin
(``build/flow/cts/sram_clock.txt``).

In shift and capture every register of the core domain and every SRAM runs on ``core_clk``
through the same core tree as in functional use, so the lead and its margins are those of
functional use. That holds because the test constraints keep the 0.05 ns hold uncertainty and
model the tester's 0.5 ns edge placement as latency of the falling edge only, which moves launch
and capture of a same-edge check together. The pin registers then shift or capture while
the SRAM is clocked ahead of them, so the SRAM samples the bits that the registers held before
the edge, as in a functional cycle, and the 40 ns period leaves the setup side wide. What an SRAM
writes during a shift is not defined, and no scan check judges an SRAM output.

Forwarded clock register
~~~~~~~~~~~~~~~~~~~~~~~~

The ``rw_clk`` register takes the falling edge of ``core_clk`` and drives the ``rw_clk`` pad. In
the test modes its output is timed like any other output: launched on the falling edge at 20 ns,
up to 0.5 ns late from the tester, it must reach the pad by 40 - 1.2 - 10 = 28.8 ns. With 0.55 ns
of clock to output and 4.49 ns through the pad into 10 pF at slow, the register's clock may come
at most 3.26 ns after the pin's edge. Its place deep in the tree, behind the inverter of the
falling-edge registers, gave 3.28 ns once the SRAM branches hung on the root, so the clock tree
stage gives this register a branch of its own as well, built like an SRAM's but ending in an
inverter, 0.5 ns ahead of its place in the tree (0.37 ns as built in release 1.4).

In functional use the forwarded clock's edges then come 0.4 ns earlier against the rewrite data,
which are timed against it at the pins. Their output setup had 3.2 ns in hand at slow and their
hold gains. The two half-cycle paths into the register, its sample of the divider and the core
reset's release, lose the same 0.4 ns of their 1.6 ns and more (Half a cycle).

Clock tree
~~~~~~~~~~

In functional use ``core_clk`` reaches 6,701 registers, 615 clock gates and 11 SRAM clock pins
(the other 16 gates and 290 registers are on ``trk_clk`` and ``spi_sclk``). The gates come from
byte-wide enables, so 506 of them drive exactly eight registers and 105 drive three to seven.
Only three drive more: the C2 audit's unit gate (989 registers, through the C2 groups' own gates),
its hold gate (320) and the rewrite port's gate (39). 765 registers are ungated. The tree that
every cycle pays for is therefore the one above the gates, with about 1,400 sinks. Below them a
group of eight registers toggles only when its gate is open, which on the workload is a few
percent of the cycles. The sinks stand as the floorplan puts their units:

=====================  =====  =======  =======  ==============  ==============================
Region                 Gates  Ungated  Gated    Centre (um)     Place
=====================  =====  =======  =======  ==============  ==============================
Each bank pin corner   28     7        146      890 or 1,950,   at the bank's pins, four banks
                                                1,100 to 1,720  to a column
Crossbar               64     53       1,024    1,394, 1,406    core centre
C1 decoder             112    166      814      1,424, 893      south of the crossbar
C1 writer              111    85       874      1,693, 1,903    north-east
C2 audit               2      349      1,309    1,317, 1,962    north-west
Margin log             77     13       523      1,922, 1,752    east, beside its SRAM
Register file          23     22       176      1,418, 1,461    in the crossbar
Track port             1      27       8        1,083, 1,134    west of the crossbar
Rewrite port           0      0        39       2,160, 1,692    east edge
=====================  =====  =======  =======  ==============  ==============================

Up to release 1.3 the tree builder built this tree with its stock aim. It kept a slew of 84 ps at
the registers, which it takes from the libraries' pace, so a buf_2 leaf drove three or four
sinks. It built 2,428 buffers, 549 of them above the gates in up to 14 levels, many of them strings
that delay near sinks to balance far ones, and about three buffers behind every gate. At sign-off
the tree above the gates drew 4.89 mW on the workload at typical, the gates 1.14 mW and the trees
behind them 0.40 mW.

The tree is planned as follows.

- Root. The pad stands at the middle of the north side, 1.1 mm from the core centre, where the
  crossbar and the bank columns' middle are. One buffer on the pad's net and a ``buf_16`` root at
  the core centre bring the edge there at 0.84 ns at slow.
- Trunk. Four ``buf_16`` stages follow the root, 0.1 to 0.16 ns each. They exist for the SRAM
  branches, which tap the root and the trunk (SRAM clock schedule). The farthest SRAMs, banks 6
  and 6, the delay SRAM and the log SRAM, are branches of 1.1 to 1.4 mm, about 0.4 ns at slow with
  a ``buf_8`` and a ``buf_4``. A branch must come the lead of 1.2 ns (1.0 ns for the log SRAM) ahead of its
  registers, within the tap search's 0.15 ns, with 0.15 ns of hold in hand at fast. That puts the
  registers at 2.5 to 2.6 ns at slow, 1.3 ns below the trunk's end. With three stages the banks of
  the far corners fell back to 0.11 to 0.14 ns of hold at fast.
- Leaves. Sign-off allows a clock-pin slew of 150 ps at typical. The slow corner's slews are 1.55
  times the typical ones (``buf_2`` at 47 fF: 0.161 against 0.104 ns), so 0.23 ns at slow. The
  aim is 0.2 ns, which keeps 13% for the routed wire against the estimate. A ``buf_2`` gives
  0.2 ns at about 60 fF. Eight scan flop clock pins take 22 fF of that (2.75 fF each), which leaves
  38 fF, or 260 um of clock wire at 0.145 fF/um. A Steiner tree over eight pins takes about 1.7
  times the half perimeter of their box, so a leaf spans at most 150 um. The leaf count is eight,
  the Liberty fanout limit.
- Gate leaves. A gate of at most eight registers within 150 um (602 gates, the track FIFO's on
  ``trk_clk`` among them) drives them through one ``buf_2`` at their centre, and the builder leaves
  those two nets alone. A gated
  register is thus a gate and a buffer below the gate's tap, the same depth as an ungated register
  under a leaf buffer and the buffer above it. The gate stays where the placement put it, next to
  the logic of its enable, so the net from the gate to its leaf has no bound: 66 um in the median,
  250 um at the 90th percentile and 889 um at most. A long one slows the leaf buffer's input and
  makes its registers late (below). The wider groups and the three large gates get trees from
  the builder. The C2 unit gate reaches its registers through four levels, the C2 groups' gates
  among them.
- Above the gates. The builder joins the 1,400 or so gates and ungated registers into leaves of
  eight and those into levels of at most eight up to the trunk. Four levels would do for 1,400
  sinks. The builder used up to seven below the trunk, where its skew bound asks for delay on near
  sinks, so a register is at most 12 levels below the root, an inverter for the falling-edge
  registers included.
- Skew. The builder spends skew on timing unless bounded. The bound is 0.5 ns, its routing
  reserve included, about 6% of the period. The core_clk paths that skew can hurt are the reset
  flags' half-cycle paths (Half a cycle) and the worst core setup, the log SRAM's inputs at about
  0.6 ns. On hold, a scan link or a short path between the earliest and the latest register
  fails by up to 0.2 ns at slow and 0.07 ns at fast before repair, and the hold repair at both
  corners takes those, as it does for every short path.
- Layers. Clock nets that reach no register or SRAM clock pin (the trunk, the levels above the
  leaves and the long part of each SRAM branch) route on Metal4 and Metal5. Their resistance is a
  quarter to a third of Metal2's, and Metal5's capacitance is half of it. The leaf nets stay on the
  signal layers for their pins.
- Sizes. Root and trunk ``buf_16``, gate leaves ``buf_2``, and the builder's choice among
  ``buf_2`` to ``buf_16`` by load elsewhere.

A gate is clocked ahead of its registers by its own delay and its leaf buffer's, about 0.48 ns at
slow (2.21 ns against 2.69 ns in the clock report), and more where the gate's net to its leaf is
long. Its enable must reach the latch by the gate's own edge, so an enable path has the period
less the latch's setup (0.17 to 0.20 ns at slow) and less the launching register's latency over
the gate's: 0.45 to 0.85 ns for a leaf gate, and about 1.1 ns for the C2 unit gate, which the
builder clocks at 1.5 ns. The latch's hold is met at every gate, since every gate is clocked
ahead of every register at both corners. An enable of one register bit keeps about 5.6 ns of
setup even from the crossbar to the far bank corners. The tight ones are the half-cycle paths
from each unit's falling-edge reset flag, which opens every gate of the unit while in reset
(Half a cycle): 4.35 ns less the flag's clock to output, the wire across the unit, the enable's
OR gate and the 0.45 to 0.85 ns. Moving each gate to its leaf stretched those across the unit: in
a trial it took 43 enables under zero before repair (worst -0.65 ns), and moving only the gates
farther than a leaf span from their leaves took 35, against 7 (worst -0.33 ns, the margin log's
increment gates) with the gates where the placement puts them. The gates therefore stay, and the
repair after the tree mends those. In the release layout, whose placement keeps its own repair
buffers (``runs/35_placement_repair.rst``), 42 enables were short before repair, the worst
-1.66 ns on the margin log's increment gates, which the builder clocks at 1.2 ns, 1.5 ns ahead of
their registers, to balance their wide groups. The repair mended every one and resized 903 cells,
against 1,547 in release 1.3.

The aims, from the plan above, and what the release 1.4 layout reached (clock report, at slow):

===========================================  ===========  =============  ===========
Figure                                       Release 1.3  Aim            Release 1.4
===========================================  ===========  =============  ===========
Levels from the root to a gate or register   11           at most 12     12
Levels below a gate (C2 unit gate)           6            at most 4      4
Buffers above the gates                      549          about 300      296
Buffers below the gates                      1,762        about 900      901
Register latency, mean at slow               2.73 ns      2.5 to 2.7 ns  2.69 ns
Spread among registers off the branches      0.53 ns      at most 0.5    0.55 ns
Tree above the gates, power at typical       4.89 mW      at most 4.3    3.49 mW
Clock network without registers, power       6.89 mW      at most 6.3    5.36 mW
===========================================  ===========  =============  ===========

The spread met its aim at the clock tree stage's estimate (0.38 ns) and grew with the routed
leaves, since the builder's bound covers its own estimate and a reserve for routing, and the
registers behind the longest gate nets come latest (2.96 ns). Every setup and hold at sign-off
still passes.

The power aim is the 0.56 mW that release 1.3 lost to its SRAM branches and its reset placement,
taken from the tree above the gates, which has about one buffer for every three sinks.

Resets and modes
----------------

``rst_n`` asserts every reset at once and is released into core_clk and trk_clk through their
own reset synchronizers. The rewrite registers take ``rst_n`` directly, since their clock gate is
shut while the core is in reset, so its first edge comes at C3, one core cycle after the core
domain is released at C2. The SCLK side has no synchronizer, since SCLK runs
only during a frame. Its bit counter and shift register are held in reset while ``spi_cs_n`` is
high or the core is in reset, and are released when ``spi_cs_n`` falls, which is timed as
recovery against the first rising edge of SCLK, 25 ns after the fall at the pins. After a core reset the SCLK side is released only
once core_clk has sampled ``spi_cs_n`` high, so a frame in progress at the end of a reset is
ignored. In the two core cycles in which the core's reset synchronizer releases, the SCLK side's
reset is lifted briefly, so that its reset net falls again after a start from an unknown state.
A frame in progress then is still ignored, because the core has not yet seen ``spi_cs_n`` high.

The soft reset bit resets the core datapath but not the SPI side or the registers, apart from
``AUDIT_CYCLES``, ``LAST_SET`` and ``C2_COLUMNS``, which the audit holds and which read 0 after
it. The FIFO pointers are reset only by ``rst_n``, on both sides at once. A soft reset or a
cleared track enable only stops writes into the FIFO, and the C1 input discards bytes until the
next ``trk_sof``, so no stale or partial entry is delivered.

There are three timed modes, ``func``, ``shift`` and ``capture``. In both test modes
``test_mode`` is 1 and every register is clocked from ``core_clk`` at 25 MHz through the test clock
muxes, so their constraints define ``core_clk`` alone. In ``shift``, ``scan_en`` is 1 as well and
every clock gate is open. In ``capture``, ``scan_en`` is 0, so every gate follows its functional
enable and every register takes its functional input. The crossings of ``func`` and the paths
between the track, SCLK and core sides then run on one clock through two trees, and they are timed
for setup and hold like any other path. The tester holds ``spi_mosi`` low in both test modes, so
it is not timed there. The layout repairs hold in each test mode after the functional repair,
shift first.

The eight scan chains run from ``trk_data[7:0]`` to ``rw_data[7:0]``. ``test_mode`` stays 1 for
the whole test and drives the test clock muxes, the reset bypass and the scan output muxes.
``scan_en`` selects the scan input of every register and is the test enable of every clock gate,
so a capture pulse with ``scan_en`` low clocks only the registers whose gate's functional enable is
high (Clock gating, Scan capture). In test mode the soft reset and the ``spi_cs_n`` reset are
forced inactive and the reset synchronizers are bypassed, so only ``rst_n`` resets a register and
the chains shift undisturbed.

Reset distribution
~~~~~~~~~~~~~~~~~~

Five nets carry the resets to the registers: the core side of the ``rst_n`` pad and the outputs
of the four bypass muxes. Each net gets a buffer tree of its own, which the placement stage
builds on the placed registers (``flow/reset_trees.tcl``). A bypass mux then drives one short
wire into a strong root buffer beside it, and ``rst_n`` gets its root buffer in the first row
above its pad in the middle of the south side.

==================  ===============================  =========  ======================================
Net                 Driver                           Registers  Other loads
==================  ===============================  =========  ======================================
``rst_n``           pad, south side                  95         test inputs of the core, track and SPI
                                                                bypass muxes, SPI release gate
Core reset          bypass mux of the core reset     282        datapath release gate and bypass mux,
                    synchronizer                                rewrite clock gate's enable, SPI
                                                                release gate
Datapath reset      datapath bypass mux              6,377      six gates of the register file's
                                                                refusal and status logic
Track reset         bypass mux of the track reset    179        none
                    synchronizer
SPI reset           SPI bypass mux                   56         none
==================  ===============================  =========  ======================================

On ``rst_n`` the registers are those of the rewrite port and the four flops of the two
synchronizers, and each of the other nets resets the rest of its domain. A tree groups its
registers in their Hilbert order by place, seven to a leaf buffer and at most eight to a buffer
above, and groups those buffers again level by level up to the root. Eight is the Liberty fanout
limit, so every leaf has room for one more load. The Hilbert order now and then joins loads that
stand far apart, so on each level a load more than 150 um from its buffer moves to a group with
room that stands at least 300 um nearer, or trades places with a load of that group where both
wires get shorter. The leaves are ``sg13g2_buf_2`` and the levels above them ``buf_4``,
``buf_8`` and ``buf_16``, and a buffer takes one size more for each 300 um that its loads spread
(half perimeter of their box). The datapath reset thus has 909 leaves, 114, 15 and 2 buffers
above them, and reaches its farthest register through the root and four levels.

Every tree net that spreads over more than 300 um is routed twice as wide and twice as far from
its neighbours on Metal3 to Metal5 (the rule ``reset_wide``). This is for crosstalk. The repair
of the scan, clock tree and route stages judges each net ahead of a set or reset pin against its
switching neighbours, and warns of the held nets that a neighbour could flip. A glitch on the
datapath reset resets up to 6,377 registers, and one on ``rst_n`` resets the synchronizers and
with them the core. The warning gives the share of the supply that the net may move by, which
grows with the net's length, the share of its capacitance that couples to other nets and the
resistance behind its far loads, and which adds what the driver passes on from the nets ahead of
it. The repair names nets from about 0.62 on. In release 1.3 it warned of 32 nets at the clock
tree stage and 22 at global routing. Apart from the release chain, every one was a tree net with
1.1 mm or more of route and half or more of its capacitance coupled, and the ``rst_n`` branch into
the core bypass mux's test input put the datapath bypass mux's output at 1.00. The sizes by
spread, the moves of far loads, the smaller early groups (Half a cycle) and the wide rule leave
20 nets at the clock tree stage and 12 at global routing, the worst at 0.75. ``make reset_noise``
names them, each with its figure (``runs/36_reset_noise.rst``). The rule on Metal2 as well left
4 at global routing on release 1.3's tree, but with the planned clock tree it took two Metal2
tracks of each net from the bank 1 and 3 data lines at the crossbar's north-east corner, and the
global route overflowed.

=================================  =========  ===============================================
Nets that stay                     Figures    Why they stay
=================================  =========  ===============================================
``rst_n`` root (``buf_16``, two    0.75       The pad stands in the middle of the south side,
loads, 2.0 mm of route)                       0.94 mm below the nearest ``rst_n`` register and
                                              1.9 mm from the rewrite port at the east edge.
                                              One net carries that distance, since a one-load
                                              buffer may not, and the pad's own output is
                                              weaker than the root.
Roots and level 1 nets of the      0.63 to    The trees' upper levels join groups that stand
datapath, core, ``rst_n`` and      0.71       0.5 to 2 mm apart across the core, and the core
track trees (seven nets,                      reset's root reaches flags in three corners. Each
``buf_16``, 1.2 to 3.4 mm)                    runs beside the Metal2 and Metal3 data lines over
                                              most of its length.
Leaves and an early branch of      0.63 to    A group of six to eight registers that spreads
the ``rst_n`` and track trees      0.69       over 0.7 to 1.3 mm, such as the rewrite port's
(four nets, ``buf_16``, 0.8 to                at the east edge, where the nearer groups are
1.4 mm)                                       full.
=================================  =========  ===============================================

Half a cycle
~~~~~~~~~~~~

The units' reset flags and the ``rw_clk`` register are clocked on the falling edge, so they see
the release of the core reset synchronizer half a cycle after the rising edge that launches it.
There are 19 of them, 4 on the core reset (``rw_clk``, the margin log, the register file and the
FIFO's read side) and 15 on the datapath reset, and one more on the track reset. At the slow
corner the recovery check leaves this much of the half cycle:

===========================================  ==========
Item                                         ns
===========================================  ==========
Half period                                  4.348
Falling edge early, 45% duty cycle           -0.435
Setup uncertainty                            -0.261
Recovery time of the flag's flop             about -0.3
Left for the path                            about 3.35
===========================================  ==========

The path to a datapath flag is the synchronizer's clock to output (0.38 ns), the core bypass mux
(0.32), the datapath release gate (0.25), the datapath bypass mux (0.25), its root buffer (0.20)
and one branch buffer with its wire (0.3 to 0.6), about 2 ns. The core reset's flags and the
``rw_clk`` register skip the gate and the second mux. The rest, about 1.4 ns, covers the clock skew
between the synchronizer and the flag and the wire of the farthest flags. A tree level costs 0.3 to
0.6 ns with its wire, so the half-cycle loads stay off the tree: the root buffer drives them in
groups of at most four, each behind one ``buf_8`` (``buf_16`` where the group spreads over more
than 300 um), beside the tops of the tree. The flags stand in units across the core, so where the
root has branches to spare beside the tops of the tree, the groups get smaller, down to two loads.
Pins that are no register reset (the next reset stage and the logic that reads a reset) take the
same short branch, except on ``rst_n``. That tree resets no falling-edge register, so its other
loads join the tree by place. On the core reset the datapath release gate and the datapath bypass
mux hang on the core bypass mux itself, since they stand beside it, and the release gate's output
is held like the trees. The ``rw_clk`` register is clocked 0.4 ns ahead of its place in the tree
(Forwarded clock register), which takes that much from its rest. In the release 1.3 layout the
release keeps 1.56 ns or more into every flag at slow.

The flags' own outputs are half-cycle paths the other way, from the falling edge to the rising
edge at the gates of their units, whose clock pins run a gate delay ahead of the flops. In the
release 1.3 layout they keep +0.73 ns at slow, next after ``spi_mosi`` (+0.67 ns), the chip's
worst functional setup path.

The synchronizer, its bypass mux, the datapath release register, the release gate and the
datapath bypass mux are therefore placed together at the centre of the 19 falling-edge registers.
In the release 1.3 layout that is at (1,159, 975) um in the core, in the crossbar region just
east of the core's centre. Twelve of the 19 stand within 0.41 mm of it and five more within
0.8 mm. The farthest are the ``rw_clk`` register, which stands at its pad on the east edge, and
the margin log's flag in the top strip, both about 1.15 mm away.

Shift mode and repairs
~~~~~~~~~~~~~~~~~~~~~~

In the test modes the synchronizers are bypassed, and ``rst_n`` reaches the last datapath register
through its pad, two delay cells, its root buffer, two levels of its tree, both bypass muxes, the
datapath root buffer and four tree levels: thirteen cells and about 5.2 ns at the slow corner in
the layout's own estimate. The tester changes ``rst_n`` 1 to 10 ns after a rising edge, so the
release must reach the reset flags before the falling edge 20 ns after that edge, and must not
reach a register before the rising edge's own arrival there and the register's removal time. The
second bound sets the two delay cells (``sg13g2_dlygate4sd3_1``, about 0.6 ns each at slow) ahead
of the ``rst_n`` root: without them the rewrite port's registers and the synchronizers' flops,
which take ``rst_n`` from its own tree, saw it 0.39 ns too early at slow, while their clock came
2.6 ns after the pin.
With the planned clock tree of release 1.4 their clock comes 2.74 to 2.84 ns after the pin, which
takes about 0.2 ns of the margin.

Each tree's nets and buffers are held (``dont_touch``) from the placement until the route stage
frees every net for antenna repair, so no repair of the scan, clock tree or route stage adds a
buffer to a reset net, neither for its limits nor against crosstalk (Reset distribution). The
drivers are not held, and a repair may size a bypass mux. During the placement itself the reset
pins are taken off their nets (``flow/reset_nets.tcl``), so that the reset nets neither pull cells
together nor take the timing-driven placement's weights, and they come back on the trees once the
output registers stand at their pads.

Clock gating
------------

Release 1.0.1 drew 47.8 mW on the workload at the typical corner, and 37.5 mW of it was clock:
26.5 mW in the clock pins of the 7,048 scan flops and latches (about 4.5 uW for each one clocked
every cycle) and 11.0 mW in the 1,495 tree buffers. Only the C2 lanes, solvers and root search sat
behind gates. Most other registers took the clock every cycle whether they loaded or not, either
through an enable multiplexer in front of the flop or, for the data pipelines, by loading every
cycle. On the workload the core is busy a fraction of the time. The track input is valid in 27%
of the core cycles, each bank is accessed in about 1% of them, and the audit reads in 7%. Release
1.1 therefore gates every large register group on the signal that says its data are wanted.

Every gate is a ``clock_gate`` instance in the RTL, the kit's ``sg13g2_slgcp_1`` behind the
wrapper. Synthesis infers none, because it keeps every register with its enable (the register
policy that the RTL check needs), and because the inferred gates would have no test enable. A gate
serves at most eight flops, the Liberty fanout limit, so a register group of n bits has ceil(n / 8)
gates on one enable, 638 in release 1.1 and 628 in release 1.2, whose writer keeps one word
slot (below). The gate cell is too weak to drive eight clock pins with the
edge that sign-off allows (150 ps at typical), so the clock tree stage puts one ``buf_2`` leaf
behind each gate of one leaf's registers (Clock tree). Those buffers are gated too. The
C2 unit gate and its hold gate stay as they are, with their own trees behind them.

A gated register loads on every edge that its gate passes, so its enable multiplexer goes, and a
data register that loaded every cycle now loads only when its data are valid. What a register
holds while its gate is closed is never read, which the table says for each group. Each enable
below is the condition in the cycle before the edge that loads the register.

==========================  =====  =====  ==============================================  ====  =======  =======
Group                       Flops  Gates  Enable                                          Duty  1.0.1    1.1
                                                                                                (mW)     (mW)
==========================  =====  =====  ==============================================  ====  =======  =======
Bank issue address          72     16     a grant for the bank                            1.3%  0.41     0.05
Bank pin address            72     16     issue register valid                            1.3%  0.41     0.05
Bank pin write data         512    64     issue register is a write                       0.4%  3.35     0.22
Bank DOUT                   512    64     SRAM read flag (pin register was a read)        0.8%  3.03     0.23
Bank return                 512    64     read tag of the bank at the last tag stage      0.8%  3.00     0.23
Write buses                 256    32     a write granted on the bus                      0.8%  1.70     0.12
Reader select and C2 data   128    16     reader tag at the select stage, then its valid  6.7%  0.84     0.11
SPI select and SPI data     128    16     SPI tag at the select stage, then its valid     0     0.84     0.05
Writer row maps             640    80     a landing in that buffer and row pair, or open  0.1%  3.94     0.26
Writer word queue           152    20     a word done into that slot                      1.7%  0.87     0.08
Writer word assembly        64     8      a decoder output byte                           27%   0.42     0.14
Writer landing and close    94     13     a landing, or a cycle that can close a set      0.2%  0.52     0.04
Record queue                432    64     a push into that entry                          0.1%  2.59     0.21
Log words and pointers      91     13     a log read returns, an update, a push or pop    0.3%  0.47     0.04
C1 solver                   273    35     solver loading or busy                          1.2%  1.68     0.13
C1 syndromes                80     10     a codeword byte                                 27%   0.56     0.18
C1 walk                     176    22     walk start or step, a root found                23%   0.93     0.27
C1 receive and output       285    45     a track byte, a header stage, the output stage  5%    1.54     0.22
Track FIFO entries          136    17     a write into that entry (trk_clk), a read       2%    0.74     0.07
Register file words         176    23     an SPI access or answer, a drop                 0.1%  1.00     0.08
Total                       4,791  638                                                          28.8     2.8
==========================  =====  =====  ==============================================  ====  =======  =======

The 1.0.1 column is each group's flops in sign-off's per-instance power report of release 1.0.1
plus its share of the tree buffers (11.0 mW over 7,048 sinks, 1.56 uW a sink). The duty is the
share of cycles in which the enable is high on the same workload, read from the enables'
registers in that report's activity where they exist and estimated from the data rates where they
don't. The 1.1 column is the group's 1.0.1 figure times its duty, plus 3.2 uW for each gate: its
closed clock pin (0.0145 pJ a cycle at typical, 1.67 uW at 115 MHz) and its share of the tree.
The sum is an estimate. It puts release 1.1 at about 47.8 - 28.8 + 2.8 = 22 mW, against the
target of 32.0 mW, which leaves room for enables that are high more often than estimated.

Release 1.2 keeps one word slot in the writer, where the table counts two (Sets, banks and the
writer), so the word queue has 76 flops behind 10 gates. The writer's close registers carry a
32-bit set age and take two gates more than the table counts. The group enables have 630 gates in
all, and with the C2 unit gate and its hold gate and the rewrite port's gate the chip has 633.

Registers that stay ungated are the control state, counters that count every cycle, the
synchronizers, the rewrite port and the SCLK side, none above 0.2 mW as a group. The rewrite
port's clock comes through a gate of its own, but that gate passes every second edge and serves
the port's clock (Clocks), not a register group.

Area
~~~~

The 638 gates of release 1.1 cost 638 x 30.8 um2 = 19,700 um2 and the buffers behind them about 1,000 x 10 um2.
Removing the enable multiplexers of the groups that had them saves about 1,800 multiplexer cells
of 10.8 um2, and the enables' fanout trees shrink, because an enable now drives one gate for
eight flops. The bank array's pipeline registers had no multiplexer, so they save nothing. The
trial synthesis came out 9,000 um2 smaller than release 1.0.1's, which left the routed area
about 0.80 mm2 against the ceiling of 0.805 mm2. The floorplan below is sized from the routed figure.

The enables
~~~~~~~~~~~

A latch-based gate takes its enable while the clock is low, so the enable has one cycle less the
gate's setup (0.15 to 0.21 ns at slow), like any data path, but it is timed to the gate's clock
pin, which comes a gate delay and the buffer behind it (0.26 to 0.33 ns and about 0.25 ns at
slow) ahead of the flops' clock. Most enables are one or two gate levels from a flop. The
deepest are the bank array's issue enables, which wait for the grant: the SPI grant depends on
the writer's grant, which depends on the C2 bank compare. That path kept 1.22 ns in 1.0.1 and
about 0.8 ns with the gate. The bank array keeps its seven stages. The DOUT register loads in the
cycle after the SRAM access, so its enable is a flag that the pin register's read sets, since the
SRAM itself has no valid bit. The return registers open on the read tag of their bank at the last
tag stage, and the select and requester registers on the valid bits of the stage before, so the
read latency stays 7 cycles for every bank. The C2 lanes and SPI see data only with their valid
bits, as before.

The gates' test enable is ``scan_en``, the same pin that selects every register's scan input.
While it is high every gate is open and the chains shift. The capture is described under Scan
capture below.

``rst_n`` and the datapath reset are asynchronous, so a flop resets with its gate closed. In
simulation, though, a flop whose reset net started low and never fell takes its reset only on a
clock edge, as from a random start. Each unit therefore has a flag that its reset sets and the
first falling edge after the release clears, and it opens every gate of the unit. Clearing it on
the falling edge closes the gates before the first rising edge out of reset, so no register loads
on that edge unless its own enable asks for it. The C2 unit gate keeps its own rising-edge flag.

Scan capture
~~~~~~~~~~~~

Release 1.1 tied the test enable to ``test_mode``, so every gate was open in capture too and every
register loaded on the capture pulse whatever its enable said. No pattern could then see a stuck
or wrong enable, and the grant, valid and reset flag logic in front of the gates was untestable.
With the test enable on ``scan_en`` a capture works like a functional cycle. The tester drives
each pattern in this order, with ``test_mode`` high and ``rst_n`` high throughout:

1. ``scan_en`` high, and the longest chain's length of shift cycles at 25 MHz.
2. ``scan_en`` low while the clock is low after the last shift cycle's falling edge.
3. One capture pulse on ``core_clk``.
4. ``scan_en`` high while the clock is low after the capture pulse's falling edge, and the next
   shift, which unloads the captured bits while it loads the next pattern.

``scan_en`` changes only in the low phase, between 5 ns after a falling edge and 5 ns before the
next rising edge, so that the falling-edge registers take their last scan bit before the capture
and their functional input on the capture pulse's falling edge. The shift constraints give
``scan_en`` the window itself, 5 to 15 ns after the falling edge, keep the tester's 1 ns after the
rising edge as well, and time it to every gate's test enable and every scan register's SCE pin
against their clocks. A falling-edge register so sees a change 25 ns before its edge and 5 ns
after the one before, and a rising-edge register 5 ns before its own.

On the capture pulse's rising edge a register behind a gate loads its functional input if the
gate's enable, formed from the shifted state, is high, and keeps its shifted bit if the enable is
low. Ungated registers load their functional input. The falling-edge registers (the units' reset
flags, the ``rw_clk`` register and the FIFO's falling-edge flags) load on the pulse's falling
edge. A falling-edge register passes its bit within the shift cycle, so in the unload it takes
the bit of the rising-edge register ahead of it in the chain only after its own captured bit has
moved on, and that register's captured bit is overwritten. The capture of a rising-edge register
just ahead of a falling-edge register in a chain would therefore not be observed. The scan stage
puts the falling-edge registers at the heads of the chains, so in the release layout none follows
a rising-edge register.

The reset flags are scan registers like any other. A flag shifted to 1 opens every gate of its
unit for the capture edge, as it does in reset, and a flag shifted to 0 leaves the gates to their
enables. The flag then loads 0 on the falling edge, since ``rst_n`` is high, so it reads 0 in the
unload. A pattern can therefore test a unit's enables with its flag at 0 and the flag's own gate
input with it at 1. A reset pulse on ``rst_n`` in test mode resets every register directly, past
the bypassed synchronizers, and sets every flag. ``rst_n`` changes in test mode only with
``scan_en`` low, between 1 ns and 10 ns after a rising edge of ``core_clk``, the tester's window
for every input. The test constraints time its release for removal against that rising edge and
for recovery against the falling edge after it, so the first falling edge after the release
clears the flags and no register leaves reset on the rising edge itself.

``scan_en`` drives 633 gate test enables and every scan register's select. The layout gives it a
buffer tree from a strong buffer beside its pad, with at most eight loads a buffer, the Liberty
fanout limit, and places the gates' test enables in the tree by location with the registers.

Gates in the floorplan and the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate stands with the flops that it drives. The placement keeps gates of the bank pin and DOUT
registers at the SRAM pins with their registers, and those of the crossbar registers in the
crossbar region. Each gate of one leaf's registers then drives them through a leaf buffer at their
centre, and the tree above reaches the gates and the ungated flops (Clock tree). Each SRAM's clock
pin leaves the tree for a branch of its own that clocks it a planned lead ahead of its pin
registers (SRAM clock schedule).

Floorplan
---------

The core is square. Utilization is the area of standard cells (fill, tap and decap excepted)
plus SRAMs, over the whole core, keep-out included, since the keep-out is core area held for the
next revision.

=========================================  =================================
Item                                       Area
=========================================  =================================
8 banks, 784.48 x 191.34 um                1.2008 mm2
Delay SRAM, 402.61 x 219.77 um             0.0885 mm2
Log SRAM, 416.64 x 118.78 um               0.0495 mm2
SRAMs                                      1.339 mm2
Standard cells after scan, tree, repair    about 0.85 mm2 planned, 0.805 mm2 routed
                                           in 1.0.1, 0.803 mm2 in 1.1
Total at 52%                               4.21 mm2, a 2,052 um square, as planned;
                                           4.12 mm2, a 2,030 um square, as routed
=========================================  =================================

Release 1.1's gated cells took 0.795 mm2 with the pad slots chosen by cost, for which 52% would
be a 2,025.7 um core. The core is a whole number of 3.78 um rows, and one row less (2,026.1 um)
drew 9,400 um2 more repair buffers and 52.2%, 700 um2 under the area ceiling
(``runs/22_gating_layout.rst``), so release 1.1 keeps the 537-row core of 2,029.9 um. On release
1.0's pad slots, which every revision keeps (Pads), the cells take 0.803 mm2 and the core is at
52.0% (``runs/23_release_1_1.rst``).

The first floorplan took a 2,050 um core, and the outline was set again from the first routed
cell area at RTL freeze, which gave a 2,030 um core for 52%. On the first floorplan that core did
not route reliably. The banks then stood 30 um off the core edges, so all that the smaller core
lost came out of the spine, and the crossbar's bank select sat at channel A's level, so the return
buses of banks 4 to 7 ran north past bank 2's pin corner into channel A's mouth
(``runs/12_frozen_route.rst``, ``runs/15_core_2030.rst``). The floorplan below is planned for the
2,030 um core and the layout takes it (``runs/16_floorplan_2030.rst``).

::

     north pads: SPI, core_clk                                   y (um)
    +-------------------------------------------------------+  2,030
    |  C2 audit, C1 writer, SPI, registers   margin log SRAM |
    |                                     rewrite    -------|-- east pads
    |[bank 0, R0      ]  ~~ spine ~~  [bank 1, MY      ]    |  1,562.6
    |  ===== channel A: pin registers, buses to spine =====  |
    |[bank 2, MX      ]   crossbar:   [bank 3, R180    ]    |
    |                     issue, bus,                       |  1,015
    |[bank 4, R0      ]   return and  [bank 5, MY      ]    |
    |                     bank select                       |
    |  ===== channel B: pin registers, buses to spine =====  |
    |[bank 6, MX      ]               [bank 7, R180    ]    |  467.3
    |  track FIFO  C1 decoder                     +---------|
    |  [delay SRAM 2P]                            |keep-out |  400
    |                                             | 400x400 |
    +-------------------------------------------------------+  0
     west pads: track                 south pads: reset, scan

The bank array is mirror-symmetric about both axes through the crossbar, which sits at the
core's center. Every bank has its pins on one long edge. Rows 1 and 2 face channel A and rows 3
and 4 face channel B, so every bank's pins face a channel that leads straight into the spine.
Because the array is symmetric, no bank pair is pushed outward and all eight round trips are
equal.

==============================  ==============================================================
Size                            Derivation
==============================  ==============================================================
Column margin                   8 um, so the columns stand on the core edges. The SRAM halo,
                                which keeps cells off each SRAM edge, is 12 um
Spine width                     2,029.9 - 2 x 784.48 - 2 x 8 = 444.9 um at the 2,030 um core
                                (401 um with the 30 um margins of the first floorplan). Under
                                300 um the crossbar and the C2 logic would not fit.
Array height                    4 x 191.34 + 2 x 150 + 30 = 1,095.36 um
Array position                  centered: y = 467.3 to 1,562.6 um
Keep-out clearance              467.3 - 400 = 67.3 um above the keep-out
Crossbar region                 the spine between the mouths, 421.3 x 412.7 um beside the back
                                edges of rows 2 and 3
==============================  ==============================================================

The crossbar stands in the spine between the two channel mouths, on the array's mirror axis.
There the spine runs beside the back edges of rows 2 and 3, where no bank has pins. The issue,
write bus, return and bank select registers of all eight banks and the requester registers stand
in that region, so each bank's return bus runs along its own channel, turns into the spine at its
own mouth and goes straight on to the bank select. No bus passes another bank's pin corner. The
placement holds these registers to the region for its first pass and lets the logic follow them.
The wire from a DOUT register to its return register is then the longest of any stage. For the
far bit of a far bank it runs the bank's 784 um, across its channel and down the spine to the
select, up to 1.7 mm on the layout (bank 0). That stage starts at a register, so it has most of
the period, and the flat timing of each bank's stages on the extracted layout covers it
(``checks/README.rst``).

Only the crossbar is held to a region. Fences for the audit, the C1 path and the registers
packed their cells at the edge of the top strip where it meets the spine and overflowed there by
thousands of tracks, since a fence keeps out every other cell, the registers' own logic too
(``runs/16_floorplan_2030.rst``).

Wires that cross each cut, counted from the RTL's buses (a channel half: two 64-bit return
buses, one 64-bit write bus and two 11-bit issue buses):

====================================  =========  ==============================  =======
Cut                                   Wires      Free tracks                     Share
====================================  =========  ==============================  =======
Mouth of a channel half (spine edge)  214        150 um, Metal3 and Metal5:       30%
                                                 714
Spine at a channel's crossbar edge    428 from   444.9 um, Metal2 and Metal4:     23%
                                      the        1,855
                                      channel
Spine at channel A's crossbar edge,   about 745  1,855                            40%
with the reads and writes of C2, SPI
and the C1 writer (65 + 13 + 142 +
77) and the decoder's bytes (20)
Wherever the C1 writer meets the      up to 640  1,855 in the spine,          3  5%
audit (row maps and tracks of both               about 2,190 across the top
buffers)                                         strip
====================================  =========  ==============================  =======

Measured on the global routes, the busiest cut of the spine is at channel A's crossbar edge
(``runs/16_floorplan_2030.rst``). A channel carries the shared write bus of each half and each
bank's address and read bus. They run along the channel on Metal3 and Metal5, with Metal2 and
Metal4 for pin access. Metal5 is the only signal layer over an SRAM.

The SRAM read is the longest path on the chip. At the slow corner the macro's clock-to-output is
6.42 to 6.60 ns, and with the 8.695 ns period, 5% derate and 0.261 ns of uncertainty 1.5 ns is
left, about 1.3 ns once the capture register's setup is taken, for the wire and the clock skew. The
DOUT registers therefore sit at the pins. Up to release 1.2 the SRAM clock pins were balanced with
them, and the SRAM inputs, which need about 1.1 ns of hold at slow, took one or two delay cells
each, about 1,100 cells in the channels. Release 1.3 clocks each SRAM ahead of its registers
(SRAM clock schedule), which gives the read that lead too.

Eleven track signals and five supply pads share the west side, so the track pads take slots 1 to
11, from the bottom strip up to bank 0's row. On the east side the four slots beside the keep-out
take the supply pads, and the twelve rewrite signals take slots 4 to 15, from bank 7's row up to
the top strip. The delay SRAM faces the C1 logic, and the log SRAM sits in the top right. Since
the columns reach the core edges, a pad beside a bank reaches the core through the ring space,
and a flop that drives an output pad is moved to the row nearest its pad once the logic is
placed. The rewrite outputs are timed against the forwarded ``rw_clk`` at every pad, so the skew
across the east side is in sign-off's port timing. ``core_clk`` enters at the middle of the north
side, and its tree is rooted near the crossbar. The keep-out is the 400 x 400 um square at the
core's southeast corner, empty on every layer, fill and grid included.

The keep-out holds no Activ, and on the 2,816 um die one 800 um window of the kit's density rule
holds the keep-out, bank 7 and rows that are mostly filler cells. Filler cells carry about 30% of
their area as Activ and decap cells about 50%, so the free sites of the rows within 400 um of the
keep-out take decap cells. They go in after the last timing repair and the antenna diodes, just
before detailed routing, which leaves Metal1 clean (M1.b), and that window stays above the rule's
25%. Outside the core, the ring space and the gaps between the pads take Activ fill.

Pads
----

There are 16 pads on each side, evenly pitched for the 16 leads of each side of the QFN-64. The
sides of the signals are fixed. Within a side the slot of each signal is chosen by its cost to
the core pins it serves, and supply pads fill the other slots. Release 1.0 chose the slots so, and
every later revision keeps them (``flow/pinout.txt``), so that the package bond list and the
drive's board stay the same. For the gated layout of release 1.1 the cost would have moved 24
signals for 0.8% less signal wire to the pads; on the kept slots the route stage's setup repair
sized cells across the design and added 577 buffers, about 6,700 um2
(``runs/23_release_1_1.rst``). The flow still prices every kept slot and stops on a pinout that
misses a pad, puts a signal on the wrong side or breaks a side's supply counts.

======  =======================================================  ==========================
Side    Signals                                                  VDD, VSS, IOVDD, IOVSS
======  =======================================================  ==========================
West    ``trk_clk``, ``trk_data[7:0]``, ``trk_sof``,             1, 1, 2, 1
        ``trk_valid``
East    ``rw_clk``, ``rw_data[7:0]``, ``rw_valid``,              1, 1, 1, 1
        ``rw_hold``, ``rw_overflow``
North   ``core_clk``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``,  3, 3, 2, 2
        ``spi_miso``, ``spi_irq``
South   ``rst_n``, ``scan_en``, ``test_mode``                    3, 3, 3, 4
======  =======================================================  ==========================

Outputs drive 10 pF on the board, so they use the 30 mA output pads. The ten rewrite outputs
switch together, so the IO supply pads at the east ends of the north and south sides stand next
to the east corner.

Power
-----

Standard cells take their rails on Metal1. The core grid runs TopMetal1 vertically and TopMetal2
horizontally, with via stacks down to the rails. Over the SRAMs, Metal5 straps cross the macros'
Metal4 supply pins (VDD, VDDARRAY and VSS) and join TopMetal1. The core ring lies on TopMetal1 and
TopMetal2 between the core and the pads, VDD outside and VSS inside, and every core supply pad
feeds it through a 20 um link. A VDD pad's link runs on TopMetal2 from the pad's own TopMetal2
pin into the VDD ring. A VSS pad's link leaves the pad's TopMetal1 rail and crosses the VDD ring
on the other top layer (TopMetal1 under the north and south rings, TopMetal2 over the east and
west ones). Straps stop at the keep-out. Static IR drop must stay within 3% of the supply on
each core rail, fed from the pads, so each supply net has its pins on the bond edges of its own
pads and nowhere else.

Budgets
-------

==================  ===========================  ===============================================
Figure              Budget                       Where it comes from
==================  ===========================  ===============================================
C1 output stage     252 of 278 cycles            243 bytes at 9.95 ns are 278 core cycles. The
                    per codeword                 walk takes 240 and the solver 12.
Delay SRAM          about 465 of 512 entries     Search before output, see C1 decoder
Audit, 8 lanes      about 2,050 of 2,400 cycles  See C2 audit
Solver load         48 of 64 cycles per group    Four columns of 12 cycles
Root search load    32 of 64 cycles per group    Four columns of 8 cycles
Rewrite port        one record per 8 core        Four bytes at 57.5 MHz
                    cycles
SRAM read path      about 2.5 ns of 8.695 ns     Clock-to-output 6.6 ns with 5% derate, 0.261 ns
                                                 uncertainty, setup of the capture register,
                                                 plus the SRAM clock lead
SRAM input hold     1.0 ns at slow, 0.4 ns at    The SRAM clock lead, 1.2 ns at slow and about
                    fast                         0.5 ns at fast (1.0 ns at slow for the log
                                                 SRAM), no delay cells
Standard-cell area  about 0.85 mm2               About 6,600 scan registers at 63.5 um2, 29,000
                                                 other cells, 15 to 20% for the tree and repair
==================  ===========================  ===============================================
