Bank read paths in flat timing
==============================

The specification asks for a bank read of at most seven core cycles, equal for all eight banks,
measured per bank in simulation and in flat timing. ``make bank_paths`` reads the final database
in the layout tool with the functional constraints and the slow corner (1.08 V, 125 C, 5% derate),
and reads sign-off's slow corner parasitics (``build/signoff/timing/parasitics``) because they
were extracted from a DEF identical to the final one. For each bank it reports the worst setup
path into each of the seven stages: the issue register, the SRAM input register, the SRAM's
address, data and enable pins, the DOUT register (the SRAM read), the return register, the bank
select register (from this bank's return registers) and the requester's register, which all banks
share. Paths end at the data pins, so reset recovery and scan inputs stay out. Beside it stands the
latency that the bank array's testbench counts (``make bank_latency``).

::

    bank   latency        issue   pin_input sram_access        dout      return bank_select   requester
       7       7/7        2.360       5.815       6.222       0.871       6.150       5.380       7.545
    PASS bank 7: latency 7, every stage meets setup, worst dout 0.871 ns
    PASS bank_paths

=====  =======  ======  =========  ===========  =====  ======  ===========  =========
Bank   Latency  Issue   SRAM in    SRAM pins    DOUT   Return  Bank select  Requester
=====  =======  ======  =========  ===========  =====  ======  ===========  =========
0      7        2.190   6.320      6.818        1.115  7.227   5.732        7.545
1      7        1.425   6.313      6.852        0.957  6.006   5.635        7.545
2      7        1.628   6.325      6.802        1.052  6.731   5.651        7.545
3      7        1.881   6.287      6.774        1.019  5.871   5.535        7.545
4      7        1.390   6.428      6.815        0.987  5.733   5.331        7.545
5      7        1.223   5.759      6.696        0.994  5.940   5.328        7.545
6      7        2.481   6.453      6.482        1.080  5.993   5.312        7.545
7      7        2.360   5.815      6.222        0.871  6.150   5.380        7.545
=====  =======  ======  =========  ===========  =====  ======  ===========  =========

Slacks are in ns. Every bank reads in seven cycles on both ports and every stage meets setup, so
the requirement holds on this layout. The SRAM read into the DOUT register binds on every bank,
with 0.87 to 1.12 ns left, close to the plan's estimate of about 1 ns. Bank 7's figure agrees with
sign-off's own setup slack on the same endpoint (0.872 ns). The DOUT stage spreads by 0.24 ns across the
banks, and the east column (odd banks) reads about 0.1 ns tighter than the west. The issue stage's worst paths start at the log
clear flag and the writer's queue slot, ahead of the grants. The run takes about 3 s.

Bad input
---------

``make test_bank_paths`` gives the same script a copy of the latency file with bank 5 at 8
cycles:

::

    FAIL bank 5: latency 8 for the C2 reader and 7 for SPI, not 7
    PASS test_bank_paths: the check fails a latency of 8 on bank 5

Left out
--------

Setup at the slow corner only. Hold of the stages, and the fast corner, are left to sign-off,
whose timing run of this layout fails elsewhere (setup -7.15 ns at the slow corner, worst on the
reset recovery of the ``rw_clk`` flop, and hold -0.92 ns). Where sign-off's parasitics are missing or older than the
final DEF, the script falls back to the flow's own extraction, and from there to the global route
estimate, which it names in its output as an estimate.
