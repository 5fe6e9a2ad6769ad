# Prehnite-RAW

Prehnite-RAW is the read-after-write verify and C1/C2 audit chip of a 16-track linear tape
drive. It corrects each C1 codeword of the read-after-write stream (RS(240,230)), stores the
rows of a sub data set in eight banks, runs the C2 code (RS(64,54)) down all 240 columns to
measure the margin that is left, and reports weak codewords and columns that C2 cannot clear as
rewrite records to the formatter. Per-track histograms stay in a log that the drive firmware
reads over SPI. It is built in IHP SG13G2 at 115 MHz, with about 35,000 cells, ten SRAMs and a
64-pad ring.

<img src="runs/routed.png" width="360" alt="Routed chip: eight banks on the core edges mirrored about the spine, the delay SRAM in the bottom strip, the log SRAM top right, the keep-out at the southeast corner">

This is release 1.0.1, commit d76f475 (`runs/20_release_1_0_1.rst`). It keeps release 1.0's
layout (commit 7abe8d6, `runs/17_release.rst`) and changes it only by an ECO on its finished
database:

- The specification now gives each clock's duty cycle and lowest frequency, and the first cycle in
  which each port takes a transfer after each reset (`doc/interface.rst`). The resets run of the
  bench makes an access in exactly that cycle and in the one before it, for each reset alone and
  for all together.
- MOSI was timed from the rising edge of SCLK, though a mode 0 master changes it on the falling
  edge, and hold repair had put six cells behind its pad. With SCLK at 45% it missed setup by
  1.2 ns. The ECO removes the six cells, and the constraints of each mode move every falling edge to
  both ends of its duty cycle range (`runs/18_eco_clocks.rst`).
- The kit's extra DRC rules found 27,838 markers on release 1.0's fill and bond pads. The ECO's GDS
  mends all three causes, and the extra rules pass on it (`runs/19_drc_extra_rules.rst`).
- The hand-off views now time as sign-off does: parasitics extracted as sign-off extracts them,
  each mode's constraints from its sign-off files, the pad library's IO voltages in the timing
  models, and a read-back of both modes at both corners that must agree with sign-off within 1 ps
  (`doc/integration.rst`).

From a clean checkout of the release commit, `make signoff` rebuilt release 1.0 and the ECO, and
sign-off gave SIGNOFF PASS on both layouts in both modes at the slow, typical and fast corners,
with the project's own checks passing. `signoff run signoff/prehnite.toml --release` gave SIGNOFF
PASS with 31 checks, sign-off's DRC with the kit's extra rules passed on the same GDS, and `make
handoff` and `make read_handoff` passed, the views timing to sign-off's slack in both modes at both
corners. Every target below is met, and nothing
stands in `signoff/pending`. The SRAMs and pad cells are black boxes in DRC and LVS
(`doc/integration.rst` lists all that sign-off did not check).

The RTL is frozen (`runs/10_rtl_freeze.rst`). The routed standard cells take 0.805 mm2 and the
ten SRAMs 1.339 mm2, 52.0% of the 2,030 um core by the plan's definition, in a 2,816 um die. The
bank columns stand on the core edges, and the crossbar holds the spine between the two channel
mouths (`doc/plan.rst`, Floorplan). A change to the layout is made in the flow, which builds the
whole layout with release 1.0.1's constraints and GDS options.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) at slow 1.08 V 125 C, hold also at fast | routed, extracted, each falling edge at both ends of its duty cycle: setup +0.202 ns at slow, hold +0.086 ns at fast; shift setup +0.166 ns, hold +0.074 ns | `runs/18_eco_clocks.rst`, `runs/20_release_1_0_1.rst` |
| Track input | at least 100 MB/s | 100.5 MB/s | bench `+test=workload` |
| Audit | `audit_cycles` x `lanes` at most 19,200 | 3,961 x 4 = 15,844 | bench `+test=workload` |
| Lanes | 4 to 8, nearest 32,000 cells | 4 (35,563 cells against 45,225 for 8) | `runs/01_synth_lanes.rst` |
| Bank read | at most 7 core cycles, equal for all banks | 7 for each of the 8 banks in simulation; every stage meets setup in flat timing on the extracted layout, tightest 0.885 ns (bank 3's SRAM read) | `make bank_latency`, `runs/20_release_1_0_1.rst` |
| Utilization | square core at 52% | 52.0% on the 2,029.9 um core (0.805 mm2 of cells, 1.339 mm2 of SRAMs); die 2,816 um, 7,929,856 um2 | `runs/16_floorplan_2030.rst`, `runs/20_release_1_0_1.rst` |
| Keep-out | 400 x 400 um, empty on all layers | empty of cells and grid, blocked on every layer (placed and final DEF) | `make check_floorplan` |
| Routing layers | signals on Metal1 to Metal5, only Metal5 over SRAMs | signal wires on Metal2 to Metal5, none below Metal5 over an SRAM; signal ports on the pad pins' Metal5 shape | `runs/20_release_1_0_1.rst` |
| Static IR drop | at most 3% per core rail, fed from the pads | 0.34% on VDD, 0.26% on VSS, fed at the supply pads' bond edges | `runs/20_release_1_0_1.rst` |
| Power | (no limit) | 47.8 mW on the workload, typical corner | `runs/20_release_1_0_1.rst` |
| DRC and LVS | no violation | both pass on the filled GDS with seal ring and bond pads; DRC also with the kit's extra rules | `runs/19_drc_extra_rules.rst`, `runs/20_release_1_0_1.rst` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS on release 1.0 and on the ECO, and own checks pass | `runs/20_release_1_0_1.rst` |

## Use

The test command, which CI runs, is

    make ci

It runs the reference model's self test, the sign-off checks of the RTL and the testbench
(lock, design, bench, coverage and mutants), the bank latency bench, the flow through placement
with its checks and the equivalence proof of the synthesized netlist, and the early sign-off on
the placed design. It takes about 10 minutes on 8 cores. `make signoff` builds the layout to GDS,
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

Nothing stands in `signoff/pending`. These are known and not mended:

- In RTL simulation the rewrite port's registers, clocked by `rw_clk_div` from a register of the
  core, take a record that is pushed on the same core edge, so a record may start one `rw_clk`
  period earlier than in the netlist. The bench checks the records' content and order, not that
  period, and the gate-level runs show the netlist's timing.
- The soft reset's minimum of 8 core cycles cannot be made from the pins, since its two SPI writes
  lie at least 2.9 us apart, so no bench run covers it (`doc/design_review.rst`, R28).
- The duty cycles are checked by timing alone, and jitter only through the 3% uncertainty.
- The hand-off constraints lose the comments and file structure of `constraints/`, and the timing
  models drop exceptions with `-through` or `-to` (`doc/integration.rst`).
- Three of the 30 mutants that sign-off draws over all modules and two of the 20 drawn in control
  logic survive, and `tb/README.rst` shows why no run within the specification sees them.
