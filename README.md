# Prehnite-RAW

Prehnite-RAW is the read-after-write verify and C1/C2 audit chip of a 16-track linear tape
drive. It corrects each C1 codeword of the read-after-write stream (RS(240,230)), stores the
rows of a sub data set in eight banks, runs the C2 code (RS(64,54)) down all 240 columns to
measure the margin that is left, and reports weak codewords and columns that C2 cannot clear as
rewrite records to the formatter. Per-track histograms stay in a log that the drive firmware
reads over SPI. It is built in IHP SG13G2 at 115 MHz, with about 32,000 cells, ten SRAMs and a
64-pad ring.

<img src="runs/routed.png" width="360" alt="Routed chip: eight banks on the core edges mirrored about the spine, the delay SRAM in the bottom strip, the log SRAM top right, the keep-out at the southeast corner">

This is release 1.4.1, commit cb38405 (`runs/38_release_1_4_1.rst`), which mends three
faults of release 1.4 (commit 46d7341) and two gaps in its timing constraints. Release 1.4's
clock tree, SRAM branches and reset trees are kept as they were, and the layout is built anew.

- The track FIFO writes each byte into its entry on the `trk_clk` edge that samples it, straight
  from the pins, so a codeword lands within 600 core cycles of its last byte whatever `trk_clk`
  does after it. Before, the last codeword of a stream waited in the input registers until
  `trk_clk` ran again, and at 1 MHz a codeword landed 624 cycles after its last byte. The track
  rows of the first-access table move one `trk_clk` edge later, to T3 (`doc/interface.rst`,
  First access after a reset).
- While `rw_hold` holds the rewrite port, a missing-row record is queued if an entry is free and
  dropped like any other record if not, so an audit ends and frees its set's buffer however long
  the hold lasts. Before, an incomplete set's audit waited for the queue, and the set after next
  was dropped whole as an overrun. With the port free the records still wait and are never
  dropped.
- `AUDIT_CYCLES` counts the whole wait with 32 bits and stops at 0xFFFFFFFF. The writer's age of
  each buffer stopped at 0xFFFF, so every set that waited longer than 65,535 cycles, as at the
  reset value of `IDLE_TIMEOUT`, read low.
- The shift constraints time `scan_en` to every scan register's SCE pin as well as to the gates'
  test enables, within its window against the falling edge, at both corners. Before, the SCE pins
  were held at 1 and about 7,000 of them were timed in no mode.
- `spi_cs_n` takes an input delay of 25 ns, so the recovery of the SCLK side's reset is timed for
  the 25 ns that the specification promises, not 30 ns.

The testbench has three new runs, `track_stop`, `long_hold` and `audit_wait`, one for each fault,
and each fails on release 1.4. The resets run judges the first `trk_sof` one edge later, as the
table now says (`tb/README.rst`). Rows R68 to R72 of the design review give the faults. The
specification also states eight points more exactly, with no change to the chip: the C1 locator
length, set rules 3, 4 and 6, the span of the lowest `core_clk`, writes to read-only registers,
`STATUS.audit_busy`, the registers that a soft reset clears, and the edges at which a W1C write or
an RC read meets an event.

From a clean checkout of the release commit, `make signoff` rebuilt the layout and passed every
timing, layout and power check and every goal, and every check of our own passed with its test on
a bad input. Sign-off's DRC with the kit's extra rules passed (863 rules), and `make handoff` and
`make read_handoff` read back all 12 worst slacks of the three modes equal to sign-off's. The mutant check is the one open
item: it catches 25 of its 30 mutants, one under its bar, because sign-off's analysis no longer
decides in its time limit the mutant that it set aside in release 1.4 (`signoff/pending`,
`tb/README.rst`, Mutants). So the verdict is SIGNOFF OPEN, release 1.4.1 is not signed off, and
`--release` fails on that item alone. Release 1.4 (commit 46d7341) stays the signed-off layout,
with the three faults above.

