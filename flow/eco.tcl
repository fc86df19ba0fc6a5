# ============================================================================
# eco.tcl : antenna diodes on the routed database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set round $::env(ECO_ROUND)
load_checkpoint [expr {$round == 1 ? "detail_route" : "eco_[expr {$round - 1}]"}]
source [file join [file dirname [info script]] antenna.tcl]
set_thread_count $route_threads
set block [ord::get_db_block]

proc stage_time {label start} {
  puts [format "FLOW %s %.1f min" $label [expr {([clock seconds] - $start) / 60.0}]]
}

# The stage only puts diodes in. The resizer's changes on the routed
# database (repair_design, setup and hold repair) made the router's first
# pass end with about 957,000 violations, with the new nets' guides made by
# hand or by the global router alike, where diodes alone route clean (R35).
set antenna_before [check_antennas -report_file $build_dir/reports/eco_${round}_antennas_before.rpt]
puts "FLOW round $round: antenna nets before $antenna_before"
if {$antenna_before == 0} {
  write_db $build_dir/eco_$round.odb
  exit
}

# ============================================================================
# Diodes, with every other cell held
# ============================================================================
# The fill goes out to give the diodes sites, and only the diodes move.
remove_fillers
set names [dict create]
set held {}
foreach inst [$block getInsts] {
  dict set names [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set diodes [insert_antenna_diodes $build_dir/reports/eco_${round}_antennas_before.rpt eco${round}_diode]
puts "FLOW antenna diodes $diodes, at the gates of $antenna_before nets"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
utl::teeStringBegin
check_placement -verbose
set log [utl::teeStringEnd]
if {[regexp {\[ERROR DPL} $log]} {
  fail "placement is not legal after the diodes"
}

# ============================================================================
# Nets routed again
# ============================================================================
# A net with a new diode loses its wires and keeps its guides; the router
# patches a guide over a diode pin outside them (DRT-1000).
set changed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $names [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}

# A wire that ends on a port or a macro pin holds points with an extension
# of 0 there. Read back from the database, the router merges some of them
# into diagonal segments and stops (DRT-1010, R32 and R33), while the same
# wires written with plain points lose their pin connections (DRT-0206).
# Those nets are routed again on their own guides too.
set extended [dict create]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT_EXT} {
      dict set extended [$net getName] $net
      break
    }
  }
}
foreach nets [list $changed $extended] {
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "FLOW nets routed again: [dict size $changed] with diodes, [dict size $extended] port and macro pin nets"

# ============================================================================
# Route
# ============================================================================
# Nets that kept their wires are taken as they are in the router's first
# three passes, which route only the others.
global_connect
set start [clock seconds]
utl::teeStringBegin
detailed_route -output_drc $build_dir/reports/eco_${round}_drc.rpt -droute_end_iter $droute_end_iteration -verbose 1
set log [utl::teeStringEnd]
stage_time "round $round detailed route" $start
set violations ""
foreach line [split $log "\n"] {
  if {[regexp {Number of violations = (\d+)} $line -> count]} {
    set violations $count
  }
}
if {$violations eq ""} {
  fail "no violation count in the log of round $round's route"
}
puts "FLOW round $round route violations $violations"

# ============================================================================
# Fill and checks
# ============================================================================
filler_placement $fill_cells
global_connect
check_supplies
set antenna_nets [check_antennas -report_file $build_dir/reports/eco_${round}_antennas.rpt]
puts "FLOW round $round: antenna nets after $antenna_nets"

set file [open $build_dir/reports/eco_$round.figures w]
puts $file [format "%-22s %s" stage eco_$round]
puts $file [format "%-22s %d" instances [llength [$block getInsts]]]
puts $file [format "%-22s %d" route_violations $violations]
puts $file [format "%-22s %d" antenna_nets_before $antenna_before]
puts $file [format "%-22s %d" antenna_nets $antenna_nets]
puts $file [format "%-22s %d" diodes $diodes]
close $file
write_db $build_dir/eco_$round.odb
