Release 1.1
===========

Release 1.1 is commit 263e0d3: the gated RTL of ``21_gating_synthesis.rst``, the layout of
``22_gating_layout.rst`` with release 1.0.1's constraints and GDS options in the base flow, and
the pads on release 1.0's slots. It was cloned into a new folder with an empty build and an empty
home, and there these ran:

1. ``make signoff``, which built the layout from synthesis to GDS, signed it off into
   ``build/signoff/full`` with ``--record`` and ran the project's own checks, with sign-off's DRC
   with the kit's extra rules beside it
   (``signoff run signoff/prehnite.toml -D decks=full --only drc --out build/signoff/drc_full``).
2. ``signoff run signoff/prehnite.toml --release --out build/signoff/release``.
3. ``make power_groups_signoff``, ``make handoff``, ``make read_handoff``, ``make pad_table`` and
   ``make output_pads``.

A first release run, on commit 486511b, is recorded at the end. It chose the pad slots by cost
again and so moved 24 signals; the release keeps release 1.0's pinout instead.

Verdicts
--------

``make signoff`` built every stage and ran sign-off and the own checks on the layout in 38 minutes. Every check passed
but the mutant score of the locked bench, which stands in ``signoff/pending``:

::

    OPEN  mutants      1 of 2 items passed, 2072 s
    SIGNOFF OPEN prehnite (not signed off): 28 passed; open: mutants; not applicable: frozen,
      rebuilt, levels, faults, record

Every own check passed (four-state reset, scan shift through all eight chains in 883 or 884
cycles, each bank's read path in flat timing, the floorplan note, the floorplan check), and each
check's test on a bad input failed it as it should.

``signoff run signoff/prehnite.toml --release`` then ran every check again on the same build with
the release bars, which allow nothing open, and failed on the mutant score alone. Its 19 recorded
figures lay within their tolerance of those that ``make signoff`` had just written:

::

    FAIL  mutants      1 of 2 items passed, 1741 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (4 others proved equivalent, 2 set aside)
    PASS  lvs          24 of 24 items passed, 2856 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL prehnite (not signed off): 29 passed; failed: mutants; not applicable: frozen,
      rebuilt, levels, faults

Sign-off's DRC with the kit's extra rules, run beside ``make signoff`` on the clean checkout's
GDS with four threads:

::

    PASS  drc          3 of 3 items passed, 3247 s
    deck pass ran 863 KLayout rules, density; markers in build/signoff/drc_full/drc

The hand-off views of ``make handoff`` read back with every worst slack equal to sign-off's:

::

    Mode   Corner  Check  Read back (ns)  Sign-off (ns)  Difference
    func   slow    setup  0.5180          0.5180         +0.0000     ok
    func   slow    hold   0.2324          0.2324         +0.0000     ok
    func   fast    setup  0.8229          0.8229         +0.0000     ok
    func   fast    hold   0.0877          0.0877         +0.0000     ok
    shift  slow    setup  0.1699          0.1699         +0.0000     ok
    shift  slow    hold   0.2324          0.2324         +0.0000     ok
    shift  fast    setup  4.7776          4.7776         +0.0000     ok
    shift  fast    hold   0.0877          0.0877         +0.0000     ok

KLayout read the GDS with its closed seal ring and the 64 bond pads, each on a bond list centre.
``make pad_table`` left the bond list of ``doc/pad_table.rst`` unchanged from release 1.0.1. Its
scan table then gave 877 to 884 shift cycles, counting only rising-edge flops, where the netlist
shifts in 883 or 884; the table's count now follows the scan check's rule (``flow/scan_cycles.py``),
a change after the release commit (d92c9f5) that changes no layout and no check's result.

Figures against release 1.0.1
-----------------------------

========================================  ===============  ===============
Figure                                    Release 1.0.1    Release 1.1
========================================  ===============  ===============
Die, core (um)                            2,816, 2,029.9   2,816, 2,029.9
Standard-cell area (mm2)                  0.805            0.803
Utilization (%)                           52.0             52.0
Placed cells                              44,510           42,454
Setup, func, slow (ns)                    +0.202           +0.518
Hold, func, fast (ns)                     +0.086           +0.088
Setup, shift, slow (ns)                   +0.166           +0.170
Hold, shift, fast (ns)                    +0.086           +0.088
Clock skew (ns)                           0.744            0.751
Largest clock slew at a register (ps)     97               66
Power on the workload, typical (mW)       47.8             23.0
IR drop VDD, VSS (%)                      0.34, 0.26       0.138, 0.126
Track input (MB/s)                        100.5            100.5
Audit cycles x lanes                      3,961 x 4        3,961 x 4
DRC, LVS                                  pass, 24 of 24   pass, 24 of 24
========================================  ===============  ===============

The power goal of the project's sign-off configuration (at most 32.0 mW) and the area goal (at
most 0.805 mm2) both passed. The cell area is 6,700 um2 above that of the first release run, all
of it from the route stage's setup repair on the kept pinout (``doc/plan.rst``, Pads): one SPI
input path stood within the repair's aim, and the repair then sized cells across the design and
added 577 buffers. On the kept pinout setup is up to 0.05 ns less than on the cost-chosen slots
and hold 0.01 ns more, with fewer hold cells (1,397 against 1,449).

Power by group
--------------

Sign-off's per-instance power report of the release (``build/signoff/full/power/instances.tsv``),
by cell kind, against that of release 1.0.1's clean run. Clock buffers are the cells that the
tree builder named, flops include the three lockup latches:

