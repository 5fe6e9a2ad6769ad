Integration notes
=================

Prehnite-RAW is delivered as a complete die with its pad ring and seal ring, for a QFN-64 package
on the existing drive board. These notes are for whoever places it in its package and on the
board and writes its firmware, and for the floorplan of the next revision. Figures that change
with the layout are generated from the hand-off (``make pad_table``) into tables that these notes
include, and the rest are rules of the specification or settings of the flow.

Supplies and pads
-----------------

The core runs at 1.2 V and the pads at 3.3 V. Each side has two to four pads of each of the
four supplies, so every board supply reaches the die from every side. Every output is a 30 mA pad
specified into 10 pF. Release 1.0 chose each signal's slot on its side by its cost to the core
pins it serves (``flow/pad_slots.py``), and every later release keeps those slots
(``flow/pinout.txt``), so the bond list below is the same for releases 1.0, 1.0.1 and 1.1.

Pad and bond table
------------------

Every pad has the kit's 70 um bond pad just outside it. The table lists the pads by package lead.
Leads count counter-clockwise as seen from above, from lead 1 at the north end of the west side,
so the west side runs from north to south, the south side from west to east, the east side from
south to north and the north side from east to west. Slots count from the south end of the west
and east sides and from the west end of the north and south sides, from 0. The bond pad centre is
given in die coordinates, with the origin at the die's lower left corner as seen from above.
Supply pads are listed by the rail they feed, and signal pads by their direction.

.. include:: pad_table.rst
   :start-after: .. part: pads
   :end-before: .. part: rails

Power
-----

Every core supply pad feeds the core ring through a 20 um link. A VDD pad's link runs on
TopMetal2 into the VDD ring, which lies outside, and a VSS pad's link crosses the VDD ring on the
other top layer to reach the VSS ring inside. IOVDD and IOVSS feed the pad ring's own buses. The
pads of each rail, by lead:

.. include:: pad_table.rst
   :start-after: .. part: rails
   :end-before: .. part: keepout

The specification limits the static IR drop to 3% of the supply on each core rail, fed from the
pads, so the abstract gives each core supply its pins on the bond edges of its own pads and
nowhere else. Power and IR drop come from the sign-off run of release 1.1.

=========================================  ==========  ==============================
Figure                                     Value       Run
=========================================  ==========  ==============================
Power on the workload, typical corner      23.0 mW     ``runs/23_release_1_1.rst``
Static IR drop on VDD, fed at the pads     0.138%      ``runs/23_release_1_1.rst``
Static IR drop on VSS, fed at the pads     0.126%      ``runs/23_release_1_1.rst``
=========================================  ==========  ==============================

The IR drop was analysed for the core rails alone. See the last section for what it leaves out.

Clocks and reset
----------------

Any clock may be stopped while ``rst_n`` is low, but ``core_clk`` must run once it is released,
since the log clear after reset runs on it. ``trk_clk`` may stop between streams and ``spi_sclk``
runs only during a frame. Each clock domain leaves reset on the second rising edge of its own
clock after ``rst_n`` rises, so a ``trk_clk`` that starts late delays only the track domain.

==============  =====  ==================================  ==============  ================================
Clock           Dir    Frequency                           Duty cycle      Note
==============  =====  ==================================  ==============  ================================
``core_clk``    in     115 MHz (8.695 ns)                  45 to 55%       At least 4 times ``spi_sclk``;
                                                                           25 MHz in scan shift (see Test)
``trk_clk``     in     up to 100 MHz plus 0.5% (9.95 ns)   40 to 60%       Forwarded with the track data
``spi_sclk``    in     20 MHz at most                      45 to 55%       SPI mode 0, MOSI from the
                                                                           falling edge
``rw_clk``      out    ``core_clk`` / 2 (57.5 MHz)         8.3 ns high,    Rewrite data change 13.04 ns
                                                           9.1 ns low      before each rising edge
==============  =====  ==================================  ==============  ================================

The interface specification ("Clocks") derives these ranges and the lowest frequencies, and gives
``rw_clk``'s high and low times at both corners. The constraints of every mode, which the layout
flow and sign-off read alike, put each falling edge at both ends of its range
(``runs/18_eco_clocks.rst``).

