Sign-off timing and electrical checks on the routed chip
========================================================

The routed and filled design of 07_route.rst was given to sign-off's timing and electrical
checks alone (``signoff run ... --only slack,electrical``), which extract the parasitics afresh
and time both modes at the slow, typical and fast corners.

First run
---------

Sign-off could not read the final DEF at all: the configuration names no view of the pad
library, so the pad cells, corners and pad fillers were unknown cells. With the pads named as the
kit's macros the run went through and failed three ways:

::

    fail setup/func/slow_1p08V_125C: -7.1541 ns, trk_data[6] to u_core.u_spi_port.u_ack_sync.meta$_DFF_PN0_/SCD; 9 of 14774 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.12372 ns, scan_lockup_1_0/Q to u_core.u_c1_decoder.u_walk.lambda_term[5][5]$_DFFE_PN0P_/SCD
    fail hold/shift/slow_1p08V_125C: -0.92755 ns, rw_hold to u_core.u_rewrite_port.u_hold_sync.meta$_DFF_PN0_/D; 17 of 14770 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 13 pins over; worst g_rw_data[0].u_pad/pad 1e+04 fF (at most 2628)

The functional misses are the scan paths across clocks of 05_scan_chains.rst: the chain inputs
and the lockup latches, which the timer checks although the scan enable is 0. The shift misses
are the tester's inputs, which in shift reach their flops through no tree while the flops' clock
comes through the test clock muxes 2 to 3 ns later; the functional repair never saw them. The
electrical misses are the 10 pF board load on the 13 output pads, which lies past the pads'
Liberty limits though within their tables.

Fixes
-----

The scan stage writes the eleven scan exceptions into ``build/flow/scan/scan_exceptions.sdc``,
and the clock tree stage repairs hold in the shift mode as well (19 cells). For the run below the
sign-off configuration was copied outside the project and given three additions, which belong
in ``signoff/prehnite.toml``: the pad library's cells as kit macros with the platform's pad LEF
and GDS, ``build/flow/scan/scan_exceptions.sdc`` after the functional SDC, and the 13 output pad
pins under ``[[timing.macro_pin]]`` for the board load.

Result
------

Both checks pass: slack 39 of 39 items, electrical 19 of 19.

=====================  ==========  ==========  ==========  ==========  ==========  ==========
Slack (ns)             func slow   func typ    func fast   shift slow  shift typ   shift fast
=====================  ==========  ==========  ==========  ==========  ==========  ==========
Setup                  +0.973      +3.009      +3.391      +8.850      +8.919      +8.930
Hold                   +0.207      +0.117      +0.053      +0.207      +0.117      +0.053
Output setup           +3.134      +3.891      +4.278      +0.726      +3.753      +5.317
Output hold            +2.177      +1.995      +1.957      +4.151      +1.606      +0.388
Recovery               +1.886      +2.880      +3.326      +9.954      +13.872     +16.097
Removal                +0.829      +0.480      +0.293      not listed  not listed  not listed
=====================  ==========  ==========  ==========  ==========  ==========  ==========

The worst functional setup path is the bank read, ``g_bank[0].u_sram/A_DOUT[60]`` to its DOUT
register, with 0.97 ns to spare at the slow corner, as the plan expects of the longest path. The
worst hold is 53 ps at the fast corner; the stages repair to 100 ps on estimates, and extraction
takes some of it back. The SRAM timing views are the kit's, at slow, typical and fast.

A later build with the scripts as they now stand (no skew bound on the tree, and the second
global route of 07_route.rst) was checked the same way with sign-off's clock checks added, and
passed all three: slack 39 of 39, electrical 19 of 19, clocks 16 of 16. Its figures are setup
+0.913 ns (functional, slow), +0.526 ns (shift output, slow), and hold +0.068 ns (fast), with a
port skew of at most 0.585 ns in shift against 1.2 ns.

Not run here: every other check of sign-off (function, logic, layout, power, decks). The pad
pins' slew is not judged once they are listed, as sign-off notes.
