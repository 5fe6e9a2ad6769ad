Release 1.4
===========

Release 1.4 is commit 46d7341. It keeps release 1.2's RTL and testbench and release 1.3's SRAM
clock schedule, reset trees and capture mode, and plans the ``core_clk`` tree anew to win back the
power that release 1.3 lost (``runs/32_clock_power_1_3.rst``, ``runs/33_clock_tree_trials.rst``):
leaves of eight at a 0.2 ns slew within 150 um, a leaf buffer behind each gate of eight registers,
a 0.5 ns skew bound, a four-stage trunk for the SRAM branches' leads and the clock trunk nets on
Metal4 and Metal5. The SRAM branches tap the trunk with a ``buf_8`` (``runs/34_sram_branches.rst``),
the placement's repair cells are kept and the bank read data nets held
(``runs/35_placement_repair.rst``), and the reset trees are built against crosstalk
(``runs/36_reset_noise.rst``). The power row left ``signoff/pending`` in the release commit, whose
layout inputs are those of 445f5e7.

We cloned the release commit into an empty folder with an empty home and the locked limits beside
it, and ran there, at the flow's 8 threads:

::

    make signoff
    signoff run signoff/prehnite.toml --release --out build/signoff/release -j 4
    make handoff THREADS=4
    make read_handoff THREADS=4

The final DEF of the clean clone was byte for byte the one of the working tree that the trial
sign-offs had read. Sign-off's DRC with the kit's extra rules ran on a clean clone of 445f5e7,
whose GDS ``strmcmp`` found equal to the release's (the two files differ only in their dates):

::

    signoff run signoff/prehnite.toml -D decks=full --only drc --out build/signoff/drc_full -j 2

Verdicts
--------

``make signoff`` gave SIGNOFF PASS with 29 checks passed and every goal met, and every check of
our own passed together with its test on a bad input:

::

    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS prehnite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS fourstate, scan_shift, scan_capture, bank_paths, floorplan_note, gating, bench_fourstate
    PASS test_fourstate, test_scan_shift, test_scan_capture, test_bank_paths, test_floorplan_note,
         test_gating, test_bench_fourstate, check_final_floorplan, test_check_floorplan
    CLOCK REPORT PASS
    PASS test_clock_report: the report fails clknet_0__00848_ with a load too many and passes its fanout otherwise

The release bars passed as well:

::

    SIGNOFF PASS prehnite: 30 passed; not applicable: frozen, rebuilt, levels, faults

DRC (591 rules) and LVS (24 of 24) passed, and the mutant check caught 26 of 30 in the full draw
and 20 of 20 in the control draw, as in releases 1.2 and 1.3, since the RTL and the bench did not
change. The survivors are mutants 2, 7, 16 and 25 as before, and 9 and 18 were set aside by
sign-off's rule and redrawn. ``make handoff`` and ``make read_handoff`` passed, and all 12 worst
slacks of the three modes read back equal to sign-off's:

::

    Mode     Corner  Check  Read back (ns)  Sign-off (ns)  Difference
    func     slow    setup  0.5972          0.5972         +0.0000     ok
    func     slow    hold   0.1544          0.1544         +0.0000     ok
    func     fast    setup  0.8523          0.8523         +0.0000     ok
    func     fast    hold   0.0520          0.0520         +0.0000     ok
    shift    slow    setup  0.2344          0.2344         +0.0000     ok
    shift    slow    hold   0.0212          0.0212         +0.0000     ok
    shift    fast    setup  2.8503          2.8503         +0.0000     ok
    shift    fast    hold   0.0519          0.0519         +0.0000     ok
    capture  slow    setup  0.2344          0.2344         +0.0000     ok
    capture  slow    hold   0.0212          0.0212         +0.0000     ok
    capture  fast    setup  4.7919          4.7919         +0.0000     ok
    capture  fast    hold   0.0520          0.0520         +0.0000     ok

Sign-off's DRC with the kit's extra rules passed on the GDS of 445f5e7, equal to the release's:
863 rules and the density checks, 0 markers, in 5,513 s beside the two other runs.

``make pad_table`` left the pad table as it was, so the pads keep release 1.0's slots, and
``make output_pads`` wrote the output pad table anew from the new clock arrivals. The generated
floorplan note and ``runs/signoff.csv`` come from this run, and the worst SRAM input hold on
sign-off's parasitics is +0.182 ns at fast and +0.431 ns at slow (bank 2, ``A_DIN[41]``).

Figures
-------

========================================  ===============  ===============  ===============
Figure                                    Release 1.2      Release 1.3      Release 1.4
========================================  ===============  ===============  ===============
Power on the workload (typical)           22.48 mW         23.04 mW         21.47 mW
Clock tree above the gates (clock         not reported     4.89 mW,         3.49 mW,
report)                                                    549 buffers      296 buffers
Standard-cell area                        0.7937 mm2       0.7726 mm2       0.7603 mm2
Placed cells                              41,501           39,328           38,149
Setup, func, slow                         +0.374 ns        +0.670 ns        +0.597 ns
Setup, func, fast                         +0.836 ns        +0.884 ns        +0.852 ns
Hold, func, fast                          +0.059 ns        +0.054 ns        +0.052 ns
Setup, shift and capture, slow            +0.150 ns        +0.589 ns        +0.234 ns
Hold, shift and capture, slow / fast      - / +0.059 ns    +0.166 /         +0.021 /
                                                           +0.054 ns        +0.052 ns
