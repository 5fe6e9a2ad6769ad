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
       corrected only if the root count equals the degree, otherwise raw. The delay SRAM holds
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
