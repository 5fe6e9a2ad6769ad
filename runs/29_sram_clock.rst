SRAM clock schedule
===================

Up to release 1.2 every SRAM clock pin sat on a leaf of the core_clk tree with its pin registers,
so the SRAM and the registers that drive it were clocked together. The SRAM Liberty asks up to
1.03 ns of hold at slow and 0.40 ns at fast on its inputs, and a register's clock to output is
0.37 ns at slow, so the hold repair strung delay cells on every input. In the clean build of
release 1.2 the clock tree stage found 677 endpoints short of hold and inserted 1,120 hold cells,
and the routed layout held 1,545 of them, 1,095 on SRAM inputs. The first global route overflowed
by 2 tracks and passed on the second set of layer adjustments.

Release 1.3 clocks each SRAM ahead of the registers that drive it by a planned lead (``doc/plan.rst``,
SRAM clock schedule): 1.2 ns at slow for the banks and the delay SRAM and 1.0 ns for the log SRAM,
from the Liberty's hold at both corners with the repair's margin and the derates. The clock tree
stage builds it in ``flow/cts.tcl``. Each SRAM clock pin leaves its leaf for a branch of its own, a
``buf_16`` beside a tap on an ungated net of the tree and a ``buf_4`` at the clock pin, and the taps
are tried nearest first until one meets the lead within 0.15 ns with 0.15 ns of hold in hand at
both corners. The hold repairs keep off the nets into SRAM inputs, so sign-off alone judges their
hold. The settings are in ``flow/backend_settings.mk`` (``SRAM_CLOCK_*``).

The first working form hung the SRAM clock pin straight on a net above its registers. The long
wire then loaded the tree above, and the rw_clk pad's output in shift fell to -0.17 ns on the
placement estimate. A buffer at the tap and an unbuffered millimetre of wire to the pin gave the
SRAM a 2.5 ns hold, since that hold grows with the slew at the clock pin. Repeaters every 250 um
cost more lead than the wire. The form kept has a strong buffer at the tap, a small one at the pin
and no repeater below 1.5 mm.

Branches built
--------------

The clock tree stage's report of the release layout (``build/flow/cts/sram_clock.txt``), at slow on
the placement estimate. "Registers" is the earliest clock arrival among the registers that start a
path to the SRAM's inputs, and the hold columns are the worst SRAM input at each corner:

::

    sram                 pin    lead registers    sram    lead    hold    hold   wire  buf tries  tap
                                 set        ns      ns      ns    slow    fast     um
    g_bank[0]            A_CLK  1.20     2.635   1.373   1.263   0.471   0.187    976    2     8  core_clk_root_out
    g_bank[1]            A_CLK  1.20     2.666   1.382   1.284   0.517   0.218    978    2     7  core_clk_root_out
    g_bank[2]            A_CLK  1.20     2.642   1.363   1.279   0.483   0.204    826    2     7  core_clk_root_out
    g_bank[3]            A_CLK  1.20     2.662   1.553   1.109   0.335   0.179    807    2     1  clknet_1_1__f_core_clk_root_out
    g_bank[4]            A_CLK  1.20     2.677   1.479   1.198   0.417   0.187    512    2     3  clknet_1_0_0_core_clk_root_out
    g_bank[5]            A_CLK  1.20     2.591   1.375   1.216   0.429   0.212    828    2     2  core_clk_root_out
    g_bank[6]            A_CLK  1.20     2.706   1.515   1.191   0.392   0.170    662    2     2  clknet_1_0_0_core_clk_root_out
    g_bank[7]            A_CLK  1.20     2.664   1.410   1.253   0.477   0.217    978    2     2  core_clk_root_out
    u_delay_ram          A_CLK  1.20     2.631   1.562   1.068   0.525   0.233    683    2     1  clknet_1_0_0_core_clk_root_out
    u_delay_ram          B_CLK  1.20     2.702   1.573   1.129   0.714   0.284    687    2     1  clknet_1_0_0_core_clk_root_out
    u_log_ram            A_CLK  1.00     2.634   1.881   0.753   0.690   0.258    933    2    17  clknet_3_5_0_core_clk_root_out

Every bank and the delay SRAM met the lead. The log SRAM found no tap within 0.15 ns of 1.0 ns
with the hold aim in hand among its 17, and its branch is the one nearest the lead with the aim,
0.75 ns. Its inputs come through the margin log's logic, which carries the rest of the hold. The
rw_clk register has a branch of the same kind (``build/flow/cts/forward_clock.txt``), 0.50 ns asked
and 0.50 ns built, from ``clknet_leaf_7_core_clk_root_out`` 228 um away.

Hold cells and SRAM input hold
------------------------------

We counted the hold repair's cells (``hold*``) in the final DEF and followed each string to its
load, and timed every SRAM input with sign-off's extracted parasitics of each layout:

=====================================  ===============  ===============
Figure                                 Release 1.2      Release 1.3
=====================================  ===============  ===============
Hold cells inserted at the tree stage  1,120 (677       135 (158
(functional repair)                    endpoints)       endpoints)
Hold cells in the routed layout        1,545            216
On bank SRAM inputs                    1,044            0
On the delay SRAM's inputs             33               0
On the log SRAM's inputs               18               0
Area of all hold cells                 20,120 um2       2,266 um2
Worst SRAM input hold, slow            +0.096 ns        +0.362 ns (bank 3)
Worst SRAM input hold, fast            +0.059 ns        +0.156 ns (banks 3 and 6)
Worst DOUT register hold, fast         +1.615 ns (log)  +1.414 ns (log)
                                       +2.029 ns        +1.620 ns
                                       (banks)          (banks)
