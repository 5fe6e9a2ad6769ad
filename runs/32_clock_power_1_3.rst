Clock power of release 1.3
==========================

Release 1.3 missed its power goal by 0.56 mW (23.04 mW against 22.48 mW). This record takes the
release 1.3 layout apart by clock network, to find where the clock power goes before the tree is
planned anew. Both reports were run on the layout and sign-off of a clean build of 5e66676:
``make power_groups_signoff``, which sums sign-off's per-instance power by register group, and
``make clock_report``, which walks the ``core_clk`` tree of the func mode from the pad and prices
each part from sign-off's table, on sign-off's SPEF (``checks/README.rst``, Clock tree report).

Power by group
--------------

From ``build/signoff/full/power_groups.txt``, on the workload at typical:

====================================  =======  =====  =======  ==========
Group                                 Flops    Gates  Buffers  Power (mW)
====================================  =======  =====  =======  ==========
Gated groups (20 groups)              4,791    631    1,476    2.485
Ungated flops                         927                      3.995
Clock tree above the gates                            651      5.687
C2 audit behind its unit gate         1,309    2      341      0.618
Rewrite port behind its clock         39       1      18       0.186
Pads (276 cells)                                               9.202
SRAMs (10 cells)                                               0.479
Other logic                                                    0.384
Total                                                          23.036
====================================  =======  =====  =======  ==========

The pads are nearly all the ``rw_clk`` pad into its 10 pF and stay as they are. The next item is
the tree above the gates, which toggles in every cycle. Its 651 buffers in this table include the
SRAM and ``rw_clk`` branches and the ``trk_clk`` and ``spi_sclk`` trees ahead of their gates.

The core_clk tree
-----------------

The clock report splits the func tree of ``core_clk`` (``build/flow/final/clock_report.txt``):

::

    Part            Buffers Inverters Nets Loads   Wire
                                                   (um)
    Above the gates     548         1  550  1941  72352
    Below the gates    1762         0 2377  7699 128590
    SRAM branches        22         0   22    22   9107
    rw_clk branch         1         1    2     2    220

    Part                        Cells Internal Switching Leakage  Total
                                          (mW)      (mW)    (mW)   (mW)
    Tree above the gates          549    2.135     2.758   0.000  4.892
    Clock gates                   615    1.106     0.033   0.000  1.139
    Trees below the gates        1762    0.191     0.213   0.000  0.404
    SRAM branches                 22    0.231     0.199   0.000  0.430
    rw_clk branch                  2    0.019     0.008   0.000  0.027
    Ungated registers            765    3.643     0.048   0.001  3.691
    Gated registers             5936    1.486     0.133   0.004  1.623

The 549 buffers above the gates serve about 1,400 sinks (615 gates, 765 ungated registers, the
SRAM branches' taps), one buffer for every 2.5 sinks, in up to 14 levels. 89 of their nets drive a
single load and 83 drive two: strings that delay near sinks so that they match far ones. The 615
gates sit at levels 8 to 12, the ungated registers at 10 to 14. Behind the gates, where a gate
drives eight registers in 506 cases, the builder put 1,762 buffers, about three a gate, and the C2
unit gate's tree reached six levels. At the arrival of the rising edge the registers spread over
0.53 ns at slow (branches left out) around a mean of 2.73 ns, and the gates came 0.39 ns ahead of
their registers.

The CTS log gives the cause. The tree builder aims at a slew of 83.6 ps at the registers, which
it takes from the libraries' pace, and with that aim a ``buf_2`` leaf drives three or four sinks
(fanout of the tree's nets 1:112, 2:337, 3:337, 4:899, 5:213, 6:51, 7:10, 8:21). It ran with no
skew bound, so it spent skew on timing (1.44 ns at the stage's estimate). Sign-off allows 150 ps
at typical, about 230 ps at slow.

The tree above the gates, 4.89 mW, is 21% of the chip. Behind the gates the trees cost only
0.40 mW, since a gate is open in a few percent of the cycles. The SRAM branches cost 0.43 mW and
the ``rw_clk`` branch 0.03 mW. The gates' own 1.14 mW and the registers' clock pins (about 1.8 mW
of the ungated registers' 3.69 mW, an estimate from the Liberty pin power) are set by the RTL.
The plan therefore takes the power from the tree above the gates (``doc/plan.rst``, Clock tree).

Not reconciled: sign-off's skew of 0.749 ns is not reproduced by the report, which gives the
spread of arrivals (0.875 ns over all registers, 0.527 ns without the ``rw_clk`` register on its
branch), since sign-off's definition is not in the project. The report's mean latency at slow is
2.73 ns with the 5% late derate and 2.60 ns without it, against sign-off's 2.58 ns.
