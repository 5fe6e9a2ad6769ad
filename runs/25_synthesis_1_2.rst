Trial synthesis of release 1.2's RTL
====================================

Release 1.2 changes the RTL in two places. Every clock gate takes ``scan_en`` as its test enable
in place of ``test_mode`` (``plan.rst``, Scan capture), and the C1 writer keeps one word slot in
place of two (R45, R51). We synthesized the RTL before the writer change (commit d2b789c, which
differs from release 1.1.1's only in the gates' test enable net) and after it (commit 1f2fa5d)
with the same scripts, slow corner and functional constraints, ``LANES = 4``. The unit counts
come from ``make unit_counts_4``, the flat figures from ``make synth``.

==========================================  ==============  ==============
Figure                                      Before          Release 1.2
==========================================  ==============  ==============
Standard cells, by unit (``unit_counts``)   32,080          31,800
Standard cells, flat netlist                31,971          31,506
Registers                                   7,072           6,989
Clock gates (``sg13g2_slgcp_1``)            641             631
Standard-cell area, by unit                 0.6080 mm2      0.6018 mm2
C1 writer cells                             3,338           3,018
C1 writer registers                         1,042           959
C1 writer area                              75,782 um2      69,489 um2
Worst slack estimate (ideal clocks)         -0.480 ns       -0.473 ns
==========================================  ==============  ==============

The writer loses 83 registers: the second slot's 76 data, bank and address bits, its valid,
decided, keep and last bits, and the three pointer bits. Its ten gates go with them, and so do
the 73 two-way multiplexers that chose the slot for the bank write port. The other units moved by
a few tens of cells from synthesis alone. The gates' new test enable changes no cell, since
synthesis connects ``SCE`` to the ``scan_en`` pad's net where it connected ``test_mode``'s.

``make equiv`` proved the netlist equal to the RTL (exit 0), with ``scan_en`` and ``test_mode``
at 0. The worst estimated slack is on ``spi_cs_n`` to the SPI shift register's reset, at ideal
clocks and before repair, as in release 1.1.1, and the layout meets it.

The writer's ports were compared with the two-slot writer in a lockstep bench run outside the
project: no difference in any output while ``wr_valid`` was high, over every bench run at 8.695
and 9.56 ns and four random runs of the writer alone with about 1,500 cycles each in which a word
is pushed while the last one leaves. While ``wr_valid`` is low, ``wr_bank``, ``wr_addr`` and
``wr_data`` now hold the last word instead of the one before it. The bank array reads them only
with ``wr_valid``.
