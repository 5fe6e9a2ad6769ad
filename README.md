# Prehnite-RAW

Prehnite-RAW is the read-after-write verify and C1/C2 audit chip of a 16-track linear tape
drive. It corrects each C1 codeword of the read-after-write stream (RS(240,230)), stores the
rows of a sub data set in eight banks, runs the C2 code (RS(64,54)) down all 240 columns to
measure the margin that is left, and reports weak codewords and columns that C2 cannot clear as
rewrite records to the formatter. Per-track histograms stay in a log that the drive firmware
reads over SPI. It is built in IHP SG13G2 at 115 MHz, with about 35,000 cells, ten SRAMs and a
64-pad ring.

<img src="runs/placed.png" width="360" alt="Placed design: eight banks mirrored about the spine, the delay SRAM in the bottom strip, the log SRAM top right, the keep-out at the southeast corner">

The chip is **not signed off**. The design has been carried through placement; the state of
each target is in the table below and the open sign-off items are in `signoff/pending`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) at slow 1.08 V 125 C | placed: setup WNS +0.218 ns, TNS 0, with scan flops, 5% OCV and 3% uncertainty | `runs/03_place_pin_registers.rst` |
| Track input | at least 100 MB/s | 100.5 MB/s | bench `+test=workload` |
| Audit | `audit_cycles` x `lanes` at most 19,200 | 3,961 x 4 = 15,844 | bench `+test=workload` |
| Lanes | 4 to 8, nearest 32,000 cells | 4 (35,563 cells against 45,225 for 8) | `runs/01_synth_lanes.rst` |
| Bank read | at most 7 core cycles, equal for all banks | 7 for each of the 8 banks, reader and SPI, in simulation | `make bank_latency` |
| Utilization | square core at 52% | 49.7% on a 2,048.6 um core (placed) | `runs/03_place_pin_registers.rst` |
| Keep-out | 400 x 400 um, empty on all layers | empty at placement, 76.7 um below the bank array | `make check_floorplan` |
| Routing layers | signals on Metal1 to Metal5, only Metal5 over SRAMs | checked at placement only | `make check_floorplan` |
| Static IR drop | at most 3% per core rail | not yet run | |
| Sign-off | SIGNOFF PASS | not reached | `make signoff` |

## Use

The test command, which CI runs, is

    make ci

It runs the reference model's self test, the sign-off checks of the RTL and the testbench
(lock, design, bench, coverage and mutants), the bank latency bench, the flow through placement
with its checks and the equivalence proof of the synthesized netlist, and the early sign-off on
the placed design. It takes about 20 minutes on 8 cores.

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
| `signoff/` | The sign-off configuration, the locked limits of the specification and the open items |
| `runs/` | The run table, a record of each run that decided something, and pictures |

`build/` holds every result and is never committed. Each stage saves its database and reruns
only when the content of its inputs changes.
