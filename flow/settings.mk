# Flow settings of Prehnite-RAW, by stage

# Design
DESIGN := prehnite
LANES ?= 4
THREADS ?= 8

# Views of the kit
# Sign-off reads the kit as the flow platform packs it (its technology LEF names other via rules),
# so the layout takes the same views: the platform's copy where it has one, else the kit's file.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
view = $(firstword $(wildcard $(PLATFORM)/$(1)/$(notdir $(2))) $(2))
STD_LIB_SLOW := $(call view,lib,$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib)
STD_LIB_FAST := $(call view,lib,$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib)
IO_LIB_SLOW := $(call view,lib,$(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib)
IO_LIB_FAST := $(call view,lib,$(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib)
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_LIBS_SLOW := $(foreach m,$(SRAMS),$(call view,lib,$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib))
SRAM_LIBS_FAST := $(foreach m,$(SRAMS),$(call view,lib,$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib))
TECH_LEF := $(call view,lef,$(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef)
STD_LEF := $(call view,lef,$(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef)
IO_LEF := $(call view,lef,$(KIT)/sg13g2_io/lef/sg13g2_io.lef)
SRAM_LEFS := $(foreach m,$(SRAMS),$(call view,lef,$(KIT)/sg13g2_sram/lef/$(m).lef))
LIB_SLOW := $(STD_LIB_SLOW) $(IO_LIB_SLOW) $(SRAM_LIBS_SLOW)
LIB_FAST := $(STD_LIB_FAST) $(IO_LIB_FAST) $(SRAM_LIBS_FAST)
LEF_FILES := $(TECH_LEF) $(STD_LEF) $(IO_LEF) $(SRAM_LEFS)
RC_SCRIPT := $(PLATFORM)/setRC.tcl

# Floorplan
# The die follows from the core, the ring space, the pad depth and the room that the bond pads and
# the seal ring take outside the pads at the hand-off. It is rounded up so that the 16 pads of a
# side sit on an even micron pitch.
CORE_SIDE := 2030
RING_SPACE := 70
IO_DEPTH := 180
IO_OUTSIDE := 140
PADS_PER_SIDE := 16
SITE := CoreSite
TRACK_PITCH_X := 0.48
TRACK_PITCH_Y := 0.42
TRACK_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5

# Pad sides and supply pads per side (VDD VSS IOVDD IOVSS)
PADS_WEST := trk_clk trk_data trk_sof trk_valid
PADS_EAST := rw_clk rw_data rw_valid rw_hold rw_overflow
PADS_NORTH := core_clk spi_sclk spi_cs_n spi_mosi spi_miso spi_irq
PADS_SOUTH := rst_n scan_en test_mode
SUPPLY_WEST := 1 1 2 1
SUPPLY_EAST := 1 1 1 1
SUPPLY_NORTH := 3 3 2 2
SUPPLY_SOUTH := 3 3 3 4

# Macros
# Bank columns stand on the west and east core edges, with only their halo between, so that all
# the width that two banks leave goes to the spine. Channels run between facing bank rows, and the
# two middle rows stand back to back. With a halo of 4 um the pin registers, ties and hold
# buffers packed the routing cells at the banks' inner corners, which overflowed there by one or
# two tracks. A halo of 8 um kept the whole routing cell beside each SRAM edge free for wires, but
# with the rewrite clock on a gate Metal2 overflowed by a track beside bank 3's upper pin corner
# at 8 and at 10 um. At 12 um the cells keep a second routing cell clear there, and the first
# global route passes.
MACRO_EDGE := 8
CHANNEL_HEIGHT := 150
ROW_GAP := 30
MACRO_HALO := 12
KEEPOUT_SIDE := 400
BANK_MACRO := RM_IHPSG13_1P_512x64_c2_bm_bist
DELAY_MACRO := RM_IHPSG13_2P_512x16_c2_bm_bist
LOG_MACRO := RM_IHPSG13_1P_256x32_c2_bm_bist

# Power grid
RING_WIDTH := 10
RING_SPACING := 5
STRAP_WIDTH := 6
STRAP_PITCH := 100
MACRO_STRAP_WIDTH := 3
MACRO_STRAP_PITCH := 40
PAD_LINK_WIDTH := 20
PAD_LINK_CLEARANCE := 3

# Placement
# Pin registers stand in the first rows in front of their SRAM pin, sliding along the row at most
# so far to find room.
PLACE_DENSITY := 0.60
PIN_REGISTER_ROWS := 6
PIN_REGISTER_SLIDE := 40
FANOUT_TREE_MIN := 100
FANOUT_TREE_GROUP := 8
FANOUT_TREE_BUFFER := sg13g2_buf_8
# Reset trees: cells by level from the leaves, one larger for each so many um that a group spreads,
# the root beside its driver, and the groups of early loads (falling-edge registers, next reset
# stages) on that root. A leaf is planned with a load fewer than the fanout limit, which leaves
# room for the far loads of other groups. Nets wider than a group may spread are routed this many
# times as wide and as far from their neighbours.
RESET_FANOUT := 8
RESET_LEAF_FANOUT := 7
RESET_TREE_BUFFERS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
RESET_WIDE_GROUP := 300
RESET_WIDE_WIDTH := 2
RESET_WIDE_SPACING := 2
RESET_WIDE_LAYERS := Metal3:Metal5
RESET_ROOT_BUFFER := sg13g2_buf_16
RESET_EARLY_FANOUT := 4
RESET_EARLY_BUFFERS := sg13g2_buf_8 sg13g2_buf_16
# Delay cells between the rst_n pad and its tree's root, for the test modes' removal check
RESET_PAD_DELAY := sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1
DERATE := 0.05
MIN_LAYER := Metal2
MAX_LAYER := Metal5
# Clock nets that reach no register or SRAM clock pin (the trunk, the tree above the leaves and the
# long part of each SRAM branch) route on Metal4 and Metal5, whose resistance is a quarter to a
# third of Metal2's and whose capacitance, on Metal5, half of it.
CLOCK_TRUNK_LAYERS := Metal4-Metal5

# Trial clock tree and route
CTS_BUFFER := sg13g2_buf_8
CTS_CLUSTER_SIZE := 8
CTS_CLUSTER_DIAMETER := 60
GRT_ADJUST := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

# Floorplan and scan targets held by check_floorplan.py
UTIL_TARGET := 52
UTIL_BAND := 8
SPINE_MIN := 300
KEEPOUT_CLEARANCE_MIN := 60
SCAN_STITCHED := 0
