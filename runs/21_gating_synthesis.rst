Trial synthesis with the clock gates
====================================

Release 1.1 puts 638 register gates into the RTL (``plan.rst``, Clock gating). Before the layout
we synthesized the gated RTL (commit ad19c7c) and release 1.0.1's RTL (a164e5a) with the same
scripts and settings (``make synth``, slow corner, functional constraints, ``LANES = 4``) and
counted both netlists.

=====================================  ===============  ===============
Figure                                 Release 1.0.1    Gated RTL
=====================================  ===============  ===============
Standard cells                         34,982           31,724
Registers                              7,045            7,072
Clock gates (``sg13g2_slgcp_1``)       2                640
Enable multiplexers (``a22oi_1``)      5,269            3,453
Standard-cell area                     0.6137 mm2       0.6044 mm2
=====================================  ===============  ===============

The 27 new registers are the reset flags that open each unit's gates in reset (one in each bank
and one in each other unit or submodule with gates). The 638 gates add 19,680 um2, and 1,816
fewer enable multiplexers and the smaller enable fanout trees take off more than that, so the
netlist is 9,300 um2 smaller. The bank array's pipeline registers had no multiplexer, and their
288 gates are pure cost, as the review expected (R38).

The gated netlist was proved equal to the RTL (``make equiv``, exit 0), with no synthesis hints,
since synthesis infers no gate. Synthesis estimates the clock missed by 0.47 ns, on the C1
writer's idle compare and the SPI side's MOSI paths, at ideal clocks and before any repair. The
layout meets them (``22_gating_layout.rst``).
