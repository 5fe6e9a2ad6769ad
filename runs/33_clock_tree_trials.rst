Clock tree trials
=================

The planned tree of release 1.4 (``doc/plan.rst``, Clock tree) came out of the trials below. The
first group ran the clock tree step alone on release 1.3's scanned placement, with the tree
builder's arguments changed and nothing else, and priced the tree with every clock toggling and
every other input still (at slow, so the figures are for comparison only). The second group ran
the whole flow from the clock tree stage on, each on the change before it, and was judged at the
clock tree stage (the SRAM branch report, the repair and the power estimate on the workload at
typical) and at global route, where every trial passed on the first set of layer adjustments.

Tree step alone
---------------

===  ===========================================  =======  =====  =====  =====  ========  =====
Try  Change and its reason                        Buffers  Above  Below  Above  Skew      WNS
                                                  (all)           (mW)   (mm)   (ns)      (ns)
===  ===========================================  =======  =====  =====  =====  ========  =====
0    Release 1.3's arguments                      2,428    563    3.95   71.7   1.44      -0.52
1    Leaf slew 0.2 ns at slow, since the log      2,114    499                  1.58      -0.52
     gave an aim of 84 ps from the libraries
2    and a leaf span of 150 um, since 60 um       1,512    304    3.39   61.1   1.44      -0.59
     split groups that one buf_2 drives
3    and no non-default rule, to see its part     1,512    304    3.39   61.1   1.44      -0.59
4    and no insertion delay for the gates         1,672    280    2.65   47.3   2.31      +0.24
5    2, with each gate moved to its registers     1,499    305    3.02   60.3   1.20      -0.61
6    5 with a skew bound of 0.3 ns                1,207    290    2.98   57.8   0.67      -0.61
7    2 with one buf_2 leaf for every gate of      596      326    3.10   61.2   1.52      -0.57
     eight registers or fewer
8    7 with a skew bound of 0.5 ns                566      296    2.91   59.0   0.78      -0.52
9    8 with leaves only within the 150 um span    668      291    2.85   57.6   0.77      -0.52
10   9 with clock trunk nets on Metal4-Metal5     657      295    2.81   56.7   0.79      -0.66
11   10 with buf_4 gate leaves                    728      352    2.78   54.4   0.91      -0.63
===  ===========================================  =======  =====  =====  =====  ========  =====

"Buffers" is what the builder made, so it leaves out the gate leaves of trials 7 to 11 (about 600).
"Above" counts the buffers above the gates, whose power and half-perimeter wire follow. The WNS
is the worst setup at slow before repair.

What each taught:

- 1 and 2. The stock aim of 84 ps kept three or four sinks on a leaf. The slew aim alone cut the
  buffers by 13%, and the span that a ``buf_2`` drives at that slew cut the tree above the gates
  by half and its power by 14%.
- 3. The non-default rule made no difference at the estimate, so it stays as the builder sets it.
- 4. Without the gates' insertion delay the builder left the gated registers 0.4 ns behind the
  rest: skew 2.3 ns and hold -1.64 ns. Rejected.
- 5 and 6. Gates moved to their registers cut 0.37 mW above the gates. The bound of 0.3 ns made
  the builder pad the trees behind the gates (3.06 mW there against 2.23 mW), and hold went to
  -0.77 ns.
- 7. A leaf buffer for each gate group cut the buffers behind the gates from about three to one a
  gate. It gave a slew of 0.76 ns at a register, on the 29 groups wider than a leaf, so trial 9
  leaves those to the builder.
- 8 to 11. The bound of 0.5 ns is met with the gate leaves at no cost in buffers. The upper layers
  cut a little at the estimate, and a ``buf_4`` leaf costs more behind the gates than it saves
  above them, so the leaves stay ``buf_2``.

Whole flow
----------

==  ======================================  =========  =======  ==========  =====  ===========
Tr  Change and its reason                   SRAM hold  Short    Repair      Power  Setup, hold
                                            fast, min  before   removed,    est.   at global
                                            (ns)       repair   inserted,   (mW)   route (ns)
                                                       (worst)  resized
==  ======================================  =========  =======  ==========  =====  ===========
A   Trial 9 in the flow, gates moved        -0.042     27       log not
                                            (70 fail)           kept
B   A with a 3-stage trunk below the root   +0.136     37       788, 796,   19.43  +0.510,
    for the SRAM leads                                 (-0.65)  1,000              +0.052
C   B with the clock trunk layers and a     +0.106     43       802, 818,   19.23  +0.367,
    buf_8 branch drive                                          1,745              +0.081
D   C with a 4-stage trunk                  +0.157     43       808, 804,   19.17  +0.584,
                                                       (-0.65)  1,372              +0.089
E   D with the gates where placement put    +0.156     7        606, 689,   19.43  +0.493,
    them                                               (-0.33)  822                +0.030
F   E with the gates farther than a leaf    +0.156     35       944, 1336,
    span from their leaves moved to them               (-0.66)  1,535
==  ======================================  =========  =======  ==========  =====  ===========

Release 1.3 had 20 endpoints short before repair (worst -0.49 ns), a repair that removed 805
buffers, inserted 841 and resized 1,547 cells, and 20.81 mW on the same estimate.

- A. The planned tree put the registers 0.4 ns earlier, at 2.2 ns, and the SRAM branches, which
  tap near the pad, could not come 1.2 ns ahead of them: banks 4 and 6 got 0.63 and 0.60 ns of
  lead and 70 SRAM inputs missed hold at the stage.
- B. Three ``buf_16`` stages below the root put the registers at 2.4 to 2.5 ns, and every SRAM met
  its lead with the hold aim. A trial sign-off of power, slack, clocks and electrical on this
  layout passed them all, at 21.61 mW.
- C. The ``buf_8`` drive cut the branches' power by a fifth at the estimate, but it is slower than
  the ``buf_16``, and banks 4, 6 and 7 fell back to 0.14, 0.13 and 0.11 ns of hold at fast.
- D. A fourth stage gave them back: every SRAM at 0.157 ns of hold at fast or more.
- E. The gates moved to their registers had lengthened the enables from the crossbar, 43 of them
  short before repair. Left where placement puts them, only 7 were short (worst -0.33 ns), and the
  repair resized 822 cells against 1,372. That cost 0.26 mW at the estimate and 0.09 ns of setup
  and 0.06 ns of hold at global route, and it kept the repair's changes to the enables out of the
  design. E is the release's tree, to which the release adds the kept placement repair cells and
  the reset trees against crosstalk (``runs/35_placement_repair.rst``, ``runs/36_reset_noise.rst``). A trial sign-off of power, slack, clocks and electrical on it
  passed them all at 21.74 mW, with the tree above the gates at 3.74 mW (4.89 in release 1.3).
- F. A review of the plan (``doc/design_review.rst``, R62) asked for a bound on the net from a gate
  to its leaf, 67 um in the median and 891 um at most in E. Moving the 155 gates farther than a
  leaf span from their leaves brought 35 enables under zero before repair and a repair that
  inserted 1,336 buffers, so E stands and the nets stay unbounded, as the plan says. The short
  enables are the half-cycle paths from the units' falling-edge reset flags, which a moved gate
  stretches across its unit.

The release layout of that whole (``runs/37_release_1_4.rst``) drew 21.47 mW at sign-off, with
3.49 mW in the tree above the gates, and 42 enables were short before its repair, the worst
-1.66 ns on the margin log's increment gates, whose wide groups the builder clocks 1.5 ns early.
