# ============================================================================
# finish.tcl : final database, netlist, DEF, parasitics and timing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1

# ============================================================================
# Timing views
# ============================================================================
source [file join [file dirname [info script]] spef_corners.tcl]
set cell_lib(typical)     $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_corner(typical)  typ_1p20V_25C
set timing_corners        {slow typical fast}
set timing_modes          [list func $sdc_func shift [file join [file dirname $sdc_func] $design.shift.sdc]]
if {[info exists ::env(SDC_SHIFT)]} {
  dict set timing_modes shift $::env(SDC_SHIFT)
}

# ============================================================================
# Timing of one mode at one corner
# ============================================================================
# Each mode and corner is timed in a session of its own, started below with
# FINISH_SCENE set. With both corners in one session and the SDC read ahead
# of the parasitics, at_mean_arrival picks its reference registers from
# unextracted latencies, and the port budgets move with them.
if {[info exists ::env(FINISH_SCENE)]} {
  lassign [split $::env(FINISH_SCENE) /] mode corner
  set_thread_count [expr {max(1, $threads / [llength $timing_corners])}]
  read_liberty $cell_lib($corner)
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
  }
  read_db $build_dir/final.odb
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  if {[dict exists $wire_cap_scale $corner]} {
    read_spef $build_dir/final_$corner.spef
  } else {
    read_spef $build_dir/final.spef
  }

  set sdc [dict get $timing_modes $mode]
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $log]
  if {[llength $misses]} {
    fail "[llength $misses] constraint names match nothing in $sdc"
  }

  set file $build_dir/reports/final_timing_${mode}_$corner.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 3 > $file
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 3 >> $file
  report_tns -digits 3 >> $file
  report_worst_slack -max -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_clock_skew -setup -digits 3 >> $file
  report_clock_skew -hold -digits 3 >> $file

  set out [open $build_dir/reports/final_${mode}_$corner.slack w]
  puts $out [format "%.3f %.3f %.3f %.3f" [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
  close $out

  if {$corner eq "slow"} {
    source [file join [file dirname [info script]] .. scripts port_budgets.tcl]
    report_port_budgets $build_dir/reports/final_ports_$mode.rpt
  }
  exit 0
}

# ============================================================================
# Database, netlist and DEF
# ============================================================================
# No constraints are read here, because this session times nothing.
read_kit
read_db $build_dir/$::env(FINISH_FROM).odb

global_connect
check_supplies
check_macros
rename_stray_port_nets
rename_nets_named_as_instances
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# ============================================================================
# Extraction
# ============================================================================
# The database and DEF are written first, because extraction drops the
# router's patches.
write_corner_spefs $build_dir/final

# ============================================================================
# Timing by mode and corner
# ============================================================================
# The corners of one mode run at once. Closing a pipe waits for its session
# and raises an error if the session failed.
foreach mode [dict keys $timing_modes] {
  set sessions {}
  foreach corner $timing_corners {
    set ::env(FINISH_SCENE) $mode/$corner
    set log $build_dir/finish_${mode}_$corner.log
    file delete $build_dir/reports/final_${mode}_$corner.slack
    lappend sessions $mode/$corner [open "|openroad -no_init -exit [info script] >& $log" w]
  }
  unset ::env(FINISH_SCENE)
  set failed {}
  foreach {scene pipe} $sessions {
    if {[catch {close $pipe}]} {
      lappend failed $scene
    }
  }
  if {[llength $failed]} {
    fail "timing failed for [join $failed {, }], see finish_*.log"
  }
}

# ============================================================================
# Summary
# ============================================================================
set worst {setup_wns 1e9 setup_tns 1e9 hold_wns 1e9 hold_tns 1e9}
set rows {}
foreach mode [dict keys $timing_modes] {
  foreach corner $timing_corners {
    set file [open $build_dir/reports/final_${mode}_$corner.slack]
    set values [gets $file]
    close $file
    if {[llength $values] != 4} {
      fail "no slack figures for $mode at the $corner corner"
    }
    lappend rows $mode $corner {*}$values
    foreach key [dict keys $worst] value $values {
      dict set worst $key [expr {min([dict get $worst $key], $value)}]
    }
  }
}

set file $build_dir/reports/final_timing.rpt
set out [open $file w]
puts $out [format "%-6s %-8s %10s %12s %10s %12s" mode corner setup_wns setup_tns hold_wns hold_tns]
foreach {mode corner setup_wns setup_tns hold_wns hold_tns} $rows {
  puts $out [format "%-6s %-8s %10.3f %12.3f %10.3f %12.3f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
}
close $out
puts [exec cat $file]

report_figures final
set out [open $build_dir/reports/final.figures a]
puts $out [format "%-22s %.3f" setup_wns_ns [dict get $worst setup_wns]]
puts $out [format "%-22s %.3f" setup_tns_ns [dict get $worst setup_tns]]
puts $out [format "%-22s %.3f" hold_wns_ns  [dict get $worst hold_wns]]
foreach {mode corner setup_wns setup_tns hold_wns hold_tns} $rows {
  puts $out [format "%-22s %.3f" wns_${mode}_${corner}_ns  $setup_wns]
  puts $out [format "%-22s %.3f" tns_${mode}_${corner}_ns  $setup_tns]
  puts $out [format "%-22s %.3f" hold_${mode}_${corner}_ns $hold_wns]
}
close $out
