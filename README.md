# Prehnite-RAW

Prehnite-RAW is the read-after-write verify and C1/C2 audit chip of a 16-track linear tape
drive. It corrects each C1 codeword of the read-after-write stream (RS(240,230)), stores the
rows of a sub data set in eight banks, runs the C2 code (RS(64,54)) down all 240 columns to
measure the margin that is left, and reports weak codewords and columns that C2 cannot clear as
rewrite records to the formatter. Per-track histograms stay in a log that the drive firmware
reads over SPI. It is built in IHP SG13G2 at 115 MHz, with about 32,000 cells, ten SRAMs and a
64-pad ring.

<img src="runs/routed.png" width="360" alt="Routed chip: eight banks on the core edges mirrored about the spine, the delay SRAM in the bottom strip, the log SRAM top right, the keep-out at the southeast corner">

This is release 1.3, commit 5e66676 (`runs/31_release_1_3.rst`), which follows release 1.2
(commit d624bce). The RTL and the testbench are release 1.2's. Release 1.3 changes the layout's
clock and reset distribution and times the scan capture:

- Every SRAM is clocked ahead of the registers that drive it, 1.2 ns at slow for the banks and the
  delay SRAM and 1.0 ns for the log SRAM, through a branch of its own from the clock tree
  (`doc/plan.rst`, SRAM clock schedule). The SRAMs' inputs ask up to 1.03 ns of hold, which release
  1.2 met with 1,095 delay cells on the SRAM inputs. Now the clock meets it: no hold cell stands on
  an SRAM input, the hold cells of the whole chip fell from 1,545 to 216, and the first global route
  passes on the flow's first set of layer adjustments (`runs/29_sram_clock.rst`). The register that
  forms `rw_clk` takes a branch of its own as well, 0.5 ns ahead, for the test modes' output budget
  at its pad.
- The five reset nets get planned buffer trees, held through every repair, with the falling-edge
  reset flags and the `rw_clk` register on a short branch (`doc/plan.rst`, Reset distribution). The
  worst reset recovery at slow rose from +0.374 to +1.561 ns and no longer sets the chip's worst
  setup slack, and no reset net carries a string of one-load buffers (`runs/30_reset_tree.rst`).
- Sign-off times a scan capture as a third mode, `capture`, at slow and fast with the others, and
  the hand-off carries its SDC (`runs/28_capture_mode.rst`). In test mode `rst_n` now changes 1 to
  10 ns after a rising edge of `core_clk` and its removal is checked (`doc/design_review.rst`, R56).

The changed plan was reviewed by working bank writes and reads, the DOUT registers' hold, both
kinds of single SRAM and the two-port one, the gated pin registers, shift and capture, the bank
stages and the reset releases through it at both corners (R56 to R61). The pads keep release 1.0's
slots, so the bond list and the drive's board stay the same.

From a clean checkout of the release commit, `make signoff` rebuilt the layout and gave SIGNOFF
OPEN with 28 checks passed and only the goals open, and every check of our own passed. The power
goal of release 1.3, at most release 1.2's 22.48 mW, is missed: the chip draws 23.04 mW on the
workload, because the SRAM clock branches toggle every cycle and draw 0.46 mW while the hold cells
they replace drew almost nothing (`signoff/pending`, `runs/29_sram_clock.rst`). The cell area goal
of 0.780 mm2 is met at 0.7726 mm2. `signoff run signoff/prehnite.toml --release` gave SIGNOFF FAIL
on the same goal, with the other 29 checks passed. Sign-off's DRC with the kit's extra rules passed on the release GDS (863 rules). `make handoff` and
`make read_handoff` passed, with the capture mode's slacks beside the others. The chip is not
signed off: release 1.2 (commit d624bce) remains the signed-off layout, at 22.48 mW.

