Release 1.3
===========

Release 1.3 is commit 5e66676. It keeps release 1.2's RTL and testbench and changes the layout's
clock and reset distribution: every SRAM and the ``rw_clk`` register on a branch of its own ahead
of the tree (``runs/29_sram_clock.rst``), the reset nets on planned trees
(``runs/30_reset_tree.rst``), and the scan capture timed as a third mode
(``runs/28_capture_mode.rst``), with ``rst_n`` in test mode timed in the tester's window (R56).

We cloned the release commit into an empty folder with an empty home and the locked limits beside
it, and ran there, at the flow's 8 threads:

::

    make gds THREADS=8
    make signoff THREADS=8
    signoff run signoff/prehnite.toml --release --out build/signoff/release -j 4
    signoff run signoff/prehnite.toml -D decks=full --only drc --out build/signoff/drc_full -j 2
    make handoff THREADS=4
    make read_handoff THREADS=4
    make pad_table output_pads THREADS=4

The final DEF of the clean clone was byte for byte the one of the working tree that the last
timing runs had read.

Verdicts
--------

``make signoff`` gave SIGNOFF OPEN with 28 checks passed and only the goals open, and every check
of our own passed together with its test on a bad input:

::

    SIGNOFF OPEN prehnite (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  goals        4 of 5 items passed
          power_mw: 23.036 (at most 22.48)
    PASS fourstate, scan_shift, scan_capture, bank_paths, floorplan_note, gating, bench_fourstate
    PASS test_fourstate, test_scan_shift, test_scan_capture, test_bank_paths, test_floorplan_note,
         test_gating, test_bench_fourstate, check_final_floorplan, test_check_floorplan

The release bars accept no open item, so ``--release`` failed on the same goal:

::

    SIGNOFF FAIL prehnite (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

Every other check passed in both, DRC (591 rules) and LVS (24 of 24) among them, and the mutant
check caught 26 of 30 in the full draw and 20 of 20 in the control draw, as in release 1.2, since
the RTL and the bench did not change. The survivors are mutants 2, 7, 16 and 25 as before, and 9
and 18 were set aside by sign-off's rule and redrawn. ``make handoff`` and ``make read_handoff``
passed, and all 12 worst slacks of the three modes read back equal to sign-off's:

::

    Mode     Corner  Check  Read back (ns)  Sign-off (ns)  Difference
    func     slow    setup  0.6703          0.6703         +0.0000     ok
    func     slow    hold   0.2332          0.2332         +0.0000     ok
    func     fast    setup  0.8840          0.8840         +0.0000     ok
    func     fast    hold   0.0537          0.0537         +0.0000     ok
    shift    slow    setup  0.5892          0.5892         +0.0000     ok
    shift    slow    hold   0.1657          0.1657         +0.0000     ok
    shift    fast    setup  2.7647          2.7647         +0.0000     ok
    shift    fast    hold   0.0536          0.0536         +0.0000     ok
    capture  slow    setup  0.5892          0.5892         +0.0000     ok
    capture  slow    hold   0.1657          0.1657         +0.0000     ok
    capture  fast    setup  4.9245          4.9245         +0.0000     ok
    capture  fast    hold   0.0537          0.0537         +0.0000     ok

Sign-off's DRC with the kit's extra rules passed on the same GDS: 863 rules, 0 markers, in
5,868 s beside the two other runs.

Figures
-------

========================================  ===============  ===============
Figure                                    Release 1.2      Release 1.3
========================================  ===============  ===============
Setup, func, slow                         +0.374 ns        +0.670 ns
Setup, func, fast                         +0.836 ns        +0.884 ns
Hold, func, fast                          +0.059 ns        +0.054 ns
Setup, shift, slow                        +0.150 ns        +0.589 ns
Setup, capture, slow                      +0.150 ns        +0.589 ns
Hold, shift and capture, fast             +0.059 ns        +0.054 ns
Worst reset recovery, func slow           +0.374 ns        +1.561 ns
Clock latency / skew / slew               2.435 ns /       2.577 ns /
                                          0.738 ns /       0.749 ns /
                                          57.2 ps          64.2 ps
Power on the workload (typical)           22.48 mW         23.04 mW
Standard-cell area                        0.7937 mm2       0.7726 mm2
Placed cells                              41,501           39,328
Hold cells, routed                        1,545            216
Hold cells on SRAM inputs                 1,095            0
Utilization                               51.8%            51.2%
Static IR drop, VDD / VSS                 0.128% / 0.095%  0.174% / 0.130%
Tightest bank stage                       1.297 ns         2.167 ns
First global route                        2 tracks over    passes
Bank latency, every bank                  7                7
Track input                               100.5 MB/s       100.5 MB/s
Audit cycles x lanes                      3,961 x 4        3,961 x 4
Mutants, full and control draw            26/30, 20/20     26/30, 20/20
========================================  ===============  ===============

The cell area goal (at most 0.780 mm2) passed. The power goal (at most 22.48 mW) did not, and
``signoff/pending`` lists it with its cause: the SRAM and ``rw_clk`` branches toggle every cycle
and draw 0.46 mW, the hold cells they replace drew almost nothing, and the tree buffers draw
0.15 mW more on the new placement (``runs/29_sram_clock.rst``). The chip is therefore not signed
off. The func hold at fast fell by 5 ps to +0.054 ns, on a scan path between two bank registers
that the hold repair leaves at its 0.1 ns margin on the estimate. The IR drop rose with the
current of the branches' buffers at the core's centre and stays far under the 3% limit.

The routed picture is ``runs/routed.png``.
