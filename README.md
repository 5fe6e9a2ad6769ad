# Prehnite-RAW

Prehnite-RAW is the read-after-write verify and C1/C2 audit chip of a 16-track linear tape
drive. It corrects each C1 codeword of the read-after-write stream (RS(240,230)), stores the
rows of a sub data set in eight banks, runs the C2 code (RS(64,54)) down all 240 columns to
measure the margin that is left, and reports weak codewords and columns that C2 cannot clear as
rewrite records to the formatter. Per-track histograms stay in a log that the drive firmware
reads over SPI. It is built in IHP SG13G2 at 115 MHz, with about 32,000 cells, ten SRAMs and a
64-pad ring.

<img src="runs/routed.png" width="360" alt="Routed chip: eight banks on the core edges mirrored about the spine, the delay SRAM in the bottom strip, the log SRAM top right, the keep-out at the southeast corner">

This is release 1.1, commit 263e0d3 (`runs/23_release_1_1.rst`), the next base-layer revision
after release 1.0.1 (commit d76f475). Release 1.0.1 drew 47.8 mW on the workload at the typical
corner, and 37.5 mW of it was clock: most registers took every clock edge, through an enable
multiplexer or by loading every cycle whether their data were valid or not. Release 1.1 gates
them:

- 638 register gates in the RTL, each on the kit's gate cell behind the clock gate wrapper and
  serving at most eight flops, open when the stage before holds valid data or when the
  register's own enable asks for a load (`doc/plan.rst`, Clock gating). Their test enable is
  `test_mode`, so scan shifts and captures with every flop clocked. A flag in each unit opens the
  unit's gates while its reset holds. The plan was reviewed before the RTL, and the review's
  seven faults are fixed (`doc/design_review.rst`, R35 to R41).
- The tree is built from the root through the gates to their flops, and each SRAM clock pin
  sits on the leaf that clocks its pin registers' gates, which took a quarter of the hold cells
  off the bank SRAM inputs (`runs/22_gating_layout.rst`).
- The pads keep release 1.0's slots (`flow/pinout.txt`), so the QFN-64 bond list and the drive's
  board stay as they are (`doc/plan.rst`, Pads).
- Release 1.0.1's ECO moved into the flow: the duty-cycle constraints and MOSI against the
  falling SCLK edge in each mode's constraints (hold repair now puts no cell behind the MOSI pad),
  and the GDS options that pass the kit's extra DRC rules.

From a clean checkout of the release commit, `make signoff` built the layout and signed it off:
every check passed but the mutant score, and the project's own checks passed. On the same
workload sign-off measured 23.0 mW, down from 47.8 mW, and 0.803 mm2 of standard cells, down from
0.805 mm2; the 20 gated register groups went from 28.8 mW to 2.5 mW. Sign-off's DRC with the
kit's extra rules passed on the same GDS, and `make handoff` and `make read_handoff` passed, the
views timing to sign-off's slack in both modes at both corners. The core stays the 2,030 um
square of release 1.0.1, at 52.0%, since a core one row smaller drew enough repair buffers to
go over 52% (`doc/plan.rst`, Floorplan). The die is 2,816 um.

The chip is not signed off. The bench is release 1.0.1's and is locked for this release, and
sign-off's mutant check on the gated RTL caught 23 of its 30 mutants against 85% asked, so that
item stands open in `signoff/pending`, `make signoff` gives SIGNOFF OPEN, and `signoff run
signoff/prehnite.toml --release` gives SIGNOFF FAIL on that item alone, with 29 checks passed,
until a better bench lands.

