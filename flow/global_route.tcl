# ============================================================================
# global_route.tcl : global route and antenna repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_checkpoint cts_repair
source [file join [file dirname [info script]] bank_row.tcl]
source [file join [file dirname [info script]] corner_rc.tcl]
source [file join [file dirname [info script]] antenna.tcl]
source [file join [file dirname [info script]] route_abstract.tcl]
set_dont_use $dont_use

set_routing_layers -signal $route_layers -clock $clock_route_layers

# The route after the tree takes its own derates. With the placement's 0.3
# and 0.2 on Metal2 and Metal3 the global route of 41e73cb overflowed by 338
# only, but the detailed route put 4.3 m of wire on Metal2 and ended its
# first iteration with 174,459 violations, 97,000 of them shorts and spacing
# on Metal2 (R15). With 0.5 and 0.25 the route of 33bbb62 takes 21% less
# Metal2 and overflows by 839, 734 of it on Metal5; with 0.65, 0.5 and 0.15
# it overflowed by 27,685 (R16).
set route_adjustment {Metal2 0.5 Metal3 0.25 Metal4 0.1 Metal5 0.05}

foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Route
# ============================================================================
# Congestion iterations are bounded, because each takes over a minute at this
# size. Overflow that is left is recorded and warned about, and detailed
# routing then runs on a dirty route.
proc route {report iterations} {
  global build_dir
  utl::teeStringBegin
  global_route -allow_congestion -congestion_iterations $iterations -verbose \
    -congestion_report_file $build_dir/reports/$report.rpt
  set log [utl::teeStringEnd]
  set overflow ""
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    fail "no overflow total in the global route report"
  }
  set file [open $build_dir/reports/${report}_usage.rpt w]
  foreach line [split $log "\n"] {
    if {[regexp {^(Layer|-----|Metal|TopMetal|Total)} $line]} {
      puts $file $line
    }
  }
  close $file
  return $overflow
}

# On R37's tree 60 iterations took about 35 minutes and left an overflow
# of 65; 25 took 10.9 minutes and left 73, with equal timing (-4.025 ns
# against -3.889 ns ahead of the repair). The rest is left to the detailed
# router, which ended R34's route of an overflow of 33 clean.
set congestion_iterations_route 25
route_abstract_begin
set overflow [route global_route_congestion $congestion_iterations_route]
file rename -force $build_dir/reports/global_route_congestion_usage.rpt $build_dir/reports/global_route_usage.rpt
puts "FLOW global route overflow $overflow"
if {$overflow > 0} {
  puts "FLOW-WARNING global route overflows by $overflow, see reports/global_route_congestion.rpt"
}

# ============================================================================
# Repair on the global routes
# ============================================================================
# The tree's repair sees placement estimates only, and the congested north
# half detours long nets, so R28's routes read -9.365 ns before this repair.
# The repair runs inside the router's incremental mode, which routes only
# the nets that it touches: a full route after it detoured them again, and
# R28's tree then read -11.816 ns against -1.468 ns incrementally. Slew and
# capacitance keep a fifth of their limits in hand, which put 630 buffers on
# 480 nets against 313 on 245 nets at the limits (R28). The incremental mode
# needs -allow_congestion, or the first repaired net stops it (GRT-0232).
set repair_margin_pct     20
set repair_setup_passes   4
# Every failing endpoint is repaired, with a margin for the antenna repair
# that follows: in R47 a repair over a fifth of the endpoints left 116 of
# them failing, and the jumpers and diodes took -0.325 ns to -0.430 ns.
set repair_setup_tns_pct  100
set route_setup_margin_ns 0.1
set max_utilization_pct [expr {100 * $max_utilization}]
set_dont_use [concat $dont_use $repair_dont_use]
estimate_parasitics -global_routing
report_figures global_route_unrepaired

# Masters and locations ahead of a repair, to find the cells that it
# changed and the cells that the legaliser moved.
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $snapshot
}

# Legalisation after a repair. With the unchanged cells held, only new and
# resized cells move: R28's repair moved 1,301 of them by up to 399.5 um,
# and TNS went from -17.2 to -266.7 ns. Unheld, the legaliser moved 13,552
# cells by up to 163.7 um, and the incremental route detoured their nets in
# the crowded north half (a 330 um net of R31 was routed over 5.9 mm, and
# WNS went from -1.269 to -10.236 ns), so the unchanged cells are held.
proc legalise_repair {label snapshot held} {
  set block [ord::get_db_block]
  set locked {}
  if {$held} {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $snapshot $name]
          && [lindex [dict get $snapshot $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  set moved_max 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name]} {
      lassign [lindex [dict get $snapshot $name] 1] x0 y0
      lassign [$inst getLocation] x1 y1
      set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance > 0} {
        incr moved
        set moved_max [expr {max($moved_max, $distance)}]
      }
    }
  }
  puts [format "FLOW legalisation after the %s moved %d placed cells, the farthest %.1f um" \
    $label $moved [expr {$moved_max / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
  utl::teeStringBegin
  check_placement -verbose
  set log [utl::teeStringEnd]
  if {[regexp {\[ERROR DPL} $log]} {
    fail "placement is not legal after the $label"
  }
  global_connect
}

proc end_incremental {label} {
  set start [clock seconds]
  global_route -end_incremental -allow_congestion
  puts [format "FLOW incremental route after the %s %.1f min" $label [expr {([clock seconds] - $start) / 60.0}]]
}

set snapshot [placement_snapshot]
global_route -start_incremental -allow_congestion
set start [clock seconds]
unset_case_analysis [get_ports scan_en]
repair_design -max_utilization $max_utilization_pct -slew_margin $repair_margin_pct \
  -cap_margin $repair_margin_pct
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $route_setup_margin_ns -max_passes $repair_setup_passes \
  -repair_tns $repair_setup_tns_pct -max_buffer_percent $max_buffer_percent \
  -max_utilization $max_utilization_pct
puts [format "FLOW repair on the global routes %.1f min, %d cells added" \
  [expr {([clock seconds] - $start) / 60.0}] \
  [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $snapshot]}]]
legalise_repair "repair" $snapshot $route_legalise_held
end_incremental "repair"

# ============================================================================
# Hold on the global routes
# ============================================================================
# Hold is repaired on the routes of the repaired design, with scan_en free
# so that the shift paths are repaired too. The tree's repair sees
# estimates only: on the first routes of R29 and R31 a scan data input missed
# by 0.393 ns at the fast corner, its capture clock 0.67 ns after the launch
# clock. In R31 the hold repair ran ahead of the legalisation and the
# incremental route, which left new misses behind clock gates.
if {$route_hold_margin_ns ne ""} {
  estimate_parasitics -global_routing
  set snapshot [placement_snapshot]
  global_route -start_incremental -allow_congestion
  set start [clock seconds]
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $route_hold_margin_ns -allow_setup_violations \
    -max_buffer_percent $hold_buffer_percent -max_utilization $max_utilization_pct
  set_case_analysis 0 [get_ports scan_en]
  puts [format "FLOW hold repair on the global routes %.1f min, %d cells added" \
    [expr {([clock seconds] - $start) / 60.0}] \
    [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $snapshot]}]]
  legalise_repair "hold repair" $snapshot 1
  end_incremental "hold repair"
}

