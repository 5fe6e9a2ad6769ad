Release 1.2
===========

Release 1.2 is commit d624bce. It moves the clock gates' test enable from ``test_mode`` to
``scan_en``, keeps one word slot in the C1 writer (``25_synthesis_1_2.rst``) and rebuilds the
layout from that RTL with the flow's scan enable tree over the gates and the shift constraints'
new ``scan_en`` window. It was cloned into a new folder with an empty home and the locked limits
beside it, and built with ``make THREADS=8 gds``. The final DEF was byte for byte the one that
the working tree had built. On that layout, side by side:

- ``make signoff`` (sign-off with 6 threads, then every own check and its bad input),
- ``signoff run signoff/prehnite.toml --release --out build/signoff/release -j 4``,
- ``signoff run signoff/prehnite.toml -D decks=full --only drc --out build/signoff/drc_full -j 4``,
- ``make handoff``, and ``make read_handoff`` once sign-off's report was written,
- ``make pad_table output_pads``.

Verdicts
--------

``make signoff`` signed the layout off with every check passing:

::

    PASS  mutants      2 of 2 items passed, 1778 s
            note: all: set aside by rule, without proof, and redrawn: 9, 18. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  lvs          24 of 24 items passed, 2404 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS prehnite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release bars gave the same:

::

    PASS  mutants      2 of 2 items passed, 2667 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS prehnite: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both mutant checks caught 26 of the 30 mutants of the full draw (86.7%) and all 20 of the
control draw, with mutant 9 set aside in each, as in the runs of ``26_mutants_1_2.rst``.

Every own check passed: the four-state reset simulation, the scan shift through all eight chains
(872 to 874 cycles), the new scan capture (``check_scan_capture.rst``), each bank's read path in
flat timing, the floorplan note, the clock gate check, the resets runs in the four-state
simulator and the floorplan check. Each check's test on a bad input failed it as it should. The
gate simulation passed every run on both netlists from three random starts and from all ones.

Sign-off's DRC with the kit's extra rules passed on the same GDS (``ran 863 KLayout rules,
density``, 0 violations, 2,976 s with four threads).

Figures against release 1.1.1
-----------------------------

========================================  ===============  ===============
Figure                                    Release 1.1.1    Release 1.2
========================================  ===============  ===============
Registers                                 7,072            6,989
Clock gates                               641              631
Standard-cell area (mm2)                  0.800            0.794
Utilization (%)                           51.9             51.8
Placed cells                              42,057           41,501
Setup, func, slow (ns)                    +0.483           +0.374
Hold, func, fast (ns)                     +0.075           +0.059
Setup, shift, slow (ns)                   +0.170           +0.150
Hold, shift, fast (ns)                    +0.075           +0.059
Clock skew (ns)                           0.717            0.738
Largest clock slew at a register (ps)     60               57
Power on the workload, typical (mW)       22.6             22.5
IR drop VDD, VSS (%)                      0.131, 0.099     0.128, 0.095
Tightest bank read stage (ns)             1.284            1.297
Track input (MB/s)                        100.5            100.5
Audit cycles x lanes                      3,961 x 4        3,961 x 4
Mutants, full and control draw            25/30, 19/20     26/30, 20/20
DRC, LVS                                  pass, 24 of 24   pass, 24 of 24
========================================  ===============  ===============

Both goals of the sign-off configuration passed (power at most 32.0 mW, cell area at most
0.805 mm2). The writer's 83 registers and the synthesis figures fell as the trial synthesis
expected. The worst functional setup path moved, but the layout is a new placement and no path
was lost to the change: the flow's report after routing gave +0.214 ns at slow on the global
route's estimate, against +0.374 ns at sign-off. The layout routed on the flow's second set of
global routing adjustments, with the tightest area at 103%, and the detailed route ended with no
violation and no antenna.

The scan enable tree
--------------------

``scan_en`` now drives every scan register's select and every gate's test enable, 7,620 pins,
through 1,091 buffers from a ``buf_8`` beside its pad (18 ``buf_8``, 120 ``buf_4``, 953
``buf_2``, at most eight loads each). The test_mode tree kept its 14 loads. We timed the shift
constraints on sign-off's final database and parasitics in OpenROAD, ``report_checks -from
[get_ports scan_en]``, with the clocks propagated:

==========================================  ==========  ==========
Figure, shift mode                          Slow        Fast
==========================================  ==========  ==========
Setup, ``scan_en`` to a gate's test enable  +1.46 ns    +2.86 ns
Hold, ``scan_en`` to a gate's test enable   +0.91 ns    +0.85 ns
Largest slew on the tree                    0.619 ns    0.376 ns
==========================================  ==========  ==========

The setup is taken with ``scan_en`` changing as late as the specification allows, 35 ns after the
rising edge, so it is the window's margin, not the tree's. The worst setup endpoint is the C2
audit's unit gate. The slew limit at the pins is the Liberty's, far above these figures.

Capture trial
-------------

Sign-off times two modes, and a capture is neither (R54). As a trial, we timed the release
layout with a third mode made from the shift constraints, with ``scan_en`` held at 0 by case
analysis on its port in place of the scan registers' selects, and without the case analysis on
``spi_mosi``. Every path inside the chip met setup and hold at all three corners (setup +0.150 ns
at slow, hold +0.059 ns at fast). Five endpoints missed hold at slow and typical, all from
``spi_mosi`` into the SPI side, by up to 0.83 ns at the tester's 1 ns hold: in test mode the SPI
side's clock comes through its test mux, later than the input. The tester therefore holds
``spi_mosi`` low through the capture as well as the shift, as the specification now says. The
trial configuration was not committed and is no sign-off mode, since the locked limits give
clocks and budgets for ``func`` and ``shift`` only.

Hand-off
--------

``make handoff`` wrote the views and ``make read_handoff`` read them back, every worst slack
equal to sign-off's:

::

    Mode   Corner  Check  Read back (ns)  Sign-off (ns)  Difference
    func   slow    setup  0.3738          0.3738         +0.0000     ok
    func   slow    hold   0.0951          0.0951         +0.0000     ok
    func   fast    setup  0.8359          0.8359         +0.0000     ok
    func   fast    hold   0.0592          0.0592         +0.0000     ok
    shift  slow    setup  0.1496          0.1496         +0.0000     ok
    shift  slow    hold   0.0951          0.0951         +0.0000     ok
    shift  fast    setup  2.8605          2.8605         +0.0000     ok
    shift  fast    hold   0.0592          0.0592         +0.0000     ok

KLayout read the GDS and the bond list. ``make pad_table`` kept the bond list and gave the
rebuilt chains' shift cycles (872 to 874), and ``make output_pads`` the pads' delays. The first
``make read_handoff`` ran before sign-off's report existed and failed on that alone.

What stays open
---------------

Nothing in ``signoff/pending``. The score of the mutant check has little margin: four survivors
of 30, and one more would fail it (``26_mutants_1_2.rst``). The capture is timed only by the
trial above.