Worst reset recovery, func slow           +0.374 ns        +1.561 ns        +1.879 ns
Clock latency / skew / slew               2.435 ns /       2.577 ns /       2.541 ns /
                                          0.738 ns /       0.749 ns /       0.845 ns /
                                          57.2 ps          64.2 ps          116.8 ps
Hold cells, routed                        1,545            216              123
Hold cells on SRAM inputs                 1,095            0                0
Utilization                               51.8%            51.2%            50.9%
Static IR drop                            0.128%           0.174%           0.142%
Tightest bank stage                       1.297 ns         2.167 ns         2.397 ns
First global route                        2 tracks over    passes           passes
Reset crosstalk warnings, route stage     not counted      22               12
Bank latency, every bank                  7                7                7
Track input                               100.5 MB/s       100.5 MB/s       100.5 MB/s
Audit cycles x lanes                      3,961 x 4        3,961 x 4        3,961 x 4
Mutants, full and control draw            26/30, 20/20     26/30, 20/20     26/30, 20/20
========================================  ===============  ===============  ===============

The power goal (at most 22.48 mW) passed with 1.01 mW to spare, and the plan's own aim for the
tree above the gates (at most 4.3 mW) with 0.8 mW: the clock report gives 3.49 mW above the gates,
1.14 mW in the gates, 0.31 mW behind them and 0.42 mW in the branches, against 4.89, 1.14, 0.40
and 0.46 mW. The cell area goal (at most 0.780 mm2) passed at 0.7603 mm2. The tree's levels,
buffers, latency and spread against the plan's aims are in ``doc/plan.rst`` (Clock tree). The
spread among the registers, 0.55 ns against an aim of 0.5 ns, and the clock slew at typical,
116.8 ps against 64.2 ps, grew with the planned leaves, which take eight sinks at a 0.2 ns slew at
slow, and both pass sign-off (150 ps).

The repair after the tree removed 793 buffers, inserted 488 and resized 903 cells, against 805,
841 and 1,547 in release 1.3. Before it, 42 enables were short, the worst the margin log's
increment gates at -1.66 ns, which the builder clocks 1.5 ns ahead of their registers to balance
their wide groups, against 20 and -0.49 ns in release 1.3 (``doc/plan.rst``, Clock tree).

What fell: the shift and capture setup at slow, +0.234 ns on the ``rw_clk`` output, where the
forwarded clock's branch came 0.37 ns ahead of its place in the tree for 0.5 ns asked; the test
modes' hold at slow, +0.021 ns on the track input ``valid_in``, a tester input path; and the func
hold at fast, 2 ps lower. Each passes. Every reset net keeps its tree with no one-load buffer in
either mode (``make reset_report``), and the repair's crosstalk warnings on reset nets are 20, 20
and 12 at the scan, clock tree and route stages, against 31, 32 and 22.

Clock tree
----------

The clock report of the release layout on sign-off's parasitics and power table
(``build/flow/final/clock_report.txt``), with every rule passed:

::

    Part            Buffers Inverters Nets Loads   Wire
                                                   (um)
    Above the gates     286        10  297  1689  52380
    Below the gates     901         0 1516  6837 169090
    SRAM branches        22         0   22    22  11354
    rw_clk branch         1         1    2     2    464

    Part                        Cells Internal Switching Leakage  Total
                                          (mW)      (mW)    (mW)   (mW)
    Tree above the gates          296    1.302     2.190   0.000  3.491
    Clock gates                   615    1.102     0.038   0.000  1.140
    Trees below the gates         901    0.104     0.205   0.000  0.309
    SRAM branches                  22    0.144     0.250   0.000  0.394
    rw_clk branch                   2    0.011     0.011   0.000  0.022
    Ungated registers             766    3.605     0.061   0.001  3.667
    Gated registers              5935    1.477     0.127   0.004  1.608

Power by group
--------------

``make power_groups_signoff`` on the release layout, against release 1.3 (``runs/32_clock_power_1_3.rst``):

====================================  =======  ===============  ===============
Group                                 Buffers  Release 1.3      Release 1.4
                                      (1.4)    (mW)             (mW)
====================================  =======  ===============  ===============
Gated groups                          694      2.485            2.422
Ungated flops                                  3.995            3.969
Clock tree above the gates            388      5.687            4.256
C2 audit behind its unit gate         208      0.618            0.590
Rewrite port behind its clock         15       0.186            0.168
Pads                                           9.202            9.199
SRAMs                                          0.479            0.479
Other logic                                    0.384            0.384
Total                                          23.036           21.467
====================================  =======  ===============  ===============

As in release 1.3, this table's tree above the gates holds the SRAM and ``rw_clk`` branches and
the ``trk_clk`` and ``spi_sclk`` trees ahead of their gates. The tree alone, from the clock
report, fell from 4.89 to 3.49 mW.

The routed picture is ``runs/routed.png``.
