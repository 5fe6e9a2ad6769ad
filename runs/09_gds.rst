GDS: bond pads, seal ring and fill
==================================

The GDS stage (``make gds``, ``flow/gds.py``) reads the final DEF in KLayout with the kit's
layouts for the cells, pads and SRAMs, and adds three things to the top cell as plain shapes:
a 70 um bond pad against the outer edge of each of the 64 pads, the kit's seal ring on the die
edge (its own script, 4.2 um wide, 32 um in from the edge), and fill. The pad and bond list is
written beside it (``build/flow/gds/bond_list.csv``: pad, cell, side, slot, signal, bond pad
centre, package lead). QFN-64 leads are counted counter-clockwise from lead 1 at the north end
of the west side.

Fill
----

Fill stays inside the seal ring, off the southeast keep-out and off the SRAMs. Metal1 to Metal5
take squares of 3.5 or 4 um and then 1 um squares in what is left, 0.42 um from any shape of
the layer. TopMetal1 and TopMetal2 take 5 x 10 um bars 3 um from their own metal. Activ and
GatPoly fill of the kit's sizes cannot fit between the well edges of a cell row, so they go only
outside the core, 2 um clear of every pad cell and bond pad.

The first version worked out the open area of each layer flat over the whole die. Activ alone
ran 23 minutes, since it sized millions of gate and contact shapes, and the first tiled version
spent 1.6 s per layer and tile. The stage now works out the metal areas with KLayout's tiling
processor on eight threads, places each pattern with ``fill_region`` on a raster fixed to the
origin, and reads the placed boxes back flat in one pass; flattening the fill instances one by
one had rebuilt the top cell's index each time.

=============  =========  =============
Layer          Shapes     GDS layer
=============  =========  =============
Activ          52,104     1/22
GatPoly        88,599     5/22
Metal1         121,925    8/22
Metal2         231,784    10/22
Metal3         131,908    30/22
Metal4         150,894    50/22
Metal5         148,946    67/22
TopMetal1      24,760     126/22
TopMetal2      23,315     134/22
=============  =========  =============

The stage takes 100 to 160 s on eight threads, with other runs beside it, and writes 152 MB.
The top cell is the only top cell, and within the keep-out the GDS holds no shape but the die
and seal ring boundary markers (189/4 and 39/4), which cover the whole die.

Density
-------

Sign-off's DRC (run with ``--only drc,lvs``) ran the kit's density deck on the GDS with the
fill above, whose spaces were the kit's own fill script's: 1.5 um on Metal1 and Metal2, 2 um
above, 1.6 um on Activ. It failed on 126 windows and six global rules, all minimums:

=========  ===========  ========
Layer      Global (%)   Minimum
=========  ===========  ========
Activ      30.12        35
GatPoly    13.13        15
Metal1     26.63        35
Metal2     15.53        35
Metal3     31.01        35
Metal4     31.42        35
Metal5     26.32        35
TopMetal1  28.86        25
TopMetal2  25.10        25
=========  ===========  ========

The local minimum of 25% in 800 um windows failed in 114 windows (45 of them on Metal2) and
Activ's in 5. Most of the metal fill came out as 1 um squares, since the larger squares with
their wide spaces seldom fit between the routes. The fill rules themselves ask only 0.42 um
from fill to metal and at most 5 um of width, so the stage now places 3 um squares and then
1 um squares 0.8 um apart on Metal1 to Metal5, Activ squares 1.2 um apart with 1.5 um squares
in what is left, and GatPoly bars of 5 x 2 um 0.8 um apart. That roughly doubles the metal fill
(Metal2 from 231,784 to 371,797 shapes, Metal4 from 150,894 to 307,135).

Not checked: the density of the new fill. The kit's density deck takes about 30 minutes on this
die (``make density``), and its run on the new GDS had not finished when this was written. Activ
and GatPoly may still fall short, since their fill stands outside the core only; the next step
there is Activ fill inside the merged n-wells of the filler cells, worked out in tiles.

Other checks of the same sign-off run on the first fill: LVS passed (24 of 24 items, the kit's
pads and SRAMs as black boxes). Of the DRC decks, the front-end, well and five of the six extra
decks found nothing, and the back-end deck found only Pad.fR markers (990, where the kit's bond
pads meet their pad cells), which sign-off notes and does not count. The sixth extra deck had
not finished when this was written.
