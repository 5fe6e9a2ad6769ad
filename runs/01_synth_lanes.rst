First synthesis and the lane count
==================================

The first synthesis of the full RTL chose ``LANES``. The plan sets it to the lane count whose
cell count lies nearest 32,000, so both were built with the units kept apart and counted by unit
(``make unit_counts``), from the RTL working tree at 3045dbd, at the slow corner with the
functional constraints.

=================  ==============  ==============
Unit               LANES = 4       LANES = 8
=================  ==============  ==============
``c2_audit``       12,646          22,413
``c1_decoder``     8,979           8,974
``c1_writer``      4,369           4,351
``bank_array``     4,288           4,255
``margin_log``     2,585           2,600
``reg_file``       1,087           1,053
``track_fifo``     901             909
``spi_port``       439             421
``rewrite_port``   146             141
``clock_reset``    26              28
core glue          97              80
Total cells        35,563          45,225
Flip-flops         7,044           8,236
Cell area          0.619 mm2       0.766 mm2
=================  ==============  ==============

Counts are standard cells, with the pads and the ten SRAMs left out. The flat layout netlist of
``LANES = 4`` has 35,032 cells, a little fewer than the build with kept units, since logic then
merges across the unit borders.

``LANES = 4`` lies 3,563 cells from 32,000 and ``LANES = 8`` lies 13,225 away, so the flow
builds four lanes (``LANES ?= 4`` in ``flow/settings.mk``, and the default of the chip top).
At four lanes the audit bound is 4,800 cycles, against the 3,960 that the plan's budget gives.

Synthesis estimated the 8.695 ns clock missed by 0.29 ns; its latest path is the reset of the
SPI shift register from the ``spi_cs_n`` pad. Placement, not this estimate, judges timing (see
03_place_pin_registers.rst). The self-check of synthesis proved every step, and the netlist was
proved equal to the RTL (``make equiv``, exit 0, 10 s).

Not run here: the count after scan, tree and repair, which the placed design gives (40,939 cells
and 0.776 mm2 after placement and repair, before the clock tree).