# ============================================================================
# Timing on global routes
# ============================================================================
# Timing is read ahead of the antenna repair, because the parasitics of the
# global routes can no longer be estimated after it (EST-0005).
# The timing of the routes so far; the stage's figures come at its end.
estimate_parasitics -global_routing
set file $build_dir/reports/global_route_timing_before_antennas.rpt
report_tns -digits 3 > $file
report_worst_slack -max -digits 3 >> $file
report_worst_slack -min -digits 3 >> $file
puts "FLOW timing ahead of the antenna repair: [join [split [string trim [exec cat $file]] \n] {, }]"

# ============================================================================
# Antennas
# ============================================================================
# Jumpers only, so that no cell moves and only the repaired nets are routed
# again. With diodes the legaliser moved enough cells to reroute 65,692 nets
# on the tree of 0d4dab7, which had not ended after 35 minutes (R19). A
# repair that stops on congestion is followed by a full route.
set antenna_before [check_antennas -report_file $build_dir/reports/global_route_antennas_before.rpt]
puts "FLOW antenna nets on the global routes $antenna_before"
set start [clock seconds]
if {$antenna_before > 0 && $antenna_grt_iterations > 0} {
  if {[catch {
    repair_antennas $antenna_diode -iterations $antenna_grt_iterations -ratio_margin $antenna_ratio_margin \
      -jumper_only
  } message]} {
    puts "FLOW-WARNING antenna repair stopped: $message; routing again in full"
    global_route -allow_congestion -congestion_iterations $congestion_iterations -verbose
  }
}
set antenna_nets [check_antennas -report_file $build_dir/reports/global_route_antennas.rpt]
puts [format "FLOW antenna repair %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
puts "FLOW antenna nets after the jumpers on the global routes $antenna_nets"

# Diodes at the gates that the jumpers left over the rule, inside the
# router's incremental mode, so that only the nets of the diodes and of the
# cells that the legaliser moves are routed again. R19's repair with diodes
# outside it routed 65,692 nets again; in R31, 650 diodes moved 250 cells
# with the others unheld and took the antenna nets from 592 to 41.
set grt_diodes 0
if {$antenna_nets > 0 && $route_antenna_diodes} {
  set start [clock seconds]
  set snapshot [placement_snapshot]
  global_route -start_incremental -allow_congestion
  set grt_diodes [insert_antenna_diodes $build_dir/reports/global_route_antennas.rpt grt_diode]
  legalise_repair "antenna diodes" $snapshot 0
  end_incremental "antenna diodes"
  set antenna_nets [check_antennas -report_file $build_dir/reports/global_route_antennas_diodes.rpt]
  puts [format "FLOW antenna diodes on the global routes %d, %.1f min" \
    $grt_diodes [expr {([clock seconds] - $start) / 60.0}]]
  puts "FLOW antenna nets after the diodes on the global routes $antenna_nets"
}

# ============================================================================
# Timing of the routes written
# ============================================================================
# The jumpers and the diodes' incremental route move routes again. In R32
# the timing ahead of them read -1.468 ns and the database written -6.215
# ns, from a net of 300 um between its pins that the later windows left
# with 4.7 mm of guides in the crowded north half, so the stage's figures
# and report are taken from the routes that it writes.
route_abstract_end
estimate_parasitics -global_routing
set file $build_dir/reports/global_route_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $file
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $file
report_tns -digits 3 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_figures global_route

# The incremental route prints no usage table, so the overflow recorded is
# that of the route ahead of the repair.
set file [open $build_dir/reports/global_route.figures a]
puts $file [format "%-22s %d" route_overflow $overflow]
puts $file [format "%-22s %s" antenna_nets_before $antenna_before]
puts $file [format "%-22s %s" antenna_nets $antenna_nets]
puts $file [format "%-22s %s" antenna_diodes $grt_diodes]
close $file
write_db $build_dir/global_route.odb

# ============================================================================
# Congestion map
# ============================================================================
# The picture is for the run record only, so a renderer that fails leaves a
# warning and no picture.
if {[catch {
  save_image -width $picture_width -display_option [list "Heat Maps/Routing Congestion" true] \
    $build_dir/global_route_congestion.png
} message]} {
  puts "FLOW-WARNING no congestion picture: $message"
}
