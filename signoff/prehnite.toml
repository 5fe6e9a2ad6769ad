include = ["signoff/prehnite.limits.toml", "signoff/decks_$decks.toml"]
design = "design.json"

# Deck set: "main" leaves out the kit's extra rules, "full" runs them
[vars]
decks = "main"

[files]
synth = "build/flow/synth/prehnite.v"
def = "build/flow/final/prehnite.def"
gds = "build/flow/final/prehnite.gds"

[[mode]]
name = "func"
sdc = ["constraints/func/prehnite.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/prehnite.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture/prehnite.sdc"]

# Release 1.3's own targets: no more power on the workload than release 1.2's 22.48 mW, and release
# 1.2's 0.7937 mm2 of standard cells less most of the 0.0153 mm2 of hold cells on the SRAM inputs
# that the SRAM clock schedule removes. Release 1.1's were 32.0 mW and 0.805 mm2.
[[goal]]
figure = "power_mw"
max = 22.48

[[goal]]
figure = "cell_area_um2"
max = 780000

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Board drivers: the specification names none, so every input is taken as driven by a
# four-drive buffer.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

# The flow platform's views, the pad library's included, which the layout was made with. The
# pad cells stay kit cells for simulation.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"]

# Every output pad drives 10 pF on the board, past the output pads' own capacitance limits
# (0.7 to 2.6 pF) though within their delay tables.
[[timing.macro_pin]]
name = ["u_pad_rw_clk/pad", "u_pad_rw_valid/pad", "u_pad_rw_overflow/pad", "u_pad_spi_miso/pad", "u_pad_spi_irq/pad", "g_rw_data[*].u_pad/pad"]
reason = "the board load of 10 pF lies past the output pads' own limits, within their tables"

# Scan is stitched after placement: compared in functional use, with the scan enable and the
# test mode at 0, which also selects the functional data at the eight rw_data output muxes.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the scan chains, their output muxes and lockup latches are added by the scan stage after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from one clock tree to the next"

# Crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["rw_hold"]
reason = "the formatter's hold request is asynchronous to every clock"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
reason = "the chip select is sampled into core_clk to arm the SPI side after a reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_file.ack_toggle", "u_core.u_spi_port.req_toggle", "u_core.u_track_fifo.enable_core", "u_core.u_track_fifo.overflow_toggle", "u_core.u_track_fifo.read_gray", "u_core.u_track_fifo.write_gray"]
reason = "request and acknowledge toggles, the FIFO enable and overflow toggle, and Gray pointers, each changing one bit at a time"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_rewrite_port.*"]
modes = ["func"]
reason = "the rewrite registers take rst_n directly, because the gate of their clock is shut in reset and first passes an edge one core cycle after the core reset's release"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_port.*"]
modes = ["func"]
reason = "the SCLK side has no reset synchronizer, because SCLK runs only within a frame, so rst_n and the chip select hold and release it while SCLK stands still"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset reaches each domain through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers are bypassed, so that only rst_n resets a register, in shift and in capture alike"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_track_fifo.entry"]
reason = "a FIFO word is read only once the synchronized write pointer has passed it"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_port.req_write", "u_core.u_spi_port.req_wdata", "u_core.u_spi_port.req_addr"]
reason = "the SPI holding registers are read only after the request toggle has been synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_file.rsp_data", "u_core.u_reg_file.rsp_refused"]
reason = "the SPI answer is held until the SCLK side has synchronized the acknowledge toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_reg_file.spi_armed", "u_core.u_clock_reset.u_core_reset.released"]
reason = "they release the SCLK side's asynchronous reset while spi_cs_n is high, or ahead of the first SCLK rise of the first frame after a chip reset, within the bound of their constraint"
