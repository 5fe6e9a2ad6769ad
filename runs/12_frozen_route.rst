Frozen RTL to GDS: bank corners, scan links and pad links
=========================================================

The frozen RTL's layout stopped at global routing (``11_signoff.rst``). Three faults came up on
the way to its GDS. Each run below went from synthesis to global route or further, in a
folder of its own, with 8 threads.

Overflow at the bank corners
----------------------------

The congestion report put the last tracks at the corner of bank 2's pin edge by the spine:

::

    violation type: Vertical congestion
        srcs: ... return_data[4][12] ... return_data[6][39] ... clknet_8_14__f_core_clk_root_out
        comment: capacity:9 usage:10 congestion:1
        bbox = (1209.6000, 1627.2000) - (1216.8000, 1634.4000)

That routing cell is two thirds SRAM, so it keeps 9 vertical tracks. The nets that use it are
bank 2's own pin 63 (its DOUT and DIN registers, a hold buffer and the BIST tie all stand
within 15 um of the corner) and the return buses of banks 4 and 6 on their way north. With a
halo of 4 um the pin registers and ties fill the routing cell next to the SRAM edge as well, so
the buses had no room to pass the corner. A halo of 8 um leaves that whole routing cell to
wires.

========================================  ===========================  ==============================
Run                                       Global route overflow        Result
========================================  ===========================  ==============================
2,050 um core, halo 4 (as frozen)         1, then 2 on the retry       stopped at global route
2,030 um core, halo 4                     4, then 2                    stopped at global route
2,050 um core, halo 8                     0                            routed, 0 DRC, 0 antennas
2,030 um core, halo 8                     10, then 0                   stopped: setup -4.676 ns
2,030 um core, halo 8, scan links bound   8, then 1                    stopped at global route
========================================  ===========================  ==============================

The 2,030 um core of the freeze (``10_rtl_freeze.rst``) narrows the spine from 421 to 401 um
and overflowed at the same corners in both tries, so the layout keeps the 2,050 um core at
51% utilization, against the 52% that the 2,030 um core would give.

A scan link without a bound
---------------------------

On the 2,030 um core the scan plan put a falling-edge flop (``rw_clk``, core_clk falling) ahead
of the SPI holding registers in chain 5. Falling-edge flops lead their chain so that they need
no lockup latch in shift, but in functional use that link is a crossing from core_clk to
spi_sclk, and the scan stage bounded only chain inputs and lockup latches:

::

    Startpoint: u_core.u_clock_reset.rw_clk$_DFF_NN0_ (rising edge-triggered flip-flop clocked by core_clk')
    Endpoint: u_core.u_spi_port.req_wdata[26]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by spi_sclk)
    -4.676   slack (VIOLATED)

The scan stage now writes the same 10 ns bound and hold cut for every chain link whose two
flops are on different clocks. The 2,050 um layout has no such link, so its timing did not
change.

The pads were not joined to the core ring
-----------------------------------------

Reading the power grid for the IR drop check showed that the core ring had no wire to any pad.
The grid generator's pad connection (``-connect_to_pads``) drew nothing with this pad library,
and gave no message. VDD and VSS were fed only through the pins that the grid generator put on
every core strap, so sign-off's grid check passed, and the whole run of ``11_signoff.rst``
passed LVS with the pads as black boxes. On silicon the core would have had no supply.

The power stage now draws the links itself (``flow/pad_links.tcl``). Each of the 8 VDD pads is
joined by a 20 um TopMetal2 link from its own TopMetal2 pin to the outer ring. Each of the 8 VSS
pads is joined from its TopMetal1 rail to the inner ring, on TopMetal1 under the north and south
rings (TopMetal2) and on TopMetal2 over the east and west rings (TopMetal1), with the ring's own
5 x 5 via where a link meets a ring of its net. A link takes the place along its pad nearest
the middle that keeps 3 um from other nets and from every via. The four supply nets now have
their pins on the bond edge of their own pads instead of on the straps, so that sign-off feeds
the grid where the package does.

The first draw put link vias on the ring's corner vias and beside the straps' vias (65 router
markers, ``Cut Short`` and ``Cut Spacing`` on TopVia2). Counting every via as an obstacle
cleared them.

========================  ==================  ======================
Figure                    Before (halo 8)     With pad links
========================  ==================  ======================
Router DRC                0                   65, then 0
Setup, slow (ns)          +0.897              +0.900
Hold, fast (ns)           +0.089              +0.089
check_power_grid          connected           connected, with pins on the pads
========================  ==================  ======================

These figures are the route stage's own, on global-route estimates. The whole sign-off of this
layout is in ``13_signoff.rst``.
