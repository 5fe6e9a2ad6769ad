The 2,030 um core, third try
============================

The freeze (``10_rtl_freeze.rst``) found that a 2,030 um core gives the specification's 52%
utilization. Two tries of it overflowed at bank 2's corner by the spine (``12_frozen_route.rst``).
Since then the scan stage bounds links between clocks and the pads feed the core ring, so the
2,030 um core was tried a third time on the signed-off flow of ``14_signoff.rst``, changing only
``CORE_SIDE``.

Layout
------

Global route left one track of overflow with the first adjustments and none on the retry, and
the detailed route came out with 0 DRC and 0 antennas. The run was repeated with 8 threads in
``build/`` and gave the same figures:

==============================  ===================  ===================
Figure                          2,050 um core        2,030 um core
==============================  ===================  ===================
Core rows (um)                  2,048.6              2,029.9
Die (um)                        2,848                2,816
Utilization (%)                 51.0                 51.9
Spine (um)                      419.84               401.12
Setup, slow, route stage (ns)   +0.900               +0.676
Hold, fast, route stage (ns)    +0.089               +0.067
==============================  ===================  ===================

Sign-off
--------

``make signoff`` gave SIGNOFF FAIL with two items, while every other check and the project's own
checks passed (setup +0.891 ns slow, hold +0.042 ns fast, shift setup +0.258 ns, LVS 24 of 24):

::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_test_mode/p2c 1.278 ns (at most 1.2)
    fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2
      chip area [%]: 25.00.' at (2000.00, 800.00) in prehnite

``test_mode`` is held constant in both modes, so the flow's repair never sees the slew of its
net, and the pad's input cell alone drives about 0.3 pF of wire to a reset bypass mux in the
west, an inverter in the crossbar and the scan output select buffer in the east. On the 2,050 um
core the same net stays under the limit: a run of ``--only electrical`` on that layout lists
no slew violator apart from the pads' board pins, which sign-off does not judge. Its margin
there was not read. The Activ window holds the keep-out, which takes no
shape at all, and the east column, where the core has no Activ fill. On the 2,050 um die the
windows fall elsewhere and all pass.

The fix for the slew was a strong buffer inside the core beside the ``test_mode`` pad, written
by the scan stage. With it the placement moved a little, and global route overflowed at bank
2's corner again, by 3 tracks on the retry:

::

    violation type: Vertical congestion
        srcs: ... return_data[4][38] ... return_data[6][46] ...
        comment: capacity:21 usage:22 congestion:1
        bbox = (1209.6000, 1612.8000) - (1216.8000, 1620.0000)

Result
------

The 2,030 um core routes only by a margin that a single added cell takes away, and its die puts
an 800 um Activ window under 25%. This is the third well-founded try that missed 52%, so the
layout stays on the 2,050 um core at 51.0%, the miss stands in ``signoff/pending`` under
``utilization``, and the buffer was not kept, since the 2,050 um layout meets the slew limit
without it. A core between the two would give at most 51.5% (2,040 um) and was not tried.