=====================================  ===============  ===============

No hold cell stands on an SRAM input in any mode. The worst input at fast of each SRAM in the
release layout, from sign-off's parasitics: banks 0 to 7 +0.200, +0.187, +0.216, +0.156, +0.159,
+0.200, +0.156 and +0.218 ns, the delay SRAM +0.208 ns and the log SRAM +0.277 ns. The shift and
capture modes time the same paths with the same hold uncertainty, and sign-off's hold in every
mode passed (``runs/31_release_1_3.rst``). The lead's price is the DOUT registers' hold at fast,
which lost about 0.4 ns and keeps 1.4 ns or more.

Bank read path
--------------

Flat timing of each bank's seven stages on sign-off's slow parasitics (``make bank_paths``), slack
in ns:

====  ======  ==========  ===========  ===========  ===========  =======
Bank  Issue   Pin input   SRAM access  DOUT stage,  DOUT stage,  Latency
                                       release 1.2  release 1.3
====  ======  ==========  ===========  ===========  ===========  =======
0     2.778   5.761       6.044        1.386        2.254        7
1     3.416   5.635       6.014        1.382        2.359        7
2     2.710   5.759       6.011        1.297        2.271        7
3     2.999   5.581       6.232        1.385        2.197        7
4     3.246   6.409       6.160        1.371        2.167        7
5     3.598   6.235       6.043        1.322        2.339        7
6     2.954   6.416       6.112        1.465        2.190        7
7     2.912   6.308       6.081        1.319        2.412        7
====  ======  ==========  ===========  ===========  ===========  =======

The SRAM read into the DOUT registers stays the tightest stage of the bank path, at 2.167 ns
(bank 4) against 1.297 ns (bank 2) in release 1.2, and the issue stage comes next at 2.710 ns
(bank 2). The issue, pin input and SRAM access columns are release 1.3's; the return, select and
requester stages keep 5.9 ns and more. Every bank keeps a latency of 7 cycles in its bench
and in flat timing.

Congestion at the bank pin corners
----------------------------------

The first global route now passes on the flow's first set of layer adjustments (0.3, 0.25, 0 and
0.05 on Metal2 to Metal5), at 8 threads, with the tightest area at 106% of what detailed routing
can fill, at (1,526, 1,426) um beside the spine. Release 1.2 overflowed by 2 tracks there and
passed on the second set with its tightest area at 103%. The congestion map's new table of the
bank pin corners (``flow/congestion_map.py``, wires of the guides over the tracks within 60 um of
each end of a pin edge, before adjustment) changed little at the inner corners, where the
channels meet the spine:

========================  ==============  ==============
Inner pin corner          Release 1.2     Release 1.3
========================  ==============  ==============
Bank 0                    0.59            1.23
Bank 1                    1.10            1.10
Bank 2                    1.35            1.38
Bank 3                    1.37            1.21
Bank 4                    1.18            0.96
Bank 5                    1.52            1.07
Bank 6                    0.78            0.86
Bank 7                    1.56            0.98
========================  ==============  ==============

Release 1.2's map came from its second global route. The hold cells stood in the rows beside the
pin registers and their wires mostly stay inside one routing cell, which the map leaves out as
pin access, so their removal shows in the overflow rather than in these shares.

Clock, area and power
---------------------

============================  ===============  ===============
Figure (sign-off)             Release 1.2      Release 1.3
============================  ===============  ===============
Clock latency, mean           2.435 ns         2.577 ns
Clock skew                    0.738 ns         0.749 ns
Clock slew at typical         57.2 ps          64.2 ps
Standard-cell area            0.7937 mm2       0.7726 mm2
Power on the workload         22.48 mW         23.04 mW
Of it: SRAM and rw_clk        none             0.46 mW
branches
Of it: clock tree buffers     5.46 mW          5.61 mW
Of it: hold cells             0.034 mW         0.016 mW
============================  ===============  ===============

The cell area goal of 0.780 mm2 is met with 7,400 um2 to spare. The power goal of 22.48 mW is
not: the branches toggle every cycle and draw 0.46 mW, while all hold cells together drew only
0.034 mW in release 1.2, since a bank's inputs change in about 1% of the cycles, and the tree
buffers draw 0.15 mW more on the new placement (``runs/30_reset_tree.rst``). Without the
branches the layout would still draw 22.58 mW. ``signoff/pending`` lists the goal. In a trial,
facing banks and the delay SRAM's two ports shared six branches in place of eleven, which cut
the branches' power by about 0.15 mW on the flow's estimate but left bank 4 with 0.06 ns of hold at
fast on the estimate and overflowed the first global route by one track, so it was not kept.

Not checked
-----------

The branch wires are routed on whatever layers the router picks, and no run compared a branch on
Metal4 and Metal5 alone. The lead and hold columns of the branch table are the placement estimate;
the sign-off figures are those of the hold table.
