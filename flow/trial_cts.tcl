# Trial clock tree: skew, latency and hold on every SRAM input at the slow and fast corners

source flow/common.tcl
read_db $::env(PLACED)
load_constraints
load_wires
barred_cells

clock_tree_synthesis -buf_list [setting CTS_BUFFER] -sink_clustering_size [setting CTS_CLUSTER_SIZE] \
  -sink_clustering_max_diameter [setting CTS_CLUSTER_DIAMETER]
set_propagated_clock [all_clocks]

# Port budgets count from the built tree, so the constraints are read again now
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

set reports [stage_dir]
report_clock_skew > $reports/clock_skew.rpt
report_clock_latency > $reports/clock_latency.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 > $reports/setup_paths.rpt

# Hold on SRAM inputs
set block [ord::get_db_block]
set summary [open $reports/sram_hold.txt w]
puts $summary [format "%-52s %-6s %6s %6s %9s" instance corner timed failing worst_ns]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && ![string match *CLK* [$mterm getName]]} {
      lappend pins [get_pins -quiet "[$inst getName]/[$mterm getName]"]
    }
  }
  foreach corner {slow fast} {
    with_output_to_variable ends {
      report_checks -path_delay min -corner $corner -to [concat {*}$pins] -group_path_count 100000 \
        -endpoint_path_count 1 -format end
    }
    set slacks [regexp -all -inline -line {\S+\s+\S+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)} $ends]
    set values {}
    foreach {match slack} $slacks {
      lappend values $slack
    }
    set failing [llength [lsearch -all -regexp $values {^-}]]
    set worst [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "none"}]
    puts $summary [format "%-52s %-6s %6d %6d %9s" [$inst getName] $corner [llength $values] $failing $worst]
  }
}
close $summary

report_slacks $reports/timing.txt

save_stage trial_cts
