# Die, core, rows and routing tracks

source flow/common.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# Die from the core
# Pads sit on an even micron pitch, so the die is rounded up until the pad span divides evenly.
set core [setting CORE_SIDE]
set pads [setting PADS_PER_SIDE]
set ring_depth [expr {[setting IO_OUTSIDE] + [setting IO_DEPTH]}]
set least [expr {$core + 2 * ($ring_depth + [setting RING_SPACE])}]
set pitch [expr {2 * int(ceil(($least - 2 * $ring_depth) / (2.0 * $pads)))}]
set die [expr {2 * $ring_depth + $pads * $pitch}]
puts "die $die um, pad pitch $pitch um"

# Core on the site grid
# The core is a whole number of rows high and as many sites wide as comes nearest to square.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite [setting SITE]]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set rows [expr {round($core / $row_height)}]
set height [expr {$rows * $row_height}]
set width [expr {round($height / $site_width) * $site_width}]
set core_x [expr {round(($die - $width) / 2.0 / $site_width) * $site_width}]
set core_y [expr {round(($die - $height) / 2.0 / $row_height) * $row_height}]
puts [format "core %.2f x %.2f um at (%.2f %.2f)" $width $height $core_x $core_y]

initialize_floorplan -die_area [list 0 0 $die $die] \
  -core_area [list $core_x $core_y [expr {$core_x + $width}] [expr {$core_y + $height}]] \
  -site [setting SITE]

# Tracks
# Rows start on multiples of the site and row sizes from the die origin, so tracks do too.
foreach layer [setting TRACK_LAYERS] {
  make_tracks $layer -x_offset 0 -x_pitch [setting TRACK_PITCH_X] -y_offset 0 -y_pitch [setting TRACK_PITCH_Y]
}
make_tracks TopMetal1
make_tracks TopMetal2

save_stage floorplan
