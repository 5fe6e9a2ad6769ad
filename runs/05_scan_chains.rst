Scan chains stitched by location
================================

The placed design carries 7,044 scan flops, swapped at placement with their scan data pins tied
back to their own outputs. The scan stage (``make scan``, ``flow/scan_stitch.tcl`` and
``flow/scan_plan.py``) cuts them into eight chains by alternate halving of the core along its
longer side, so that each chain holds one compact region, and gives each region the pair of
pads (``trk_data[i]`` in, ``rw_data[i]`` out) that reaches it with the least wire. Within a chain
the flops are ordered by nearest neighbour and then 2-opt.

Every clock but ``core_clk`` goes whole into one chain, which keeps the lockup latches to one per
small domain. A latch (``sg13g2_dllrq_1``, reset tied high) stands wherever a chain passes from
one tree to another, on the launching tree's clock. The one falling-edge flop (the forwarded
``rw_clk`` register) leads its chain, where it is a full stage and needs no latch. Each
synchronizer's first stage is followed by its own second stage, so no chain ends on it. The
scan enable reaches all 7,044 SCE pins through a tree of 1,008 buffers in four levels, eight
loads each at most, and a test mode mux stands in front of each ``rw_data`` pad.

=======  =====  =======  ==============================  ===========
Chain    Flops  Lockups  Trees, in order                 Scan wire
=======  =====  =======  ==============================  ===========
0        881    0        core_clk                        12.0 mm
1        880    1        trk_clk, core_clk               13.8 mm
2        880    0        core_clk                        12.2 mm
3        880    1        core_clk, rw_clk_div            15.6 mm
4        881    0        core_clk (falling), core_clk    11.6 mm
5        881    0        core_clk                        12.1 mm
6        881    1        spi_sclk, core_clk              12.5 mm
7        880    0        core_clk                        11.0 mm
=======  =====  =======  ==============================  ===========

The chain list for the scan shift simulation is ``build/flow/scan/chains.csv`` (chain, order,
instance, clock, edge), with the lockup latches as rows of edge ``lockup``. A chain shifts as
many cycles as it has flops.

Functional timing of the scan paths
-----------------------------------

The first stitched design read 8.3 ns short of setup in functional timing, although the scan
enable is held at 0 there:

::

    u_core.u_spi_port.req_addr[1]$_DFFE_PN0P_/SCD   spi_sclk   -8.339 (VIOLATED)
    u_core.u_c1_writer.row_track[0][150]$_DFFE_PN0P_/SCD   core_clk   -6.907 (VIOLATED)
    u_core.u_track_fifo.g_pointer_sync[4].u_read_sync.meta$_DFF_PN0_/SCD   trk_clk   -1.406

The kit's Liberty gives the SCD setup and hold checks no condition on SCE, so the timer checks
every scan data pin in every mode. Within one clock these paths are short and meet. The chain
inputs, though, take a ``trk_data`` pad timed on ``trk_clk`` into flops of other clocks, and the
lockup latches hand a bit from one tree to the next, so these read as asynchronous crossings.
They are shift paths only, and the shift mode times them on its single clock. The scan stage
now writes ``build/flow/scan/scan_exceptions.sdc`` with one false path for each of them (eight
chain inputs and three lockup latches), and every later stage reads it after the functional
constraints. Sign-off's functional mode needs the same file; until it reads it, sign-off shows
exactly these eleven endpoints failing (see 08_signoff_timing.rst).

Not checked here: the shift itself. The scan shift simulation through every chain is a separate
script and was not run in this work.
