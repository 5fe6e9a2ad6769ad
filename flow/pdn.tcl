# Power grid: core ring fed by the supply pads, TopMetal straps, Metal1 rails, Metal5 over the SRAMs

source flow/common.tcl
read_db $::env(IO)
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths [setting RING_WIDTH] \
  -spacings [setting RING_SPACING] -core_offsets [setting RING_SPACING]
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width [setting STRAP_WIDTH] -pitch [setting STRAP_PITCH] \
  -offset [expr {[setting STRAP_PITCH] / 4.0}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width [setting STRAP_WIDTH] -pitch [setting STRAP_PITCH] \
  -offset [expr {[setting STRAP_PITCH] / 4.0}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid
# The SRAMs bring VDD!, VDDARRAY! and VSS! up as Metal4 bars; Metal5 straps cross them and
# climb to the TopMetal1 straps of the core grid.
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "BLOCK"} {
      lappend sram_masters [$master getName]
    }
  }
}
define_pdn_grid -macro -name sram_grid -cells $sram_masters -voltage_domains CORE \
  -halo 1 -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width [setting MACRO_STRAP_WIDTH] \
  -pitch [setting MACRO_STRAP_PITCH] -offset [expr {[setting MACRO_STRAP_PITCH] / 4.0}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# The keep-out's routing obstructions stop every strap and rail at its edge
pdngen

source flow/pad_links.tcl

save_stage pdn
