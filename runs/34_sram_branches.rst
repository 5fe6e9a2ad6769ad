SRAM clock branches on the planned tree
=======================================

Release 1.3 gave each SRAM clock pin and the ``rw_clk`` register a branch of their own, ahead of
the registers that drive them (``runs/29_sram_clock.rst``). The branches toggle in every cycle,
while the Liberty charges an SRAM no clock power when all its enables are low, and a bank is
addressed in a small share of the cycles. At sign-off of release 1.3 the eleven SRAM branches drew
0.430 mW and the ``rw_clk`` branch 0.027 mW.

Two ways were open: a clock gate at the head of each branch, enabled by the SRAM's registered
enable, or taps nearer the SRAMs with smaller buffers. The first is an RTL change in the SRAM
wrappers. The testbench of this release is locked, and a gate whose enable is held open changes
nothing that a run at the pins can see, which is how two of the mutants that survived release
1.1.1 acted. A draw over the new wrappers could take such a site and bring the score under its
26 of 30, with no test to add. So the branches stay ungated and the change is in the layout. We
did not run the mutant check on a gated wrapper, so that risk is a judgement, not a figure. By
the release 1.3 table a gated branch would have saved most of the 0.43 mW.

The planned tree changes where the branches start. Its trunk of four ``buf_16`` stages below the
root (``doc/plan.rst``, Clock tree) leaves the registers 1.1 to 1.3 ns below the root and the
trunk, so the branches tap those, at the core centre, and nothing farther down the tree is early
enough. The change for the branches is then:

- The drive buffer at the tap is a ``buf_8`` in place of the ``buf_16``. The branches are 0.57 to
  1.43 mm, and a ``buf_8`` keeps the pin's slew in the SRAM's hold budget at that length.
- The long part of each branch, which reaches no register or SRAM clock pin, routes on Metal4 and
  Metal5 with the trunk (``CLOCK_TRUNK_LAYERS``).
- The ``buf_8`` is slower than the ``buf_16``, and with a three-stage trunk three banks fell back
  to 0.11 to 0.14 ns of hold at fast. The fourth stage gave them back (trials C and D of
  ``runs/33_clock_tree_trials.rst``).

Branches of release 1.4 at the clock tree stage (``build/flow/cts/sram_clock.txt``, at slow on the
placement estimate, hold at both corners):

::

    sram        pin    lead registers    sram    lead    hold    hold   wire  buf tries  tap
                        set        ns      ns      ns    slow    fast     um
    g_bank[0]   A_CLK  1.20     2.508   1.347   1.161   0.419   0.190    782    2     1  core_clk_trunk_2_out
    g_bank[1]   A_CLK  1.20     2.459   1.238   1.221   0.471   0.203    704    2     1  core_clk_trunk_1_out
    g_bank[2]   A_CLK  1.20     2.540   1.434   1.106   0.387   0.185    669    2     1  core_clk_trunk_3_out
    g_bank[3]   A_CLK  1.20     2.497   1.215   1.282   0.544   0.242    580    2     2  core_clk_trunk_1_out
    g_bank[4]   A_CLK  1.20     2.518   1.224   1.293   0.594   0.246   1086    2     3  core_clk_root_out
    g_bank[5]   A_CLK  1.20     2.497   1.213   1.285   0.535   0.230    976    2     1  core_clk_root_out
    g_bank[6]   A_CLK  1.20     2.444   1.261   1.183   0.445   0.177   1236    2     2  core_clk_root_out
    g_bank[7]   A_CLK  1.20     2.469   1.248   1.222   0.456   0.180   1126    2     1  core_clk_root_out
    u_delay_ram A_CLK  1.20     2.505   1.309   1.196   0.714   0.272   1232    2     3  core_clk_root_out
    u_delay_ram B_CLK  1.20     2.484   1.318   1.166   0.754   0.269   1261    2     3  core_clk_root_out
    u_log_ram   A_CLK  1.00     2.564   1.426   1.137   0.997   0.390   1408    2     2  core_clk_trunk_1_out

Every SRAM met its lead within 0.15 ns and the hold aim of 0.15 ns at both corners, the banks
with 1.11 to 1.29 ns of lead, the delay SRAM with 1.17 and 1.20 ns and the log SRAM with 1.14 ns
(0.75 ns in release 1.3). The ``rw_clk`` register's branch taps a leaf below the trunk and came
0.37 ns ahead of its place in the tree, for 0.5 ns asked, so the test modes' ``rw_clk`` output
keeps +0.234 ns at slow in sign-off (+0.589 ns in release 1.3), the chip's worst setup slack.

Power of the branches on the workload at typical, from the clock report on sign-off's table:

=======================  ===========  ===========  ===========  ===========
Part                     Release 1.3  Release 1.4  Internal     Switching
                         (mW)         (mW)         1.3 / 1.4    1.3 / 1.4
=======================  ===========  ===========  ===========  ===========
SRAM branches            0.430        0.394        0.231/0.144  0.199/0.250
``rw_clk`` branch        0.027        0.022        0.019/0.011  0.008/0.011
Both                     0.457        0.416
=======================  ===========  ===========  ===========  ===========

The smaller drive buffer took 0.09 mW of internal power off. The branches' wire grew from 9.1 to
11.4 mm, since release 1.3's taps included nets one or two levels below the root that stood
nearer the banks, and its switching power grew with it, so the branches lost only 0.04 mW. The
tree above the gates, 1.40 mW lighter, carries the power goal (``runs/37_release_1_4.rst``).
