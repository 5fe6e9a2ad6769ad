Floorplan note
==============

The hand-off needs a floorplan note with each bank's latency and the audit cycle count.
``make floorplan_note`` writes ``doc/floorplan_note.rst`` from three sources: the FIGURE and
audit lines of the workload run in sign-off's bench log
(``build/signoff/function/bench/run.test=workload.log``), the bank array's testbench
(``make bank_latency``), and, where they exist, the stage slacks of ``make bank_paths`` and the
bank places in the final DEF. It also checks the two figures against the specification's limits
and exits non-zero on a miss, writing the note with the misses listed.

::

    PASS audit: 3961 cycles of 4800 with 4 lanes
    PASS latency: 7 cycles on every bank, for the C2 reader and for SPI
    wrote doc/floorplan_note.rst
    PASS floorplan_note

=================================  ========  ===========================
Figure                             Measured  Limit
=================================  ========  ===========================
Bank latency, each of 8 banks      7         7, equal for all banks
Audit cycles, 4 lanes              3,961     4,800 (1.25 x 15,360 / 4)
Worst bank stage, slow corner      +0.871    0 (bank 7, DOUT register)
=================================  ========  ===========================

Bad input
---------

``make test_floorplan_note`` feeds a copy of the workload log with ``FIGURE audit_cycles 4801``
and writes the note into ``build/checks/floorplan_note`` instead:

::

    FAIL the audit takes 4801 cycles, over the bound of 4800 for 4 lanes
    PASS test_floorplan_note: the note's check fails an audit of 4,801 cycles

Left out
--------

The note takes the sign-off bench log as it finds it and does not rerun the workload, so it is
only as recent as the last ``make signoff_function``. Without the log or the latency file the
script fails and leaves the committed note alone.
