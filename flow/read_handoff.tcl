# Read-back of the hand-off abstract, timing models and netlist with the kit

set views $::env(HANDOFF_DIR)
set design $::env(DESIGN)

proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "read_handoff: $message"
  }
}

proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc same_set {first second} {
  return [expr {[lsort -unique $first] eq [lsort -unique $second]}]
}

proc only_in {first second} {
  set names [lmap name [lsort -unique $first] {expr {$name in $second ? [continue] : $name}}]
  return [expr {[llength $names] ? [join $names] : "none"}]
}

# Kit LEFs, then the abstract
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
require {$master ne "NULL"} "$views/$design.lef holds no macro $design"
require {[$master getWidth] > 0 && [$master getHeight] > 0} "macro $design has no size"
puts "abstract: macro $design, class [$master getType], [um [$master getWidth]] x [um [$master getHeight]] um"

set lef_signals {}
set lef_supplies {}
foreach mterm [$master getMTerms] {
  set layers {}
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      incr shapes
    }
  }
  require {$shapes > 0} "pin [$mterm getName] of the abstract has no shape"
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend lef_supplies [$mterm getName]
  } else {
    lappend lef_signals [$mterm getName]
  }
  puts [format "  pin %-12s %-6s %-6s %2d shapes on %s" [$mterm getName] [$mterm getIoType] \
    [$mterm getSigType] $shapes [join [lsort -unique $layers]]]
}
require {[llength $lef_signals] > 0} "the abstract has no signal pin"
require {[llength $lef_supplies] > 0} "the abstract has no supply pin"

set blocked [dict create]
foreach box [$master getObstructions] {
  dict incr blocked [[$box getTechLayer] getName]
}
require {[dict size $blocked] > 0} "the abstract has no obstruction"
puts "  obstructions: [join [lmap {layer count} $blocked {format "%s %d" $layer $count}] {, }]"
puts "abstract: [llength $lef_signals] signal pins, supply pins [join $lef_supplies {, }]"

# Timing models of the two corners
# No corners are defined, because with two of them the kit's cells would be needed at both below,
# and the forwarded rw_clk then took its latency from the other corner. The two models load side
# by side as two libraries.
foreach corner {slow fast} {
  read_liberty $views/${design}_$corner.lib
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  require {[llength $cell] == 1} "$views/${design}_$corner.lib holds no cell $design"

  set lib_signals {}
  set directions [dict create]
  foreach port [get_lib_pins -of_objects $cell] {
    if {![$port is_bus] && ![$port is_pwr_gnd]} {
      lappend lib_signals [$port name]
      dict incr directions [get_property $port direction]
    }
  }
  require {[same_set $lib_signals $lef_signals]} "the $corner model's pins differ from the abstract's,\
    only in the model [only_in $lib_signals $lef_signals], only in the abstract [only_in $lef_signals $lib_signals]"

  set roles [dict create]
  set examples {}
  foreach arcs [$cell timing_arc_sets] {
    set role [$arcs role]
    if {![dict exists $roles $role]} {
      set from [expr {[$arcs from] eq "NULL" ? "(tree)" : [[$arcs from] name]}]
      lappend examples "$from -> [[$arcs to] name] ($role)"
    }
    dict incr roles $role
  }
  require {[dict size $roles] > 0} "the $corner model has no timing arc"
  puts "model $corner: cell ${design}_$corner/$design, [llength $lib_signals] pins\
    ([join [lmap {direction count} $directions {format "%d %s" $count $direction}] {, }])"
  puts "  arcs: [join [lmap {role count} $roles {format "%d %s" $count $role}] {, }]"
  foreach example $examples {
    puts "  for example $example"
  }
}

# Routed netlist, linked with the kit's slow libraries
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_verilog $views/$design.v
link_design $design

set ports [lmap port [get_ports *] {get_full_name $port}]
require {[same_set $ports $lef_signals]} "the netlist's ports differ from the abstract's pins,\
  only in the netlist [only_in $ports $lef_signals], only in the abstract [only_in $lef_signals $ports]"
set instances [get_cells *]
set srams [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"]
set pads [get_cells -quiet -filter "ref_name =~ sg13g2_IOPad*"]
set nets [get_nets *]
puts "netlist: $design linked, [llength $instances] instances ([llength $srams] SRAMs, [llength $pads] pad cells),\
  [llength $nets] nets, [llength $ports] ports"