Each reset stops the logic behind it, and no port accepts a transfer while that logic is in
reset. The soft reset is bit 1 and the track enable bit 0 of ``CONTROL``.

====================  ===================  ====================================
Reset                 Minimum length       What it clears
====================  ===================  ====================================
``rst_n`` low         100 ns               Every register, both FIFO pointers
                                           at once. After release the log is
                                           cleared, which takes 256 core
                                           cycles. ``rw_valid`` and
                                           ``rw_overflow`` are low.
Soft reset            8 core cycles,       The C1 decoder, writer, set state,
                      always met by two    audit, log updates and record queue.
                      SPI writes           The record being sent completes.
                                           Log, FIFO pointers, SPI side and
                                           registers are kept, apart from
                                           ``AUDIT_CYCLES``, ``LAST_SET`` and
                                           ``C2_COLUMNS``, which read 0.
Track enable cleared  3 ``trk_clk``        Nothing. The FIFO stops taking
                      periods, always met  bytes, and the codeword cut off is
                      by SPI writes        dropped.
``spi_cs_n`` high     100 ns (the frame    The SPI shift register and bit
                      gap)                 counter. Holding registers are kept.
====================  ===================  ====================================

The first cycle in which each port takes a transfer after each reset, counted from a pin event,
is in the interface specification ("First access after a reset"). Firmware that does not count
edges can start its first frame 100 ns after ``rst_n`` rises, and its first log access once
``STATUS.log_clearing`` reads 0 or 2.5 us after the rise. A track source can send its first
``trk_sof`` 2.3 us after ``rst_n`` rises, or 100 ns after the last edge of the SPI write that ends
a soft reset or sets the track enable.

Firmware
--------

A typical session:

1. After reset, read ``ID`` and ``CONFIG`` (lanes and bank latency).
2. Set ``IDLE_TIMEOUT`` and ``WEAK`` to the drive's needs, and enable the interrupts wanted in
   ``IRQ_ENABLE``, usually ``set_audited`` and ``record_dropped``.
3. On each ``set_audited`` interrupt, read ``LAST_SET``, ``C2_COLUMNS`` and ``AUDIT_CYCLES``, and
   clear the bit in ``IRQ_STATUS``.
4. Read the log words of a track when its margin is wanted. Write zero to a word to restart its
   count.

The log survives a soft reset but not ``rst_n``. A bank window access is only meaningful on a
buffer that is free, because neither the stream nor the audit waits for it. The formatter must
take a record as four consecutive valid bytes and raise ``rw_hold`` for at least three ``rw_clk``
periods to be sure that no new record starts. A long hold costs records, not sets: the stream
and the audits go on, and records that find the queue full are dropped (``record_dropped``).

Test
----

With ``test_mode`` and ``scan_en`` high the eight scan chains shift at 25 MHz from ``trk_data``
to ``rw_data``. The SRAM BIST ports are tied off and not reachable from the pins.

In test mode every register is clocked from ``core_clk`` through the test clock muxes, and the
constraints of the test modes define ``core_clk`` alone. The soft reset and the ``spi_cs_n`` reset
are forced inactive and the reset synchronizers are bypassed, so only ``rst_n`` resets a register
and the chains shift undisturbed. The 633 clock gates take ``scan_en`` as their test enable. While
``scan_en`` is high every gate is open and every register shifts. A capture pulse with ``scan_en``
low and ``test_mode`` high clocks only the registers whose gate's enable is high, so a pattern sees
a stuck or wrong enable at a gate.

Each pattern is applied with ``test_mode`` and ``rst_n`` high:

1. ``scan_en`` high and the longest chain's shift cycles at 25 MHz.
2. ``scan_en`` low while ``core_clk`` is low after the last shift cycle's falling edge.
3. One capture pulse on ``core_clk``, whose falling edge also loads the falling-edge registers.
4. ``scan_en`` high while ``core_clk`` is low after the capture pulse, and the next shift, which
   unloads the captured bits.

