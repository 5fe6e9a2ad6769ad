Release 1.4.1
=============

Release 1.4.1 mends three faults that release 1.4 showed at its pins and two gaps in its timing
constraints (design review rows R68 to R72). Release 1.4's clock tree, SRAM branches, reset trees
and floorplan are kept, and the layout is built anew from the changed RTL and constraints.

Faults and mends
----------------

The track FIFO took each byte into input registers on one ``trk_clk`` edge and wrote it into its
entry on the next, so the last codeword of a stream stayed in the chip until ``trk_clk`` ran
again. It now writes the entry and moves its pointer on the edge that samples the byte, straight
from the pins, and the first ``trk_sof`` taken after the enable rises moves from T2 to T3. The
``track_stop`` run stops ``trk_clk`` after the last byte: release 1.4 sends no record in 1,279
core cycles, and at 1 MHz takes 627 cycles to the record (606 allowed). Release 1.4.1 gives 510.6
and 511.6 cycles.

A missing-row record waited for the queue to hold fewer than 8 records, and the audit waited for
it, so under a long ``rw_hold`` an incomplete set's audit never ended and the set after next was
dropped whole. While the port is held, such a record is now queued if an entry is free and dropped
like any other record if not. In the ``long_hold`` run, release 1.4 audits nothing in 503 us of
hold and drops 64 codewords as overrun. Release 1.4.1 ends all three audits in the hold (the third
478 us in), drops no codeword and drops eight of the 24 missing-row records with ``rw_overflow``
and ``record_dropped``.

The writer's age of each buffer had 16 bits and stopped at 0xFFFF. Age and ``close_age`` now have
32 bits and stop at 0xFFFFFFFF, with the audit's counter. In the ``audit_wait`` run
(``IDLE_TIMEOUT`` 75,887), release 1.4 reads 69,922 against 80,280 cycles at the pins, and release
1.4.1 reads 80,274.

The resets run judges the first ``trk_sof`` one edge later, as the table now says. Both resets runs
fail on release 1.4 (17 and 18 misses, each "trk_sof on T2 ... taken, expected not taken").

The shift constraints held every scan register's SCE pin at 1, so ``scan_en`` was timed to the
gates' test enables only. The case analysis is gone, and ``scan_en`` is constrained to its window
against the falling edge (5 to 15 ns after it). On the release 1.4 layout the first try, with the
earliest change at 1 ns after the falling edge, missed hold by up to 1.02 ns on the 20 falling-edge
registers. The tree stage's repair could not close that, and 5 ns is the specification's window.
``spi_cs_n`` had a 20 ns input budget, which left its recovery 30 ns. A bound from the port to the
SCLK clock gave the recovery 25 ns, but sign-off's crossing check then took ``spi_cs_n`` for an
asynchronous input with no scheme, so the port takes an input delay of 25 ns instead.

Layout
------

Two flow changes were needed. The synthesis of the new RTL reads the datapath reset through an
inverter in the register file's refusal logic, which stopped the placement stage's reset-net
walk, so an inverter through which logic reads a reset now stays as that logic's load. The first
sign-off then failed hold in shift and capture at slow, -0.227 ns on ``trk_data[0]`` into six FIFO
entries: the route stage's sizing pass, which resizes cells on met paths for area, had turned the
test-mode repair's delay cells back into buffers (three ``dlygate4sd3`` at the tree stage, one at
sign-off). The cells that the test-mode repair adds are now held until antenna repair.

::

    route: setup +0.182 / hold +0.132 ns at slow, +0.832 / +0.022 ns at fast, overflow 0, DRC 0
    test hold: 84 cells added in shift mode held

Verdicts
--------

We cloned the release commit cb38405 into an empty folder with an empty home and the locked
limits beside it, and ran there, at the flow's 8 threads:

::

    make signoff
    signoff run signoff/prehnite.toml --release --out build/signoff/release -j 4

Its final DEF was byte for byte the working tree's, and the files that ``make signoff`` writes
(``runs/signoff.csv``, the floorplan note) came out equal to the committed ones:

::

    OPEN  mutants      1 of 2 items passed, 2277 s
    SIGNOFF OPEN prehnite (not signed off): 28 passed; open: mutants; not applicable: frozen,
      rebuilt, levels, faults, record
    PASS fourstate, scan_shift, scan_capture, bank_paths, floorplan_note, gating, bench_fourstate
    PASS test_fourstate, test_scan_shift, test_scan_capture, test_bank_paths, test_floorplan_note,
         test_gating (both bad inputs), test_bench_fourstate, check_final_floorplan,
         test_check_floorplan
    CLOCK REPORT PASS
    PASS test_clock_report: the report fails clknet_0__00875_ with a load too many and passes its
         fanout otherwise

