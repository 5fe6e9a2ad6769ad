Scan capture as a timed mode
============================

Until now a capture pulse was timed in neither sign-off mode (R54). The sign-off configuration now
has a third mode, ``capture``, with its constraints in ``constraints/capture/``: ``core_clk``
alone at 40 ns through the test clock muxes, ``test_mode`` at 1 and ``scan_en`` at 0 by case
analysis on their ports, the tester's budgets at the other ports, ``spi_mosi`` held at 0 and
``rst_n`` bounded as in shift. With ``scan_en`` at 0 every clock gate follows its functional
enable. The test-mode reset crossing of the configuration covers both test modes, and the cts
stage repairs hold in capture after shift (``flow/test_hold.tcl``). ``make flow_check``,
``make handoff`` and ``make read_handoff`` take the new mode.

We ran ``make gds THREADS=4`` in the working tree. The scan and cts stages ran again, since their
settings file changed. Shift's hold repair added 66 cells, and capture's repair found no hold
violation on the placement estimate and added none. The final DEF came out byte for
byte the one that sign-off had timed before the change, so func and shift lost nothing. On that
layout:

::

    signoff run signoff/prehnite.toml --only slack --out build/signoff/before -j 4    (before the change)
    signoff run signoff/prehnite.toml --only corners,parasitics,sdc,constrained,exceptions,slack,electrical,clocks,crossings \
      --out build/signoff/capture -j 4
    make flow_check THREADS=4
    make handoff THREADS=4
    make read_handoff THREADS=4 SIGNOFF_REPORT=build/signoff/capture/report.json

Verdicts
--------

Every check that ran passed:

::

    PASS  crossings    15 of 15 items passed, 24 s
    PASS  parasitics   3 of 3 items passed, 129 s
    PASS  electrical   28 of 28 items passed, 130 s
    PASS  corners      15 of 15 items passed, 130 s
    PASS  slack        57 of 57 items passed, 130 s
    PASS  clocks       21 of 21 items passed, 201 s
    PASS  sdc          31 of 31 items passed, 201 s
    PASS  constrained  26 of 26 items passed, 201 s
    PASS  exceptions   3 of 3 items passed, 201 s
    SIGNOFF PARTIAL prehnite (not signed off): 9 passed; not run: lock, design, ...

The crossing check searched the capture mode, where the test-mode entry of ``rst_n`` took 7,084
crossings past the bypassed synchronizers. With that entry limited to shift, as before, the same
check failed on 7,152 unlisted crossings of capture, the first from ``rst_n``.

Slacks
------

Worst slack of each mode (ns). Func and shift are the same before and after the change.

=======  ======  =====  =======  ===============================================================
Mode     Corner  Check  Slack    Path
=======  ======  =====  =======  ===============================================================
func     slow    setup  +0.374   ``u_core_reset.released`` to the ``rw_clk`` register (recovery)
func     slow    hold   +0.095   bank 7 ``pin_wdata[0]`` to its SRAM
func     fast    setup  +0.836   ``spi_mosi`` to ``u_spi_port.frame_write``
func     fast    hold   +0.059   bank 5 ``pin_wdata[6]`` to its SRAM
shift    slow    setup  +0.150   the ``rw_clk`` register to the ``rw_clk`` pad
shift    slow    hold   +0.095   bank 7 ``pin_wdata[0]`` to its SRAM
shift    fast    setup  +2.861   ``scan_en`` to the C2 unit gate
shift    fast    hold   +0.059   bank 5 ``pin_wdata[6]`` to its SRAM
capture  slow    setup  +0.150   the ``rw_clk`` register to the ``rw_clk`` pad
capture  slow    hold   +0.095   bank 7 ``pin_wdata[0]`` to its SRAM
capture  fast    setup  +4.746   the ``rw_clk`` register to the ``rw_clk`` pad
capture  fast    hold   +0.059   bank 5 ``pin_wdata[6]`` to its SRAM
=======  ======  =====  =======  ===============================================================

The capture's worst setup is the tester's 10 ns output budget on a path that starts on the
falling edge, and its worst hold is the SRAM input hold that func and shift share. The crossings
of func meet hold at fast, for example the track FIFO's write pointer into its synchronizer at
+0.15 ns and the FIFO's output register at +0.25 ns.

Note that shift already timed these paths. The kit's scan flops check ``D`` against the clock
whatever ``SCE`` holds, so the shift constraints, which hold ``SCE`` at 1, time every register's
functional input on the one clock too. In OpenROAD on sign-off's fast parasitics the write pointer
synchronizers came out at +0.15 ns in shift and in capture alike, and the worst capture slacks
differ from shift's by less than 0.1 ps. What the capture mode adds is the crossing search of a
capture and a mode of its own in the flow and the hand-off, which keeps a capture timed should
the shift constraints or the kit's cells change.

Hand-off
--------

``make handoff`` wrote ``prehnite.capture.sdc`` beside the other two, and its audit found every
kind of constraint of the mode (13), its clock and its four derate factors. ``make read_handoff``
read every view back, with each worst slack equal to sign-off's:

::

    Mode     Corner  Check  Read back (ns)  Sign-off (ns)  Difference
    func     slow    setup  0.3738          0.3738         +0.0000     ok
    func     slow    hold   0.0951          0.0951         +0.0000     ok
    func     fast    setup  0.8359          0.8359         +0.0000     ok
    func     fast    hold   0.0592          0.0592         +0.0000     ok
    shift    slow    setup  0.1496          0.1496         +0.0000     ok
    shift    slow    hold   0.0951          0.0951         +0.0000     ok
    shift    fast    setup  2.8605          2.8605         +0.0000     ok
    shift    fast    hold   0.0592          0.0592         +0.0000     ok
    capture  slow    setup  0.1495          0.1495         +0.0000     ok
    capture  slow    hold   0.0951          0.0951         +0.0000     ok
    capture  fast    setup  4.7461          4.7461         +0.0000     ok
    capture  fast    hold   0.0592          0.0592         +0.0000     ok

What was not run
----------------

Only the timing checks and the crossing check ran, so this is no sign-off. ``runs/signoff.csv``
holds no capture figures until the next ``make signoff``. The flow check of the capture mode was
run once on a copy of the constraints with a mistyped mux name, and it failed on the constraint
that matched nothing.

Release 1.3 later replaced the ``rst_n`` bound of both test modes by the tester's input window,
1 to 10 ns after a rising edge, with recovery and removal checked (R56, ``runs/30_reset_tree.rst``).
