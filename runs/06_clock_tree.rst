Clock trees, SRAM clocks and hold repair
=========================================

The clock tree stage (``make cts``, ``flow/cts.tcl`` and ``flow/shift_hold.tcl``) starts from the
stitched design of 05_scan_chains.rst. The core clock enters at the middle of the north side,
so its tree starts from a ``sg13g2_buf_16`` placed at the core centre, by the crossbar. The
tree builder takes clusters of eight at most (the kit's fanout limit) within 60 um. The test
clock muxes put the ``trk_clk``, ``spi_sclk`` and ``rw_clk_div``
registers behind the same tree in its lower levels, so all four clocks have trees.

Placement repair strings
------------------------

Placement repair, on ideal clocks, leaves 4,089 ``rebuffer`` cells, many of them in strings of
dozens along side paths. Left in, the first tree missed by 1.5 ns before repair at
``u_core.u_rewrite_port.tail[12]``. The stage removes them before the tree (2,644 could be taken
out, the rest are held by their pins) and lets ``repair_design`` and the repair after the tree
rebuild what is needed.

SRAM clock pins
---------------

The tree builder clocked the SRAMs apart from their pin registers. At bank 0 the SRAM clock
arrived 0.26 ns after the address register's, which costs hold cells on every input. The stage
now moves each SRAM clock pin onto the leaf net that clocks most of its pin registers, where the
leaf has room under the fanout limit: 10 of the 11 SRAM clock pins moved. The log SRAM keeps its
own leaf, since its inputs come through logic and it has no pin registers. On bank 0 the SRAM
clock pin and its address register now hang on sibling leaves of one buffer (2.33 ns and
2.64 ns at the slow corner with 5% late derate on the SRAM side, 0.29 ns of which the common
path gives back).

Figures
-------

The constraints are read again once the tree stands (``::clock_tree_built``), then setup is
repaired with 50 ps of margin and hold with 100 ps at both corners. A second session reads the
shift mode's constraints on the same trees and repairs its hold, since shift runs every tree
from ``core_clk`` and the tester's inputs reach their flops up to a tree's latency early; the
functional repair never sees those paths.

==================================  ==============  ==============  ==============
Figure                              First tree      Skew bound      Final stage
==================================  ==============  ==============  ==============
core_clk latency, slow (ns)         2.40 to 3.04    2.30 to 2.91    1.56 to 2.97
Tree skew (ps)                      634             613             1,408
Clock buffers                       1,596           1,517           1,535
Hold buffers, functional            1,488           1,492           1,459
Hold buffers, shift                 none            19              19
Setup WNS, slow (ns)                +0.78           +0.69           +0.95
Hold WNS, slow / fast (ns)          +0.11 / +0.10   +0.10 / +0.10   +0.14 / +0.10
SRAM inputs failing hold            0 of 680        0 of 680        0 of 680
==================================  ==============  ==============  ==============

The first two trees were built with a bound on skew of 150 ps, an option that only the layout
tool of this flow has, so the stage no longer sets it. Without it the tree spends skew on setup
(1.4 ns in all, most of it behind the C2 clock gate), and sign-off's clock checks still pass: the
port registers of each clock lie within 0.10 ns of their mean at the slow corner in functional
mode and within 0.58 ns in shift, against limits of 0.5 and 1.2 ns, and the worst clock pin
slew is 86 ps against 150 (08_signoff_timing.rst).

These are placement estimates with propagated clocks. The hold slack of every timed SRAM input at both corners is in
``build/flow/cts/sram_hold.txt``: the worst is +0.21 ns at slow and +0.10 ns at fast. The tied
BIST and delay pins have no path and are not counted.

The forwarded ``rw_clk`` keeps its planned phase: at the slow corner ``rw_valid`` meets the
7.5 ns output budget against ``rw_clk`` at the pin with 2.95 ns to spare, and at the fast corner
``rw_overflow`` meets the 2.0 ns hold with 1.77 ns (``build/flow/cts/rewrite_port.rpt``).
