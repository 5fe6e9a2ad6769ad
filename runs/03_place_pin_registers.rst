Pin registers at the SRAM pins, and trees for the wide nets
===========================================================

The plan puts every SRAM's pin registers at its pins: the DOUT registers because the bank read
is the longest path on the chip, the address and data registers because their hold is set
beside the macro. Left to the placer, the registers of a bank stood a mean 38 to 50 um and up to
280 um from their pins, and the channels carried the detours. The placement stage now puts each
flop that is wired straight to an SRAM signal pin into the first rows in front of that pin
(``flow/pin_registers.tcl``): 139 per bank and 35 at the delay SRAM, none at the log SRAM,
whose inputs come through logic.

The first try failed on the reset. With the registers in rows along 6.3 mm of bank edges, the
placer and the repair buffered the datapath reset as a chain along the rows, and the recovery
check of the farthest pin register missed by 1.2 ns behind 77 ``rebuffer`` cells in a row:

::

    u_core.u_clock_reset.u_datapath_bypass/X (sg13g2_mux2_1)
    rebuffer4575/X (sg13g2_buf_2)
    ...
    u_core.u_bank_array.g_bank[5].pin_wdata[23]$_DFF_PN0_/RESET_B   recovery  -1.169

The fix removes the buffers that synthesis put on the wide nets before any cell had a place,
runs a first placement, and builds a tree of ``sg13g2_buf_8`` for every net of more than 100
loads that is no clock (``flow/fanout_trees.tcl``): the loads are split in halves across their
longer side until a group holds eight. The trees are held (``dont_touch``) through the
timing-driven placement and the repair, and released once the cells are legal. This gives 21
trees and 1,776 buffers, the datapath reset (6,436 loads) the largest. The scan enable is left
to the scan stage, which hangs every SCE pin on a tree of its own.

The registers now stand a mean 35 um and at most 51 um from their pins (centre of the flop to
the pin, along both axes), against a mean of 38 to 50 um and up to 280 um before.

All three runs below used the same netlist (``LANES = 4``) and grid, and timed the slow corner
with ideal clocks, 5% derates and the functional constraints.

==============================  ============  =================  ===========  =================
Figure                          No pin        Pin registers,     Pin          Target
                                registers     chained resets     registers,
                                                                 trees
==============================  ============  =================  ===========  =================
Setup WNS (ns)                  -2.846        -2.903             +0.218       -0.43 or better
Setup TNS (ns)                  -22.60        -131.97            0.00
Bank read, SRAM to DOUT (ns)    +0.580        +1.326             +1.210
Trial route overflow (tracks)   3,797         not run            486
Tightest gcell area             132%          not run            103%
==============================  ============  =================  ===========  =================

The worst path of the first two runs goes from ``u_margin_log.read_word`` through the
read-modify-write adder into the log SRAM's ``A_DIN``, with nets of 1.6 to 2.7 ns slew where
the placer had spread that logic; in the third run every path of the margin log keeps 0.69 ns.
The worst endpoints of the placed design are now the rewrite outputs into their 10 pF loads
(+0.218 ns), which placement cannot move.

==================  ====================  =======  ==========================================
From                To                    Failing  Worst slack (ns)
==================  ====================  =======  ==========================================
``u_rewrite_port``  ``rw_data`` pads      0        +0.218
``u_margin_log``    ``u_margin_log``      0        +0.693 (SPI read into the log read word)
``u_bank_array``    ``u_bank_array``      0        +1.210 (SRAM to DOUT register)
``u_clock_reset``   ``u_clock_reset``     0        +2.332 (forwarded rewrite clock register)
``u_margin_log``    ``u_rewrite_port``    0        +3.783
==================  ====================  =======  ==========================================

The placed design holds 39,790 cells. Utilization by the plan's definition is 49.7% (0.748 mm2
of cells and 1.339 mm2 of SRAM over the 2,048.6 um core), and ``check_floorplan.py`` passes all
its checks. Placement took 14 s.

.. image:: placed.png

The picture shows the pad ring, the grid and the SRAMs, with the keep-out at the southeast corner
of the core; standard cells are left out.

Not run: detailed routing and DRC; timing with a built clock tree is in 04_trial_route.rst.
