Planned reset trees
===================

The worst functional setup path of release 1.2 was a reset recovery: the core reset
synchronizer's release through its bypass mux into the falling-edge ``rw_clk`` register, a
half-cycle path at +0.374 ns at slow, with 20 one-load buffers that repair had strung past the mux.
The placement built a tree for each wide net, the datapath reset among them, but held it only
through that stage, and the repairs of the later stages strung ``load_slew`` and ``fanout``
buffers into and ahead of it. In shift, ``rst_n`` reached the register resets through up to 40
cells.

Release 1.3 plans the reset distribution (``doc/plan.rst``, Reset distribution, Half a cycle, Shift
mode and repairs). ``flow/reset_nets.tcl`` finds the five reset nets by tracing every register's
reset pin back to the ``rst_n`` pad or a bypass mux, strips their buffers and takes the pins off
until the placement is done, and ``flow/reset_trees.tcl`` builds a tree for each on the placed
registers: a ``buf_16`` root beside the driver, groups of at most eight loads in their Hilbert
order, and the 20 half-cycle loads (the reset flags and the ``rw_clk`` register) on one ``buf_8``
for each group of at most four, straight off the root. The synchronizers and the datapath release
cells stand at the centre of the falling-edge flags. The trees, their buffers and the release
gate's output stay ``dont_touch`` until the route stage frees every net for antenna repair.
``make reset_report`` lists each tree.

The review of the plan (R56) found that ``rst_n`` in test mode had no removal check. The test
modes now time it in the tester's window, 1 to 10 ns after a rising edge, and the first run with
that window missed removal by 0.39 ns at slow on the registers that take ``rst_n`` from its own
tree (the rewrite port and the synchronizers' flops), whose clock comes 2.6 ns after the pin. Two
``sg13g2_dlygate4sd3_1`` ahead of the ``rst_n`` root mend it.

Trees
-----

``make reset_report`` on each layout with sign-off's slow parasitics, in ``func``. Arrival is from
the launching edge, spread is the latest less the earliest arrival at the register resets, and
"strings" counts buffers with one load:

======================  =========  ===============  =============  ============  ===============  ===============
Net                     Registers  Buffers          Levels         One-load      Spread (ns)      Worst slew (ns)
                                   1.2 / 1.3        1.2 / 1.3      1.2 / 1.3     1.2 / 1.3        1.2 / 1.3
======================  =========  ===============  =============  ============  ===============  ===============
Datapath reset          6,377      1,376 / 918      24 / 5         23 / 0        4.07 / 1.48      0.493 / 0.310
Core reset              282        97 / 43          19 / 3         30 / 0        2.52 / 0.71      0.478 / 0.390
``rst_n`` pad           95         51 / 16 and 2    18 / 3         22 / 0        2.05 / 0.60      0.496 / 0.476
                                   delay cells
Track reset             179        39 / 27          3 / 3          0 / 0         0.40 / 0.62      0.403 / 0.262
SPI reset               56         11 / 8           3 / 2          0 / 0         0.73 / 0.16      0.321 / 0.377
======================  =========  ===============  =============  ============  ===============  ===============

No reset net carries a one-load buffer in either mode. In shift, ``rst_n`` reaches the last
register 10.29 ns after the pin in release 1.2 and 5.94 ns after it in release 1.3, two delay cells
included.

Timing
------

Sign-off of the release layout against release 1.2's (ns):

=======================================  ============  ============
Check                                    Release 1.2   Release 1.3
=======================================  ============  ============
Recovery, func slow                      +0.374        +1.561
Recovery, func fast                      +2.418        +2.738
Removal, func slow                       +0.919        +0.903
Recovery, shift and capture slow         bound only    +6.624
Removal, shift and capture slow          not checked   +0.740
Removal, shift and capture fast          not checked   +0.882
Setup, func slow                         +0.374        +0.670
=======================================  ============  ============

The worst reset recovery at func slow no longer sets the chip's worst setup slack. The worst
functional setup paths now run from ``spi_mosi`` into the SPI holding registers (+0.670 ns), then
from the bank reset flags to their units' gates (+0.728 ns), half-cycle paths the other way, and
the core reset's release into bank 3's flag keeps +1.561 ns. The shift and capture modes' worst
setup is the ``rw_clk`` register into its pad, +0.589 ns, after that register got its branch
(``runs/29_sram_clock.rst``).

Placement and power
-------------------

Taking the reset pins off during the placement moved the registers: the clock tree stage built
203,453 um of tree wire against 194,147 um in release 1.2, and the tree buffers draw about
0.15 mW more (``runs/31_release_1_3.rst``). A trial that built the reset trees from release 1.2's
placement instead, stripping the wide-net trees afterwards, built 190,465 um of tree wire but
gave the registers an earlier clock (1.36 to 2.85 ns), too early for the SRAM leads: 164 hold
cells came back on bank inputs and the first global route overflowed by 2 tracks. It was not kept.
