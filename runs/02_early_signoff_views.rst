Early sign-off and the views of the kit
=======================================

The first placed DEF of the full design could not be read by sign-off. Every check of
``signoff run signoff/prehnite.toml --early build/flow/place/placed.def`` stopped in the export:

::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

The layout had read the technology LEF of the kit (``libs.ref/sg13g2_stdcell/lef``), whose
generated via rules the grid used, while sign-off reads the kit as the flow platform packs it,
with other rule names (``viagen56`` and the like) and a TopMetal1 pitch of 2.28 um in place of
3.28 um. The flow now takes the platform's copy of every view where the platform has one (the
technology LEF, the cell, pad and 512x64 SRAM views) and the kit's file for the other two
SRAMs, as ``flow/settings.mk`` sets out. The pad ring then needed its own corner site, since the
platform's pad LEF defines none.

The next run read the layout and failed two checks. The ``sdc`` check found no board driver for
the inputs, which the sign-off configuration now names. The ``constrained`` check found a cell
without timing on signal nets:

::

    fail views: 1 cells or macros on signal nets have no Liberty view: bondpad_70x70

The bond pads had been placed with the pad ring, on the nets of their pads. They now go in with
the seal ring at the hand-off, outside the pad cells, where the die keeps 140 um for them. With
that, the early run on the placed design ends as well as an early run can:

========================  =======  ====================================================
Check                     Result   Note
========================  =======  ====================================================
lock                      PASS     2 of 2
placement                 N/A      the kit needs no taps
constrained               PASS     19 of 19; ``rst_n`` is timed by its max delay alone
exceptions                PASS     3 of 3
sdc                       PASS     22 of 22
verdict                   PARTIAL  an early run leaves the other checks out
========================  =======  ====================================================

The early run took 57 s. The flow's own check (``make flow_check``) passes on the same DEF.
