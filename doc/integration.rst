Integration notes
=================

Prehnite-RAW is delivered as a complete die with its pad ring and seal ring, for a QFN-64 package
on the existing drive board. These notes are for whoever places it on the board and writes its
firmware.

Supplies and pads
-----------------

The core runs at 1.2 V and the pads at 3.3 V. Each side has two to four pads of each of the
four supplies, so every board supply reaches the die from every side. Every output is a 30 mA pad
specified into 10 pF. The floorplan script chooses each signal's slot on its side by
its cost to the core pins it serves (``flow/pad_slots.py``).

Clocks and reset
----------------

Any clock may be stopped while ``rst_n`` is low, but ``core_clk`` must run once it is released,
since the log clear after reset runs on it. ``trk_clk`` may stop between streams and ``spi_sclk``
runs only during a frame. Hold ``rst_n`` low for at least 100 ns, then wait 1 us before the first
SPI frame. The track
input accepts nothing until the log clear has ended, 256 core cycles after the release.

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
periods to be sure that no new record starts.

Test
----

With ``test_mode`` and ``scan_en`` high the eight scan chains shift at 25 MHz from ``trk_data``
to ``rw_data``. The SRAM BIST ports are tied off and not reachable from the pins.

Hand-off views
--------------

``make handoff`` builds the views of the signed-off layout into ``build/handoff``:

=======================  ========================================================================
File                     Content
=======================  ========================================================================
``prehnite.gds``         The die with pad ring, bond pads, seal ring and fill
``bond_list.csv``        Pad, side, slot, signal, bond pad centre and package lead of every pad
``prehnite.v``           The routed netlist, filler cells left out
``prehnite.lef``         Abstract of the die, with the signal pins on the pads' Metal5 shapes and
                         the supply pins on the pads' bond edges
``prehnite.spef``        Extracted parasitics, from the kit's nominal extraction rules
``prehnite_slow.lib``    Timing model at slow 1.08 V 125 C, without on-chip variation
``prehnite_fast.lib``    Timing model at fast 1.32 V -40 C, without on-chip variation
``prehnite.func.sdc``    Constraints of the functional mode on the built clock tree
``prehnite.shift.sdc``   Constraints of scan shift
=======================  ========================================================================

The bond pads stand 8 um outside the pad cells and join them by exit metal, and their openings
keep 27.7 um from the seal ring. The timing models carry the board loads and drivers of the
constraints at their ports.
