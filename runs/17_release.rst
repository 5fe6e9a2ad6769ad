Release 1.0
===========

Release 1.0 is commit 7abe8d6, the 2,030 um core of ``16_floorplan_2030.rst`` with the
integration notes and the read-back of the hand-off views. It was cloned into a new folder with
an empty build, and there ``make signoff``, ``signoff run signoff/prehnite.toml --release``,
``make handoff``, ``make read_handoff`` and ``make pad_table`` ran one after the other.

Verdicts
--------

``make signoff`` rebuilt every stage from synthesis to the filled and sealed GDS and gave SIGNOFF
PASS (29 checks passed, none open), and every own check and its bad-input test passed. Its
figures equal those of ``16_floorplan_2030.rst`` to the last digit: ``runs/signoff.csv`` and the
generated ``doc/floorplan_note.rst`` came out unchanged, so the layout repeats exactly from the
committed files.

``signoff run signoff/prehnite.toml --release`` then ran every check again on the same build with
the release bars, under which nothing may be open, and gave SIGNOFF PASS with 30 checks passed.
The one more than in ``make signoff`` is ``record``: its 19 figures lie within 2% of
``runs/signoff.csv``. Frozen, rebuilt, levels and faults do not apply to this configuration.

::

    SIGNOFF PASS prehnite: 30 passed; not applicable: frozen, rebuilt, levels, faults

==================================  ==================
Figure                              Release run
==================================  ==================
Die, core (um)                      2,816, 2,029.9
Utilization (%)                     52.0
Setup, func, slow (ns)              +0.885
Hold, func, fast (ns)               +0.086
Setup, shift, slow (ns)             +0.666
Hold, shift, slow (ns)              +0.074
Power on the workload (mW)          47.8
IR drop VDD, VSS (%)                0.34, 0.26
Track input (MB/s)                  100.5
Audit cycles x lanes                3,961 x 4 = 15,844
Bank latency (cycles)               7 on all eight banks
DRC, LVS                            pass, 24 of 24
==================================  ==================

Hand-off views
--------------

``make handoff`` built the views from the released layout, and ``make read_handoff`` read each
one as a user of the die would, with the open tools:

- OpenROAD read the kit's technology, cell, pad and SRAM LEFs and the abstract: one macro of
  2,816 x 2,816 um, 32 signal pins on Metal5 and the four supplies on TopMetal2, with
  obstructions on every layer.
- It read both timing models: 32 pins each (19 inputs, 13 outputs) and their arcs.
- It linked the routed netlist with the kit's slow Liberty (65,461 instances, among them the 10
  SRAMs and 64 pad cells, and 45,136 nets), read the parasitics (45,112 nets annotated, the rest
  24 unloaded SRAM outputs) and the functional constraints, and timed the netlist at the slow
  corner without derates: setup +0.883 ns, hold +0.176 ns.
- KLayout read the GDS: top cell ``prehnite`` alone, 57 layers with shapes, a closed seal ring
  32.2 um inside the die edge, and 64 bond pads, each under a bond list centre with its opening
  and TopMetal2.
- ``make pad_table`` regenerated ``doc/pad_table.rst`` from the bond list, the final DEF and the
  chain list, and it came out equal to the committed file.

Not read: the shift constraints, the fast timing model in timing (only its pins and arcs), and
the parasitics at the fast corner. Each view's limits are in ``doc/integration.rst``: the
timing models give ``IOVDD`` the core voltage in their voltage maps and carry no on-chip
variation, and the functional constraints carry no derate.

Duplicates
----------

``duplicates`` over the tree found 168 pairs of places with six or more lines of the same text
or shape. One of them has a side added since commit 0e2b060: the reading of the bond list in
``flow/pad_table.py`` and ``flow/read_handoff.py``. It stays, since the two check different things
as they read (columns and supply kinds, against sides and leads of the package). The pairs that
it lists first are port lists and port connections (the core's instances, the bank array's
bench, the four-state bench against the top-level bench, the top against the core), the SRAM
wrappers' headers and same-shape register blocks, which stay because each module keeps its own
ports in its own file.

What stays open
---------------

Nothing is in ``signoff/pending``. The checks that sign-off states it did not make are in
``doc/integration.rst``: the insides of the SRAMs and pad cells in DRC and LVS, the kit's extra
DRC rules, the crossings of scheme ``other``, glitch power, IOVDD and IOVSS in the IR drop, and
the equivalence in the scan modes. The six mutant survivors of sign-off's mutant check are shown
equivalent in ``tb/README.rst``.
