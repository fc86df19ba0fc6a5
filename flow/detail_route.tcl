# ============================================================================
# detail_route.tcl : fill and detailed route
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_checkpoint global_route
set_thread_count $route_threads

# ============================================================================
# Route guides
# ============================================================================
# The guides are counted in the database, because grt::have_routes reads
# none back once the antenna repair has put jumpers in. The repair also
# marks guides over overflowing gcells as congested, and the router stops
# on those (DRT-0352), so they are made again unmarked. A route with
# overflow is then finished and its violations counted.
set guided 0
set remade 0
foreach net [[ord::get_db_block] getNets] {
  set congested {}
  foreach guide [$net getGuides] {
    if {[$guide isCongested]} {
      lappend congested $guide
    }
  }
  foreach guide $congested {
    set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
    $copy setIsJumper [$guide isJumper]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
    odb::dbGuide_destroy $guide
    incr remade
  }
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
if {$guided == 0} {
  fail "global_route.odb holds no global routes"
}
puts "FLOW congested guides made again unmarked $remade"
puts "FLOW nets with route guides $guided"

# ============================================================================
# Fill
# ============================================================================
# Plain fill goes in ahead of the router, so that the router sees it. Decap
# cells are left out because they break M1.b on this kit.
filler_placement $fill_cells
global_connect
check_supplies

# ============================================================================
# Route
# ============================================================================
proc route {label iterations} {
  global build_dir
  set start [clock seconds]
  utl::teeStringBegin
  detailed_route \
    -output_drc $build_dir/reports/detail_route_drc.rpt \
    -droute_end_iter $iterations \
    -verbose 1
  set log [utl::teeStringEnd]
  puts [format "FLOW %s %.1f min" $label [expr {([clock seconds] - $start) / 60.0}]]

  set violations ""
  foreach line [split $log "\n"] {
    if {[regexp {Number of violations = (\d+)} $line -> count]} {
      set violations $count
    }
  }
  if {$violations eq ""} {
    fail "no violation count in the log of the $label"
  }
  puts "FLOW $label violations $violations"
  return $violations
}

set violations [route "detailed route" $droute_end_iteration]
write_db $build_dir/detail_route_first.odb

# ============================================================================
# Antennas
# ============================================================================
# Nets over the rule after the route are counted. A round of repair here
# (antenna_iterations in the settings, none by default) puts diodes in with
# the fill taken out to give them sites, and routes the design again.
set antenna_before [check_antennas -report_file $build_dir/reports/detail_route_antennas_before.rpt]
puts "FLOW antenna nets after the first detailed route $antenna_before"
set antenna_nets $antenna_before
for {set round 1} {$round <= $antenna_iterations && $antenna_nets > 0} {incr round} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 1
  filler_placement $fill_cells
  global_connect
  check_supplies
  set violations [route "detailed route after antenna round $round" $droute_end_iteration]
  set antenna_nets [check_antennas -report_file $build_dir/reports/detail_route_antennas.rpt]
  puts "FLOW antenna nets after round $round $antenna_nets"
}

report_figures detail_route
set file [open $build_dir/reports/detail_route.figures a]
puts $file [format "%-22s %d" route_violations $violations]
puts $file [format "%-22s %d" antenna_nets_before $antenna_before]
puts $file [format "%-22s %d" antenna_nets $antenna_nets]
close $file
write_db $build_dir/detail_route.odb
