# Setup slack of each stage of every bank's read path, flat, at the slow corner

source flow/common.tcl
source flow/backend.tcl
read_db $::env(BANK_PATHS_DB)
load_built_constraints
load_wires

# Parasitics
# Sign-off's own extraction is read when it was made from this layout, else ours is tried.
set spef $::env(BANK_PATHS_SPEF)
if {$spef ne ""} {
  read_spef -corner slow $spef
  set parasitics signoff_spef
} else {
  set parasitics [extract_routed]
}
puts "parasitics: $parasitics"

# Registers of the bank array by name
# Names are matched without the escapes that the database puts before brackets.
set block [ord::get_db_block]
set prefix u_core.u_bank_array.
set groups {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match $prefix* $name]} {
    continue
  }
  set local [string range $name [string length $prefix] end]
  if {[regexp {^g_bank\[(\d)\]\.(issue|pin|dout)_} $local -> bank kind]} {
    dict lappend groups $kind$bank [$inst getName]
  } elseif {[regexp {^g_bank\[(\d)\]\.u_ram\.u_sram$} $local -> bank]} {
    dict lappend groups sram$bank [$inst getName]
  } elseif {[regexp {^return_data\[(\d)\]} $local -> bank]} {
    dict lappend groups return$bank [$inst getName]
  } elseif {[regexp {^(reader|spi)_select_(data|valid)} $local]} {
    dict lappend groups select [$inst getName]
  } elseif {[regexp {^(c2|spi)_data(_valid)?\[?} $local]} {
    dict lappend groups requester [$inst getName]
  }
}

proc cells_of {key} {
  if {![dict exists $::groups $key]} {
    error "no registers found for $key"
  }
  return [get_cells [dict get $::groups $key]]
}

# Paths end at the data pins, so that reset recovery and scan inputs stay out
proc data_pins {key} {
  cells_of $key
  return [get_pins [lmap name [dict get $::groups $key] {string cat $name /D}]]
}

# Worst setup path between two groups, as slack, start and end
proc worst_path {args} {
  with_output_to_variable report {
    report_checks -path_delay max -corner slow -group_path_count 1 -digits 3 {*}$args
  }
  if {![regexp {Startpoint: (\S+)} $report -> start] || ![regexp {Endpoint: (\S+)} $report -> end]
      || ![regexp -line {^\s*(-?[\d.]+)\s+slack} $report -> slack]} {
    return [list none - -]
  }
  return [list $slack $start $end]
}

# The seven stages
# The bank select and requester stages are shared, so the select stage is timed from the bank's
# own return registers and the requester stage is the same for every bank.
set requester [worst_path -to [data_pins requester]]
set handle [open $::env(BANK_PATHS_OUT) w]
puts $handle "# parasitics $parasitics"
puts $handle "bank,stage,name,slack_ns,startpoint,endpoint"
for {set bank 0} {$bank < 8} {incr bank} {
  set sram [lindex [dict get $groups sram$bank] 0]
  set sram_inputs [get_pins [list $sram/A_ADDR* $sram/A_DIN* $sram/A_MEN $sram/A_WEN $sram/A_REN]]
  set stages [list \
    issue [worst_path -to [data_pins issue$bank]] \
    pin_input [worst_path -to [data_pins pin$bank]] \
    sram_access [worst_path -to $sram_inputs] \
    dout [worst_path -from [cells_of sram$bank] -to [data_pins dout$bank]] \
    return [worst_path -to [data_pins return$bank]] \
    bank_select [worst_path -from [cells_of return$bank] -to [data_pins select]] \
    requester $requester]
  set number 1
  foreach {stage path} $stages {
    puts $handle [join [list $bank $number $stage {*}$path] ,]
    incr number
  }
}
close $handle
puts "wrote $::env(BANK_PATHS_OUT)"