``scan_en`` changes only between 5 ns after a falling edge of ``core_clk`` and 5 ns before the
next rising edge. Every unit has reset flags in the chains, falling-edge registers that open all
the unit's gates while they hold a 1, as they do in reset. A pattern that loads a flag with 0
leaves the unit's gates to their enables. Each flag loads 0 on the capture pulse's falling edge.
The falling-edge registers stand at the heads of the chains, after the scan input, so no
capture is overwritten in the unload. In test mode ``rst_n`` changes only while ``scan_en`` is
low, between 1 ns and 10 ns after a rising edge of ``core_clk``. Chain k runs in on ``trk_data[k]`` and out
on ``rw_data[k]``. A chain shifts in as many cycles as it has
rising-edge registers, because its lockup latches and a falling-edge register pass their bit
within the same cycle. The tester places each edge of ``core_clk`` within 0.5 ns and holds
``spi_mosi`` low while it shifts and captures.

.. include:: pad_table.rst
   :start-after: .. part: chains

The chain lengths come from the scan stage's chain list of the layout that the hand-off was built
from, and the table is generated only when the hand-off netlist makes every link of that list.

The BIST tie-off is inside the bank, delay and log SRAM wrappers, where every BIST input of the
ten SRAMs (clock, enables, address, data and mask) is tied low. The SRAM arrays therefore can't
be tested from the pins, and scan reaches only the registers around them.

Sign-off times the chip in three modes:

===========  =============  ===========  ============================================================
Mode         ``test_mode``  ``scan_en``  Timed for
===========  =============  ===========  ============================================================
``func``     0              0            Functional use, every clock at its own rate and the
                                         crossings by their bounds
``shift``    1              free         The shift, with each change of ``scan_en`` timed to every
                                         gate's test enable and register's scan
                                         select within its window
``capture``  1              0            A capture pulse, with every gate on its functional enable
                                         and the crossings of ``func`` on ``core_clk`` alone
===========  =============  ===========  ============================================================

Both test modes run ``core_clk`` at 40 ns with the tester's budgets at every other port, inputs
between 1 ns and 10 ns and outputs between -2 ns and 10 ns after its rising edge. ``spi_mosi`` is
held at 0 in both. ``rst_n`` is timed as an input in the same window, so its release is checked
for recovery and removal at every register, against the rising edge before it and the falling
edge after it.

Keep-out
--------

The next revision places a process monitor and a temperature sensor in the keep-out, a square of
``KEEPOUT_SIDE`` (400 um) at the core's southeast corner. It spans from ``KEEPOUT_SIDE`` left of
the core's right edge to that edge, and from the core's bottom edge to ``KEEPOUT_SIDE`` above it.
The core and die follow from ``flow/settings.mk`` as the floorplan script derives them:

- The pad pitch p is the smallest even number of microns for which ``PADS_PER_SIDE`` x p is at
  least ``CORE_SIDE`` + 2 x ``RING_SPACE``.
- The die side is 2 x (``IO_OUTSIDE`` + ``IO_DEPTH``) + ``PADS_PER_SIDE`` x p.
- The core height is ``CORE_SIDE`` rounded to a whole number of 3.78 um rows, and its width is the
  whole number of 0.48 um sites that comes nearest that height. The core is centred on the die,
  on the site and row grid.

The place of the present layout, from its DEF:

.. include:: pad_table.rst
   :start-after: .. part: keepout
   :end-before: .. part: edges

The keep-out is empty on every layer, fill and grid included. The floorplan puts a placement
blockage and an obstruction of every routing and cut layer over it, the power grid stops at its
edges, and the GDS fill keeps off it. Because it holds no fill, an 800 um density window that
covers it comes out low in Activ. One such window fell under the kit's 25% on the first
floorplan of the 2,030 um core (``runs/15_core_2030.rst``), so the free sites of the rows within
400 um of the keep-out now take decap cells, and that window holds 28.7% Activ
(``runs/16_floorplan_2030.rst``). A block placed in the keep-out adds its own Activ to that
window.

These are the supplies that reach its edges. The core ring runs along its east side on TopMetal1
and along its south side on TopMetal2, VSS inside and VDD outside. From the west the Metal1 rails
of the rows end at its edge, and the TopMetal2 straps stop short of it. From the north the
TopMetal1 straps stop short of it. The cells of a row stop at the last whole site before its west
edge, since that edge need not fall on the site grid. The via patches are the short Metal5 pieces
that the grid adds in the via stacks from the rails to the ring and the straps. The gap is
measured from the shape to the edge.

