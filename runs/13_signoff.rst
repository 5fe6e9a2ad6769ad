Whole sign-off of the frozen RTL's layout
=========================================

``make signoff`` ran the whole sign-off (``signoff run signoff/prehnite.toml``, 8 jobs) on the
routed, filled and sealed GDS of ``12_frozen_route.rst``, in both modes at the slow, typical and
fast corners, and then the project's own checks. This is the first whole run on a layout of the
frozen RTL. It took 51 minutes, most of it in LVS (46 minutes) and the DRC decks (51 minutes,
side by side). The kit's extra DRC rules were left out, as sign-off does at a release of over
10,000 cells, since they take over an hour on this die.

First run
---------

The verdict was SIGNOFF FAIL. Apart from DRC and one routing item, every failure was a pending
row under which nothing failed any more:

=============  ====================================================================================
Check          Result
=============  ====================================================================================
rtl, gatesim   pass: the layout is the frozen RTL's, and the workload runs on the final netlist
power, ir      pass: 47.2 mW on the workload, IR drop 0.30% on VDD and 0.25% on VSS, fed at the
               bond edges of the 8 VDD and 8 VSS pads
grid           pass, the IO supplies too, now that every supply net has pins on its pads
constrained,   pass with the scan stage's bounds on chain inputs, lockup latches and links between
exceptions     clocks
crossings      ``rst_n to u_core.u_rewrite_port.byte_count[0]: stage 1 of 2 ... must feed one
               flip-flop``, and the same for the SCLK side. Both take ``rst_n`` directly by design
               (the rewrite clock is held in reset, SCLK runs only within a frame), so each has a
               ``[[crossing]]`` entry of scheme ``other`` ahead of the reset entry. A crossings run
               then passed 13 of 14 items, the 14th being the stale pending row.
routing        ``32 nets above Metal5: core_clk on TopMetal2 at 1079.000 2706.500 um ...``. These
               were the chip's own signal ports, which the pad ring step had put on the pad pins'
               TopMetal2 shape. They now stand on the same pins' Metal5 shape, and a routing run
               on the final layout with the ports moved passed every item.
lvs            pass, 24 of 24 items, with the SRAMs and pad cells as black boxes
drc            20 of 23 items fail, every one a density rule or the bond pads' exit rule, below
record         no row for prehnite in ``runs/signoff.csv`` yet
=============  ====================================================================================

Timing, all passing (worst of every item):

==========================  =========  =========  =========
Slack (ns)                  slow       typical    fast
==========================  =========  =========  =========
func setup                  +0.925     +2.354     +3.010
func hold                   +0.220     +0.143     +0.068
shift setup                 +0.631     +3.655     +5.222
shift hold                  +0.009     +0.143     +0.090
==========================  =========  =========  =========