| Figure | Release 1.4.1 | Release 1.4 | Release 1.3 |
|---|---|---|---|
| Power on the workload | 21.86 mW | 21.47 mW | 23.04 mW |
| Clock tree above the gates | 3.73 mW, 296 buffers | 3.49 mW, 296 buffers | 4.89 mW, 549 buffers |
| Standard-cell area | 0.7688 mm2 | 0.7603 mm2 | 0.7726 mm2 |
| Setup, func, slow / hold, func, fast | +0.231 / +0.026 ns | +0.597 / +0.052 ns | +0.670 / +0.054 ns |
| Setup, shift and capture, slow | +0.384 ns | +0.234 ns | +0.589 ns |
| `scan_en` to every SCE pin, setup / hold, slow | +1.245 / +0.365 ns | gates only | gates only |
| `spi_cs_n` recovery, slow | +21.95 ns (25 ns budget) | 30 ns budget | 30 ns budget |
| Static IR drop | 0.149% | 0.142% | 0.174% |
| Mutants, full / control draw | 25/30, 19/20 | 26/30, 20/20 | 26/30, 20/20 |
| Sign-off | OPEN, mutants | PASS | OPEN, power goal |

Each release rebuilds from its own commit with `make signoff`: `git checkout 46d7341` (release
1.4), `git checkout 5e66676` (release 1.3), `git checkout d624bce` (release 1.2), `git checkout 41f124e` (release 1.1.1),
`git checkout 263e0d3` (release 1.1), `git checkout d76f475` (release 1.0.1, the ECO on release
1.0) or `git checkout 7abe8d6` (release 1.0).

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) at slow 1.08 V 125 C, hold also at fast | routed, extracted, each falling edge at both ends of its duty cycle: setup +0.231 ns at slow (`trk_valid` into a FIFO entry), hold +0.026 ns at fast; shift and capture setup +0.384 ns (the `rw_clk` output), hold +0.079 ns at slow | `runs/38_release_1_4_1.rst` |
| Track input | at least 100 MB/s | 100.5 MB/s | bench `+test=workload` |
| Audit | `audit_cycles` x `lanes` at most 19,200 | 3,961 x 4 = 15,844 | bench `+test=workload` |
| Lanes | 4 to 8, nearest 32,000 cells | 4 (35,563 cells against 45,225 for 8 at the first synthesis; 31,506 in release 1.2) | `runs/01_synth_lanes.rst`, `runs/25_synthesis_1_2.rst` |
| Bank read | at most 7 core cycles, equal for all banks | 7 for each of the 8 banks in simulation; every stage meets setup in flat timing on the extracted layout, tightest 2.419 ns (the DOUT registers of bank 2) | `make bank_latency`, `make bank_paths`, `doc/floorplan_note.rst` |
| Utilization | square core at 52% | 51.2% on the 2,029.9 um core (0.769 mm2 of cells, 1.339 mm2 of SRAMs); die 2,816 um, 7,929,856 um2 | `runs/38_release_1_4_1.rst` |
| Keep-out | 400 x 400 um, empty on all layers | empty of cells and grid, blocked on every layer (placed and final DEF) | `make check_floorplan` |
| Routing layers | signals on Metal1 to Metal5, only Metal5 over SRAMs | signal wires on Metal2 to Metal5, none below Metal5 over an SRAM; clock trunk nets on Metal4 and Metal5 | `make check_final_floorplan`, `runs/38_release_1_4_1.rst` |
| Static IR drop | at most 3% per core rail, fed from the pads | 0.149% at most, fed at the supply pads' bond edges | `runs/38_release_1_4_1.rst` |
| Power | at most 22.48 mW on the workload, typical corner (release 1.3's goal, release 1.2's figure) | 21.86 mW (21.47 mW in release 1.4); the tree above the gates 3.73 mW against the plan's aim of 4.3 mW | `runs/38_release_1_4_1.rst`, `make clock_report` |
| Standard-cell area | at most 0.780 mm2 (release 1.3's goal) | 0.769 mm2 (0.760 mm2 in release 1.4) | `runs/38_release_1_4_1.rst` |
| DRC and LVS | no violation | both pass on the filled GDS with seal ring and bond pads; DRC also with the kit's extra rules | `runs/38_release_1_4_1.rst` |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: every check passes but mutants, 25 of 30 (85% asked) and 19 of 20; release 1.4 passed with 26 of 30 | `runs/38_release_1_4_1.rst`, `signoff/pending` |

## Use

The test command, which CI runs, is

    make ci

It runs the reference model's self test, the sign-off checks of the RTL and the testbench
(lock, design, bench, coverage and mutants), the bank latency bench, the four-state reset
checks, the clock gate check, the flow through placement with its checks and the equivalence
proof of the synthesized netlist, and the early sign-off on the placed design. It took 14 minutes
on 8 cores in a clean-clone test of commit 90d57c0 of release 1.4.1, with every bench run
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

`signoff/pending` holds one row, the mutant check, as an item of the sign-off command: it catches
25 of its 30 mutants, one under its bar. Survivor 10, which holds the Chien walk's value gate of the
fifth root slot open after reset, was set aside by sign-off's own analysis in release 1.4 as acting
only like the gate's test enable. On this RTL the analysis stops at the command's CPU limit
without a verdict, in seven runs, and the configuration's `patience` leaves that limit as it is.
No run at the pins can see that mutant, nor the other four survivors (`tb/README.rst`, Mutants).
Our own clock gate check stands in: `make test_gating` builds survivor 10 and survivor 7 with
`checks/bad_rtl.py`, and the check fails each on its gate. These are known and not mended:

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
  the SRAM inputs, so sign-off alone judges their hold (+0.178 ns at fast at worst, on bank 2's
  DIN, timed on sign-off's parasitics). The branches stay ungated and toggle every cycle, 0.42 mW
  with the `rw_clk` branch, because a gate in the SRAM wrappers would bring mutation sites that the
  testbench cannot see at the pins; no mutant check was run on such a wrapper
  (`runs/34_sram_branches.rst`).
- The clock gates stay where placement puts them, so the net from a gate to its leaf buffer has no
  bound (889 um at most in release 1.4), and the registers behind the longest come latest. The
  spread among the registers is 0.57 ns against the plan's aim of 0.5 ns (0.55 ns in release 1.4).
  In release 1.4, 42 gate enables were short before the repair after the tree, the worst
  -1.66 ns; those two figures were not measured again (R62, R63).
- The track inputs now run from their pads into the FIFO's entries and write decision within one
  `trk_clk` period, and the path from `trk_valid` into an entry's start flag is the chip's worst
  setup at +0.231 ns at slow. The track FIFO's tester inputs need delay cells for hold in the test
  modes, and the route stage's sizing pass undid them once (six entries 0.23 ns short at slow), so
  the flow holds the cells that the test-mode repair adds until antenna repair. The test modes'
  hold at slow is +0.079 ns, on `trk_sof` into an entry.
- The bench's runs take about 90 s together under sign-off on this machine, against the 40 s that
  sign-off's notes ask for; release 1.4's eight runs already took 73 s, and the three new runs add
  about 9 s. The slow runs are the ones that sweep resets and SPI frames.
- No run reaches `AUDIT_CYCLES` at 0xFFFFFFFF, which takes 2^32 core cycles (37 s of simulated
  time). The stop at the top was seen only in a scratch simulation that forced the count, which
  the project does not keep.
- Sixteen reset nets stay on the repair's crosstalk warning at global routing (twelve in release
  1.4), the worst the core reset tree's net `reset_tree_2_early_0_0_out` at 0.76 of the supply.
  The plan gives the reasons for release 1.4's twelve (Reset distribution); the four more were
  not looked into. The wide rule
  keeps off Metal2, where it overflowed the global route with the planned clock tree, and nothing
  judges the detailed routes for crosstalk (`runs/36_reset_noise.rst`).
- The reset placement takes the reset pins off during placement, which lengthened the clock tree's
  wire by 5% against release 1.2 (`runs/30_reset_tree.rst`).
- The func hold at fast, +0.026 ns, is on a scan path into the writer's age register, 26 ps under
  release 1.4's.
- The core was not shrunk: the one smaller core that was tried (536 rows) drew enough repair
  buffers to go to 52.2% (`runs/22_gating_layout.rst`).
- `duplicates` still finds the gate-and-register blocks of the gated units, kept apart so that
  each register keeps its name in the netlist and the scan chains, and the port-connection lists
  of the top. Releases 1.3 and 1.4 add pairs of the same shape only: the clock tree settings against the
  SRAM clock settings and those against the reset tree settings, the reset nets' load walk
  against the scan stage's, the clock report's output-net helper against the common net driver
  helper, and the reports' table printing. The helper was left apart because folding it changes
  a script that every layout stage reads. Release 1.4.1 adds two of that shape: the local declarations of two new
  bench tasks, and one such block against the writer's declarations.