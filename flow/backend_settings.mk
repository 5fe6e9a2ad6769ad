# Back-end settings of Prehnite-RAW, by stage

# Scan
# Eight chains, in on trk_data and out on rw_data. The enable tree keeps to the kit's fanout limit.
SCAN_CHAINS := 8
SCAN_FANOUT := 8
SCAN_ENABLE_BUFFERS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
SCAN_ORDER_SECONDS := 120
SCAN_LOCKUP := sg13g2_dllrq_1
SCAN_EXCEPTIONS := $(FLOW)/scan/scan_exceptions.sdc

# Clock trees
# The core_clk tree of doc/plan.rst (Clock tree): leaves of the kit's fanout limit within the span
# that a buf_2 drives at the leaf slew (ns at slow), a leaf buffer for each gate of one leaf's
# registers, a bound on skew, and the levels that the clock report holds the tree to.
CTS_ROOT_BUFFER := sg13g2_buf_16
CTS_TRUNK_STAGES := 4
CTS_BUFFERS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_CLUSTER_SIZE := 8
CTS_CLUSTER_DIAMETER := 150
CTS_LEAF_SLEW := 0.2
CTS_GATE_LEAF_BUFFER := sg13g2_buf_2
CTS_MAX_SKEW := 0.5
CTS_LEVELS_ABOVE_GATES := 12
CTS_LEVELS_BELOW_GATES := 4
CTS_SETUP_MARGIN := 0.05

# SRAM clock schedule
# Each SRAM kind is clocked this far (ns at slow) ahead of the earliest register that starts a
# path to its inputs (doc/plan.rst, Clocking). Its branch has a strong buffer at the tap, a
# repeater every so many um and a buffer at the clock pin. Taps are tried nearest first, at most
# so many, and the first that meets the lead within the tolerance and leaves the hold aim at both
# corners is kept.
SRAM_CLOCK_LEAD := RM_IHPSG13_1P_512x64_c2_bm_bist 1.2 RM_IHPSG13_2P_512x16_c2_bm_bist 1.2 \
  RM_IHPSG13_1P_256x32_c2_bm_bist 1.0
SRAM_CLOCK_DRIVE_BUFFER := sg13g2_buf_8
SRAM_CLOCK_BUFFER := sg13g2_buf_4
SRAM_CLOCK_REPEAT := 1500
SRAM_CLOCK_LEAD_TOLERANCE := 0.15
SRAM_CLOCK_HOLD_AIM := 0.15
SRAM_CLOCK_TRIES := 60

# Forwarded clock register
# The rw_clk register is clocked this far (ns at slow) ahead of its place in the tree, through a
# branch like an SRAM's that ends in an inverter, for the test modes' output budget at its pad.
FORWARD_CLOCK_LEAD := 0.5
FORWARD_CLOCK_INVERTER := sg13g2_inv_8

# Hold repair
# IHP's SRAM inputs need about 0.1 ns in hand after the tree to pass at sign-off.
HOLD_MARGIN := 0.1
HOLD_BUFFER_PERCENT := 30
# Tester's input hold budget in test mode (the minimum input delay of the shift and capture
# constraints), and the extra margin that the test modes' hold repair keeps on the chain inputs
TESTER_INPUT_MIN := 1.0
TESTER_INPUT_HOLD_MARGIN := 0.35

# A chain's input and lockup paths cross clocks in functional use, where the scan enable is 0.
# They keep a bound, as every crossing does, of a little more than a core period.
SCAN_CROSSING_BOUND := 10.0

# The test modes get hold repairs of their own after the functional one, in this order
TEST_MODES := shift capture

# Routing
# Global-route adjustments take capacity off the lower layers for pin access. The start of 0.65,
# 0.5 and 0.15 overflowed at the channel mouths, and so did 0.5, 0.4 and 0.1 with a site of
# padding, so these are lower. Detailed routing starts only without overflow and with timing
# within the floors.
PLACE_PADDING := 1
ROUTE_ADJUST := Metal2 0.3 Metal3 0.25 Metal4 0.0 Metal5 0.05
ROUTE_ADJUST_RETRY := Metal2 0.2 Metal3 0.15 Metal4 0.0 Metal5 0.0
ROUTE_SETUP_MARGIN := 0.0
ROUTE_SETUP_FLOOR := -0.1
ROUTE_HOLD_FLOOR := -0.05
ROUTE_ITERATIONS := 64
ROUTE_CONGESTION_ITERATIONS := 100
ANTENNA_DIODE := sg13g2_antennanp
# Decap cells take the free sites of the rows within this reach of the keep-out, for Activ density
DECAP_CELLS := sg13g2_decap_8 sg13g2_decap_4
DECAP_REACH := 400
ANTENNA_MARGIN := 10
RCX_RULES := $(PLATFORM)/rcx_patterns.rules

# Finish
# Plain filler cells only: the kit's decap cells break M1.b.
FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
FINAL_ODB := $(FLOW)/final/$(DESIGN).odb
FINAL_DEF := $(FLOW)/final/$(DESIGN).def
FINAL_NETLIST := $(FLOW)/final/$(DESIGN).v

# GDS
# Each pad gets the kit's 70 um bond pad in the 140 um between the pads and the die edge. It
# stands 8 um off the pad, joined to the pad's pin by exit metal, for the kit's recommended 7 um
# exit, and its opening keeps 27.7 um from the seal ring against the 25 um recommended for wire
# bonding.
GDS_CELLS := $(call view,gds,$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds) \
  $(call view,gds,$(KIT)/sg13g2_io/gds/sg13g2_io.gds) \
  $(foreach m,$(SRAMS),$(call view,gds,$(KIT)/sg13g2_sram/gds/$(m).gds))
BOND_PAD := bondpad_70x70
BOND_PAD_GDS := $(PLATFORM)/gds/$(BOND_PAD).gds
BOND_PAD_BOX := 5.0 -78.0 75.0 -8.0
BOND_EXIT_BOX := 5.0 -8.0 75.0 3.0
LAYER_MAP := $(PLATFORM)/sg13g2.map
SEAL_RING_SCRIPT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py
FINAL_GDS := $(FLOW)/final/$(DESIGN).gds

# The kit's extra rules fail the plain fill and bond pads, so three options mend them. The metal
# fill keeps half the fill space inside each tile edge (MxFil.b), the GatPoly fill caps each Activ
# fill box by the end cap (GFil.j), and the bond pads have no TopVia2 under their opening (Pad.kR).
GDS_OPTIONS := --tile-margin 0.21 --gatpoly-caps 0.18 --bond-pad-no-topvia2
