Sign-off of the filled GDS
==========================

``13_signoff.rst`` left DRC as the one open item, with two causes: 2 windows of 800 um over the
bank array under 25% Metal1 (``M1Fil.h``), and the bond pads without exit metal (``Pad.fR``, 990
markers). Both were fixed in ``flow/gds.py``, the GDS was checked with ``signoff run --only drc``
alone, and then ``make signoff`` ran twice on the rebuilt layout.

Metal1 windows
--------------

A count of Metal1 in one 60 um square of filler cells north of bank 0 gave 11.7% (the rails
alone) and no fill at all, although the band between the rails is 2.5 um high after the 0.42 um
space to metal, room for the 1 um squares of the second fill pattern. The cause was in ``fill()``:
``fill_region`` returns the parts left beside the boxes that it places, but a polygon where no box
of the pattern fits at all goes into a separate list, which was not passed. So the second pattern
saw only the edges of areas that the 3 um squares had entered, and every narrow area of every
layer (each row's band, the gaps between routes) stayed empty. Both lists now go on to the next
pattern. Metal1 also takes a first pattern of 3 x 2 um boxes centred in each row, on a raster with
the row pitch, since the band holds a 1 um square of the square raster in only about 5 rows of 6.

Counted over the same windows by a KLayout script (not kept), Metal1 and its fill:

=================  ==================  ====================
800 um window      Before (%)          After (%)
=================  ==================  ====================
x 400, y 1600      23.5                46.1
x 1600, y 400      21.2                33.9
x 400, y 400       28.3                41.4
x 1600, y 1600     26.1                44.5
=================  ==================  ====================

The window at x 1600, y 400 stays the lowest because the keep-out takes a fifth of it.

Bond pad exit
-------------

The kit's rule asks that metal leaving the pad opening run on for 7 um. The pad cell's pin is only
3 um deep, and 4 um behind it lie the cell's own ring buses, so the exit cannot be drawn inside the
cell without shorting the pad to a ring. The bond pads now stand 8 um off the pads
(``BOND_PAD_BOX`` 5, -78, 75, -8 in the pad cell's coordinates), and a strip of Metal2 to TopMetal2
joins each to its pin (``BOND_EXIT_BOX``). The pad opening then stands 27.7 um from the seal ring,
over the 25 um that the kit recommends for wire bonding.

DRC alone
---------

``signoff run --only drc`` on this GDS passed 3 of 3 items in 34 minutes. Global densities from
its density deck:

==========  ===========  ===========  ===========
Layer       Before (%)   After (%)    Limits (%)
==========  ===========  ===========  ===========
Activ       38.73        38.45        35 to 55
GatPoly     22.53        22.26        15
Metal1      43.21        45.97        35 to 60
Metal2      45.83        46.19        35 to 60
Metal3      51.80        52.21        35 to 60
Metal4      53.46        53.87        35 to 60
Metal5      55.42        55.99        35 to 60
TopMetal1   44.16        44.38        25 to 70
TopMetal2   39.71        39.93        25 to 70
==========  ===========  ===========  ===========

"Before" is the DRC run of the last section of ``13_signoff.rst``. Activ and GatPoly drop a little,
since the bond pads and their exit strips now take 8 um more of the ring that the front-end fill
had outside the pads.

Metal5 stands 4 points under its maximum, since its fill also covers the SRAMs.

Bank paths on extracted parasitics
----------------------------------

The bank path check reads sign-off's slow corner SPEF only when sign-off's DEF equals ours, and
it never did: sign-off writes its DEF again from ours, and the four supply pins came back with the
``SPECIAL`` flag that ``flow/pad_links.tcl`` had not set. With the flag set, a DEF written again
from the final database is the same file, and the check now times the bank paths on the
extracted parasitics.

Whole runs
----------

The first ``make signoff`` on this layout gave SIGNOFF FAIL, with one item:
``fail pending/*: nothing fails under the pending row prehnite:drc: remove the row``. Every other
check passed, LVS (24 of 24) among them, and so did the project's own checks. The row was removed
and the run repeated.

The second run gave **SIGNOFF PASS**: 29 checks pass, and frozen, rebuilt, levels, faults and
record do not apply. It took 44 minutes on 8 jobs. LVS ended last, and DRC ended at 36
minutes. Its figures went to ``runs/signoff.csv`` and came out as in the
second run of ``13_signoff.rst``, since the cells and wires did not change:

==========================  =========  =========  =========
Slack (ns)                  slow       typical    fast
==========================  =========  =========  =========
func setup                  +0.925     +2.354     +3.010
func hold                   +0.220     +0.143     +0.068
shift setup                 +0.631     +3.655     +5.222
shift hold                  +0.009     +0.143     +0.090
==========================  =========  =========  =========

Power on the workload is 47.2 mW at the typical corner, and the static IR drop 0.30% on VDD and
0.25% on VSS, fed at the pads. LVS passed 24 of 24 items on the filled GDS. What sign-off notes as
not checked stays so: the SRAMs and the pad cells are black boxes in DRC and LVS, the kit's extra
DRC rules were not run (``extra_rules = false``, which sign-off allows above 10,000 cells), the
crossing entries of scheme ``other`` are listed with a reason and not verified, and power leaves
out glitches.

The project's own checks then passed, each with its test on a bad input failing as it must: the
four-state reset simulation, the scan shift through all eight chains (880 or 881 cycles each), the
bank paths (latency 7 on every bank, tightest DOUT stage 0.924 ns at bank 1, now on the
extracted parasitics), the floorplan note (audit 3,961 of 4,800 cycles with 4 lanes) and the
floorplan check on the final DEF.

==================================  ==================  ==================
Figure                              ``13_signoff.rst``  This run
==================================  ==================  ==================
Verdict                             SIGNOFF OPEN        SIGNOFF PASS
DRC                                 1,116 markers       pass
Metal1, lowest 800 um window (%)    21.2                33.9
Bank 1 DOUT stage slack (ns)        0.900, estimated    0.924, extracted
Setup, slow (ns)                    +0.925              +0.925
Hold, fast (ns)                     +0.068              +0.068
==================================  ==================  ==================

The specification's 52% utilization is still missed on this layout (51.0%). The third try of the
2,030 um core that would meet it is in ``15_core_2030.rst``.
