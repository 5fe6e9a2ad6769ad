Trial clock tree and global route
=================================

The design review asks two things of the first placement: the hold that the SRAM inputs need
after a clock tree, at the slow and fast corners, and whether the two bank channels route. Both
were tried on the placed design of 03_place_pin_registers.rst (``make trial_grt``), with the
tree built from ``sg13g2_buf_8`` in clusters of eight and no hold repair. The tree and the
route are trials for these reports only; the clock tree stage proper follows the placement.

SRAM input hold
---------------

Every address, data and control input of the ten SRAMs was timed for hold after the tree, with
placement parasitics (``build/flow/trial_cts/sram_hold.txt``). The bit masks, BIST inputs and
delay selects are tied and have no path.

=========================  ========  ========================  ========================
SRAMs                      Inputs    Worst hold, slow (ns)     Worst hold, fast (ns)
=========================  ========  ========================  ========================
Banks 0 to 7               76 each   -0.17 (241 pins fail)     -0.17 (324 pins fail)
Delay SRAM                 30        -0.05 (4 pins fail)       -0.04 (13 pins fail)
Log SRAM                   42        +0.09                     +0.08
=========================  ========  ========================  ========================

The misses are far smaller than the 1.1 ns of the plan, because this tree reached the SRAM clock
pins earlier than their pin registers. At bank 0 the SRAM clock arrived at 1.66 ns and its
address register's at 2.12 ns, so the early SRAM clock paid 0.45 ns of the 0.76 ns library hold:

::

    clkbuf_leaf_703__00584_/X -> g_bank[0].pin_addr[0]/CLK     2.117
    g_bank[0].pin_addr[0]/Q -> u_sram/A_ADDR[0]                2.454   arrival
    clkbuf_leaf_7__00584_/X -> u_sram/A_CLK                    1.663
    library hold time                                          0.759   required 2.284

The plan balances the SRAM clocks with their pin registers, with no early offset, and that tree
will see the full 1.1 ns. These figures therefore do not retire the delay cells of the plan's
budget; they show what an early SRAM clock buys. The core clock tree of this trial spans
1.51 to 2.81 ns (1.3 ns of skew, mostly behind the C2 clock gate), and setup still met
(+0.54 ns at the slow corner).

Global route
------------

The trial route used Metal2 to Metal5, with 65% of Metal2, 50% of Metal3 and 15% of Metal4 and
Metal5 kept back, as ``GRT_ADJUST`` sets.

=====================================  ===================  ==========================
Figure                                 No pin registers     Pin registers, trees
=====================================  ===================  ==========================
Overflow over the adjusted capacity    3,797 tracks         486 tracks on 365 edges,
                                                            all with free tracks left
Tightest area                          132%, in the gap     103%, in the spine where
                                       between rows 2 and   channel A meets it
                                       3 by the spine
Wire length                            3.65 m               3.55 m
Setup WNS on the route                 -3.20 ns             +1.31 ns
=====================================  ===================  ==========================

.. image:: congestion.png

The map (``flow/congestion_map.py``) colours each 7.2 um gcell by the wire that the route
guides put through it over the tracks there, on Metal2 to Metal5 together: blue is empty,
green half full, yellow near full and red over. SRAMs are outlined in white. Guides are coarser
than wires, so the map reads high; the router's own report above is the figure to hold.

================  ======  ======  ======  =====  ===================
Channel           Layer   Mean    p95     Max    Gcells over 100%
================  ======  ======  ======  =====  ===================
A (rows 1 and 2)  Metal3  0.38    0.99    2.10   301
A                 Metal5  0.41    1.05    1.93   331
B (rows 3 and 4)  Metal3  0.34    0.88    1.69   168
B                 Metal5  0.36    0.93    1.46   215
================  ======  ======  ======  =====  ===================

Channel A carries somewhat more than channel B. Both channels route on the global grid; the hot
spots are where each channel meets the spine, and the spine ends of the channels are the place
to watch when the detailed route is first run.

Not run: hold repair, detailed routing, DRC and extraction.
