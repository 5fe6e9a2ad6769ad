# Prehnite-RAW

Prehnite-RAW is the read-after-write verify and C1/C2 audit chip of a 16-track linear tape
drive. It corrects each C1 codeword of the read-after-write stream (RS(240,230)), stores the
rows of a sub data set in eight banks, runs the C2 code (RS(64,54)) down all 240 columns to
measure the margin that is left, and reports weak codewords and columns that C2 cannot clear as
rewrite records to the formatter. Per-track histograms stay in a log that the drive firmware
reads over SPI. It is built in IHP SG13G2 at 115 MHz, with about 32,000 cells, ten SRAMs and a
64-pad ring.

<img src="runs/routed.png" width="360" alt="Routed chip: eight banks on the core edges mirrored about the spine, the delay SRAM in the bottom strip, the log SRAM top right, the keep-out at the southeast corner">

This is release 1.4, commit 46d7341 (`runs/37_release_1_4.rst`), which follows release 1.3
(commit 5e66676) and release 1.2 (commit d624bce). The RTL and the testbench are release 1.2's.
Release 1.3 missed its power goal by 0.56 mW, and release 1.4 plans the clock tree to win it back:

- The `core_clk` tree is planned from the floorplan and the sink map (`doc/plan.rst`, Clock tree):
  leaves of eight within 150 um at a 0.2 ns slew, derived from sign-off's 150 ps at typical, one
  leaf buffer behind each clock gate of eight registers, a 0.5 ns skew bound, a trunk of four
  strong buffers below the root so that the SRAM branches keep their leads, and the trunk and
  upper levels on Metal4 and Metal5. The tree above the gates went from 549 buffers and 4.89 mW
  to 296 and 3.49 mW at sign-off, and the clock network without its registers from 6.89 to
  5.36 mW (`runs/32_clock_power_1_3.rst`, `runs/33_clock_tree_trials.rst`). `make clock_report`
  gives the tree by part, level and size, its arrivals and its power, and holds it to the plan's
  fanout and level rules.
- The SRAM clock branches tap the root and the trunk with a `buf_8` and route their long part on
  Metal4 and Metal5. They keep their leads and their hold aim at both corners and draw 0.42 mW
  with the `rw_clk` branch, against 0.46 mW. They stay ungated, since a gate in the SRAM wrappers
  would bring mutation sites that the locked testbench cannot see (`runs/34_sram_branches.rst`).
- The clock tree stage no longer strips the placement's 3,660 repair cells and repairs the same
  nets again. The bank read data nets, whose platform Liberty gives a limit in the wrong unit, are
  held instead of buffered (`runs/35_placement_repair.rst`).
- The reset trees are sized by spread, move far loads to nearer groups and take a wide, spaced
  rule on their long nets, so that the repair's crosstalk warnings on reset nets fall from 22 to 12
  at global routing and the chain into the datapath reset is gone. `make reset_noise` lists the
  nets that stay, and the plan gives their reasons (`runs/36_reset_noise.rst`).

The changed plan was reviewed by working a gate's enable with its early clock, bank writes and
reads with the new taps, the DOUT registers' hold, the delay and log SRAMs, shift and capture, the
`rw_clk` output in each mode and the port budgets through it (R62 to R67). The pads keep release
1.0's slots, so the bond list and the drive's board stay the same.

From a clean checkout of the release commit, `make signoff` rebuilt the layout and gave SIGNOFF
PASS with every goal met, and every check of our own passed with its test on a bad input. The chip
draws 21.47 mW on the workload against the goal of 22.48 mW, and its cells take 0.7603 mm2 against
0.780 mm2. `signoff run signoff/prehnite.toml --release` gave SIGNOFF PASS with 30 checks.
Sign-off's DRC with the kit's extra rules passed (863 rules) on the GDS of 445f5e7, which `strmcmp`
finds equal to the release's. `make handoff` and `make read_handoff` passed, with all 12 worst
slacks of the three modes equal to sign-off's. The chip is signed off: release 1.4 replaces
release 1.2 (commit d624bce, 22.48 mW) as the signed-off layout.

| Figure | Release 1.4 | Release 1.3 | Release 1.2 |
|---|---|---|---|
| Power on the workload | 21.47 mW | 23.04 mW | 22.48 mW |
| Clock tree above the gates | 3.49 mW, 296 buffers | 4.89 mW, 549 buffers | not reported |
| Standard-cell area | 0.7603 mm2 | 0.7726 mm2 | 0.7937 mm2 |
| Setup, func, slow / hold, func, fast | +0.597 / +0.052 ns | +0.670 / +0.054 ns | +0.374 / +0.059 ns |
| Setup, shift and capture, slow | +0.234 ns | +0.589 ns | +0.150 ns |
| Hold cells, routed (on SRAM inputs) | 123 (0) | 216 (0) | 1,545 (1,095) |
| Static IR drop | 0.142% | 0.174% | 0.128% |
| Sign-off | PASS | OPEN, power goal | PASS |

