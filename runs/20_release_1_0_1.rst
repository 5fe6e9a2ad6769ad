Release 1.0.1
=============

Release 1.0.1 is commit d76f475: release 1.0's layout with the ECO of ``18_eco_clocks.rst``, the
GDS options of ``19_drc_extra_rules.rst``, the first access after each reset in the specification and
the bench, the clocks' duty cycles, and hand-off views that time as sign-off does. It was cloned
into a new folder with an empty build, and there these ran:

1. ``make eco_gds``, which rebuilt release 1.0 from synthesis and the ECO and its GDS on it.
2. ``make signoff``, with sign-off's DRC with the kit's extra rules beside it
   (``signoff run signoff/prehnite.toml -D decks=full --only drc --out build/signoff/drc_full``).
3. ``signoff run signoff/prehnite.toml --release``.
4. ``make handoff``, ``make read_handoff``, ``make pad_table`` and ``make output_pads``.

Verdicts
--------

``make eco_gds`` rebuilt every stage in 3 minutes, and the ECO stage again removed the same six
cells. ``make signoff`` then signed off both layouts side by side. Both gave SIGNOFF PASS, and
every own check and its bad-input test passed on the ECO:

::

    SIGNOFF PASS prehnite-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prehnite-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The driver script that ran the steps was stopped before it logged the exit code of ``make
signoff``, so that the release run could start beside it. Both status files held 0, and the log
ends without an error from make. Record is not applicable in both runs, since ``--record`` wrote
their figures to ``runs/signoff.csv``, each under its own name. Release 1.0's figures equal those of
``17_release.rst`` to the last digit, so the base layout still repeats exactly. The generated
``doc/floorplan_note.rst`` and ``doc/pad_table.rst`` came out unchanged.

========================================  ===============  ===============
Figure                                    Release 1.0      Release 1.0.1
                                          (base)           (ECO)
========================================  ===============  ===============
Die, core (um)                            2,816, 2,029.9   2,816, 2,029.9
Utilization (%)                           52.0             52.0
Placed cells                              44,516           44,510
Setup, func, slow (ns)                    +0.885           +0.202
Hold, func, fast (ns)                     +0.086           +0.086
Setup, shift, slow (ns)                   +0.666           +0.166
Hold, shift, slow (ns)                    +0.074           +0.074
Power on the workload (mW)                47.8             47.8
IR drop VDD (%)                           0.34             0.34
Track input (MB/s)                        100.5            100.5
Audit cycles x lanes                      3,961 x 4        3,961 x 4
DRC, LVS                                  pass, 24 of 24   pass, 24 of 24
========================================  ===============  ===============

The two layouts are timed under their own constraints: release 1.0 with every clock at 50% and
MOSI against the rising edge, the ECO with the duty cycles at both ends and MOSI against the
falling edge (``18_eco_clocks.rst``). The ECO's frozen check passed with 6 cells removed, none
added, moved or resized, and 8 nets rerouted, within its goals.

``signoff run signoff/prehnite.toml --release`` then ran every check again on the same build with
the release bars and gave SIGNOFF PASS with 31 checks. The one more than in ``make signoff`` is
``record``, whose 19 figures lie within 2% of those that ``make signoff`` had just written:

::

    PASS  lvs          24 of 24 items passed, 2468 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS prehnite-eco: 31 passed; not applicable: rebuilt, levels, faults

Sign-off's DRC with the kit's extra rules, run beside ``make signoff`` on the clean checkout's GDS
with two threads, passed all 863 rules in 123 minutes:

::

    PASS  drc          3 of 3 items passed, 7388 s
    deck: ran 863 KLayout rules, density
    Number of DRC errors for maximum rule set: 0

A short KLayout script of our own compared this GDS with the one of the working tree on which the
extra rules had passed before (``19_drc_extra_rules.rst``). Every one of the 57 layers was the same
shape for shape (an empty XOR), though the files differ byte for byte.

Hand-off views
--------------

``make handoff`` built the views of the ECO, and ``make read_handoff`` passed. Every worst slack of
the views came out equal to sign-off's to the fourth decimal:

::

    Mode   Corner  Check  Read back (ns)  Sign-off (ns)  Difference
    func   slow    setup  0.2024          0.2024         +0.0000     ok
    func   slow    hold   0.2009          0.2009         +0.0000     ok
    func   fast    setup  0.6969          0.6969         +0.0000     ok
    func   fast    hold   0.0860          0.0860         +0.0000     ok
    shift  slow    setup  0.1663          0.1663         +0.0000     ok
    shift  slow    hold   0.0741          0.0741         +0.0000     ok
    shift  fast    setup  4.7682          4.7682         +0.0000     ok
    shift  fast    hold   0.0861          0.0861         +0.0000     ok

The read-back compared with ``build/signoff/full/report.json``, the ECO's run of ``make signoff``.
Both timing models carry the kit pad library's voltages (IOVDD 3.00 V at slow and 3.60 V at fast,
VDD 1.08 V and 1.32 V). KLayout read the GDS with its closed seal ring and the 64 bond pads, each
on a bond list centre. ``make pad_table`` wrote ``doc/pad_table.rst`` unchanged, and ``make
output_pads`` wrote ``doc/output_pads.rst`` with the same figures as the trial hand-off, only its
header now naming ``build/handoff``.

Duplicates
----------

``duplicates --change`` since release 1.0 found 11 pairs with one side added. The bench's edge
functions, written once for each clock, were folded into one for either clock. The ECO's script
repeats the route stage's detailed routing and its counts of router and antenna faults, which stays
because the route stage belongs to release 1.0 and is not changed. The rest are same-shape port
lists and declarations of the bench against RTL modules.

What stays open
---------------

Nothing is in ``signoff/pending``. The machine's memory ran out in a first attempt, which had the
CI test and both DRC runs with the extra rules beside the two sign-off runs, and the kernel stopped
the ECO's sign-off after 329 s. That attempt also showed that one record cannot hold both layouts,
since release 1.0's run failed ``record`` against the ECO's figures, so each variant now has a name
of its own. The run above was the second, from a new clone. The known weaknesses are listed in the
README.
