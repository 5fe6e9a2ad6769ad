Crosstalk on the reset nets
===========================

The repair of the scan, clock tree and route stages judges every net ahead of a set or reset pin
against its switching neighbours. On the release 1.3 layout it warned at each of them that
neighbours could flip such nets, and could not buffer them, since the reset trees are held from
the placement to the antenna repair (``doc/plan.rst``, Shift mode and repairs). It warned of 31
nets at the scan stage and 32 at the clock tree stage, the worst ``_01259_``, which may move by
1.00 of the supply, and of 22 at the route stage, the worst ``_01258_`` at 0.86. The warnings
themselves are in ``tools/README.rst`` (Layout).

``_01259_`` is the datapath bypass mux's output into the datapath tree's root, and ``_01258_`` the
release gate's output into that mux. A glitch there resets up to 6,377 registers, and one on the
``rst_n`` tree resets the synchronizers and with them the core. No record or check of ours had
mentioned the warning, and sign-off does not judge crosstalk.

Finding the nets
----------------

The layout tool cannot list the nets it counts. The warning names the count and the worst net
with its figure, the share of the supply that the net may move by, and no option of the repair,
the estimates or the reports gives the others. The tool's notes say what we tried. We therefore
let the repair name them one by one. It runs in a trial that is taken back, the named net is
taken off, and it runs again until no net is named. A net that drives set or reset pins itself
is taken off by holding it at its inactive level, and any other net by cutting the timer's arcs
at its loads. ``make reset_noise`` does this on the clock tree stage's database, on placement
estimates and on global routes with the route stage's layer adjustments, which gives the counts
of both stages (32 and 22 on the release layout).

A net's figure includes what its driver passes on from the nets ahead of it. So taking a net off
sometimes takes others with it ("carried" below), whose figure came through it. The same steps
as separate runs of the layout tool, one a step, named the same nets with the same figures. The
lowest figure named is 0.62 to 0.63, so the repair's bound is about there.

Before
------

The 22 nets of the route stage, from global routes of the release 1.3 clock tree stage. The wire
is the global route's, and the coupled share is from the layout tool's extraction of the routed
layout, with its couplings by pairs:

============================  ======  ==============  =====  =====  =======  ==============================
Net                           Figure  Driver          Loads  Wire   Coupled  Exposed by
                                                             (um)
============================  ======  ==============  =====  =====  =======  ==============================
``_01258_`` release gate      0.86    ``and2_2``      1      43     81 %     what comes through its driver
out, and ``_01259_``                                                         from the ``rst_n`` branch (A)
(carried)
``rst_n`` root and 4 carried  0.74    ``buf_16``      3      2,693  55 %     2.7 mm from the south pad (B)
Datapath level 2              0.72    ``buf_16``      8      2,678  62 %     long trunk (C)
Core reset early branches     0.71,   ``buf_8``       3      1,454  55 %,    flags in three corners (D)
(two)                         0.70                           1,879  24 %
``rst_n`` leaves (three)      0.69,   ``buf_4``       8      1,663  49 %     a far register in the group
                              0.68,                          1,433  63 %     (E), or the east edge's
                              0.63                           1,325  56 %     column of pads
Core reset leaf, top strip    0.68    ``buf_4``       8      1,800  42 %     ``rw_divider`` 1.4 mm away (E)
Datapath level 1              0.68    ``buf_8``       8      1,375  63 %     long level (C)
Datapath level 2 and 2        0.67    ``buf_16``      8      2,909  43 %     long trunk (C)
carried
Core reset level 1            0.66    ``buf_8``       7      2,030  49 %     long level (C)
SPI leaf                      0.65    ``buf_4``       8      1,289  61 %     three registers 0.9 mm away (E)
Datapath early branch         0.64    ``buf_8``       4      1,109  72 %     flags up to 0.6 mm away (D)
Track level 1                 0.63    ``buf_8``       7      1,102  57 %     long level (C)
============================  ======  ==============  =====  =====  =======  ==============================

The clock tree stage named ten more from placement estimates, with figures of 0.63 to 1.00:
``_01259_`` itself (1.00), the core bypass mux's output ``_01257_`` (0.88), the ``rst_n`` early
branch (0.75) and one of its level 1 nets, three datapath nets of levels 1 to 3 and one datapath
leaf, and the SPI and core reset roots. Every net in both lists is held.

(A) In the release layout the ``rst_n`` tree's early branch stood at the SPI bypass mux in the
north and ran 1.2 mm down to the test inputs of the core and track bypass muxes. What it picked
up passed through the core bypass mux into ``_01257_`` (0.88), through the release gate into
``_01258_`` and through the datapath bypass mux into ``_01259_`` (1.00). Case analysis holds
``test_mode`` at 0 and deselects those inputs, but the repair counts them, and in the test modes
they are the live inputs. The clock tree stage's repair had also sized both bypass muxes down to
``mux2_1``. A ``mux2_2`` in a trial moved ``_01257_`` only from 0.88 to 0.85, so the weak driver
passes the noise on but does not make it.

