The 2,030 um core on a new floorplan
====================================

The three tries of ``12_frozen_route.rst`` and ``15_core_2030.rst`` kept one floorplan and
changed only the core side, the halo and one buffer. They overflowed at bank 2's pin corner by
the spine, where the return buses of banks 4 and 6 ran north into channel A's mouth beside bank
2's own pin registers, and the bank columns stood 30 um off the core edges, so the spine was only
401 um wide. Here the floorplan was planned again for the 2,030 um core (``doc/plan.rst``,
Floorplan). Every run went from synthesis to global route or further in a folder of its own, with
8 threads, and was judged at global route on the congestion report and the cut figures of
``flow/congestion_map.py``.

Fences for the units
--------------------

The first plan held the registers of four units to regions: the crossbar between the channel
mouths, the audit in the middle of the top strip, the SPI side, registers, margin log and rewrite
port beside the log SRAM, and the C1 path in the bottom strip. The bank columns moved onto the
core edges (``MACRO_EDGE`` 8 um, the halo), which widens the spine to 445 um.

A region keeps out every cell that is not a member, and only registers keep their unit's name
after synthesis, so each unit's logic was pushed outside its own region. In the scan stage the
repair then strung buffers through the gaps:

::

    [INFO RSZ-0038] Inserted 6970 buffers in 3638 nets.        (562 on the old floorplan)
    Startpoint: rst_n ... Endpoint: u_core.u_spi_port.req_addr[15] ... 126 buffers in the path
    [ERROR DPL-0036] Detailed placement failed, 437421 sites short

