Reset from unknown values
=========================

``make fourstate`` simulates the chip RTL in four states with the kit's models of the pads, the
test muxes, the clock gates and the SRAMs. Every register starts unknown. ``rst_n`` falls at 1 ns,
ahead of the first clock edge, is held for the specification's minimum of 100 ns and is released
while ``core_clk`` and ``trk_clk`` run. The bench (``checks/fourstate_tb.sv``) then samples the six
outputs and 77 nets inside the core four times a core cycle for 5 us: the internal resets, the
divided and gated clocks, the register file controls, every valid and ready between the units,
the row maps, the enables of all ten SRAMs and the record queue. Outputs are judged from 10 ns
into the reset, the inner nets from two core cycles after its release. One SPI read of ``ID``
1 us after the release checks ``spi_miso`` during a frame.

::

    PASS read of ID after the reset gave 50520001
    PASS fourstate

No net was unknown in 190,600 samples, and the log clear had ended by the end of the run. The
run takes about half a second.

Bad input
---------

``make test_fourstate`` copies ``rewrite_port.sv`` with the reset of ``rw_data`` taken out and
runs the same bench on it. The check must fail, and it does:

::

    build/checks/fourstate/bad_rtl/rewrite_port.sv: removed line 50: rw_data <= 8'h00;
    FAIL rw_data is unknown at 13.044 ns
    FAIL fourstate
    PASS test_fourstate: the check fails without the reset of rw_data

A second trial by hand, without the reset of ``log_clearing`` in the margin log, was caught on
the inner nets (``log_clearing`` and the FIFO's ``write_enable`` unknown, and the log clear never
ending). It is not kept as a target.

================================  ======  ==========================================
Input                             Result  First finding
================================  ======  ==========================================
Chip RTL                          PASS    none
``rw_data`` without its reset     FAIL    ``rw_data`` unknown at 13.0 ns
``log_clearing`` without reset    FAIL    ``write_enable`` unknown at 119.6 ns
================================  ======  ==========================================

Left out
--------

The design's assertions are not judged before the reset has acted, since their disable terms
are unknown until then. The run holds the track input, ``rw_hold`` and the test inputs quiet, so
a codeword and a record in flight are left to the top-level bench, which starts from unknown
values in the same simulator.
