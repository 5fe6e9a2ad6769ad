Design review
=============

The plan was reviewed against the requirements by working concrete cases through it: area and
pin counts against the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Each finding below is a fault that a case showed. The
plan and the specification carry the fix, and the last column names the bench run or flow run
that covers it. Bench runs are named by their plusargs (``tb/README.rst``), flow runs by their
record in ``runs/``.

The budgets were recomputed and found sound: the C1 output stage, the delay SRAM occupancy, the
audit at 8 and at 4 lanes, the solver and root search loads, the rewrite queue peak, the SRAM read
path, the spans of the seven bank stages, the pad and supply counts and the SRAM area.

The floorplan of the 2,030 um core (``plan.rst``, Floorplan) changed the plan, so it was reviewed
the same way, from the requirements and the plan alone. That review recomputed the spine, the
array position, the keep-out clearance, the crossbar region's size and fill, the mouth and spine
counts, the pad and supply counts and the forwarded clock's margins and found them sound. Its
cases are R20 to R26.

Rows R27 and on were found in the work for release 1.0.1, while the first access after each
reset, the clocks' duty cycles and the hand-off views were specified and checked, and not by a
separate review. Release 1.0.1 changes no unit of the plan.

The clock gating of release 1.1 (``plan.rst``, Clock gating) changed every unit, so it was
reviewed from the requirements and the plan alone, before its RTL. That review worked a closed
gate in the cycle of a load for each group, late enables and enables from other units, the bank
path against its latency, scan through the gates, reset with the gates closed, the gating checks
at both corners, the fanout limit and each group's power. Its faults are R35 to R41. The cases
that held were the issue enable's setup (about 0.8 ns left), the gating hold at fast, the other
bank stages, the requesters with their valid low, the row maps, the queue, the solver, the
syndromes, the headers, the FIFO, the SRAM clock on the gates' leaf, the soft reset, hold between
gated and ungated flops, scan shift and the enables' fanout.

Release 1.1.1 changes the rewrite port's clock and adds tests. The change of the clock was
reviewed from the requirements, the specification and the change, with a directed bench that
numbered every queue, port and pin event by core edge, the same bench on the netlists, and static
timing of the layout. The new tests were reviewed the same way, by trying wrong designs against
them. Rows R42 to R48 are the faults that this work and those reviews found.

