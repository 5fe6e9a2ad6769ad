Scan shift through every chain
==============================

``make scan_shift`` shifts a pattern through the eight chains of the final netlist
(``build/flow/final/prehnite.v``, from the finishing stage), with the kit's Verilog models of the
cells, pads and SRAMs and no delays. ``test_mode`` and ``scan_en`` are high, ``core_clk`` runs at
40 ns, and each chain gets bits of its own LFSR on ``trk_data[k]`` 10 ns after each rising edge.
``rw_data[k]`` is sampled 2 ns before each rising edge and must show the bit driven L cycles
earlier, where L is the count of rising-edge flops of the chain in ``build/flow/scan/chains.csv``.
The falling-edge ``rw_clk`` flop at the head of chain 4 and the three lockup latches pass their
bit within the same cycle, so they add none. Twice the longest chain is shifted, so every flop
carries random bits and the whole pattern leaves again.

::

    PASS chain 0: trk_data[0] to rw_data[0] in 881 cycles, 881 bits compared
    PASS chain 4: trk_data[4] to rw_data[4] in 880 cycles, 882 bits compared
    PASS scan_shift

=====  =====  ===============  ============  ======
Chain  Flops  Lockup latches   Shift cycles  Result
=====  =====  ===============  ============  ======
0      881    0                881           PASS
1      880    1 (trk_clk)      880           PASS
2      880    0                880           PASS
3      880    1 (rw_clk_div)   880           PASS
4      881    0                880           PASS
5      881    0                881           PASS
6      881    1 (spi_sclk)     881           PASS
7      880    0                880           PASS
=====  =====  ===============  ============  ======

The run takes under two seconds. A netlist written from ``build/flow/scan/scanned.odb`` (the
target's fallback before the layout is finished) passes the same way.

Bad input
---------

``make test_scan_shift`` ties the scan input of the flop halfway down chain 3
(``u_core.u_c2_audit.audit_cycles[8]``, order 440) to 0 in a copy of the netlist. Chain 3 must
fail and the others pass:

::

    FAIL chain 3: 444 of 882 bits wrong after 880 cycles; the pattern never comes out
    FAIL scan_shift: 1 of 8 chains
    PASS test_scan_shift: the check fails chain 3 alone with one link cut

Left out
--------

Only the shift is simulated, with zero delays. Capture, and the timing of the shift paths, are
left to the shift mode of the sign-off timing, whose hold at the slow corner missed by 0.93 ns
on the same layout.
