First whole sign-off run, and the frozen RTL's route
====================================================

Sign-off ran in full (``signoff run signoff/prehnite.toml``, 12 cores) on the routed, filled and
sealed GDS of ``09_gds.rst``, in both modes at the slow, typical and fast corners. That layout
was placed from the netlist of 04:21, before the two RTL changes of the freeze
(``10_rtl_freeze.rst``), so it is not the frozen RTL's layout. The verdict was SIGNOFF FAIL.

What passed
-----------

lock, size, structure, placement, antenna, parasitics, electrical, slack, equiv, corners,
clocks, sdc and lvs. Slack is as in ``08_signoff_timing.rst``: every setup, hold, recovery and removal
item of both modes at all three corners is positive.

What failed, and why
--------------------

==============  =================================================================================
Check           Report lines and cause
==============  =================================================================================
design, bench,  ``Assigning to input/const variable: 'trk_clk'`` at ``rtl/prehnite.sv:70``. The pad
coverage,       cells were named as ``[[macro]]`` entries to give the layout their abstract, which
mutants,        also gave them the kit's behavioural model, whose ``pad`` pin is ``inout``. Every
gatesim,        check that elaborates the RTL stopped there. The configuration now gives the pad
power, ir       abstract under ``[platform]``; the design and macro checks then pass, and the CI run
                of design, bench, coverage and mutants passes.
macros          ``its [[macro]] needs a lib`` for the pad cells, the same cause.
rtl             ``3164 of 3950 registers' next states differ from the RTL``: the layout is older
                than the RTL's reset changes.
crossings       ``412 crossings with no [[crossing]] entry``. The entries are now written from the
                run's drafts, each with its reason, but not yet judged.
constrained,    The scan stage's exceptions were false paths, which removed the bound on the chain
exceptions      inputs (``trk_clk to core_clk: no bound on the paths to ...SCD``), with reasons
                too short. The stage now writes a 10 ns ``set_max_delay`` and a hold cut for each.
grid            ``fed/IOVDD: has no block pin and no power.sources``, and the same for IOVSS: the
                pad supplies join only the pad ring's own rails.
routing         ``32 nets above Metal5: core_clk on TopMetal2 ...``: the shapes are the pad cells'
                own pins, on nets that carry no routing.
==============  =================================================================================

LVS passed, 24 of 24 items in 2,515 s, with the SRAMs and the pad cells as black boxes. The DRC
decks had not finished when this record was written, after about 50 minutes, so the run's
verdict on DRC is not recorded here. The density rules failed on the first fill
(``09_gds.rst``), and the denser fill that followed has not been checked.

The frozen RTL's route
----------------------

``make gds`` from a clean build of the frozen RTL went through synthesis, placement, scan and
the clock tree, and stopped at global routing, as the route stage must with any overflow:

::

    route: adjustments Metal2 0.3 Metal3 0.25 Metal4 0.0 Metal5 0.05 leave an overflow of 3 tracks
    route: adjustments Metal2 0.2 Metal3 0.15 Metal4 0.0 Metal5 0.0 leave an overflow of 2 tracks
    violation type: Vertical congestion ... return_data[4..7] ... capacity:9 usage:10
            bbox = (1209.6000, 1627.2000) - (1216.8000, 1634.4000)

The overflow stands at the west mouth of channel A, where the spine meets the top edge of bank
2 and the return buses of banks 4 and 6 turn north past it. Two tries in a scratch tree did not
clear it: a third adjustment level (Metal2 0.1, Metal3 0.05) left one track there, and moving the
TopMetal1 straps 40 um clear of the mouths left one track at the same place. Neither was kept.
The next step is to give that corner room: a placement blockage of a few rows at the bank
corners by the spine, or the 2,030 um core of the freeze with the array placed again.

========================  ==============  ==============
Figure                    09_gds layout   Frozen RTL
========================  ==============  ==============
Setup, slow (ns)          +0.913          +0.183 after the tree, on estimates (shift: -0.159)
Hold, fast (ns)           +0.068          +0.100 after the tree, on estimates
Global route overflow     0               2 tracks
Standard cells            44,159          not finished
========================  ==============  ==============

Not run: the project's own checks on a layout of the frozen RTL, and the whole sign-off with the
present configuration.
