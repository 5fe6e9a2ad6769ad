Layout of the gated RTL
=======================

This record follows the gated RTL (``21_gating_synthesis.rst``) through the tree, the power
estimate and the first sign-off runs, up to the layout that release 1.1 takes. The flow and the
floorplan are release 1.0.1's, with its constraints and GDS options now in the base flow.

Clock tree
----------

The first trees were built on the RTL with only the bank array gated (288 gates), and judged at
the tree stage.

=========================================  ==========  ============  ===========  ==========
Tree                                       Clock       Hold cells    Cell area    Largest
                                           buffers                   (um2)        register
                                                                                  slew (ps)
=========================================  ==========  ============  ===========  ==========
Release 1.0.1's RTL, stock builder         1,495       1,585         796,654      84
Bank gated, stock builder                  1,936       1,584         811,302      84
Bank gated, trees only on the root, muxes  1,388       3,688         844,933      533
and C2 gates, register gates drive flops
Bank gated, stock builder, SRAM clocks on  1,936       1,191         803,558      84
the gates' leaf
=========================================  ==========  ============  ===========  ==========

Left to itself, the tree builder puts one to three small buffers behind each register gate,
since the gate cell cannot drive eight clock pins at the edge rate that it aims at. Building
trees only above the gates (``-clk_nets``) left every gate driving its flops straight, with
edges of 533 ps, and the tree above was not balanced against the C2 unit gate's branch: the C2
lanes were clocked late and took 1,566 hold cells. That was dropped, and the plan now counts the
buffers behind the gates (``design_review.rst``, R37). Moving each SRAM clock pin onto the leaf
that clocks its pin registers' gates, never onto a gated net, clocks the SRAM a gate and a buffer
delay ahead of its pin registers and took 393 hold cells off the SRAM inputs.

With every unit gated (638 register gates) the stock tree gave these figures at sign-off, against
release 1.0.1's:

=============================================  ===============  ===============
Figure                                         Release 1.0.1    Release 1.1
=============================================  ===============  ===============
Clock buffers                                  1,496            2,544
Clock gates                                    2                640
Clock buffer power (mW)                        11.01            5.45
Clock gate power (mW)                          0.00             1.17
Flop and latch power (mW)                      26.54            5.79
Skew (ns)                                      0.744            0.835
core_clk insertion at slow (ns)                2.29             2.32
Largest clock slew at a register (ps)          97               60
Hold cells                                     1,643            1,453
Hold cells at the bank SRAM inputs             1,374            1,041
=============================================  ===============  ===============

There are more buffers, but about 1,500 of them stand behind the register gates and are idle
most of the time. The
remaining hold cells are the SRAM inputs (1,041 at the banks, 27 at the delay SRAM), which need
about 1.1 ns at slow however the clocks stand, the rewrite port's outputs against the forwarded
``rw_clk`` (135) and the track input's first registers (25), and they take under 2% of the
standard-cell area.

Power estimate after the tree
-----------------------------

``make power_estimate`` runs the bench's workload on the tree stage's netlist from unknown values
and prices every instance at the typical corner, with placement parasitics. Every pin was
annotated. Against the plan's per-group figures (excerpt of ``build/flow/power/groups.txt``):

=================================  ========  ========  ========
Group                              1.0.1     Plan      Estimate
                                   (mW)      (mW)      (mW)
=================================  ========  ========  ========
Bank, all eight register groups    13.58     1.06      0.74
Writer row maps                    3.94      0.26      0.14
Record queue                       2.59      0.21      0.11
C1 solver                          1.68      0.13      0.09
C1 syndromes, walk, receive        3.03      0.67      0.63
Other gated groups                 4.02      0.45      0.43
Gated groups                       28.84     2.78      2.13
Ungated flops                                          2.30
Tree above the gates                                   5.27
Pads, SRAMs, other logic, C2                           10.55
Total                              47.8      22        20.2
=================================  ========  ========  ========

The estimate is 20.2 mW. Groups fed by the track stream (syndromes, word assembly, FIFO) came out
slightly above the plan, the rarely used ones below it. The ``rw_clk`` pad drives 10 pF at every
edge of the divided clock and takes 9.1 mW, nearly half the total, which gating cannot touch.

First sign-off and its fixes
----------------------------

The first whole sign-off of the gated layout failed one item besides the open mutant score:

::

    fail hold/shift/slow_1p08V_125C: -0.058725 ns (at least 0), trk_data[1] to
      u_core.u_margin_log.queue[11][23]$_DFF_PN0_/SCD

A chain's first flop now stood behind a gate and its buffer, 0.4 ns later than an ungated leaf,
and the pad's long input wire was slower for hold in the extraction than in the placement
estimate (+0.208 ns there). The shift hold repair now works against a tester hold budget
0.35 ns earlier on the chain inputs. The layout tool's own report also showed the bank array's
single reset flag, a falling-edge flop, reaching all 288 of its gates in half a cycle with
0.20 ns left, so each bank got its own flag. Both changes together:

=============================  =============  =============
Figure                         First run      Fixed
=============================  =============  =============
Setup, func, slow              +0.050 ns      +0.542 ns
Hold, func, fast               +0.048 ns      +0.056 ns
Setup, shift, slow             +0.261 ns      +0.260 ns
Hold, shift, slow              -0.059 ns      +0.090 ns
Cell area                      0.7988 mm2     0.7951 mm2
Power                          22.76 mW       22.55 mW
=============================  =============  =============

The project's scan shift check then failed five chains by up to five cycles. Some chains start
with several of the falling-edge reset flags in a row, and each of those after the first adds a
shift cycle, which the check's count did not allow for. The count was corrected, and all eight
chains shift in the netlist as counted (883 or 884 cycles).

Core size
---------

At 0.795 mm2 of cells, 52% asks for a 2,025.7 um core. A run with the core one row smaller
(536 rows, 2,026.1 um) placed and routed with no overflow and met timing, but its repair added
9,400 um2 of buffers, to 0.8045 mm2 and 52.2%, 700 um2 under the area ceiling. The 537-row core
of release 1.0.1 (2,029.9 um) gives 51.8% with 0.795 mm2 and keeps the area margin, so release
1.1 keeps it, and with it the bank columns, spine, channels, keep-out, grid and pad ring. The die
is 2,816 um for any core from 2,005 to 2,036 um, since the pads stand on a 136 um pitch.

The bench is locked for this release. Sign-off's mutant check drew new mutants from the gated
RTL and caught 23 of 30 over all modules (85% asked), so that item stands open in
``signoff/pending`` with its survivors.