The release bars failed on the mutant check alone, since a release allows nothing open, and the
record check found the run's figures within 2% of ``runs/signoff.csv``:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL prehnite (not signed off): 29 passed; failed: mutants; not applicable: frozen,
      rebuilt, levels, faults

In the working tree, on the same layout (its GDS and the clean clone's are equal to ``strmcmp``),
sign-off's DRC with the kit's extra rules passed (863 rules and the density checks, 0 markers, in
6,439 s beside the other runs), and ``make handoff`` and ``make read_handoff`` read back all 12
worst slacks of func, shift and capture equal to sign-off's. ``make pad_table`` kept every pad in
its slot and changed only the chains' lengths, and ``make output_pads`` wrote the output pad table
anew.

The first ``make signoff`` in the working tree, on the same layout:

::

    PASS  slack        63 of 63 items passed, 1012 s
    FAIL  mutants      1 of 2 items passed, 2135 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside)
    PASS  lvs          24 of 24 items passed, 2794 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL prehnite (not signed off): 28 passed; failed: mutants

That run began before the mutant row went into ``signoff/pending``. Every check of our own passed
with its test on a bad input, ``test_gating`` now with survivor 10 as its second bad input.

The full draw's survivors are 2, 7, 16 and 25, as in release 1.4, and 10. Mutant 10 is release
1.4's mutant 9, the same mutation on unchanged lines, which sign-off's analysis set aside there in
3.8 s of its model checker (``spread9.log``, "Property proved"). On this RTL the analysis ends at
the command's CPU limit of 22 s without a verdict, at frame 21, in seven runs: three ``make signoff``
runs and the release run (the clean clone's among them), the CI test, one mutant check of the RTL alone and one with
``patience = 3``, whose command line still reads ``prlimit --cpu=22``. A run of the mended RTL with fault 1's mend alone still set it aside;
the cone around the gate grew with fault 2's, which brings the rewrite port's hold into the record
queue. No run at the pins can see the mutant, so the row in ``signoff/pending`` is a tool item, and
the clock gate check stands in. A copy of the analysis' circuit that we took while the check ran
was not the circuit that the check read (its model checker's first lines differ), so no longer
limit was tried on the right circuit.

Figures
-------

========================================  ===============  ===============
Figure                                    Release 1.4      Release 1.4.1
========================================  ===============  ===============
Power on the workload (typical)           21.47 mW         21.86 mW
Clock tree above the gates                3.49 mW          3.73 mW
Standard-cell area                        0.7603 mm2       0.7688 mm2
Placed cells                              38,149           38,734
Synthesized cells                         31,464           31,872
Setup, func, slow                         +0.597 ns        +0.231 ns
Setup, func, fast                         +0.852 ns        +0.831 ns
Hold, func, fast                          +0.052 ns        +0.026 ns
Setup, shift and capture, slow            +0.234 ns        +0.384 ns
Hold, shift and capture, slow             +0.021 ns        +0.079 ns
``scan_en`` to SCE, setup / hold, slow    gates only       +1.245 / +0.365 ns
``scan_en`` to SCE, setup / hold, fast    gates only       +2.558 / +0.622 ns
``spi_cs_n`` recovery, slow / fast        30 ns budget     +21.95 / +22.90 ns
``spi_cs_n`` removal, slow / fast         not recorded     +0.728 / +0.257 ns
Worst SRAM input hold, fast               +0.182 ns        +0.178 ns
Clock latency / skew / slew               2.541 ns /       2.702 ns /
                                          0.845 ns /       0.996 ns /
                                          116.8 ps         110.7 ps
Utilization                               50.9%            51.2%
Static IR drop                            0.142%           0.149%
Tightest bank stage                       2.397 ns         2.419 ns
Reset crosstalk warnings, route stage     12               16
Timed endpoints                           67,431           74,868
Mutants, full and control draw            26/30, 20/20     25/30, 19/20
========================================  ===============  ===============

The new worst setup is the track input: ``trk_valid`` into the start flag of entry 15, in the
9.95 - 4.5 - 0.30 = 5.15 ns that the source leaves. The func hold at fast fell to +0.026 ns, on a
scan path into the writer's age register. The power rose 0.39 mW, 0.24 mW of it in the tree above
the gates, and passes its goal of 22.48 mW. The cell area passes its goal of 0.780 mm2. The timed
endpoints grew by the 7,033 scan registers' SCE pins.

Not checked or not met
----------------------

- The mutant check (``signoff/pending``).
- The bench runs take about 90 s under sign-off, against the 40 s of sign-off's notes, and took 73 s
  before the new runs.
- No run reaches ``AUDIT_CYCLES`` at 0xFFFFFFFF.
- The four reset nets more on the crosstalk warning were not looked into.
- The gate-to-leaf lengths and the enables short before the repair after the tree were not
  measured again.
