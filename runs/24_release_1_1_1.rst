Release 1.1.1
=============

Release 1.1.1 is commit 41f124e: release 1.1 with the rewrite port clocked through a gate on
``core_clk``, the SRAM halo at 12 um, and the new tests. It was cloned into a new folder with an
empty build and an empty home, and there these ran:

1. ``make gds`` and then ``make signoff``, which signed the layout off into
   ``build/signoff/full`` with ``--record`` and ran the project's own checks.
2. Beside it on the same GDS, ``signoff run signoff/prehnite.toml --release --out
   build/signoff/release`` and sign-off's DRC with the kit's extra rules
   (``-D decks=full --only drc --out build/signoff/drc_full``).
3. ``make handoff``, ``make read_handoff``, ``make pad_table`` and ``make output_pads``.

Rewrite port clock
------------------

In release 1.1 the rewrite port's registers were clocked by the divider, a ``core_clk`` register,
through a test clock mux. A simulation without delays changes that clock one scheduling step after
the core edge, once the divider's new value is out, so the port took the queue's data from after
the edge. A record queued on an edge where the divider rose was launched on that edge. The silicon
launches it two core cycles later, since hold timing makes the queue's new data arrive after the
port's edge. Probe runs of both showed it: with the bench's seed 1 the c2 run queued a record at
122,939.700 ns, on such an edge, and the RTL raised ``rw_valid`` at the same instant. The
synthesized netlist, simulated the same way, gave the very same times for every ``rw_valid`` rise,
``rw_overflow`` change and ``spi_irq`` change in all eight runs, so release 1.1's README was wrong
to say that the gate-level runs showed the netlist's timing.

The port now takes ``core_clk`` through a clock gate that opens on the edges where the divider
rises and stays shut in reset. Its edges come in the same step as the core's, and the probe's
record was launched at 122,957.092 ns, two core periods later. The new rewrite run steps fail on
release 1.1's clock and pass on the new one, on the RTL and on both netlists (sign-off's gate
simulation).

Layout
------

The first layout of the new clock stopped at global routing with an overflow of one track on
Metal2, beside bank 3's upper pin corner, where the spine meets channel A:

::

    route: adjustments Metal2 0.2 Metal3 0.15 Metal4 0.0 Metal5 0.0 leave an overflow of 1 tracks
    [INFO GRT-9011] Tightest area (1526.4, 1598.4) (1555.2, 1627.2) um: 116% of what detailed
      routing can fill

Release 1.1 had passed there only on its second try, at 105%. Routability-driven placement (117%)
and a Metal2 adjustment of 0.15 (116%) left the overflow, and so did a halo of 10 um. A halo of
12 um keeps a second routing cell beside each SRAM edge free of cells and passed on the first try
at 107%. The crossbar region shrank from 428.9 to 421.3 um in width, and the layout routed with
0 DRC and 0 antenna violations.

============================  =========  =========  =========  ==============
Trial                         Halo (um)  Overflow   Tightest   Setup at route
============================  =========  =========  =========  ==============
New clock                     8          1          116%       not routed
Routability-driven placement  8          1          118%       not routed
Metal2 adjustment 0.15        8          1          116%       not routed
Halo 10                       10         1          118%       not routed
Halo 12                       12         0          107%       +0.266 ns
============================  =========  =========  =========  ==============

Verdicts
--------

``make signoff`` rebuilt every stage and signed the layout off. Every check passed but the mutant
score, which stands in ``signoff/pending``:

::

    PASS  lvs          24 of 24 items passed
    OPEN  mutants      1 of 2 items passed, 2210 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside)
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN prehnite (not signed off): 28 passed; open: mutants; not applicable: frozen,
      rebuilt, levels, faults, record

Every own check passed (four-state reset, scan shift through all eight chains in 883 or 884
cycles, each bank's read path in flat timing, the floorplan note, the clock gates, the resets
runs in the four-state simulator and the floorplan check), and each check's test on a bad input
failed it as it should. The gate simulation passed all eight runs on both netlists from three
random starts and from all ones, so the new rewrite steps hold on the netlists too.

``--release`` failed on the mutant score alone:

::

    FAIL  mutants      1 of 2 items passed, 2949 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside)
    SIGNOFF FAIL prehnite (not signed off): 29 passed; failed: mutants; not applicable: frozen,
      rebuilt, levels, faults

Sign-off's DRC with the kit's extra rules passed on the same GDS (``ran 863 KLayout rules,
density``, 3,258 s with four threads).

Mutants before and after
------------------------