Each release rebuilds from its own commit with `make signoff`: `git checkout 5e66676` (release
1.3), `git checkout d624bce` (release 1.2), `git checkout 41f124e` (release 1.1.1),
`git checkout 263e0d3` (release 1.1), `git checkout d76f475` (release 1.0.1, the ECO on release
1.0) or `git checkout 7abe8d6` (release 1.0).

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) at slow 1.08 V 125 C, hold also at fast | routed, extracted, each falling edge at both ends of its duty cycle: setup +0.597 ns at slow, hold +0.052 ns at fast; shift and capture setup +0.234 ns (the `rw_clk` output), hold +0.021 ns at slow | `runs/37_release_1_4.rst` |
| Track input | at least 100 MB/s | 100.5 MB/s | bench `+test=workload` |
| Audit | `audit_cycles` x `lanes` at most 19,200 | 3,961 x 4 = 15,844 | bench `+test=workload` |
| Lanes | 4 to 8, nearest 32,000 cells | 4 (35,563 cells against 45,225 for 8 at the first synthesis; 31,506 in release 1.2) | `runs/01_synth_lanes.rst`, `runs/25_synthesis_1_2.rst` |
| Bank read | at most 7 core cycles, equal for all banks | 7 for each of the 8 banks in simulation; every stage meets setup in flat timing on the extracted layout, tightest 2.397 ns (the DOUT registers of bank 2) | `make bank_latency`, `make bank_paths`, `doc/floorplan_note.rst` |
| Utilization | square core at 52% | 50.9% on the 2,029.9 um core (0.760 mm2 of cells, 1.339 mm2 of SRAMs); die 2,816 um, 7,929,856 um2 | `runs/37_release_1_4.rst` |
| Keep-out | 400 x 400 um, empty on all layers | empty of cells and grid, blocked on every layer (placed and final DEF) | `make check_floorplan` |
| Routing layers | signals on Metal1 to Metal5, only Metal5 over SRAMs | signal wires on Metal2 to Metal5, none below Metal5 over an SRAM; clock trunk nets on Metal4 and Metal5 | `make check_final_floorplan`, `runs/37_release_1_4.rst` |
| Static IR drop | at most 3% per core rail, fed from the pads | 0.142% at most, fed at the supply pads' bond edges | `runs/37_release_1_4.rst` |
| Power | at most 22.48 mW on the workload, typical corner (release 1.3's goal, release 1.2's figure) | 21.47 mW (23.04 mW in release 1.3, 22.48 mW in release 1.2); the tree above the gates 3.49 mW against the plan's aim of 4.3 mW | `runs/37_release_1_4.rst`, `make clock_report` |
| Standard-cell area | at most 0.780 mm2 (release 1.3's goal) | 0.760 mm2 (0.773 mm2 in release 1.3) | `runs/37_release_1_4.rst` |
| DRC and LVS | no violation | both pass on the filled GDS with seal ring and bond pads; DRC also with the kit's extra rules | `runs/37_release_1_4.rst` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS; mutants 26 of 30 (85% asked) and 20 of 20 | `runs/37_release_1_4.rst` |

## Use

The test command, which CI runs, is

    make ci

It runs the reference model's self test, the sign-off checks of the RTL and the testbench
(lock, design, bench, coverage and mutants), the bank latency bench, the four-state reset
checks, the clock gate check, the flow through placement with its checks and the equivalence
proof of the synthesized netlist, and the early sign-off on the placed design. It took 12 minutes
on 8 cores in a clean-clone test of commit 445f5e7 of release 1.4, with every bench run
and the mutant check in it. `make signoff`
builds the layout to GDS,
signs it off into `build/signoff/full`, records its figures in `runs/signoff.csv`, and then runs
the project's own checks on the same layout (`checks/README.rst`): the four-state reset
simulation, the scan shift through every chain, one scan capture through the clock gates, each
bank's read path in flat timing, the
floorplan note, the clock gate check, the resets runs in the four-state simulator and the
floorplan check, each with its test on a bad input. It leaves out the
kit's extra DRC rules, which run in sign-off's DRC of their own,
`signoff run signoff/prehnite.toml -D decks=full --only drc --out build/signoff/drc_full`, about an
hour (`runs/19_drc_extra_rules.rst`). `make handoff` writes the hand-off views of the layout (GDS,
bond list, netlist, LEF, SPEF, Liberty and SDC) into `build/handoff` (`doc/integration.rst`),
`make read_handoff` reads them back with OpenROAD and KLayout and times them against sign-off, and
`make pad_table` and `make output_pads` write the generated tables of the integration notes.
`make clock_report` gives the `core_clk` tree by part, level and size, its arrivals and its power
from sign-off's table, and holds it to the plan's fanout and level rules (`CLOCK_REPORT_STAGE=cts`
reads the clock tree stage instead). `make reset_noise` lists the reset nets that the layout
tool's repair warns switching neighbours could flip. `make reset_report` lists each reset tree of the finished layout in both modes: its buffers and
levels, any string of one-load buffers, and the arrival and slew at the register resets, with
sign-off's slow parasitics when `RESET_REPORT_SPEF` names them (`doc/plan.rst`, Reset
distribution). `make reset_noise` names the reset nets that the layout tool's repair warns a
switching neighbour could flip, at the clock tree stage and on global routes, each with the share
of the supply that it may move by (`tools/README.rst`).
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
| `constraints/` | SDC of the functional, scan shift and scan capture modes, by clock and interface |
| `flow/` | The layout stages and their Python helpers |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `checks/` | The project's own checks of what sign-off does not judge |
| `signoff/` | The sign-off configuration, the locked limits of the specification and the open items |
| `runs/` | The run table, a record of each run that decided something, and pictures |