A region of the guide type kept out the other cells just the same (150 unnamed cells inside the
crossbar's box, against thousands of its own logic). So the regions now serve only the first,
wire-length placement: the members are legalized and held there, the regions are lifted, and the
timing-driven placement brings the logic to its registers. With four regions held so, global
route left 9 tracks of overflow at bank 7's lower corner, where the C1 writer's row tables had
gone under bank 7 beside the keep-out, and at bank 1's top corner. The writer hands its row maps
and row tracks (640 bits) to the audit, so the next run put it with the audit in the top strip.
Then both packed into a 170 um band along the strip's edge above the spine, and global route
overflowed by 2,287 tracks there (``GRT-9011``: 182% of what detailed routing can fill at
(1152, 1930)). A fence packs its members at the edge nearest their loads, and these units
connect to the array only through the spine.

Crossbar region alone
---------------------

With only the crossbar held to its region, global route had no overflow at the first
adjustments, and the tightest area was at 104%. For comparison, the bank columns on the core
edges without any region gave 2 tracks, then 0 on the retry (115%). The old floorplan needed the
retry on the 2,050 um core too. The cut figures on the global routes of the three layouts:

=================  =================  =================  =================
Cut                Old, 2,050 um      Columns on edges   Crossbar region
=================  =================  =================  =================
Spine width        419.8 um           445.3 um           445.3 um
Channel A mouths   0.74, 0.78         0.78, 0.72         0.62, 0.59
Channel B mouths   0.46, 0.58         0.44, 0.67         0.61, 0.72
Channel A bottom   0.65               0.57               0.71
Array middle       0.72               0.49               0.64
Channel B top      0.46               0.46               0.47
Overflow           0 (after retry)    0 (after retry)    0 at first
=================  =================  =================  =================

Shares are wires across the cut over the tracks of Metal3 and Metal5 (mouths, west and east) or
Metal2 and Metal4 (spine), before adjustment. The region moves the turn of the return buses out
of the mouths, where the pin registers and hold cells stand, into the spine between them, where
no bank has pins. On the layout below, the busiest cut of the spine is channel A's bottom edge,
with 1,321 wires on 1,855 tracks, against about 745 wires of buses counted in the plan. The rest
is the logic's own wiring.

Output registers at their pads
------------------------------

With no strip between the bank columns and the pads, the forwarded ``rw_clk`` flop stood 370 um
from its pad and missed shift setup by 0.249 ns, with 0.142 pF on its Q:

::

    u_core.u_clock_reset.rw_clk$_DFF_NN0_/Q (sg13g2_sdfrbpq_1)   0.897 slew   0.908 delay
    u_pad_rw_clk/pad (sg13g2_IOPadOut30mA)                                      -0.249 slack

A flop that drives an output pad, through any buffers of repair, is now moved to the row nearest
its pad once the logic is placed (``flow/pad_registers.tcl``), and the shift setup of that path
came to +0.555 ns at the clock tree stage.

test_mode and Activ
-------------------

``test_mode`` now has a tree of its own, as ``scan_en`` has: a ``sg13g2_buf_8`` beside the pad
and three buffers that take its 17 loads in runs of the Hilbert order (``flow/scan_stitch.tcl``). On the extracted
layout at slow its pad input slews 0.200 ns against the limit of 1.2 ns, a margin of 1.0 ns, and
the ``scan_en`` pad input 0.292 ns. Read with OpenSTA on sign-off's database and parasitics.

On the 2,816 um die the 800 um window at x 1,600 to 2,400 and y 400 to 1,200 holds the keep-out,
bank 7 and rows of filler cells. Counted on the GDS by a KLayout script (not kept), its Activ
was 23.4% before and 28.7% after the decap cells that now fill the free sites within 400 um of
the keep-out (20,655 cells, 0.26 mm2). That is the lowest window of the die. Sign-off's density
deck then gave Activ 38.78% over the die, and every window rule passed.

Sign-off
--------

``make signoff`` on this layout gave SIGNOFF PASS (29 checks, LVS 24 of 24), and every own check
and its bad-input test passed:

==================================  ==================  ==================
Figure                              2,050 um core       2,030 um core
==================================  ==================  ==================
Die (um)                            2,848               2,816
Utilization (%)                     51.0                52.0
Standard cells (mm2)                0.802               0.805
Setup, func, slow (ns)              +0.925              +0.885
Hold, func, fast (ns)               +0.068              +0.086
Setup, shift, slow (ns)             +0.631              +0.666
Hold, shift, slow (ns)              +0.009              +0.074
Power on the workload (mW)          47.2                47.8
IR drop VDD, VSS (%)                0.30, 0.25          0.34, 0.26
Tightest bank stage (ns)            0.924 (bank 1)      0.885 (bank 3)
==================================  ==================  ==================

Shift hold at slow is set by the scan inputs. The path runs from a track data pad, with its
minimum input delay of 1.0 ns, to the first register of its chain, whose clock comes through a
test clock mux and reaches it 2.44 ns after the edge at the pin:

::

    trk_data[4] (in)                                      1.218
    g_trk_data[4].u_pad/p2c (sg13g2_IOPadIn)              1.413
    hold13305/X (sg13g2_buf_1)                            2.104
    u_core.u_spi_port.req_wdata[30]$_DFFE_PN0P_/SCD       2.109 arrival
    .../CLK through u_core.u_clock_reset.u_spi_clock_mux  2.438, hold time 0.454, required 2.035
    slack (MET)                                           0.074

The hold repair of the shift mode pads such paths to its margin of 0.1 ns on the placement's
estimates, and the extracted wires leave +0.074 ns, more than the +0.009 ns of the 2,050 um
layout.

The bank latency bench gave 7 cycles on all eight banks for the C2 reader and SPI, and the flat
timing of each bank's stages on the extracted layout met setup on every stage (tightest, bank 3's
DOUT register, +0.885 ns). The DOUT to return stage now runs up to 1,685 um (bank 0), measured
between the register places of the final DEF. Both are in ``doc/floorplan_note.rst``.

Not checked here: the kit's extra DRC rules (sign-off allows them off above 10,000 cells), the
insides of the SRAMs and pad cells in DRC and LVS, and IOVDD and IOVSS in the IR drop.