=======================================  ==============  ==============
Draw                                     Release 1.1     Release 1.1.1
=======================================  ==============  ==============
All modules, caught of 30                23 (76.7%)      25 (83.3%)
Control logic, caught of 20              18 (90%)        19 (95%)
=======================================  ==============  ==============

The draw comes from each expression's text, so the new clock gate and the changed rewrite clock
moved it a little: the writer's second word slot is no longer drawn, and the fifth root slot's
value gate, set aside in release 1.1's run, is a survivor in this one. The spi run now catches the
bank window alias with bit 15 set, and the c2 run the two one-instance track table mutants (one of
them in the control draw). The five survivors of the full draw, and the control draw's one, are
given in ``tb/README.rst`` with the reason that no run within the specification sees them. Two
hold a clock gate open and change only power; ``make gating`` fails both kinds. Three take the
reset off a register that is loaded before it is read. One more caught mutant would meet the
85%, and none of the five can be caught by a test at the pins, so the item stays open with this
figure.

Figures against release 1.1
---------------------------

========================================  ===============  ===============
Figure                                    Release 1.1      Release 1.1.1
========================================  ===============  ===============
Standard-cell area (mm2)                  0.803            0.800
Utilization (%)                           52.0             51.9
Placed cells                              42,454           42,057
Setup, func, slow (ns)                    +0.518           +0.483
Hold, func, fast (ns)                     +0.088           +0.075
Setup, shift, slow (ns)                   +0.170           +0.170
Hold, shift, fast (ns)                    +0.088           +0.075
Clock skew (ns)                           0.751            0.717
Largest clock slew at a register (ps)     66               60
Power on the workload, typical (mW)       23.0             22.6
IR drop VDD, VSS (%)                      0.138, 0.126     0.131, 0.099
Tightest bank read stage (ns)             1.260            1.284
Track input (MB/s)                        100.5            100.5
Audit cycles x lanes                      3,961 x 4        3,961 x 4
DRC, LVS                                  pass, 24 of 24   pass, 24 of 24
========================================  ===============  ===============

Both goals of the sign-off configuration passed (power at most 32.0 mW, cell area at most
0.805 mm2). The hold at the formatter lost about 0.4 ns, since the launch clock now comes
through the gate rather than through the divider's clock-to-output and the mux. The flow's
report after routing gives 1.31 ns of hold and 3.10 ns of setup at the formatter.

Hand-off
--------

``make handoff`` wrote the views and ``make read_handoff`` read them back, every worst slack equal
to sign-off's:

::

    Mode   Corner  Check  Read back (ns)  Sign-off (ns)  Difference
    func   slow    setup  0.4827          0.4827         +0.0000     ok
    func   slow    hold   0.2183          0.2183         +0.0000     ok
    func   fast    setup  0.8772          0.8772         +0.0000     ok
    func   fast    hold   0.0747          0.0747         +0.0000     ok
    shift  slow    setup  0.1698          0.1698         +0.0000     ok
    shift  slow    hold   0.2183          0.2183         +0.0000     ok
    shift  fast    setup  4.7696          4.7696         +0.0000     ok
    shift  fast    hold   0.0747          0.0747         +0.0000     ok

KLayout read the GDS and the bond list. ``make pad_table`` left the bond list of
``doc/pad_table.rst`` as it was; the rebuilt chains now shift in 884 cycles on chains 2 and 3 and
883 on chain 4, and ``doc/output_pads.rst`` took the new pad and clock figures.

The CI test (``.ci/run`` on a clean clone of 7b86fc0, with an empty home) passed in 15 minutes
14 seconds, every bench run and the mutant check included.

Power by group
--------------

``make power_groups_signoff`` sums sign-off's per-instance power of the release layout by
register group. The script that sorts the cells knew no group for the rewrite port's new clock
gate and failed, so it was given one (a change after the release commit that changes no layout
and no check). Grouped:

::

    Gated groups                                                       2.525      2.78  28.84
    Ungated flops                            935                       4.041
    Clock tree above the gates                                 537     5.138
    C2 audit behind its unit gate           1309         2     357     0.635
    Rewrite port behind its clock             39         1      19     0.176
    Pads (276 cells)                                                   9.199
    SRAMs (10 cells)                                                   0.479
    Other logic (179782 cells)                                         0.438
    Total (190213 cells)                                              22.630

The rewrite port's 39 flops, which release 1.1 counted among the ungated flops, now sit behind
their own gate.

What stays open
---------------

- The mutant score, 25 of 30 against 26 asked, so ``--release`` cannot give SIGNOFF PASS. The
  chip is not signed off.
- The writer's second word slot serves no function (``doc/design_review.rst``, R45) and can go
  in the next RTL revision.
