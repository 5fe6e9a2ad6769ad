# Prehnite-RAW

Prehnite-RAW is the read-after-write verify and C1/C2 audit chip of a 16-track linear tape
drive. It corrects each C1 codeword of the read-after-write stream (RS(240,230)), stores the
rows of a sub data set in eight banks, runs the C2 code (RS(64,54)) down all 240 columns to
measure the margin that is left, and reports weak codewords and columns that C2 cannot clear as
rewrite records to the formatter. Per-track histograms stay in a log that the drive firmware
reads over SPI. It is built in IHP SG13G2 at 115 MHz, with about 32,000 cells, ten SRAMs and a
64-pad ring.

<img src="runs/routed.png" width="360" alt="Routed chip: eight banks on the core edges mirrored about the spine, the delay SRAM in the bottom strip, the log SRAM top right, the keep-out at the southeast corner">

This is release 1.2, commit d624bce (`runs/27_release_1_2.rst`), which follows release 1.1.1
(commit 41f124e). Release 1.1.1 passed every check of sign-off but the mutant score, and two
findings waited for an RTL revision. Release 1.2 changes the RTL in two places and rebuilds the
layout:

- Every clock gate takes `scan_en` as its test enable, in place of `test_mode` (`doc/plan.rst`,
  Scan capture). With `test_mode`, every gate was open in capture too, so every register loaded
  on a capture pulse whatever its enable said, and no scan pattern could see a stuck or wrong
  enable. Now a capture clocks a gated register only when its enable is high. The tester changes
  `scan_en` only while `core_clk` is low, so that the falling-edge reset flags hold their shifted
  bit through the capture edge (`doc/interface.rst`, Test mode). The layout gives `scan_en` one
  buffer tree over the 631 gates and 6,989 scan registers, and the shift constraints time it to
  every gate. A new check of our own, `make scan_capture`, shifts a pattern in, gives one capture
  pulse and shifts it out on the final netlist, and fails on release 1.1.1's netlist
  (`runs/check_scan_capture.rst`).
- The C1 writer keeps one word slot. The second slot and its pointers never held a word while the
  first waited, so they served no function (`doc/design_review.rst`, R45 and R51).

The changed plan was reviewed by working each kind of gate, the switch between shift and capture,
the reset flags and the writer through by edge and cycle (R49 to R55). With the new RTL the
mutant draw catches 26 of its 30 mutants, which meets the 85% asked (`runs/26_mutants_1_2.rst`).
The pads keep release 1.0's slots, so the bond list and the drive's board stay the same.

From a clean checkout of the release commit, `make signoff` rebuilt the layout and gave SIGNOFF
PASS with 29 checks, and every check of our own passed. `signoff run signoff/prehnite.toml
--release` gave SIGNOFF PASS with 30 checks. Sign-off's DRC with the kit's extra rules passed on
the same GDS, and `make handoff` and `make read_handoff` passed. The chip is signed off, and
nothing stands in `signoff/pending`.

Each release rebuilds from its own commit with `make signoff`: `git checkout 41f124e` (release
1.1.1), `git checkout 263e0d3` (release 1.1), `git checkout d76f475` (release 1.0.1, the ECO on
release 1.0) or `git checkout 7abe8d6` (release 1.0).

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) at slow 1.08 V 125 C, hold also at fast | routed, extracted, each falling edge at both ends of its duty cycle: setup +0.374 ns at slow, hold +0.059 ns at fast; shift setup +0.150 ns, hold +0.059 ns; capture setup +0.150 ns, hold +0.059 ns | `runs/27_release_1_2.rst`, `runs/28_capture_mode.rst` |
| Track input | at least 100 MB/s | 100.5 MB/s | bench `+test=workload` |
| Audit | `audit_cycles` x `lanes` at most 19,200 | 3,961 x 4 = 15,844 | bench `+test=workload` |
| Lanes | 4 to 8, nearest 32,000 cells | 4 (35,563 cells against 45,225 for 8 at the first synthesis; 31,506 in release 1.2) | `runs/01_synth_lanes.rst`, `runs/25_synthesis_1_2.rst` |
| Bank read | at most 7 core cycles, equal for all banks | 7 for each of the 8 banks in simulation; every stage meets setup in flat timing on the extracted layout, tightest 1.297 ns (the DOUT registers of bank 2) | `make bank_latency`, `make bank_paths`, `doc/floorplan_note.rst` |
| Utilization | square core at 52% | 51.8% on the 2,029.9 um core (0.794 mm2 of cells, 1.339 mm2 of SRAMs); die 2,816 um, 7,929,856 um2 | `runs/27_release_1_2.rst` |
| Keep-out | 400 x 400 um, empty on all layers | empty of cells and grid, blocked on every layer (placed and final DEF) | `make check_floorplan` |
| Routing layers | signals on Metal1 to Metal5, only Metal5 over SRAMs | signal wires on Metal2 to Metal5, none below Metal5 over an SRAM | `make check_final_floorplan`, `runs/27_release_1_2.rst` |
| Static IR drop | at most 3% per core rail, fed from the pads | 0.128% at most, fed at the supply pads' bond edges | `runs/27_release_1_2.rst` |
| Power | at most 32.0 mW on the workload, typical corner (release 1.1's goal) | 22.5 mW (22.6 mW in release 1.1.1, 47.8 mW in release 1.0.1) | `runs/27_release_1_2.rst` |
| Standard-cell area | at most 0.805 mm2 (release 1.1's goal) | 0.794 mm2 (0.800 mm2 in release 1.1.1) | `runs/27_release_1_2.rst` |
| DRC and LVS | no violation | both pass on the filled GDS with seal ring and bond pads; DRC also with the kit's extra rules | `runs/27_release_1_2.rst` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, also with the release bars; mutants 26 of 30 (85% asked) and 20 of 20 | `runs/27_release_1_2.rst` |

## Use

The test command, which CI runs, is

    make ci

It runs the reference model's self test, the sign-off checks of the RTL and the testbench
(lock, design, bench, coverage and mutants), the bank latency bench, the four-state reset
checks, the clock gate check, the flow through placement with its checks and the equivalence
proof of the synthesized netlist, and the early sign-off on the placed design. It took 11 minutes
on 8 cores in a clean-clone test of release 1.2's records (commit bd33951), with every bench run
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
distribution).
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

Nothing stands in `signoff/pending`. The mutant score has little margin: sign-off's check
catches 26 of its 30 mutants, and each of the four survivors changes nothing that a run within
the specification can see (`tb/README.rst`, Mutants). These are known and not mended:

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
- The core was not shrunk: the one smaller core that was tried (536 rows) drew enough repair
  buffers to go to 52.2% (`runs/22_gating_layout.rst`).
- `duplicates` still finds the gate-and-register blocks of the gated units, kept apart so that
  each register keeps its name in the netlist and the scan chains, and the port-connection lists
  of the top.
