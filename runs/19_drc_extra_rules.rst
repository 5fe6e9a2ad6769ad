The kit's extra DRC rules
=========================

Every release so far ran sign-off's DRC without the kit's extra rules, which sign-off allows above
10,000 cells. A tape-out runs them, so sign-off's DRC ran once with them, through the configuration's
deck variant (``-D decks=full``, which includes ``signoff/decks_full.toml``) and a folder of its own:

::

    signoff run signoff/prehnite.toml -D decks=full --only drc --out build/signoff/drc_full

Release 1.0's GDS
-----------------

On the GDS of release 1.0, rebuilt from commit 7abe8d6's scripts, the run took 54 minutes (the extra
rules run on one core each) and failed seven rules of three kinds. The main and density rules passed
as before.

::

    fail rule/GFil.j: 18299 of 'Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18'
    fail rule/M1Fil.b: 2 of 'Min. Metal1:filler space = 0.42'
    fail rule/M2Fil.b: 63 of 'Min. Metal2:filler space = 0.42'
    fail rule/M3Fil.b: 62 of 'Min. Metal3:filler space = 0.42'
    fail rule/M4Fil.b: 131 of 'Min. Metal4:filler space = 0.42'
    fail rule/M5Fil.b: 65 of 'Min. Metal5:filler space = 0.42'
    fail rule/Pad.kR: 9216 of 'TopVia2 under Pad not allowed (TopVia2 may be damaged during
                      packaging process, we recommend not to use them below Passiv.)'

Each has its cause in the GDS stage (``flow/gds.py``), not in the routed database:

- MxFil.b. The metal fill is worked out in 200 um tiles. Each tile fills its area with 3 um squares
  on a fixed raster and then fills what is left with 1 um squares, but the leftover area of a tile
  does not see the squares of the tile beside it. Every marker stands on a tile edge (x or y of
  607.6 to 608 um and so on), where a small square of one tile ends 0.4 um from a large square of
  the next.
- GFil.j. The GatPoly fill (5 x 2 um boxes) was laid over the Activ fill without regard to it, and
  a GatPoly box that crosses an Activ box must overlap it by 0.18 um on every side.
- Pad.kR. The platform's 70 um bond pad carries 144 TopVia2 cuts under its opening, and the chip
  has 64 bond pads. It is a recommended rule, and the kit gives cracking in packaging as its reason.

Fix
---

The GDS of the release layout takes three options of ``flow/gds.py`` (``ECO_GDS_OPTIONS`` in
``eco/eco.mk``), and release 1.0's GDS is built as before:

- ``--tile-margin 0.21`` keeps the metal fill half the 0.42 um space inside each tile edge.
- ``--gatpoly-caps 0.18`` draws the GatPoly fill as the Activ fill boxes grown by the end cap,
  in place of its own pattern. The 1.2 um between Activ boxes leaves 0.84 um between the caps,
  above the 0.8 um of GFil.c.
- ``--bond-pad-no-topvia2`` takes the TopVia2 cuts out from under each bond pad's opening. The bond
  pad's TopMetal2 joins the pad cell by the exit metal on its own layer.

On a trial GDS a short KLayout script of our own, run only to judge the fix before the 54-minute
run, counted no fill spaces under 0.42 um on Metal1 to Metal5, no Activ fill box without its cap,
no TopVia2 under an opening, and a GatPoly density of 23.0% against 22.1% and the 15% minimum. The
metal fill lost 0.4 to 2.0% of its boxes.

==========  ==================  ==================
Layer       Fill boxes, 1.0     Fill boxes, 1.0.1
==========  ==================  ==================
Metal1      276,257             275,083
Metal2      371,821             364,483
Metal3      282,998             279,484
Metal4      305,589             302,012
Metal5      401,757             397,527
GatPoly     73,048              58,865
==========  ==================  ==================

Release 1.0.1's GDS
-------------------

The same run on the GDS of the release layout, built by ``make eco_gds`` in the working tree,
took 61 minutes and passed with every one of the 863 rules, against 591 without the extra rules:

::

    PASS  drc          3 of 3 items passed, 3654 s
    deck: ran 863 KLayout rules, density
    figures: drc_violations=0

The densities moved little. Metal1 to Metal5 lost 0.08 to 0.24 points (Metal5 55.80% to 55.56%,
against 60%), and GatPoly rose from 22.07% to 23.02%. The release run repeated it on the clean
checkout's GDS, which is the same shape for shape, and it passed again (``20_release_1_0_1.rst``).

``make signoff`` keeps the extra rules off, since they take about an hour on one core each.