Release 1.4 plans the ``core_clk`` tree from the sink map (``plan.rst``, Clock tree, with the SRAM
clock schedule's taps on the new trunk). The changed plan was reviewed from the requirements, the
plan, the specification, the integration notes, the kit's Liberty and three reports of the layout
(the SRAM branches, the ``rw_clk`` branch and the routed clock report), by hand and without a
timing tool, so its figures are estimates. The cases were a gate's enable at slow with its early
clock, a bank write and read at both corners with the new taps, the DOUT registers' hold at fast,
both ports of the delay SRAM, the log SRAM, the branches (which are not gated), the shift and
capture modes, the ``rw_clk`` output in each mode, the port budgets with the trunk, and the leaf
derivation. The bank reads kept 2.26 to 2.46 ns at slow, the DOUT hold at fast 1.15 to 1.5 ns,
and the test modes' ``rw_clk`` output 0.48 ns. Rows R62 to R67 are the faults that it found.

Rows R68 to R72 were found in release 1.4 by working its pins against the specification, the
integration notes and the requirements: a stopped ``trk_clk``, a long ``rw_hold``, a long idle
wait, and the timing of ``scan_en`` and ``spi_cs_n``. Release 1.4.1 mends them, and each fault of
the RTL has a bench run that fails on release 1.4.

Release 1.3 clocks every SRAM ahead of its registers, gives the resets planned trees and times the
capture as a third mode (``plan.rst``, SRAM clock schedule, Forwarded clock register, Reset
distribution, Half a cycle, Shift mode and repairs). These changes were reviewed from the
requirements, the plan, the specification and the kit's Liberty alone, with the Liberty tables
interpolated and the clock and reset paths estimated cell by cell, without the layout. The cases
were a bank write and read at both corners with the lead, the DOUT registers' hold at fast, both
ports of the delay SRAM, the log SRAM, the pin registers behind their gates, the shift and capture
modes, the seven bank stages, a release of the core reset into a falling-edge flag at both
corners, the bypass in shift and ``rst_n`` rising in test mode. The lead held at both corners
(about 0.2 ns of hold in hand at slow and 0.15 ns at fast on the worst bank input, with ceilings
of about 2.2 ns from the DOUT hold and 2.3 ns from the log SRAM's input setup), the reset release
kept 1.2 to 1.7 ns of its half cycle and the bypass about 16 ns of its bound. Rows R56 to R61 are
the faults that the review found.

Release 1.2 moves the clock gates' test enable from ``test_mode`` to ``scan_en`` and keeps one
word slot in the C1 writer. The changed plan was reviewed from the requirements, the plan, the
specification and the integration notes alone, by working each kind of gate, the switch between
shift and capture, the reset flags, the enable tree and the writer through by edge and cycle.
Rows R49 to R55 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - SPI write lost or done twice at the end of a frame. ``spi_cs_n`` rises about 25 ns after
       the last bit, while the core's synchronizer takes the request 9 to 27 ns after it, so the
       ``spi_cs_n`` reset clears the request first in about 18% of phases.
     - high
     - The address, data and request toggle load into holding registers that only ``rst_n``
       clears, and the core takes the write with no acknowledge. The minimum ``spi_cs_n`` high
       time is specified.
     - ``test=spi``: writes with ``spi_cs_n`` raised at the earliest allowed time, at many
       phases against core_clk, each checked to land exactly once.
   * - R2
     - With a reset synchronizer clocked by SCLK, the first two SCLK edges of a frame only step
       the synchronizer, so the address shifts by two bits, possibly onto the soft reset bit.
     - high
     - No synchronizer on the SCLK side. Its counter and shift register are reset while
       ``spi_cs_n`` is high or the core is in reset, and released by the fall of ``spi_cs_n``,
       timed as recovery.
     - ``test=resets``: an SPI access in the first frame after each reset. Recovery on
       ``spi_cs_n`` in sign-off timing.
   * - R3
     - A falling-edge MISO launch leaves 25 ns to the master's sample and the output delay takes
       all of it. The path itself is about 5 ns, so slack is about -6.5 ns.
     - high
     - MISO is launched on the rising edge of SCLK, a full period before the sample.
     - Sign-off output timing on ``spi_miso`` at the slow and fast corners, and every SPI read
       of the bench.
   * - R4
     - A falling-edge register that samples the divider's true output makes ``rw_clk`` rise
       4.35 ns after the data launch instead of 13.04 ns, so the formatter's setup is -3.15 ns.
       Neither the SDC, which declares the edges, nor a zero-delay simulation shows it.
     - high
     - The register samples the divider's inverted output. The SDC declares ``rw_clk`` with
       edges 4, 6 and 8 of core_clk.
     - ``test=rewrite``: an assertion that ``rw_clk`` rises 1.5 core periods after each change
       of ``rw_data``. Sign-off output timing on the rewrite port.
   * - R5
     - Resetting only the FIFO's write pointer at a fill of 11 changes five Gray bits at once,
       and the read side delivers 11 stale entries that complete a codeword with old bytes.
     - high
     - The FIFO pointers are reset only by ``rst_n``, on both sides at once. A soft reset or a
       cleared track enable only stops writes, and the C1 input discards bytes until the next
       ``trk_sof``.
     - ``test=resets``: track enable cleared and soft reset pulsed mid-codeword at every FIFO
       fill level, with no stale or repeated byte reaching the banks or the log.
   * - R6
     - Two banks, a 391 um spine and the margins need 2,020 um against a 2,000 um core, and the
       utilization was off target under either definition.
     - high
     - One definition of utilization (cells without fill, tap and decap plus SRAMs, over the
       whole core), a 2,050 um first core and the spine as the core side less 1,629 um. The
       outline is set at RTL freeze.
     - The floorplan check on the placed design in CI, which reports utilization, spine width
       and keep-out clearance.
   * - R7
     - ``c2_audit`` and the standard-cell area were undercounted: one riBM solver is about
       5,300 cells, and the scan registers alone take about 0.42 mm2.
     - medium
     - ``c2_audit`` is budgeted at 19,000 cells, the total at about 36,000 with 8 lanes, and
       the floorplan is sized from 0.85 mm2.
     - The first synthesis' cell count by unit in ``runs/``, from which LANES is set.
   * - R8
     - The SRAM data and address inputs need 0.92 to 1.08 ns of hold at the slow corner, and
       with the input registers at the pins hold misses by about 0.9 ns on 584 bank pins.
     - medium
     - The SRAM clocks are balanced with their pin registers, and one or two delay cells per
       input are budgeted in the channels.
     - The hold report on every SRAM input after the trial clock tree, and sign-off hold.
   * - R9
     - About 280 signals per channel half against 285 Metal3 tracks in a 120 um channel is 98%
       of one layer.
     - medium
     - 150 um channels, with the buses on Metal3 and Metal5 and pin access on Metal2 and
       Metal4.
     - The trial global route of the first placement, with the channels' congestion.
   * - R10
     - Banks 0 and 2 share a write bus. A per-bank arbiter can grant the writer on bank 0 and an
       SPI write on bank 2 in one cycle, and one word is corrupted silently.
     - medium
     - Each half's write bus is arbitrated as one resource, the writer before SPI.
     - ``test=spi``: SPI bank writes during streaming, every SPI word read back and every row
       checked through the audit results.
   * - R11
     - A stream that stops at 63 rows never closes its set, a later set in the same buffer
       merges into its map, and a set closed by the 16-codeword rule breaks the audit figure.
     - medium
     - An incomplete set also closes on an idle timeout and on codewords of a set two or more
       ahead. Codewords of closed sets are dropped and counted, missing rows read as zeros, a
       core reset discards an open set, and the audit figure is taken over full sets.
     - ``test=sets``: a stream that ends mid-set, a set with missing rows and a reset mid-set.
   * - R12
     - In shift the soft reset bit, the track enable bit and the reset synchronizers are in the
       chains, so a shifted value clears the datapath mid-shift.
     - medium
     - In test mode those resets are forced inactive and the synchronizers bypassed.
     - The scan shift simulation through every chain on the stitched netlist.
   * - R13
     - Counting only the 240 codeword bytes gives 98.8 MB/s whatever the chip does.
     - medium
     - Every byte presented with ``trk_valid`` counts, over a defined span, and the workload
       runs ``trk_clk`` at 9.95 ns.
     - ``test=workload``: ``FIGURE track_mbytes_per_s``, bound by the limits.
   * - R14
     - A six-error codeword can give a degree-5 locator with two roots. Releasing bytes during
       the Chien walk sends two false corrections to the bank before the mismatch is known.
     - high
     - The walk covers all 240 positions before the first byte leaves. The codeword leaves
       corrected only if the root count equals the locator length L, otherwise raw. The delay SRAM holds
       about 465 of 512 entries.
     - ``test=c1``: codewords with 6, 7 and 10 errors read back from the bank over SPI, raw.
   * - R15
     - One flipped bit in the unprotected set byte (set 4 read as 6) closes a good set, drops
       its remaining rows and fails C2 on every column.
     - high
     - A codeword of a set two or more ahead closes the open set only when the next codeword
       carries such a set too. A single one is dropped and counted with no change of state.
     - ``test=sets``: a set after next once (dropped, set kept) and twice (closes).
   * - R16
     - Nothing clears the log SRAM, so the first histogram update adds one to a random value.
       A simulation whose SRAM model starts at zero passes anyway.
     - high
     - After ``rst_n`` the chip writes zero to all 256 log words before the track input
       accepts a byte, and SPI log accesses are refused meanwhile. A soft reset keeps the log.
     - ``test=resets``: the log read after reset from a random start state, and a log read
       during the clear refused.
   * - R17
     - A frame in progress when the core reset ends is decoded from its middle, and the rest of
       a read's bits can form a false write.
     - high
     - After a reset the SCLK side stays in reset until core_clk has sampled ``spi_cs_n``
       high. MISO is held high in reset, so a read gives the status 0xFF.
     - ``test=resets``: a frame started during ``rst_n`` and continued past its release, with
       no register changed.
   * - R18
     - C2 roots at a missing row are charged to whichever track the stale row map names, about
       239 false errors on a healthy track.
     - medium
     - Roots at missing rows count in no track's bin. Missing-row records have their own type
       and a track field of zero.
     - ``test=sets``: a set with missing rows, with the log compared to the reference model.
   * - R19
     - A dropout of 40 rows gives 40 missing-row records on top of a set where every column
       fails, and the queue of 16 drops about 16 of them without saying which.
     - medium
     - Missing-row records follow the column records and are queued only while the queue holds
       fewer than 8 records. The audit waits for them.
     - ``test=sets``: a set with 40 missing rows, every record received.
   * - R20
     - Two codewords with errors back to back: the next codeword's walk writes its positions
       while the last 205 bytes of the one before are still leaving, so those bytes would take
       the wrong corrections if the walk and the output shared one store.
     - high
     - No fault in the design: the walk's positions and values move to the output stage's own
       registers when the walk ends. The plan now says so.
     - ``test=c1``: the 64 rows of a set carry 0 to 10 errors each, back to back, and the C1
       counts, the audit and the log are checked against the reference model, where a wrong
       correction would show as C2 errors.
   * - R21
     - The DOUT to return wire of a far bank's far bit runs the bank, its channel and the spine
       to the select, 1.35 to 1.77 mm by the region's bounds, over the 1.3 mm that the plan
       allowed any stage but the SRAM read.
     - medium
     - The plan's figure was wrong. The stage starts and ends at registers with most of the
       period, so the plan drops the length rule and the flat timing of every bank stage on the
       extracted layout bounds it. Measured on the layout: up to 1,685 um (bank 0).
     - ``make signoff``: bank paths in flat timing (``checks/README.rst``),
       ``runs/16_floorplan_2030.rst``.
   * - R22
     - The 800 um density window at the southeast die corner holds the whole keep-out but not
       bank 7, and is mostly corner cell, pads and ring space, which the decap cells around the
       keep-out cannot raise.
     - medium
     - The ring space and the gaps between pads already take Activ fill. Every window of the
       rule's grid is read on the GDS, and sign-off's DRC judges them.
     - ``make signoff``: DRC (AFil.g2), ``runs/16_floorplan_2030.rst``.
   * - R23
     - The plan put the track pads low on the west side, but 11 signals need 11 of its 16
       slots, and the 12 rewrite signals spread over 1.7 mm of the east side, beside the banks.
     - medium
     - The plan gives the real slots. Output registers move to the row nearest their pad, the
       rewrite outputs are timed against the forwarded ``rw_clk`` at every pad, and the IO
       supplies at the east ends of the north and south sides stay.
     - ``make signoff``: port timing of the rewrite outputs in both modes.
   * - R24
     - The cut table left out the C1 writer's bank writes (77 wires) and the decoder's bytes
       (about 20) at channel A's crossbar edge: about 745 wires, 40%, not 650 and 35%.
     - low
     - The table is recounted, and the wires are measured on the global routes.
     - ``runs/16_floorplan_2030.rst``: cut table of the global routes.
   * - R25
     - Decap cells in every free site within 400 um of the keep-out, with channel B's pin
       registers and hold cells there, would leave no site for a later hold repair or antenna
       diode.
     - low
     - No fault in the flow: the decap cells go in after the last repair and the antenna
       diodes, just before detailed routing. The plan now says so.
     - ``make signoff``: hold at both corners, antenna check.
   * - R26
     - Stale figures: the area table gave only the planned 0.85 mm2 (53.1% on the 2,030 um
       core), and the SRAM read left "about 1 ns" where the budget gives 1.5 ns before setup.
     - low
     - The table gives the routed 0.805 mm2 and the text 1.5 ns, about 1.3 ns after setup.
     - ``make signoff``: floorplan check (utilization), setup at slow.
   * - R27
     - The first access after each reset was never tested, and the specification gave only safe
       times (the first frame 1 us after ``rst_n``, the first codeword 200 ns after the log
       clear), so a port that took a transfer one cycle early or late would have passed.
     - medium
     - The specification gives, for each reset and port, the first accepted cycle counted from a
       pin event, what one cycle earlier gets and each synchronizer's window.
     - ``+test=resets``: accesses in exactly that cycle and the one before, each reset alone and
       all together.
   * - R28
     - A soft reset of 4 core cycles, the specified minimum, left bytes that the FIFO had taken
       before it, which reached the C1 decoder after its release and were counted as an orphan
       drop. 6 cycles is the shortest that left nothing in a simulation with a forced pulse.
     - low
     - The minimum is 8 core cycles. From the pins a soft reset is two SPI writes, at least
       2.9 us apart, so no chip in use can see the short one.
     - Not covered by a project test, since the pins cannot make the pulse. The forced-pulse
       simulation was run outside the bench.
   * - R29
     - No duty cycle or lowest frequency was given for any clock, so nothing bounded the paths
       that start or end on a falling edge (the ``rw_clk`` register and the rewrite outputs
       against ``rw_clk``, MOSI), nor the SPI read's dummy cycles at a slow ``core_clk``.
     - medium
     - The specification gives each input clock's duty cycle and lowest frequency and the high
       and low times of ``rw_clk``. Each mode's constraints move the falling edges to both ends
       of the range.
     - ``make signoff``: timing of the release layout in both modes, ``runs/18_eco_clocks.rst``.
   * - R30
     - MOSI was timed against the rising edge of SCLK, as if it could change there, but a mode 0
       master changes it on the falling edge, 25 ns earlier at 50%. Hold repair had put six cells
       (1.6 ns at slow) behind the MOSI pad, and with the falling edge at 45% the setup of the
       half period missed by 1.2 ns.
     - high
     - MOSI is timed from the falling edge, so hold repair puts no cell behind its pad (release
       1.0.1 removed the six by an ECO). In shift the tester holds ``spi_mosi`` low.
     - ``make signoff``: setup of MOSI at slow in the release layout, ``runs/18_eco_clocks.rst``.
   * - R31
     - The arm bit releases the SCLK side with ``spi_cs_n`` already low when it falls between the
       third and fifth core edges after ``rst_n``, and the first SCLK rise may come 7.6 ns after
       that release. The crossing's bound of 8 ns, counted without clock latency, did not cover
       it, and its reason said this release could not happen.
     - low
     - A bound of 5 ns leaves 2.6 ns for the core clock's insertion delay, and the reason
       is corrected.
     - ``make signoff``: recovery at the SCLK side in the release layout, ``+test=resets``.
   * - R32
     - The hand-off timing models gave ``IOVDD`` the core's voltage (1.08 V and 1.32 V) in their
       voltage maps, where the kit's pad models take 3.0 V and 3.6 V, so a user's tool could
       join the die's pad supplies to the core supply.
     - low
     - The hand-off writes the kit pad library's voltage of every supply into both models and
       stops on a supply that it does not know.
     - ``make read_handoff``: each model's voltage map against the kit's pad library.
   * - R33
     - The hand-off parasitics came from the layout tool's extraction, 5% higher in capacitance
       on the median net than sign-off's and nominal at both corners, and the read-back timed
       only the functional mode at slow, so nothing showed that the views time as sign-off did.
       The notes also said that the functional SDC held no derate, which was wrong: the writer
       states it as one factor for cells and nets.
     - medium
     - The parasitics are extracted as sign-off extracts them, one view for each corner. Each
       mode's SDC comes from the mode's sign-off files and is checked for every kind of
       constraint that they set. The read-back times both modes at both corners, one corner a
       session, and fails beyond 1 ps of sign-off's worst slack.
     - ``make read_handoff`` on the release layout.
   * - R34
     - Every output pad drives 10 pF, past the 30 mA pad's capacitance limit (2.6 pF at slow),
       and the board team had no delay or edge rate for the pads at that load.
     - low
     - The load stays inside the pad's tables, and sign-off holds the pin to their range. The
       integration notes give each output's pad delay, edge rate and clock-to-pad delay at 10 pF
       at both corners, generated from the read-back.
     - ``make read_handoff``, ``make output_pads``.
   * - R35
     - The DOUT register's enable, "the pin register is a read", is high in the cycle of the SRAM
       access, so its gate passes the edge that ends that cycle, when the SRAM still drives the
       previous access. The read word is lost and C2 sees row r - 8. The walk terms gated on the
       step alone would miss their load, and the word assembly loads on the decoder's output
       byte, not on a track byte.
     - high
     - Each enable is stated as the condition in the cycle before the load. The DOUT register
       opens on a flag that the pin register's read sets, the walk terms on start or step, the
       assembly on the decoder's output byte.
     - ``make bank_latency``, ``+test=c1``, ``+test=c2``, ``+test=workload``.
   * - R36
     - From a random start a flop whose reset net started low never sees a reset edge in
       simulation, and with its gate closed it never sees a clock edge either, so it keeps its
       random value (for example ``bank_data``, which the next SPI bank write stores). A flag that
       opens the gates in reset but falls on a rising edge also lets every gated register load
       on the first edge out of reset, which broke the C2 counts.
     - high
     - Each unit has a flag that its reset sets and the first falling edge after the release
       clears, which opens every gate of the unit in reset and closes them before the first
       rising edge.
     - Sign-off's gate simulation and mutant check from random starts; ``+test=c1``, ``+test=c2``,
       ``+test=resets`` and ``+test=spi`` from random starts in the four-state simulator.
   * - R37
     - A gate cannot drive eight flops alone. With eight clock pins and a leaf's wire the gate's
       edge is about 146 ps at typical, up to 162 ps, against the 150 ps limit at register clock
       pins, and the tree builder puts one to three buffers behind every gate anyway, which the
       plan did not count.
     - medium
     - The plan counts the buffers behind the gates in area and power. They are gated with
       their flops.
     - The tree stage's buffer count in ``runs/``, sign-off's clocks check.
   * - R38
     - The area ceiling of 0.805 mm2 has no margin. The bank array's pipeline registers had no
       multiplexer, so their 288 gates and the buffers behind them are added area.
     - medium
     - The plan gives an area estimate and the runs table gives the cell area after the tree
       and at the end of layout.
     - ``runs/`` records of the trial synthesis, the tree and the release.
   * - R39
     - The plan's gate cost left out the gate's own closed clock pin (0.0145 pJ a cycle at
       typical, 1.67 uW), and its gate counts per group were low (651 by enable against about
       554).
     - low
     - 3.2 uW a gate and the counts of the synthesized netlist, which put the estimate at about
       22 mW.
     - Sign-off's power check.
   * - R40
     - With the test enable on ``test_mode`` every gate is open in shift and capture, so a stuck
       enable at any of the 638 gates cannot be seen by a scan pattern.
     - low
     - Kept in releases 1.1 and 1.1.1. Release 1.2 ties the test enable to ``scan_en``, so a
       capture clocks a gated register only when its enable is high (R49).
     - ``make scan_capture`` and its bad input, a netlist with the test enables on
       ``test_mode``.
   * - R41
     - The plan said every enable is at most one gate level from a flop and the gate's delay is
       about 0.15 ns. The bank issue enables wait for the grant (the C2 bank compare, the writer's
       grant, then SPI's), and the gate delay at slow is 0.26 to 0.33 ns.
     - low
     - Both statements corrected, with the issue enable's expected slack.
     - Setup to the gates' enables in sign-off timing.
   * - R42
     - A record queued at a ``core_clk`` edge on which the divider rises, with the port idle.
       The port's registers were clocked by the divider through a test mux, so in a zero-delay
       simulation of the RTL and of the netlists their edge came a step after the core's and
       they took the record at once. Silicon takes it two core cycles later, because hold
       timing makes the queue's data arrive after the port's edge. Release 1.1's README blamed
       the RTL alone, but its netlists launched early too.
     - medium
     - The port is clocked from ``core_clk`` through a clock gate that opens where the divider
       rises and stays shut in reset (``plan.rst``, Clocks), so the port's edges come in the
       same step as the core's. The specification gives the launch edge of a record and of
       ``rw_overflow`` in core edges.
     - ``+test=rewrite``, ``rw_overflow`` after drops and ``OVERFLOW`` writes in core edges,
       which fails on release 1.1's clock; sign-off's gate simulation.
   * - R43
     - The review of that change found text that it left wrong: the port's first edge comes one
       core cycle after the core reset's release at C2, not two; test mode also opens every
       clock gate; the plan called the rewrite port ungated; and the pad table's shift cycles
       changed with the rebuilt chains.
     - low
     - Texts corrected. The pad table is generated again from the release layout.
     - ``make pad_table`` on the release layout.
   * - R44
     - The record queue frees an entry one core edge after the port launches the record's first
       byte, while the specification said that a record leaves when the port starts to send
       it. A record that arrives at that edge on a full queue was dropped against the text.
     - low
     - The specification now says when the entry is freed. The queue stays as it is.
     - ``+test=rewrite`` (16 records queue and four are dropped).
   * - R45
     - The C1 writer's queue has two word slots, and the second never holds a word while the
       first waits. Words complete at least 8 core cycles apart, a word waits at most one cycle
       for its bank, a codeword lands at most 3 cycles after its last word is pushed, and the
       next codeword's decision comes at most 2 cycles after its first byte, 7 cycles before
       its first word completes. Probe runs of the workload, c2, sets and spi runs at 8.695 ns
       and 9.56 ns found no cycle with two words waiting.
     - low
     - None in release 1.1.1, which changed only the rewrite clock. Release 1.2 removes the
       second slot and its pointers (R51).
     - Every bench run, through the writer's one-slot assertion.
   * - R46
     - A clock gate held open, or a unit's reset flag inverted at a gate, changes only power, so
       no run of the testbench sees it, and scan cannot either (R40).
     - medium
     - ``make gating`` binds a monitor into every ``clock_gate`` of the RTL and fails a gate
       that passes an edge while the chip is idle, or, with one bank busy, in a cycle that no
       grant calls for.
     - ``make gating`` and ``make test_gating``, in CI.
   * - R47
     - The launch parity of a record drop follows the landing of its codeword, which the pins
       cannot set, so a run cannot be sure to meet both parities after a drop.
     - low
     - The rewrite run repeats the drop up to 16 times and prints a note, without failing,
       when only one parity came. The ``OVERFLOW`` write, whose phase the bench sets, meets
       both parities in every run.
     - ``+test=rewrite``.
   * - R48
     - The review of the new tests found that the alias test never set address bits 10 and 11
       on a register or log address, so a decode that ignored them passed the spi run, and that
       the clock gate check judges only the bank array's 288 gates against their grants. The
       other units' gates are only held shut while idle, so a wider enable of theirs passes.
     - medium
     - The spi run sets every upper bit that can make a register or log address unused. The
       gate check's scope is stated in its README and among the known weaknesses.
     - ``+test=spi``, which fails on a decode without bits 10 and 11; ``make gating``.
   * - R49
     - With ``scan_en`` changing up to 10 ns after a rising edge, every falling-edge scan
       register (the reset flags, the ``rw_clk`` register, the FIFO's falling-edge flags) took its
       functional input at the falling edge before the capture and a scan bit at the capture
       pulse's falling edge. No pattern could hold a flag at 1 for a capture, so the flags' input
       to their gates stayed untested.
     - high
     - ``scan_en`` changes only in the clock's low phase, between 5 ns after a falling edge and
       5 ns before the next rising edge, and the shift constraints give it a latest change of
       35 ns after the rising edge. The capture of a rising-edge register just ahead of a
       falling-edge register in a chain would be overwritten in the unload. The scan stage puts
       the falling-edge registers at the heads of the chains, so none follows a rising-edge
       register.
     - ``make scan_capture``, which drives that order on the final netlist.
   * - R50
     - ``scan_en`` had a latest change and no earliest, so with a tester edge 0.5 ns late a change
       could reach a gate or a register before its clock edge.
     - medium
     - The low-phase window of R49 keeps every change 5 ns from any edge. The shift constraints
       time setup and hold from ``scan_en`` to every gate's test enable and to every scan
       register's SCE pin, against the falling edge that opens the window.
     - Sign-off timing of the shift mode at both corners.
   * - R51
     - The one-slot writer was argued from the grant wait alone, while a word whose set rules are
       pending also holds the slot, with no bound given for that wait.
     - medium
     - The plan gives the bound: the rules are decided at most 2 cycles after a codeword's first
       byte, before its first word finishes. The writer asserts that no word finishes into a
       full slot.
     - Every bench run, through the writer's assertions; release 1.1.1's probe runs (R45).
   * - R52
     - The plan still gave 638 gates in Clock gating and Area, against 628 group gates now.
     - low
     - The figures say which release they count.
     - None.
   * - R53
     - The plan forced the track enable inactive in test mode, while the specification and the
       integration notes did not, which changes the expected capture of the FIFO entries.
     - low
     - The plan now agrees with the specification: the track enable is not forced.
     - None.
   * - R54
     - A capture is timed in neither mode. Paths that are asynchronous in ``func`` run on one
       clock through two trees in capture and get no hold check.
     - low
     - Sign-off times ``capture`` as a third mode, with ``scan_en`` at 0 and ``spi_mosi`` held
       low, and the layout repairs hold in it after shift. Before that, the gap was listed among
       what sign-off did not check, as in release 1.1.1, and a trial timing of release 1.2's
       layout in capture (the shift constraints with ``scan_en`` held at 0 and no hold on the
       scan selects) met setup and hold on every path inside the chip at all three corners. Only
       ``spi_mosi`` into the SPI side missed hold at the tester's 1 ns, so the tester holds it low
       through the capture too.
     - Sign-off timing of the capture mode at all three corners (``runs/28_capture_mode.rst``).
   * - R55
     - No document said when ``rst_n`` may rise in test mode, where it bypasses the
       synchronizers.
     - low
     - It changes only with a rising edge of ``core_clk``, while ``scan_en`` is low, and the
       shift constraints bound its path at 20 ns. Release 1.3 replaces the rule (R56).
     - Sign-off timing of the shift mode (``rst_n`` bound).
   * - R56
     - In test mode ``rst_n`` rose with a rising edge of ``core_clk`` and its path had no removal
       check. At fast the release reached the registers 1.11 to 1.67 ns after the pin while that
       edge reached them 1.26 to 1.43 ns after it, so some registers left reset on that edge and
       some on the next, with every gate open.
     - medium
     - The tester changes ``rst_n`` only with ``scan_en`` low, 1 to 10 ns after a rising edge, the
       window of every tester input, and both test modes time it there for recovery and removal.
       Two delay cells ahead of the ``rst_n`` tree's root keep the removal of the registers on
       that tree, which missed by 0.39 ns at slow without them (plan, Shift mode and repairs).
     - Sign-off timing of the shift and capture modes, recovery and removal
       (``runs/30_reset_tree.rst``).
   * - R57
     - The tap rule gave no action where no tap met the lead and the hold aim, and the far banks
       and the delay SRAM can take only the root, where the estimate left about 0.12 ns of hold
       at fast, under the aim.
     - low
     - The plan states the fallback: the branch nearest the lead with the hold aim in hand, else
       the one with the most hold. The hold repairs keep off the SRAM inputs, so sign-off judges
       their hold, and the run record gives every SRAM's worst input hold at both corners.
     - ``runs/29_sram_clock.rst``, from sign-off's parasitics.
   * - R58
     - The plan said that with the lead the tightest bank stage moves to the DOUT-to-return wire.
       The SRAM read keeps about 2.4 ns and the return stage about 6 ns.
     - low
     - The SRAM read stays the tightest register-to-register stage of the read, and the grant into
       the issue register's gate stays tighter than any.
     - ``make bank_paths`` on the release layout.
   * - R59
     - The log SRAM's row gave its ADDR and DIN hold at different slews, and so a lead of
       0.75 ns where the Liberty at one slew asks 0.83 ns at slow and 0.42 ns at fast.
     - low
     - The row gives both at one clock slew and a sharp data edge, and the lead stays 1.0 ns.
     - ``runs/29_sram_clock.rst``.
   * - R60
     - The ``rw_clk`` register's own branch, 0.4 to 0.5 ns ahead of its place in the tree, was not
       in the plan, though it moves the forwarded clock in functional use too and takes that much
       from the half-cycle paths into the register.
     - low
     - The plan describes it (Forwarded clock register), with the miss it was sized for, and the
       specification's Rewrite port gives the 13.04 ns less the chip's own offset.
     - Sign-off timing of all three modes (``runs/29_sram_clock.rst``).
   * - R61
     - Three statements no longer held: the SRAM clocks on the gates' leaves saving hold cells
       (Area), every register and SRAM on one tree in shift and capture, and a slow-only budget for
       SRAM input hold.
     - low
     - Area drops the claim, the SRAM clock schedule speaks of the core tree and of the test
       modes' hold uncertainty, and the budget row gives both corners.
     - None.
   * - R62
     - The net from a gate to its leaf buffer has no bound on its length and gets no buffer,
       while the floorplan section put the bank gates at their registers. A gate 500 um from its
       leaf gives the leaf buffer's input about 0.49 ns of slew at slow and brings its registers
       about 0.5 ns late.
     - medium
     - Stated, not changed. The two sections now give one rule: the gate stays where the placement
       puts it. Moving the gates to their leaves took 43 enables under zero before repair, and
       moving those farther than a leaf span took 35, against 7 (``runs/33_clock_tree_trials.rst``).
       The nets are 66 um in the median and 889 um at most, sign-off's clock-pin slew and
       electrical checks pass, and the latest registers (2.96 ns) sit in the 0.55 ns spread that
       sign-off's setup and hold pass with.
     - Sign-off timing, clocks and electrical of the release; ``make clock_report``.
   * - R63
     - The plan named the bank DOUT and pin write data enables from the crossbar as the tight ones
       and gave the gates' early clock as a flat 0.45 ns. Those enables keep about 5.6 ns, and the
       early clock is the launching register's latency over the gate's, up to 0.85 ns for a leaf
       gate and about 1.1 ns for the C2 unit gate.
     - low
     - The plan gives the budget as the launch latency less the gate's, and names the tight
       enables: the half-cycle paths from each unit's falling-edge reset flag.
     - The clock tree stage's setup report before repair (7 endpoints, the margin log's increment
       gates the worst).
   * - R64
     - The skew bound was justified by a setup slack on ``spi_sclk``, off this tree, and the routed
       spread (0.55 ns) passed the bound that was to include routing. A short path between the
       earliest and latest registers fails hold before repair.
     - low
     - The plan justifies the bound against the core_clk paths and says that the hold repair at
       both corners takes the short paths, and the aims table gives the routed spread beside its
       aim.
     - Sign-off hold at both corners of all three modes.
   * - R65
     - The specification's rewrite port gave the data 13.04 ns ahead of ``rw_clk`` less about
       0.4 ns. The register that forms ``rw_clk`` is now 0.6 to 0.7 ns ahead on the rising edge, but
       it takes the falling edge, which the input pad delays more.
     - low
     - The specification gives 13.04 ns give or take about 0.1 ns, marked as an estimate, and
       leaves the budgets to sign-off.
     - Sign-off output timing of ``rw_data`` in the func mode.
   * - R66
     - The SRAM clock schedule's figures no longer matched: the log SRAM's ADDR hold at its own
       slews is 1.02 / 0.40 ns, the routed tree shrinks to 0.38 of itself at fast, and the branches
       are 0.57 to 1.43 mm with the log SRAM's the longest.
     - low
     - The table, the fast lead (0.39 to 0.50 ns as built) and the lengths are corrected, and the
       plan says that the tap search judges each branch by the timer's hold at both corners.
     - ``build/flow/cts/sram_clock.txt`` of the release; sign-off hold on the SRAM inputs.
   * - R67
     - Stale figures: the count of gates with leaves, the arrivals of gates and registers, the
       ``rw_clk`` lead, the builder's levels below the trunk, the Clock gating section's buffers
       behind each gate, and the removal margin of ``rst_n`` in test mode with the later rewrite
       registers (about 0.57 ns by hand).
     - low
     - Each is updated from the clock report and the stage reports of the release.
     - Sign-off removal in the shift and capture modes (+0.97 ns at worst).
   * - R68
     - The track FIFO wrote a byte into its entry one ``trk_clk`` edge after the edge that
       sampled it, so the last codeword before ``trk_clk`` stopped stayed in the chip until the
       clock ran again, and at 1 MHz a codeword landed 624 core cycles after its last byte.
     - high
     - The FIFO writes each byte and moves its pointer on the edge that samples it, from the pins.
       The track rows of the first-access table move one ``trk_clk`` edge later (T3).
     - ``test=track_stop``; ``test=resets`` for the new edges; sign-off setup and hold of the
       track inputs into the entries and their gates.
   * - R69
     - A missing-row record waited for the queue to hold fewer than 8 records, and the audit for
       it, so under a long ``rw_hold`` an incomplete set's audit never ended, its buffer stayed
       closed and the set after next was dropped whole as overrun.
     - high
     - While ``rw_hold`` holds the port, a missing-row record is queued if an entry is free and
       is dropped like any other record if not. With the port free it still waits.
     - ``test=long_hold``; ``test=sets`` for no drop with ``rw_hold`` low.
   * - R70
     - The writer's age of each buffer had 16 bits and stopped at 0xFFFF, so ``AUDIT_CYCLES`` read
       low for every set that waited more than 65,535 cycles, as at the reset value of
       ``IDLE_TIMEOUT``.
     - medium
     - The age and ``close_age`` have 32 bits, and the count stops at 0xFFFFFFFF.
     - ``test=audit_wait``.
   * - R71
     - The shift constraints held every scan register's SCE pin at 1, so ``scan_en`` was timed to
       the 631 gates' test enables only, and not to about 7,000 registers.
     - medium
     - The case analysis is gone, and ``scan_en`` is constrained to its window against the
       falling edge, so every SCE pin is timed for setup and hold at both corners.
     - Sign-off timing of the shift mode.
   * - R72
     - The recovery of the SCLK side's reset from the fall of ``spi_cs_n`` was timed for 30 ns,
       the SCLK period less the 20 ns input budget, while the specification promises 25 ns.
     - low
     - ``spi_cs_n`` takes an input delay of 25 ns against SCLK, so the recovery check gets the
       specification's 25 ns and the port's other paths the same.
     - Sign-off timing of the functional mode.