(B) The pad stands in the middle of the south side, and its root buffer drove three loads at the
centre, the north and the east edge.

(C) The upper levels of the trees join groups that stand 0.5 to 1 mm apart, and the routes run
1.1 to 2.9 mm with half or more of their capacitance coupled. The largest neighbours are bank
DOUT and bus lines (13 to 20 fF each), and on one trunk two scan enable buffers' nets (29 and
26 fF).

(D) The half-cycle flags stand in their units across the core, and a branch of three or four
runs 1 to 2 mm.

(E) The Hilbert order put one to three registers into a group that stands 0.9 to 1.5 mm away.

Cure
----

``flow/reset_trees.tcl`` builds the trees with four changes (``doc/plan.rst``, Reset
distribution and Half a cycle):

- Every tree net that spreads over more than 300 um takes the rule ``reset_wide``, twice the
  width and twice the spacing on Metal3 to Metal5, made with ``create_ndr`` and ``assign_ndr``.
  About 76 nets take it.
- A buffer takes one size more for each 300 um that its loads spread, rather than one for the
  first 300 um, and the early buffers go up to ``buf_16``.
- Leaves are planned with seven loads, so that each has room for one more, and on each level a
  load more than 150 um from its buffer moves to a group with room at least 300 um nearer, or
  trades places with a load of that group. The moves take 37 loads of the five trees.
- Early loads take the root's spare branches, down to two a branch. The ``rst_n`` tree resets no
  falling-edge register and has no early branch, so the bypass muxes' test inputs and the SPI
  release gate join its tree by place.

``flow/buffer_tree.py`` takes a leaf fanout of its own (``--leaf-fanout``), which the scan
stage's trees do not give. The settings are in ``flow/settings.mk`` (``RESET_LEAF_FANOUT``,
``RESET_WIDE_WIDTH``, ``RESET_WIDE_SPACING``, ``RESET_WIDE_LAYERS``, ``RESET_EARLY_BUFFERS``).

The wide rule counts most at the clock tree stage: without it the same trees gave 17 nets there.
Other rules (spacing three or four times, width three times) moved the figures by 0.05 or less,
on the release 1.3 database and on the first form of the cure. Moving every tree buffer to the
middle of its pins gave 25 nets at global routing, and the ``rst_n`` root nearer its loads put the
pad's own output at 0.78 over 1.5 mm. Loads moved to a group half as far away left 6 nets at
global routing. Loads moved to a group half as far away or 300 um nearer (83 moves) left 5 at the
clock tree stage, but the global route then overflowed by one track on both sets of layer
adjustments, at (1,865, 2,030) um among clock and data nets, not reset nets. We kept the 300 um
step alone, whose first global route overflows by 4 tracks and whose second passes (release 1.3
passed on the first).

After
-----

On release 1.3's tree, with the rule on every layer, the counts fell to 7, 7 and 4, the worst at
0.67, and the first global route overflowed by 4 tracks before the second passed. With the
planned clock tree of release 1.4 (``runs/33_clock_tree_trials.rst``) and the placement's repair
buffers kept (``runs/35_placement_repair.rst``) the same trees overflowed both sets of layer
adjustments, by 1 track at the last, at the crossbar's north-east corner (1,584 to 1,613 um, 116%),
on Metal2 among bank read and bus data. Bank 1 and 3's lines run there on Metal2, and a doubled
reset net takes two of their tracks. The rule on Metal4 and Metal5 alone passed the first set
and left 20, 20 and 17 nets. On Metal3 to Metal5 it passed the first set too, at 108% in the
tightest place, and left the counts below, which the release keeps:

=============================  ===========  ==============  =============
Stage                          Release 1.3  Rule on every   Release 1.4,
                                            layer (1.3's    rule on
                                            tree)           Metal3-Metal5
=============================  ===========  ==============  =============
Scan                           31           7               20
Clock tree                     32           7               20
Route (global routes)          22           4               12
Worst figure, route            0.86         0.67            0.75
=============================  ===========  ==============  =============

The release chain of ``_01257_`` to ``_01259_`` is gone at every stage, since the ``rst_n`` tree
no longer runs an early branch to the bypass muxes' test inputs. ``make reset_noise`` on the
release's clock tree database and global routes names these (``build/flow/cts``):

