Clock duty cycles and the MOSI edge: the ECO of release 1.0.1
==============================================================

Release 1.0 was timed with every clock at 50% and with MOSI against the rising edge of SCLK.
For release 1.0.1 the specification gives each input clock a duty cycle range (``doc/interface.rst``,
Clocks), and each mode's constraints gain a file in ``constraints/eco/`` that moves every falling
edge early and late by that range, as a source latency on the falling edge alone. The same files
time MOSI from the falling edge of SCLK, where a mode 0 master changes it, and bound the release of
the SCLK side by the arm bit to 5 ns.

Release 1.0 against the new constraints
---------------------------------------

The layout of release 1.0 was rebuilt from commit 7abe8d6's scripts (route stage setup +0.902 ns,
hold +0.084 ns at fast, the figures of ``17_release.rst``) and timed with the new files, one corner
a session, on the hand-off's nominal parasitics. Every path that starts or ends on a falling edge
passed but one:

::

    HALF mosi                   max   -1.179  spi_mosi -> u_core.u_spi_port.req_wdata[0]$_DFFE_PN0P_/D
    HALF rw_clk_register_reset  max    0.680  u_core.u_clock_reset.u_core_reset.released$_DFF_PN0_/Q -> ...rw_clk$_DFF_NN0_/RESET_B
    HALF rewrite_outputs        max    2.258  u_core.u_rewrite_port.rw_valid$_DFFE_PN0P_/Q -> rw_valid

Sign-off's own extraction of the same layout, in a run of the timing checks with a trial
configuration, gave -1.164 ns for MOSI at slow. The path shows the cause:

::

    25.000   25.000   clock spi_sclk (fall edge)
     2.500   27.500   clock network delay (propagated)
    20.000   47.500 v input external delay
     0.935   48.681 v u_pad_spi_mosi/p2c (sg13g2_IOPadIn)
     0.230   48.911 v hold14351/X (sg13g2_buf_4)
     0.638   49.549 v hold11858/X (sg13g2_dlygate4sd3_1)
     0.118   49.667 v hold14337/X (sg13g2_buf_1)
     0.657   50.324 v hold11859/X (sg13g2_dlygate4sd3_1)

Release 1.0's constraints let MOSI change as early as the rising edge that samples it (input delay
0 ns), while SCLK reaches the registers 1.4 ns after its pin, so hold repair put six buffers and
delay cells behind the pad. Against the falling edge the hold check has over 20 ns, and the six
cells only take 1.6 ns from the half period. At 50% the path passed by 1.3 ns, and at 45% it missed
by 1.2 ns.

ECO
---

``eco/eco.tcl`` reads release 1.0's finished database and walks from the MOSI pad through cells of
one input, which carry MOSI alone. It takes the six cells that hold repair added (``hold14351``,
``hold11858``, ``hold11848``, ``hold14337``, ``hold11849``, ``hold11859``), removes them within an
incremental global route, routes the joined nets again and fills their sites. Hold cells past a
gate with other inputs stay. The router wired 8 nets with no violation and no antenna fault, and
the stage ran in 6 s. In shift the tester holds ``spi_mosi`` low, which the shift file states by
case analysis, since no register takes its functional input while ``scan_en`` is high.

The sign-off run of the ECO variant (``signoff run signoff/prehnite.toml -D layout=eco``) passed
frozen with 6 cells removed, none added, moved or resized, and 8 nets rerouted. The paths below are
from sessions of one corner on sign-off's parasitics, with the duty cycles at the worst end.

===============================================  ===========  ===========  ===========  ===========
Path (setup / hold, ns)                          func slow    func fast    shift slow   shift fast
===============================================  ===========  ===========  ===========  ===========
MOSI to the SCLK side, from the falling edge     +0.202 /     +0.698 /     held low     held low
                                                 +21.860      +22.198
Divider to the ``rw_clk`` register (rise to      +1.894 /     +3.113 /     +16.543 /    +17.761 /
fall)                                            +4.799       +4.091       +20.387      +19.679
Reset release to the ``rw_clk`` register         +0.569 /     +2.467 /     +15.016 /    +18.015 /
(recovery / removal)                             +6.129       +4.718       none         none
Rewrite outputs against ``rw_clk``               +2.057 /     +3.670 /     n/a          n/a
                                                 +1.934       +1.544
``rw_clk`` register to its pad (tester strobe)   n/a          n/a          +0.166 /     +4.768 /
                                                                           +24.392      +20.223
MISO (full period, for comparison)               +16.631 /    +20.590 /    n/a          n/a
                                                 +5.744       +2.166
Arm bit to the SCLK side (bound of 5 ns)         +2.512       +4.025       n/a          n/a
===============================================  ===========  ===========  ===========  ===========

In shift the reset comes from ``rst_n`` itself past the bypassed synchronizers, bounded with no
removal check. The tightest half-cycle paths are MOSI at slow (+0.202 ns with SCLK at 45%) and, in shift, the
``rw_clk`` register to its pad (+0.166 ns with the tester's edge 0.5 ns off).

The whole sign-off of the ECO variant on this layout, with the GDS of release 1.0's fill, passed 30
checks, LVS 24 of 24 and DRC without the kit's extra rules among them. Setup was +0.166 ns (shift,
slow) and +0.202 ns (func, slow), hold +0.074 ns (shift, slow) and +0.086 ns (func, fast), power
47.8 mW and IR drop 0.34%. It failed only ``record``, whose figures were still release 1.0's:

::

    fail excepted_endpoints: 15102, recorded as 15046 (within 0.02)
    fail exceptions: 60, recorded as 58 (within 0.02)
    fail max_delays_ns: 71, recorded as 66 (within 1.32)
    fail setup_slack_ns: 0.1663, recorded as 0.6663 (within 0.174)

The new constraint files add two exceptions (the shift case analysis and the arm bit's bound), and
the worst setup moves to the shift mode's ``rw_clk`` pad. A run of the timing checks with
``--record`` renewed these figures in ``runs/signoff.csv``. Since release 1.0.1 each layout
variant records its figures under its own name there (``20_release_1_0_1.rst``). The kit's extra rules then failed
release 1.0's fill and bond pads, and the ECO's GDS was changed for them
(``19_drc_extra_rules.rst``), which moves no figure of this run.

``rw_clk``'s high and low times come from the same register's two edges, both on falling edges of
``core_clk``, and differ only by the register's and the pad's rise and fall delays. Timed without
derate into 10 pF, the falling edge reaches the pin 0.355 ns (slow) and 0.407 ns (fast) ahead of
the rising one, so ``rw_clk`` is high for 8.34 and 8.29 ns and low for 9.05 and 9.10 ns.

Not checked
-----------

- The duty cycles are checked by timing alone. The bench runs ``core_clk`` and ``spi_sclk`` at 50%
  and ``trk_clk`` at 40% or 60%.
- Clock jitter is not modelled beyond the uncertainty of 3% of each period.
- The figures of the table come from sessions of our own on sign-off's parasitics. Sign-off's
  report gives the worst path of each mode and corner, and these agree with it where they are the
  worst.