.. include:: pad_table.rst
   :start-after: .. part: edges
   :end-before: .. part: chains

Hand-off views
--------------

``make handoff`` builds the views of the layout that passed sign-off into ``build/handoff``:

========================  ========================================================================
File                      Content
========================  ========================================================================
``prehnite.gds``          The die with pad ring, bond pads, seal ring and fill
``bond_list.csv``         Pad, side, slot, signal, bond pad centre and package lead of every pad
``prehnite.v``            The routed netlist, filler cells left out
``prehnite.lef``          Abstract of the die, with the signal pins on the pads' Metal5 shapes and
                          the supply pins on the pads' bond edges
``prehnite_slow.spef``    Parasitics at maximum RC, for the slow corner
``prehnite_fast.spef``    Parasitics at minimum RC, for the fast corner
``prehnite_slow.lib``     Timing model at slow 1.08 V 125 C with ``IOVDD`` at 3.0 V, without
                          on-chip variation
``prehnite_fast.lib``     Timing model at fast 1.32 V -40 C with ``IOVDD`` at 3.6 V, without
                          on-chip variation
``prehnite.func.sdc``     Constraints of the functional mode on the built clock tree
``prehnite.shift.sdc``    Constraints of scan shift on the built clock tree
``prehnite.capture.sdc``  Constraints of a scan capture on the built clock tree
========================  ========================================================================

The bond pads stand 8 um outside the pad cells and join them by exit metal, and their openings
keep 27.7 um from the seal ring. The timing models carry the board loads and drivers of the
constraints at their ports. Their voltage maps give each supply the voltage that the kit's pad
library of the same corner gives it, and the hand-off stops on a supply that a model lacks or
that the pad library does not know.

The parasitics are what sign-off timed. OpenROAD reads the final DEF with the kit's LEFs and
extracts it once with the kit's rules, which are nominal only. The slow view then scales every
capacitance by 1.12 and the fast view by 0.88, as sign-off does for maximum and minimum RC, and
the resistances stay nominal. The layout tool's own extraction of the same layout came out 5%
higher in capacitance on the median net, so it does not make these views.

Each timing model is written in a session that loads the libraries of its own corner alone.
With both corners loaded, the fast model takes delays of the slow corner, which hides hold
misses wherever the model is used.

Each mode's constraints are read from the files that the sign-off configuration lists for that
mode, so they hold everything that sign-off timed, including the scan exceptions of the scan
stage and any file that is added to a mode. ``write_sdc`` writes them out with every object by
name and the clocks propagated. The hand-off then checks each file against the mode's own files.
It must read no other file and must hold every kind of constraint that they set, every clock and
the same derates. Note that ``write_sdc`` states the 5% derate as one factor for cell and net
delays (``set_timing_derate -early 0.95``), which times the same as the four lines of the
constraints.

Each view leaves out something that its user must bring or allow for:

=======================  ========================================================================
View                     Left out
=======================  ========================================================================
``prehnite.gds``         Nothing is left out, but the kit's SRAM and pad cell layouts in it were
                         black boxes to DRC and LVS.
``prehnite.v``           Filler cells and every model. The SRAMs and pad cells are instances of
                         the kit's cells, so a simulation takes the kit's SRAM models and cell
                         models, and timing takes the kit's SRAM and IO Liberty.
``prehnite.lef``         Everything inside the die but the pins and the obstructions of each
                         layer.
``prehnite_*.spef``      The nets of the 32 signal ports, which stand on their pads' own pins
                         with no wire. The resistances are nominal at both corners, since the
                         corners scale capacitance alone.
``prehnite_*.lib``       On-chip variation, and path exceptions with ``-through`` or ``-to``,
                         which the model writer warned it drops, so the model may be tighter
                         than the constraints.
``prehnite.*.sdc``       The comments that give the reason for each exception, and the
                         variables and file structure of ``constraints/``, since ``write_sdc``
                         writes only what the timer holds.
=======================  ========================================================================

