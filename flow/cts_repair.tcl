# ============================================================================
# cts_repair.tcl : repair with propagated clocks at both corners
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# Port budgets follow the tree, so the SDC is read with propagated clocks.
set ::clock_tree_built 1
load_checkpoint cts
source [file join [file dirname [info script]] bank_row.tcl]
source [file join [file dirname [info script]] corner_rc.tcl]
set_dont_use [concat $dont_use $repair_dont_use]
estimate_parasitics -placement

set max_utilization_pct [expr {100 * $max_utilization}]
proc stage_time {label start} {
  puts [format "FLOW %s %.1f min" $label [expr {([clock seconds] - $start) / 60.0}]]
}

# ============================================================================
# Slew, capacitance and fanout
# ============================================================================
# The resizer skips a net held constant by case analysis, which left scan_en
# unbuffered to its 22,000 pins. It is freed for the repair and for hold
# repair below, so that the chains' shift paths are repaired too, and held at
# its functional value again for setup.
set start [clock seconds]
unset_case_analysis [get_ports scan_en]
repair_design -max_utilization $max_utilization_pct
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
stage_time "repair_design" $start

# ============================================================================
# Setup, bounded
# ============================================================================
# Setup repair is held to a few passes over the worst endpoints, and chains
# of repair buffers are taken out again as after placement. With no passes
# set, the stage goes straight to hold repair.
# The repair keeps a margin for the global routes: R47's tree was repaired
# to -0.018 ns on placement estimates, and its global routes read -0.961
# ns at 1,535 endpoints before their own repair, which then left -0.325 ns.
set tree_setup_margin_ns 0.6
if {$setup_repair_passes > 0} {
  set start [clock seconds]
  repair_timing -setup -setup_margin $tree_setup_margin_ns \
    -max_passes $setup_repair_passes -repair_tns $setup_repair_tns_pct \
    -max_buffer_percent $max_buffer_percent -max_utilization $max_utilization_pct
  if {[remove_rebuffer_chains $rebuffer_chain_length] > 0} {
    estimate_parasitics -placement
    repair_design -max_utilization $max_utilization_pct
    estimate_parasitics -placement
  }
  stage_time "setup repair" $start
}

# ============================================================================
# Hold, in full
# ============================================================================
# A margin of 0.03 ns left hold misses of up to 0.142 ns at the fast corner
# on the extracted parasitics of the first routed database (R18), but most
# of those sat behind one late clock leaf that the tree no longer builds.
# On R27's tree a margin of 0.15 ns took 2,570 buffers and setup from -0.808
# to -1.391 ns; 0.05 ns takes 478, and hold repair may no longer break
# setup (TNS -39.0 against -230.1 ns). The ECO stage repairs hold again on
# extracted parasitics.
set hold_margin_ns 0.05

set start [clock seconds]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin_ns \
  -max_buffer_percent $hold_buffer_percent -max_utilization $max_utilization_pct
set_case_analysis 0 [get_ports scan_en]
stage_time "hold repair" $start

# ============================================================================
# Legalisation
# ============================================================================
detailed_placement
optimize_mirroring
utl::teeStringBegin
check_placement -verbose
set log [utl::teeStringEnd]
if {[regexp {\[ERROR DPL} $log]} {
  fail "placement is not legal after repair"
}
global_connect
check_supplies
check_macros
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================
set file $build_dir/reports/cts_repair_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $file
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $file
report_tns -digits 3 >> $file
report_worst_slack -max -digits 3 >> $file
report_worst_slack -min -digits 3 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_clock_skew -setup -digits 3 >> $file
report_clock_skew -hold -digits 3 >> $file

report_figures cts_repair
write_db $build_dir/cts_repair.odb