=========================  =========  ==========  =========  ==========
Kind                       1.0.1      1.0.1 (mW)  1.1        1.1 (mW)
=========================  =========  ==========  =========  ==========
Flops and latches          7,048      26.54       7,075      5.80
Clock buffers              1,495      10.98       2,457      5.79
Clock gates                2          0.00        640        1.18
Pads                       280        9.20        280        9.20
SRAMs                      10         0.54        10         0.48
Other logic                                0.55                   0.52
Total                                 47.82                  22.96
=========================  =========  ==========  =========  ==========

``make power_groups_signoff`` sums the same report by register group, each cell behind its gate.
The 1.0.1 column is the plan's, from release 1.0.1's report grouped by register name:

::

    Group                                  Flops     Gates Buffers     Power  Plan 1.1  1.0.1
                                                                        (mW)      (mW)   (mW)
    Bank issue address                        72        16      33     0.042      0.05   0.41
    Bank pin address                          72        16      35     0.038      0.05   0.41
    Bank pin write data                      512        64     142     0.146      0.22   3.35
    Bank DOUT                                512        64     153     0.179      0.23   3.03
    Bank return                              512        64     140     0.167      0.23   3.00
    Write buses                              256        32      65     0.096      0.12   1.70
    Reader select and C2 data                128        16      40     0.122      0.11   0.84
    SPI select and SPI data                  128        16      43     0.030      0.05   0.84
    Writer row maps                          640        80     185     0.139      0.26   3.94
    Writer word queue                        152        20      41     0.142      0.08   0.87
    Writer word assembly                      64         8      18     0.182      0.14   0.42
    Writer landing and close                  94        13      40     0.025      0.04   0.52
    Record queue                             432        64     166     0.113      0.21   2.59
    Log words and pointers               92 (91)        13      36     0.024      0.04   0.47
    C1 solver                          274 (273)        35     106     0.094      0.13   1.68
    C1 syndromes                              80        10      21     0.249      0.18   0.56
    C1 walk                                  176        22      46     0.233      0.27   0.93
    C1 receive and output                    285        45      97     0.318      0.22   1.54
    Track FIFO entries                       136        17      37     0.147      0.07   0.74
    Register file words                      176        23      58     0.044      0.08   1.00
    Gated groups                                                       2.531      2.78  28.84
    Ungated flops                            973                       4.131
    Clock tree above the gates                                 624     5.589
    C2 audit behind its unit gate           1309         2     337     0.614
    Pads (276 cells)                                                   9.196
    SRAMs (10 cells)                                                   0.479
    Other logic (185134 cells)                                         0.425
    Total (195598 cells)                                              22.964

The 20 gated groups drew 28.8 mW in release 1.0.1 and draw 2.5 mW. What is left is the tree
above the gates (5.6 mW), the 973 flops that load every cycle or hold the chip's state machines
(4.1 mW) and the pads (9.2 mW, of which the ``rw_clk`` pad takes 9.1 mW into its 10 pF at every
edge of the divided clock). The
activity annotated every pin, but 1,072 of 42,188 nets stayed unknown for over 1% of the run,
which sign-off prices as it finds them. Glitch power is left out, since the activity comes from
a run without cell delays.

Clock tree and hold cells
-------------------------

Counted on the release's final database with a short OpenROAD script of our own:

=============================================  ===============  ===============
Figure                                         Release 1.0.1    Release 1.1
=============================================  ===============  ===============
Clock buffers                                  1,496            2,457
Clock gates                                    2                640
``core_clk`` insertion at slow (ns)            2.29             2.33
Hold cells                                     1,643            1,397
Hold cells at the bank SRAM inputs             1,374            1,144
=============================================  ===============  ===============

All 640 gates drive their flops through the tree builder's buffers, with one to four loads each.
The remaining hold cells are those of the SRAM inputs (1,144 at the banks, 26 at the delay SRAM),
which need about 1.1 ns at slow however the clocks stand, and of the rewrite port's outputs
against the forwarded ``rw_clk`` (57) and the track input's first registers (20).

The CI test (``.ci/run`` on a clean clone of d92c9f5, with an empty home) passed in 15 minutes
50 seconds, its mutant item open as listed.

What stays open
---------------

- ``signoff run signoff/prehnite.toml --release`` cannot give SIGNOFF PASS while the mutant
  score stands open: the bench is release 1.0.1's and locked for this release, and it catches 23
  of the 30 mutants drawn from the gated RTL (85% asked). ``signoff/pending`` gives each survivor.
- The cell area is 0.803 mm2, under the goal of 0.805 mm2 but not enough below 52% of a smaller
  core to shrink it (``22_gating_layout.rst``, Core size).

First release run, on the slots chosen by cost
-----------------------------------------------

Commit 486511b chose the pad slots by their cost to the gated layout's core pins, as release 1.0
did for its own. That moved 24 of the 32 signals to other leads, which a drive's board made for
release 1.0 cannot take, so the release keeps release 1.0's slots (commit 1328762). The same
steps from a clean clone of 486511b gave:

- ``make signoff``: SIGNOFF OPEN with 28 passed and the mutant score open, every own check
  passing; power 22.68 mW, cell area 0.7965 mm2, setup +0.567 ns (func) and +0.217 ns (shift)
  at slow, hold +0.077 ns at fast, IR drop 0.168% and 0.108%.
- Sign-off's DRC with the kit's extra rules: 863 rules passed in 3,384 s.
- ``--release``: SIGNOFF FAIL, 29 passed, failed: mutants.
- ``make handoff`` and ``make read_handoff`` passed, every worst slack equal to sign-off's.