Each release rebuilds from its own commit with `make signoff`: `git checkout d624bce` (release
1.2), `git checkout 41f124e` (release 1.1.1), `git checkout 263e0d3` (release 1.1),
`git checkout d76f475` (release 1.0.1, the ECO on release 1.0) or `git checkout 7abe8d6`
(release 1.0).

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) at slow 1.08 V 125 C, hold also at fast | routed, extracted, each falling edge at both ends of its duty cycle: setup +0.670 ns at slow, hold +0.054 ns at fast; shift and capture setup +0.589 ns, hold +0.054 ns | `runs/31_release_1_3.rst` |
| Track input | at least 100 MB/s | 100.5 MB/s | bench `+test=workload` |
| Audit | `audit_cycles` x `lanes` at most 19,200 | 3,961 x 4 = 15,844 | bench `+test=workload` |
| Lanes | 4 to 8, nearest 32,000 cells | 4 (35,563 cells against 45,225 for 8 at the first synthesis; 31,506 in release 1.2) | `runs/01_synth_lanes.rst`, `runs/25_synthesis_1_2.rst` |
| Bank read | at most 7 core cycles, equal for all banks | 7 for each of the 8 banks in simulation; every stage meets setup in flat timing on the extracted layout, tightest 2.167 ns (the DOUT registers of bank 4) | `make bank_latency`, `make bank_paths`, `doc/floorplan_note.rst` |
| Utilization | square core at 52% | 51.2% on the 2,029.9 um core (0.773 mm2 of cells, 1.339 mm2 of SRAMs); die 2,816 um, 7,929,856 um2 | `runs/31_release_1_3.rst` |
| Keep-out | 400 x 400 um, empty on all layers | empty of cells and grid, blocked on every layer (placed and final DEF) | `make check_floorplan` |
| Routing layers | signals on Metal1 to Metal5, only Metal5 over SRAMs | signal wires on Metal2 to Metal5, none below Metal5 over an SRAM | `make check_final_floorplan`, `runs/31_release_1_3.rst` |
| Static IR drop | at most 3% per core rail, fed from the pads | 0.174% at most, fed at the supply pads' bond edges | `runs/31_release_1_3.rst` |
| Power | at most 22.48 mW on the workload, typical corner (release 1.3's goal, release 1.2's figure) | 23.04 mW, open (22.48 mW in release 1.2) | `runs/29_sram_clock.rst` |
| Standard-cell area | at most 0.780 mm2 (release 1.3's goal) | 0.773 mm2 (0.794 mm2 in release 1.2) | `runs/29_sram_clock.rst` |
| DRC and LVS | no violation | both pass on the filled GDS with seal ring and bond pads; DRC also with the kit's extra rules | `runs/31_release_1_3.rst` |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, power goal open; mutants 26 of 30 (85% asked) and 20 of 20 | `runs/31_release_1_3.rst` |

## Use

The test command, which CI runs, is

    make ci

It runs the reference model's self test, the sign-off checks of the RTL and the testbench
(lock, design, bench, coverage and mutants), the bank latency bench, the four-state reset
checks, the clock gate check, the flow through placement with its checks and the equivalence
proof of the synthesized netlist, and the early sign-off on the placed design. It took 12 minutes
on 8 cores in a clean-clone test of release 1.3's records (commit 8e03908), with every bench run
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
`make reset_report` lists each reset tree of the finished layout in both modes: its buffers and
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

`signoff/pending` holds the power goal: 23.04 mW against 22.48 mW, with its cause above. The
mutant score has little margin: sign-off's check catches 26 of its 30 mutants, and each of the four
survivors changes nothing that a run within the specification can see (`tb/README.rst`, Mutants).
These are known and not mended:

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
  the SRAM inputs, so sign-off alone judges their hold (+0.156 ns at fast at worst). The log SRAM's
  branch settled at 0.75 ns of lead against the 1.0 ns planned, with its hold in hand, and no run
  compared branches routed on Metal4 and Metal5 alone (`runs/29_sram_clock.rst`).
- The reset placement takes the reset pins off during placement, which lengthened the clock tree's
  wire by 5% against release 1.2 (`runs/30_reset_tree.rst`).
- The func hold at fast, +0.054 ns, is on scan paths between bank pin and DOUT registers, 5 ps
  under release 1.2's.
- The core was not shrunk: the one smaller core that was tried (536 rows) drew enough repair
  buffers to go to 52.2% (`runs/22_gating_layout.rst`).
- `duplicates` still finds the gate-and-register blocks of the gated units, kept apart so that
  each register keeps its name in the netlist and the scan chains, and the port-connection lists
  of the top. Release 1.3 adds pairs of the same shape only: the settings of the SRAM clock
  schedule against the reset tree settings, the reset nets' load walk against the scan stage's,
  and the clock tree stage's output-pin helper against the scan stage's.