::

    net                          figure removal carried  cell           loads   span length rule
    reset_tree_3_root_out          0.75 disable       0  sg13g2_buf_16      2   1945   2030 reset_wide
    reset_tree_2_late_1_4_out      0.71 disable       0  sg13g2_buf_16      8   1826   2232 reset_wide
    reset_tree_3_late_0_8_out      0.69 case          0  sg13g2_buf_16      7   1259   1375 reset_wide
    reset_tree_1_late_1_23_out     0.67 disable       0  sg13g2_buf_16      8    888   1613 reset_wide
    reset_tree_4_late_0_1_out      0.66 case          0  sg13g2_buf_16      7   1154   1267 reset_wide
    reset_tree_2_root_out          0.66 disable       1  sg13g2_buf_16      8   2332   3449 reset_wide
    reset_tree_3_late_0_6_out      0.65 case          0  sg13g2_buf_16      8   1149   1260 reset_wide
    reset_tree_1_early_0_4_out     0.64 case          0  sg13g2_buf_16      3    717    814 reset_wide
    reset_tree_4_root_out          0.64 disable       0  sg13g2_buf_16      8    935   1152 reset_wide
    reset_tree_1_late_1_82_out     0.63 disable       0  sg13g2_buf_16      8    997   1303 reset_wide
    reset_tree_3_late_0_14_out     0.63 case          0  sg13g2_buf_16      6   1057   1296 reset_wide

Tree 1 is the datapath reset, 2 the core reset, 3 ``rst_n``, 4 the track reset and 5 the SPI
reset. Every one is a held tree net of 0.8 to 3.4 mm of route with the wide rule on its upper
layers, driven by a ``buf_16``: its length and its run beside the Metal2 and Metal3 data lines
keep it above the repair's bound of about 0.62. The ``rst_n`` root is the one we would most like
to cure, since it feeds the synchronizers, but cutting it takes a one-load buffer, which the plan
forbids. The plan gives the reason for each kind (Reset distribution). Sign-off does not judge
crosstalk, and nothing of ours judges the detailed routes for it, so these figures are the
repair's estimates only.

Timing and trees
----------------

These figures are of the cure on release 1.3's tree, with the rule on every layer, against release
1.3. Both layouts were timed the same way, on the flow's global-route estimates of the finished
layout (the extraction refuses the pad nets), so the figures differ from sign-off's, which the
release run gives with the planned tree (``runs/37_release_1_4.rst``).
The reset trees below are also from this estimate, in ``func``, where the release record used
sign-off's parasitics.

==========================================  ===========  ========
Check (ns)                                  Release 1.3  Now
==========================================  ===========  ========
Setup, func, slow (route stage)             +0.364       +0.602
Hold, func, fast (route stage)              +0.074       +0.059
Recovery, func, slow                        +1.695       +1.785
Removal, func, slow / fast                  +0.925 /     +1.025 /
                                            +0.345       +0.394
Recovery, shift and capture, slow           +6.917       +7.009
Removal, shift and capture, slow            +0.797       +0.617
Removal, shift and capture, fast            +0.918       +0.826
Setup, shift and capture, slow (cts stage)  +0.449       +0.474
Hold, shift and capture, fast (cts stage)   +0.025       +0.034
==========================================  ===========  ========

The worst recovery at func slow stays 1.2 ns clear of the worst setup. The test modes' worst
removal is now the core reset synchronizer's flops on the ``rst_n`` tree, 0.18 ns closer than
before, since that tree's buffers are larger and its release comes 0.17 ns earlier.
``make reset_report`` found no one-load buffer on any reset net in either mode:

======================  =========  ============  ===========  ============  ============
Net                     Registers  Buffers       One-load     Spread (ns)   Worst slew
                                   1.3 / now     1.3 / now    1.3 / now     1.3 / now
======================  =========  ============  ===========  ============  ============
Datapath reset          6,377      918 / 1,047   0 / 0        1.16 / 0.97   0.290 / 0.275
Core reset              282        43 / 49       0 / 0        0.62 / 0.46   0.387 / 0.301
``rst_n`` pad           95         16 / 18       0 / 0        0.44 / 0.11   0.429 / 0.224
Track reset             179        27 / 31       0 / 0        0.54 / 0.52   0.277 / 0.269
SPI reset               56         8 / 9         0 / 0        0.15 / 0.13   0.349 / 0.237
======================  =========  ============  ===========  ============  ============

The trees hold 1,154 buffers against 1,012 (40 ``buf_16`` against 20), and the finished design's
area grew by 857 um2, to 2,112,203 um2. The clock tree stage's power estimate rose from 20.81 to
20.87 mW, all of it in the clock tree above the gates, which was built on the moved placement.
The reset nets do not switch on the workload.

Not checked
-----------

Sign-off of the cure alone on release 1.3's tree was not run. The figures of the warning are the repair's own estimates, on
placement and on global routes. Nothing that we have judges the detailed routes for crosstalk.
The couplings above come from the layout tool's extraction, which keeps them only with
connection faults allowed.
