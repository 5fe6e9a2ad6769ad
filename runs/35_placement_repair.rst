Placement repair buffers and the clock tree stage
=================================================

The clock tree stage of release 1.3 began by removing every ``rebuffer`` cell: "cts: 3660
buffers of placement repair strings to remove". All of them came from the timing-driven global
placement, which repairs fanout, load and setup twice while the cells still spread (at overflows
of 0.3 and 0.18, on ideal clocks) and keeps what it adds. The placement stage's own
``repair_design`` names its cells ``fanout*`` and ``load_slew*``, and the stage runs no timing
repair. Of the 3,660, 1,150 were inverters that had taken part of the netlist's logic (988 of them
on 352 nets where some loads take the inverted signal), and the removal refused every one
(RSZ-0097). It took out the 2,510 buffers, and the ``repair_design`` after it found 793 fanout and
580 capacitance violations and put 1,592 buffers on 1,034 nets, 1,590 of them on the nets that it
had just stripped. The timing repair behind the tree then removed 805 buffers and inserted 841.

Which repair made each cell was read from the nets, since the placement logs nothing per pass:
each cell's net was stripped of every repair cell on the placed design and the bare net checked.

=================================================  =====  =========  ======================  ====================
Net class                                          Nets   Cells      Made for                Removal, then repair
=================================================  =====  =========  ======================  ====================
Wide operands and selects, 17 to 128 loads         181    1,204      fanout                  1,315, 787 off, 1,311
Nets of 9 to 16 loads                              631    926        fanout                  1,032, 274 off, 908
Bank SRAM read data (A_DOUT)                       512    512        capacitance             512, all off, 0
Data into SRAMs (pin registers, log SRAM)          205    284        fanout, slew, setup     297, 93 off, 202
Crossbar data and selects                          179    429        fanout, not needed      442, 102 off, 304
Datapath nets of 8 loads or fewer                  164    170        not needed              181, 91 off, 153
Gate enables, output ports, tie cells              55     135        fanout, setup           138, 60 off, 119
All                                                1,927  3,660                              3,917, 1,407, 2,997
=================================================  =====  =========  ======================  ====================

"Not needed" (523 cells in all) means that the final placement's bare net meets its limits and
its timing: the cell was added while its loads still stood elsewhere. No cell stood on a reset
net or on the scan enable, whose loads are off the net or held during placement. True strings of
one-load buffers were rare, 895 one-load cells, 512 of them the read data singles.

The causes:

- Bank read data. The flow platform's copy of the bank SRAM's Liberty limits each A_DOUT pin to
  6.4e-14 pF, 64 fF given in farads, where the kit's own copy gives 0.064 pF. No net meets it, so
  the placement buffered all 512, the clock tree stage removed them, and its timing repair put 395
  of them back. Each of these nets drives only its pin register beside the pin, so the placement
  now holds them (``dont_touch``) from before the timing-driven placement until the antenna
  repair, as it does the reset trees.
- The rest. The placement's repairs are made on unfinished placements, and the stage's removal
  stripped the buffers but not the inverters and then repaired again: churn, which helped the
  9-to-16-load nets and hurt the wide nets, the SRAM inputs and the crossbar data, whose slew and
  timing buffers on long wires were not put back before the tree. The removal therefore goes: the
  scan stage already ends with a ``repair_design``, which changed no cell in three of four
  placement draws and one in the fourth. The removal could not simply go before, because one
  ``rebuffer`` stood between the ``rw_clk`` register and its pad and the clock tree stage needs the
  register to drive the pad. The pad registers step now removes any buffers between a register
  and the output pad that it is moved beside.

With the placement's cells kept, the route stage's setup repair inserted hold cells of its own on
five SRAM inputs (three in release 1.3's flow with another placement draw). That repair now keeps
off the SRAM input nets as the hold repair does (``flow/backend.tcl``, ``hold_sram_inputs``).

Figures of the change alone, on release 1.3's tree (default draw, at 4 threads; release 1.3 then
with the change):

=========================================================  ======================  ======================
Figure                                                     Release 1.3             With the change
=========================================================  ======================  ======================
``rebuffer`` cells after placement                         3,660                   3,148
Removed at the clock tree stage, refused                   2,510, 1,150            none
Repair before the tree                                     1,592 buffers           step gone
Repair after the tree: removed, inserted, resized          805, 841, 1,547         847, 548, 1,138
Hold cells at the stage, func and shift                    135 and 41              92 and 34
Setup at slow, hold at fast (clock tree stage)             +0.592, +0.025 ns       +0.636, +0.046 ns
Shift and capture setup at slow (clock tree stage)         +0.449 ns               +0.390 ns
Route stage setup at slow, hold at fast                    +0.364, +0.074 ns       +0.590, +0.056 ns
Cell area, final                                           0.7726 mm2              0.7718 mm2
Power estimate (clock tree stage, typical, workload)       20.81 mW                20.72 mW
=========================================================  ======================  ======================

Over four placement draws (seeds 1 to 4) the first global route passed in 2 of 4 before and in
4 of 4 with the change, and the lowest hold at fast at the clock tree stage went from -0.001 to
+0.012 ns. Rejected on the same draws: a placement that keeps none of its repairs (the first
global route passed in 1 of 4), the same with an incremental placement after it (shift setup
-0.127 ns in one draw), and holding the read data nets while still stripping the rest (route failed
in 1 of 4).

Not measured here: sign-off of the change alone, and shift and capture after routing. The release
run measures both with the planned tree (``runs/37_release_1_4.rst``).
