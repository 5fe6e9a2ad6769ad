RTL freeze and the outline
==========================

The RTL is frozen from this record on. After it, an RTL change needs a reason from a report, a
review or a failing test, and the record of the run that shows it.

The last RTL changes before the freeze, each with its reason:

- Reset from any start state (``clock_reset``, ``prehnite_core``, ``c2_audit``): every bench run
  failed from a random start, because the rewrite and SCLK-side registers and those behind the
  C2 clock gates never saw a reset edge in simulation. Sign-off's gate simulation and mutant
  check start from random states.
- The C1 writer's track table written by one compare per row: the sign-off mutant check's base
  run, on the RTL as Yosys reads it, charged every C2 root to track 0.

Outline
-------

The plan sets the outline at RTL freeze from the routed standard-cell area, with utilization
defined as standard cells (fill, tap and decap excepted) plus SRAMs over the whole core,
keep-out included. The routed figure comes from ``07_route.rst`` and sign-off's placement check
on that database (``cell_area_um2``).

=======================================  ==============================
Figure                                   Value
=======================================  ==============================
Routed standard-cell area                0.8047 mm2 (44,159 cells)
SRAM area (eight banks, delay, log)      1.3388 mm2
Core side at 52%                         2,030.3 um
Die side from the pad ring               2,816 um (pad pitch 136 um)
Present core and die                     2,048.6 um and 2,848 um, 51.1%
=======================================  ==============================

The die follows from the core by the floorplan script's rule: the core, 70 um to the pads, 180 um
of pad and 140 um outside it for the bond pads and seal ring on each side, rounded up so that
the 16 pads of a side stand on an even micron pitch.

The present layout was built with the 2,050 um core of the first floorplan. The spine at a
2,030 um core is 401 um, still above the 300 um that the crossbar and the C2 logic need, and the
bottom bank row then clears the keep-out by 67 um. The next layout takes the 2,030 um core
(``CORE_SIDE`` in ``flow/settings.mk``); it was not run here.

Not run: the layout of the frozen RTL past global routing (see ``11_signoff.rst``), and a
layout at the new outline.

The 2,030 um core was tried later on the frozen RTL and overflowed at the banks' inner corners
by one track even with the wider SRAM halo (``12_frozen_route.rst``), so the layout keeps the
2,050 um core and the 2,848 um die, at 51.0% utilization.