Each release rebuilds from its own commit: `git checkout 263e0d3` (release 1.1), `git checkout
d76f475` (release 1.0.1, the ECO on release 1.0) or `git checkout 7abe8d6` (release 1.0), then
`make signoff`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) at slow 1.08 V 125 C, hold also at fast | routed, extracted, each falling edge at both ends of its duty cycle: setup +0.518 ns at slow, hold +0.088 ns at fast; shift setup +0.170 ns, hold +0.088 ns | `runs/23_release_1_1.rst` |
| Track input | at least 100 MB/s | 100.5 MB/s | bench `+test=workload` |
| Audit | `audit_cycles` x `lanes` at most 19,200 | 3,961 x 4 = 15,844 | bench `+test=workload` |
| Lanes | 4 to 8, nearest 32,000 cells | 4 (35,563 cells against 45,225 for 8 at the first synthesis; 31,724 with the gates) | `runs/01_synth_lanes.rst`, `runs/21_gating_synthesis.rst` |
| Bank read | at most 7 core cycles, equal for all banks | 7 for each of the 8 banks in simulation; every stage meets setup in flat timing on the extracted layout, tightest 1.260 ns (the DOUT registers of banks 3 and 7) | `make bank_latency`, `make bank_paths`, `doc/floorplan_note.rst` |
| Utilization | square core at 52% | 52.0% on the 2,029.9 um core (0.803 mm2 of cells, 1.339 mm2 of SRAMs); die 2,816 um, 7,929,856 um2 | `runs/23_release_1_1.rst` |
| Keep-out | 400 x 400 um, empty on all layers | empty of cells and grid, blocked on every layer (placed and final DEF) | `make check_floorplan` |
| Routing layers | signals on Metal1 to Metal5, only Metal5 over SRAMs | signal wires on Metal2 to Metal5, none below Metal5 over an SRAM | `make check_final_floorplan`, `runs/23_release_1_1.rst` |
| Static IR drop | at most 3% per core rail, fed from the pads | 0.138% on VDD, 0.126% on VSS, fed at the supply pads' bond edges | `runs/23_release_1_1.rst` |
| Power | at most 32.0 mW on the workload, typical corner (release 1.1's goal) | 23.0 mW (47.8 mW in release 1.0.1) | `runs/23_release_1_1.rst` |
| Standard-cell area | at most 0.805 mm2 (release 1.1's goal) | 0.803 mm2 (0.805 mm2 in release 1.0.1) | `runs/23_release_1_1.rst` |
| DRC and LVS | no violation | both pass on the filled GDS with seal ring and bond pads; DRC also with the kit's extra rules | `runs/23_release_1_1.rst` |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: every check passes but the mutant score of the locked bench (23 of 30, 85% asked) | `runs/23_release_1_1.rst` |

## Use

The test command, which CI runs, is

    make ci

It runs the reference model's self test, the sign-off checks of the RTL and the testbench
(lock, design, bench, coverage and mutants), the bank latency bench, the flow through placement
with its checks and the equivalence proof of the synthesized netlist, and the early sign-off on
the placed design. It took 16 minutes on 8 cores in the clean-clone test of release 1.1. `make signoff` builds the layout to GDS,
signs it off into `build/signoff/full`, records its figures in `runs/signoff.csv`, and then runs
the project's own checks on the same layout (`checks/README.rst`): the four-state reset
simulation, the scan shift through every chain, each bank's read path in flat timing, the
floorplan note and the floorplan check, each with its test on a bad input. It leaves out the
kit's extra DRC rules, which run in sign-off's DRC of their own,
`signoff run signoff/prehnite.toml -D decks=full --only drc --out build/signoff/drc_full`, about an
hour (`runs/19_drc_extra_rules.rst`). `make handoff` writes the hand-off views of the layout (GDS,
bond list, netlist, LEF, SPEF, Liberty and SDC) into `build/handoff` (`doc/integration.rst`),
`make read_handoff` reads them back with OpenROAD and KLayout and times them against sign-off, and
`make pad_table` and `make output_pads` write the generated tables of the integration notes.
`make power_estimate` simulates the workload on the netlist of the clock tree stage and estimates
its power at the typical corner, by register group against the clock gating table of the plan
(`build/flow/power/groups.txt`). It is an estimate with placement parasitics; sign-off measures
power on the final layout.

The project needs the machine's `signoff` command (the sign-off, configured in `signoff/`), the
four tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator, Yosys, Python 3 and GNU
make. Only `SIGNOFF PASS` from `signoff run signoff/prehnite.toml` is signed off.

| Folder | Content |
|---|---|
| `doc/` | The plan (`plan.rst`), the interface specification (`interface.rst`), integration notes and the design review |
| `rtl/` | SystemVerilog, one module per file; the chip top is `prehnite`, the core `prehnite_core` |
| `tb/` | The top-level testbench and the bank latency bench (`tb/README.rst`) |
| `model/` | The Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of the functional and shift modes, by clock and interface |
| `flow/` | The layout stages and their Python helpers |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `checks/` | The project's own checks of what sign-off does not judge |
| `signoff/` | The sign-off configuration, the locked limits of the specification and the open items |
| `runs/` | The run table, a record of each run that decided something, and pictures |

`build/` holds every result and is never committed. Each stage saves its database and reruns
only when the content of its inputs changes.

## Open items and known weaknesses

One item stands in `signoff/pending`: sign-off's mutant check catches 23 of its 30 mutants with
the locked bench of release 1.0.1, against the 85% that the check asks. The row gives each
survivor and why the bench does not see it; a better bench comes after this release. These are
known and not mended:

- Two of the surviving mutants touch only the gates. One holds the bank 4 issue gate open, which
  changes power and nothing at the pins, so no functional bench can catch it; the power
  estimate's per-group table shows a gate that stays open (`make power_estimate`). The other
  removes the reset of the flag that opens the write bus gates in reset, which matters only when
  the chip starts from unknown values. The gates' enables are otherwise judged only by the bench
  passing and by equivalence of the netlist to the RTL, and no scan pattern can see a stuck
  enable (`doc/design_review.rst`, R40).
- In RTL simulation the rewrite port's registers, clocked by `rw_clk_div` from a register of the
  core, take a record that is pushed on the same core edge, so a record may start one `rw_clk`
  period earlier than in the netlist. The bench checks the records' content and order, not that
  period, and the gate-level runs show the netlist's timing.
- The soft reset's minimum of 8 core cycles cannot be made from the pins, since its two SPI writes
  lie at least 2.9 us apart, so no bench run covers it (`doc/design_review.rst`, R28).
- The duty cycles are checked by timing alone, and jitter only through the 3% uncertainty.
- The hand-off constraints lose the comments and file structure of `constraints/`, and the timing
  models drop exceptions with `-through` or `-to` (`doc/integration.rst`).
- The core was not shrunk: the one smaller core that was tried (536 rows) drew enough repair
  buffers to go to 52.2% (`runs/22_gating_layout.rst`), and keeping release 1.0's pad slots cost
  another 6,700 um2 of repair buffers, which leaves the cells at 52.0% of the 2,030 um core
  (`runs/23_release_1_1.rst`).
- `duplicates` still finds the gate-and-register blocks of the gated units, kept apart so that
  each register keeps its name in the netlist and the scan chains, and the port-connection lists
  of the top.