``make read_handoff`` reads the views as their user would, with the kit, and writes what it read
to ``build/handoff/read_back``. OpenROAD reads the kit's LEFs, the abstract and both timing models
and reports the macro, its pins and their layers, and the cells, pins and arcs of the models. It
links the netlist with the kit's slow Liberty, and the voltage map of each model is compared with
the kit's pad library of its corner. The netlist is then timed with the parasitics of the corner
in every mode, at the slow and the fast corner, with the recovery, removal and clock gating
checks that sign-off times as well. Each worst setup and hold slack is compared with sign-off's
figure for the same mode and corner in its ``report.json`` (``SIGNOFF_REPORT``, by default that of
``make signoff``). KLayout reads the GDS and the bond list and reports the top cell, the die, the
shapes of every layer, the seal ring and the bond pads.

The read-back fails when a view can't be read, is empty or lacks a part. These are:

- pins that the abstract, the models and the netlist do not share,
- a supply voltage of a model that differs from the kit's pad library,
- a constraint that names an object that the netlist lacks, or constraints without a clock,
- a loaded net without parasitics, other than a port on its pad's pin,
- a worst slack more than 1 ps (``SLACK_TOLERANCE``) from sign-off's, or a sign-off report or
  figure that is missing,
- a GDS with another top cell or without a closed seal ring, or a bond list centre with no bond
  pad, opening and TopMetal2 under it.

The views carry the parasitics and constraints that sign-off timed, so the slacks agree to the
last digit of sign-off's report, and the 1 ps only allows for rounding. Time the netlist with one
corner a session. With the slow and fast corners defined in one OpenROAD session, the forwarded
``rw_clk`` took its latency from the other corner, and the rewrite outputs showed setup and hold
failures that a session of one corner does not show.

Output pads
~~~~~~~~~~~

Every output pad (``sg13g2_IOPadOut30mA``) drives 10 pF on the board. That is past the pad's own
capacitance limit in the kit's Liberty (2.6 pF at the slow corner and 9.7 pF at the fast one),
but within its delay and transition tables, which run from 2 to 30 pF. We accept it because the
pad's delay and edge at 10 pF are then read from its tables and not extrapolated, and sign-off
holds each output pad pin to its tables' range in place of the limit (``[[timing.macro_pin]]`` in
``signoff/prehnite.toml``).

The table gives each output at 10 pF from the functional read-back. Pad is the pad cell's delay
from its core input to the pad and Edge the 10 to 90% transition at the pad, each as rising /
falling edge in ns, from the timing graph without derate. Clock is the delay from the clock pin
of the register that launches the output to the pad, on the slowest path at the slow corner and
the fastest path at the fast corner, with the 5% derate of the constraints. ``rw_clk`` is the
forwarded clock and no data path, and ``spi_irq`` has no hold check, so these have none.

.. include:: output_pads.rst

What sign-off did not check
---------------------------

The sign-off runs of release 1.1 (``runs/23_release_1_1.rst``) state these as not checked, and
their figures hold only within them:

- The SRAMs, the pad cells, the corner cells and the IO fillers are black boxes in DRC and LVS.
- ``make signoff`` leaves out the kit's extra DRC rules (``extra_rules = false``, which sign-off
  allows above 10,000 cells). They ran once on the release GDS, in a run of sign-off's DRC of its
  own (``-D decks=full``, ``runs/19_drc_extra_rules.rst``, ``runs/23_release_1_1.rst``).
- The clock duty cycles are checked by timing alone, and clock jitter only through the
  uncertainty of 3% of each period.
- The crossings of scheme ``other`` (those of ``rst_n`` and ``u_core.u_reg_file.spi_armed``) are
  listed with a reason and not verified. The shift mode was not searched for crossings.
- Glitch power is left out, because the activity comes from a run without cell delays.
- The IR drop leaves out the pads' own current, and ``IOVDD`` and ``IOVSS`` were not analysed,
  since they feed no logic cell or macro.
- The antenna check skipped the inputs of ``sg13g2_IOPadOut30mA``, whose LEF has no gate area.
- The equivalence checks compared the designs only with ``scan_en`` and ``test_mode`` at 0.