`build/` holds every result and is never committed. Each stage saves its database and reruns
only when the content of its inputs changes.

## Open items and known weaknesses

`signoff/pending` is empty. The mutant score has little margin: sign-off's check catches 26 of its
30 mutants, and each of the four survivors changes nothing that a run within the specification can
see (`tb/README.rst`, Mutants). These are known and not mended:

- After a record drop the bench cannot set the launch parity from the pins, so it notes, without
  failing, a run in which the drops met only one (R47).
- The clock gate check reads the RTL hierarchy, so it runs on the RTL only. On the netlists the
  gates' enables are judged by equivalence to the RTL, and `make scan_capture` shows with one
  pattern that each gate obeys its enable in capture. The gate check judges the bank array's 288
  gates cycle by cycle against their grants, but the other units' gates only while idle, so an
  enable of theirs that is wider than the plan's while the unit works passes it (R48).
- The soft reset's minimum of 8 core cycles cannot be made from the pins, since its two SPI writes
  lie at least 2.9 us apart, so no bench run covers it (R28).
- The duty cycles are checked by timing alone, and jitter only through the 3% uncertainty.
- The hand-off constraints lose the comments and file structure of `constraints/`, and the timing
  models drop exceptions with `-through` or `-to` (`doc/integration.rst`).
- The SRAM clock branches' lead is built on the placement estimate, and the hold repairs keep off
  the SRAM inputs, so sign-off alone judges their hold (+0.182 ns at fast at worst, on bank 2's
  DIN, timed on sign-off's parasitics). The branches stay ungated and toggle every cycle, 0.42 mW
  with the `rw_clk` branch, because a gate in the SRAM wrappers would bring mutation sites that the
  locked testbench cannot see; no mutant check was run on such a wrapper
  (`runs/34_sram_branches.rst`).
- The clock gates stay where placement puts them, so the net from a gate to its leaf buffer has no
  bound (889 um at most), and the registers behind the longest come latest. The spread among the
  registers is 0.55 ns against the plan's aim of 0.5 ns, and 42 gate enables were short before the
  repair after the tree, the worst -1.66 ns, against 20 in release 1.3 (R62, R63).
- The `rw_clk` register's branch came 0.37 ns ahead of its place for 0.5 ns asked, which leaves the
  test modes' `rw_clk` output +0.234 ns at slow, the chip's worst setup slack, and the test modes'
  hold at slow is +0.021 ns on the track input `valid_in`.
- Twelve reset nets stay on the repair's crosstalk warning at global routing, the worst the `rst_n`
  root at 0.75 of the supply, with their reasons in the plan (Reset distribution). The wide rule
  keeps off Metal2, where it overflowed the global route with the planned clock tree, and nothing
  judges the detailed routes for crosstalk (`runs/36_reset_noise.rst`).
- The reset placement takes the reset pins off during placement, which lengthened the clock tree's
  wire by 5% against release 1.2 (`runs/30_reset_tree.rst`).
- The func hold at fast, +0.052 ns, is on a scan path of the C1 solver, 7 ps under release 1.2's.
- The core was not shrunk: the one smaller core that was tried (536 rows) drew enough repair
  buffers to go to 52.2% (`runs/22_gating_layout.rst`).
- `duplicates` still finds the gate-and-register blocks of the gated units, kept apart so that
  each register keeps its name in the netlist and the scan chains, and the port-connection lists
  of the top. Releases 1.3 and 1.4 add pairs of the same shape only: the clock tree settings against the
  SRAM clock settings and those against the reset tree settings, the reset nets' load walk
  against the scan stage's, the clock report's output-net helper against the common net driver
  helper, and the reports' table printing. The helper was left apart because folding it changes
  a script that every layout stage reads.
