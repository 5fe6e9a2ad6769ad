Routing: overflow at the channel mouths
=======================================

The route stage (``make route``, ``flow/route.tcl``) routes signals on Metal2 to Metal5. Every
SRAM's LEF blocks Metal1 to Metal4 over the macro, so only Metal5 crosses the banks. The stage
stops on any overflow, and routes in detail only with setup better than -0.1 ns and hold better
than -0.05 ns at both corners, on global-route estimates.

Overflow
--------

The first global route of the clock tree stage's design used the adjustments of the closing
notes (65% of Metal2, 50% of Metal3 and 15% above kept back) and overflowed:

::

    [INFO GRT-9010] 157 gcell edges exceed the adjusted capacity by 179 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1238.4, 1584.0) (1267.2, 1612.8) um: 110% of what detailed routing can fill

The congestion map and the report put every overflowing edge at the mouths of the two channels,
where the crossbar's cells stand packed against the bank corners and where the gcells at the
SRAM corners keep only 4 to 9 of their tracks. Smaller adjustments alone took it down but never
to zero, and another draw of the router moved the last edges about:

=================================================  ========================
Trial on the same placement                        Overflow, adjusted (tracks)
=================================================  ========================
0.65 / 0.5 / 0.15 / 0.15 (Metal2 to Metal5)        179
0.55 / 0.45 / 0.15 / 0.15                          116
0.45 / 0.35 / 0.1 / 0.1                            3
0.3 / 0.25 / 0.05 / 0.05                           1
0.3 / 0.25 / 0 / 0.05                              1 (Metal4, bank 2 corner)
0.65 / 0.5 / 0.15 / 0.15, one site of padding      171
0.5 / 0.4 / 0.05 / 0.1, one site of padding        15
0.3 / 0.25 / 0 / 0.05, one site of padding         0
=================================================  ========================

The stage now gives every cell one site of padding on each side from the clock tree stage on,
which spreads the packed cells at the channel mouths, takes the last set of adjustments, and
lets the router run up to 100 rounds on congestion.

On a later tree the route again ended one track over, at a gcell of capacity 6 beside bank 3.
Every overflowing gcell so far lies at x = 1,224 or 1,620 um, and the TopMetal1 straps of the
grid stand at x = 424.84 + 100 k um: the straps at 1,224.84 and 1,624.84 um cross both channel
mouths, and their via stacks down to the Metal1 rails take most of the Metal2 to Metal4 tracks
of those columns. The cause therefore lies in the grid, not in the route. Until the grid moves
those straps off the spine's edges or thins their via stacks, the stage tries the global route
once more with less kept back (Metal2 0.2, Metal3 0.15, none above) when the first one
overflows; it still stops on any overflow that the second leaves. On that tree the first route
left 1 track and the second none.

Result
------

.. image:: routed.png

==================================  ==================
Figure                              Route stage
==================================  ==================
Overflow                            0, on the second route
Hold cells added on global routes   150
Antenna diodes                      6, 0 violations
Detailed route violations           0 (after 4 rounds)
Signal wire                         2.95 m (M2 0.63, M3 0.93, M4 0.70, M5 0.69)
Setup WNS, slow (ns)                +0.92
Hold WNS, slow / fast (ns)          +0.08 / +0.07
Stage time                          26 s, detailed route 14 s
==================================  ==================

The timing above is on global-route estimates: the extractor refuses this layout, since every
port net joins its pad by abutment with no routed wire, and the stage falls back to the
estimates and says so in ``build/flow/route/timing.txt``. Sign-off extracts for itself
(08_signoff_timing.rst). The lower adjustments leave the detailed router more to untangle,
which at this size still costs seconds.