The output budgets of R3 and R4 hold at the ports (``timing/func/*/setup.rpt`` and ``hold.rpt``):

::

    Endpoint: rw_data[0] (output port clocked by rw_clk)      slow setup
         13.0425   13.0425   clock rw_clk (rise edge)
         -7.5000   12.5625   output external delay
                    2.7865   slack (MET)
    Endpoint: spi_miso (output port clocked by spi_sclk)      slow setup
        -25.0000   23.5000   output external delay
                   16.2547   slack (MET)
    Endpoint: rw_overflow (output port clocked by rw_clk)     fast hold
                    1.9288   slack (MET)

The forwarded ``rw_clk`` rises 13.04 ns after its data launch, 1.5 core cycles, as R4 asks.

Second run
----------

With the crossing entries, the signal ports on Metal5 and the stale pending rows removed, the
whole run was repeated on the rebuilt layout with ``--record``, which wrote
``runs/signoff.csv``. Placement, route and every timing figure came out as in the first run.
The verdict was SIGNOFF OPEN: 28 checks pass (record among them), and drc, with the same 1,116
markers, is the one open item. The project's own checks passed again after it.

DRC
---

The main rules pass. What fails is the fill and the bond pads:

==========  ============  ===========
Layer       Global (%)    Minimum (%)
==========  ============  ===========
Activ       29.82         35
GatPoly     12.77         15
Metal1      26.50         35
Metal2      15.54         35
Metal3      30.99         35
Metal4      31.39         35
Metal5      26.26         35
TopMetal1   28.91         25
TopMetal2   23.44         25
==========  ============  ===========

The 800 um windows fail the 25% coverage rules on Activ and Metal1 to Metal5 as well (5 to 45
windows a layer). The fill of ``flow/gds.py`` keeps 1 um from every TRANS shape and stays off the
SRAMs and the keep-out, which leaves too little room on Metal2 in particular, and the Activ and
GatPoly fill goes only outside the core. The bond pads, drawn against the pad cells' outer edge
with no exit metal, break the recommended exit length of 7 um (``Pad.fR``, 64 to 622 markers a
layer). Sign-off notes and leaves out these markers only for a bond pad of the kit's own, and
this one comes from the flow platform. Both stay open in ``signoff/pending``. The density deck
alone took 36 minutes, so neither fix was tried in this run.

A count of the merged metal and fill in the GDS by region (a KLayout script, not kept) shows
where the density is lost:

==========  =====  ===================  ========  ==============
Layer       Die    Core without SRAMs   SRAMs     Outside core
==========  =====  ===================  ========  ==============
Metal1      26.5%  18.7%                38.4%     32.0%
Metal2      15.5%  5.2%                 38.1%     17.6%
Metal5      26.3%  5.3%                 15.9%     51.7%
==========  =====  ===================  ========  ==============

The metal fill hardly reaches the standard-cell area, although the cells' layouts carry no TRANS
shape. The GDS turned out to hold no fill layer at all (no datatype 22 on any layer): ``flow/gds.py``
read the fill boxes from a scratch layer through a region that reads lazily, and deleted that
layer before inserting them, so ``fill.txt`` counted boxes that never reached the file. This has
been so since the first GDS (``09_gds.rst``). With the boxes inserted first, the GDS grows from
152 to 259 MB. Its DRC is in the last section.

Own checks
----------

All passed after the whole run, each with its test on a bad input failing as it must: the
four-state reset simulation, the scan shift through all eight chains (880 or 881 cycles each),
each bank's read path in flat timing (latency 7, tightest DOUT stage 0.900 ns at bank 1), the
floorplan note (audit 3,961 of 4,800 cycles with 4 lanes) and the floorplan check on the final
DEF (utilization 51.0%, spine 419.84 um, keep-out empty, signal wires only on Metal1 to Metal5).
The bank path slacks in the note came from global route estimates in that run, because the
final DEF differed from the one sign-off had extracted.

==================================  ====================  ======================
Figure                              ``11_signoff.rst``    This run
==================================  ====================  ======================
Layout                              pre-freeze RTL        frozen RTL
Setup, slow (ns)                    +0.913                +0.925
Hold, fast (ns)                     +0.068                +0.068
Standard cells (placed)             44,159                44,496
Cell area (mm2)                     0.805                 0.802
Utilization (%)                     51.1                  51.0
Power (mW)                          no verdict            47.2
IR drop, VDD (%)                    no verdict            0.30
LVS                                 pass                  pass
DRC                                 unfinished            density and Pad.fR only
==================================  ====================  ======================

DRC of the filled GDS
---------------------

Two GDS files with the fill written were built from the same final DEF and checked with
``signoff run --only drc`` alone. With the fill as it was, the global densities all passed
(Metal2 45.8%, Activ 38.9%, GatPoly 22.7%, TopMetal2 39.7%), but Activ and GatPoly fill stood
too close to the seal ring (``AFil.c1`` 1,196, ``GFil.d`` 485) and 6 windows over the bank array
stayed under 25% on Metal5. Keeping the front-end fill 2 um inside the seal ring and letting
Metal5 fill cover the SRAMs, whose layouts stop at Metal4, cleared both. What is left is 2
windows of Metal1 over SRAMs (``M1Fil.h``) and the bond pads' exit metal (``Pad.fR``, 990
markers). LVS and the whole run were not repeated on the filled GDS.
