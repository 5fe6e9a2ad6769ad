# Prehnite-RAW

Prehnite-RAW is the read-after-write verify and C1/C2 audit chip of a 16-track linear tape
drive. It corrects each C1 codeword of the read-after-write stream (RS(240,230)), stores the
rows of a sub data set in eight banks, runs the C2 code (RS(64,54)) down all 240 columns to
measure the margin that is left, and reports weak codewords and columns that C2 cannot clear as
rewrite records to the formatter. Per-track histograms stay in a log that the drive firmware
reads over SPI. It is built in IHP SG13G2 at 115 MHz, with about 35,000 cells, ten SRAMs and a
64-pad ring.

<img src="runs/routed.png" width="360" alt="Routed chip: eight banks on the core edges mirrored about the spine, the delay SRAM in the bottom strip, the log SRAM top right, the keep-out at the southeast corner">

This is release 1.0, commit 7abe8d6 (`runs/17_release.rst`). From a clean checkout of that commit,
`make signoff` rebuilt the chip to a routed, filled and sealed GDS on the 2,030 um core, the whole
sign-off gave SIGNOFF PASS in both modes at the slow, typical and fast corners with the die area
goal met, and the project's own checks passed. `signoff run signoff/prehnite.toml --release` on the
same build gave SIGNOFF PASS with 30 checks. Every target below is met, and nothing stands in
`signoff/pending`. The SRAMs and pad cells are black boxes in DRC and LVS, and the kit's extra DRC
rules were not run, which sign-off allows above 10,000 cells (`doc/integration.rst` lists all that
sign-off did not check).

The RTL is frozen (`runs/10_rtl_freeze.rst`). The routed standard cells take 0.805 mm2 and the
ten SRAMs 1.339 mm2, 52.0% of the 2,030 um core by the plan's definition, in a 2,816 um die. The
bank columns stand on the core edges, and the crossbar holds the spine between the two channel
mouths (`doc/plan.rst`, Floorplan). From now on an RTL change needs a reason from a report, a
review or a failing test.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) at slow 1.08 V 125 C, hold also at fast | routed, extracted: setup +0.885 ns at slow, hold +0.086 ns at fast; shift setup +0.666 ns, hold +0.074 ns | `runs/16_floorplan_2030.rst`, `runs/17_release.rst` |
| Track input | at least 100 MB/s | 100.5 MB/s | bench `+test=workload` |
| Audit | `audit_cycles` x `lanes` at most 19,200 | 3,961 x 4 = 15,844 | bench `+test=workload` |
| Lanes | 4 to 8, nearest 32,000 cells | 4 (35,563 cells against 45,225 for 8) | `runs/01_synth_lanes.rst` |
| Bank read | at most 7 core cycles, equal for all banks | 7 for each of the 8 banks in simulation; every stage meets setup in flat timing on the extracted layout, tightest 0.885 ns (bank 3's SRAM read) | `make bank_latency`, `runs/16_floorplan_2030.rst`, `runs/17_release.rst` |
| Utilization | square core at 52% | 52.0% on the 2,029.9 um core (0.805 mm2 of cells, 1.339 mm2 of SRAMs); die 2,816 um, 7,929,856 um2 | `runs/16_floorplan_2030.rst`, `runs/17_release.rst` |
| Keep-out | 400 x 400 um, empty on all layers | empty of cells and grid, blocked on every layer (placed and final DEF) | `make check_floorplan` |
| Routing layers | signals on Metal1 to Metal5, only Metal5 over SRAMs | signal wires on Metal2 to Metal5, none below Metal5 over an SRAM; signal ports on the pad pins' Metal5 shape | `runs/16_floorplan_2030.rst`, `runs/17_release.rst` |
| Static IR drop | at most 3% per core rail, fed from the pads | 0.34% on VDD, 0.26% on VSS, fed at the supply pads' bond edges | `runs/16_floorplan_2030.rst`, `runs/17_release.rst` |
| Power | (no limit) | 47.8 mW on the workload, typical corner | `runs/16_floorplan_2030.rst`, `runs/17_release.rst` |
| DRC and LVS | no violation | both pass on the filled GDS with seal ring and bond pads | `runs/16_floorplan_2030.rst`, `runs/17_release.rst` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS and own checks pass | `runs/16_floorplan_2030.rst`, `runs/17_release.rst` |

## Use

The test command, which CI runs, is

    make ci

It runs the reference model's self test, the sign-off checks of the RTL and the testbench
(lock, design, bench, coverage and mutants), the bank latency bench, the flow through placement
with its checks and the equivalence proof of the synthesized netlist, and the early sign-off on
the placed design. It takes about 15 minutes on 8 cores. `make signoff` rebuilds the chip to GDS, runs the
whole sign-off into `build/signoff/full` and then the project's own checks (`checks/README.rst`):
the four-state reset simulation, the scan shift through every chain, each bank's read path in
flat timing, the floorplan note and the floorplan check, each with its test on a bad input.
`make handoff` writes the hand-off views (GDS, bond list, netlist, LEF, SPEF, Liberty and SDC)
into `build/handoff` (`doc/integration.rst`), `make read_handoff` reads them back with OpenROAD
and KLayout, and `make pad_table` writes the generated tables of the integration notes from them.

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
