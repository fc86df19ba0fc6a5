# ============================================================================
# eco.tcl : repair and antenna diodes on the routed database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_checkpoint detail_route
source [file join [file dirname [info script]] corner_rc.tcl]
source [file join [file dirname [info script]] antenna.tcl]
set_thread_count $route_threads
set_dont_use [concat $dont_use $repair_dont_use]
set block [ord::get_db_block]

proc stage_time {label start} {
  puts [format "FLOW %s %.1f min" $label [expr {([clock seconds] - $start) / 60.0}]]
}

# ============================================================================
# Extracted parasitics
# ============================================================================
# Cut resistances come from the technology LEF, and each corner's spef is
# scaled as in corner_rc.tcl.
dict for {via ohms} $via_ohms {
  set layer [[ord::get_db_tech] findLayer $via]
  if {$layer ne "NULL"} {
    $layer setResistance $ohms
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set applied 1.0
foreach {corner scale} $wire_cap_scale {
  adjust_rc -cc_factor [expr {$scale / $applied}] -gndc_factor [expr {$scale / $applied}]
  set applied $scale
  write_spef $build_dir/eco_routed_$corner.spef
  read_spef -corner $corner $build_dir/eco_routed_$corner.spef
}
report_figures eco_routed
set antenna_before [check_antennas -report_file $build_dir/reports/eco_antennas_before.rpt]
set file $build_dir/reports/eco_before.rpt
report_tns -digits 3 > $file
report_worst_slack -max -digits 3 >> $file
report_worst_slack -min -digits 3 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

# ============================================================================
# Cells held in place
# ============================================================================
# Only new and resized cells may move, so that the routes of every other
# cell stay valid. The fill goes out to give them sites.
remove_fillers
set masters [dict create]
set locations [dict create]
set held {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# ============================================================================
# Repair
# ============================================================================
# The resizer keeps the extracted parasitics of untouched nets, and a net
# that it makes is timed without wire. The global router is left out of this
# stage: on a database read back from disk, its incremental mode routes every
# net again, and antenna repair inside it did not return in 34 minutes (R19).
# Hold is repaired with scan_en free, so that the shift paths are repaired too.
set eco_setup_passes    4
set eco_hold_margin_ns  0.02
set max_utilization_pct [expr {100 * $max_utilization}]
set start [clock seconds]
unset_case_analysis [get_ports scan_en]
repair_design -max_utilization $max_utilization_pct
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.0 -max_passes $eco_setup_passes \
  -max_buffer_percent $max_buffer_percent -max_utilization $max_utilization_pct
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin_ns -allow_setup_violations \
  -max_buffer_percent $hold_buffer_percent -max_utilization $max_utilization_pct
set_case_analysis 0 [get_ports scan_en]
stage_time "repair on extracted parasitics" $start

# ============================================================================
# Antenna diodes
# ============================================================================
# One diode beside each gate that the routed wires put over the rule
# (antenna.tcl).
set start [clock seconds]
set diodes [insert_antenna_diodes $build_dir/reports/eco_antennas_before.rpt eco_diode]
puts "FLOW antenna diodes $diodes, at the gates of $antenna_before nets"
stage_time "antenna diodes" $start

# ============================================================================
# Legalisation of the changed cells
# ============================================================================
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
utl::teeStringBegin
check_placement -verbose
set log [utl::teeStringEnd]
if {[regexp {\[ERROR DPL} $log]} {
  fail "placement is not legal after the routed repair"
}

# ============================================================================
# Routes of the changed nets
# ============================================================================
# Each net on a new, resized or moved cell loses its wires, keeps its route
# guides and gets one more guide on every layer over its pins, so that the
# router reaches a pin that the global route never saw.
set changed [dict create]
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]
            || [dict get $locations $name] ne [$inst getLocation]} {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}

# A wire that ends on a port or a macro pin off the routing grid reads back
# with a diagonal step, which the router refuses (DRT-1010 on R19's route),
# so those nets are routed again too.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set changed [$net getName] $net
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}

# Guides are whole gcells. A net keeps the guides of its global route, and
# every pin gets a stack on Metal1 to Metal5 in its gcell, so that it meets
# an old guide on any layer (with Metal1 and Metal2 only, the router found
# a changed net's guides cut apart on R19's route, DRT-0218). A pin outside
# the old guides is joined by an L of Metal3 and Metal2 (Metal5 and Metal4
# beside them) to a pin inside them, or to the first pin of a net that the
# repair made. A guide over a net's whole span on every layer let the
# router short long nets by the hundred thousand.
set tech [ord::get_db_tech]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set guide_layer($name) [$tech findLayer $name]
}
set grid_x [[$block getGCellGrid] getGridX]
set grid_y [[$block getGCellGrid] getGridY]
set gcell_w [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set gcell_h [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set die [$block getDieArea]

proc gcell_of {x y} {
  global gcell_w gcell_h
  return [list [expr {$x / $gcell_w}] [expr {$y / $gcell_h}]]
}

proc gcell_box {col0 row0 col1 row1} {
  global gcell_w gcell_h die
  set x0 [expr {min($col0, $col1) * $gcell_w}]
  set y0 [expr {min($row0, $row1) * $gcell_h}]
  set x1 [expr {min((max($col0, $col1) + 1) * $gcell_w, [$die xMax])}]
  set y1 [expr {min((max($row0, $row1) + 1) * $gcell_h, [$die yMax])}]
  return [odb::new_Rect $x0 $y0 $x1 $y1]
}

proc add_guide {net name above box} {
  global guide_layer
  odb::dbGuide_create $net $guide_layer($name) $guide_layer($above) $box 0
}

proc join_gcells {net from to} {
  lassign $from col0 row0
  lassign $to col1 row1
  foreach {horizontal vertical} {Metal3 Metal2 Metal5 Metal4} {
    add_guide $net $horizontal $horizontal [gcell_box $col0 $row0 $col1 $row0]
    add_guide $net $vertical $vertical [gcell_box $col1 $row0 $col1 $row1]
  }
  add_guide $net Metal3 Metal4 [gcell_box $col1 $row0 $col1 $row0]
  add_guide $net Metal4 Metal5 [gcell_box $col1 $row0 $col1 $row0]
}

proc pin_gcells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend cells [gcell_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend cells [gcell_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $cells
}

set joined 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set covered [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set col [expr {[$box xMin] / $gcell_w}]} {$col * $gcell_w < [$box xMax]} {incr col} {
      for {set row [expr {[$box yMin] / $gcell_h}]} {$row * $gcell_h < [$box yMax]} {incr row} {
        dict set covered "$col $row" 1
      }
    }
  }
  set cells [pin_gcells $net]
  if {[llength $cells] < 2} {
    continue
  }
  set root [lindex $cells 0]
  foreach cell $cells {
    if {[dict exists $covered [join $cell]]} {
      set root $cell
      break
    }
  }
  foreach cell $cells {
    lassign $cell col row
    foreach {name above} {Metal1 Metal2 Metal2 Metal3 Metal3 Metal4 Metal4 Metal5 Metal5 Metal5} {
      add_guide $net $name $above [gcell_box $col $row $col $row]
    }
    if {[dict exists $covered "$col $row"]} {
      continue
    }
    if {$cell ne $root} {
      join_gcells $net $root $cell
      incr joined
    }
  }
}
puts "FLOW pins joined to their nets by new guides $joined"
puts "FLOW routed repair: $added cells added, $moved resized or moved, [dict size $changed] nets routed again"
global_connect
set start [clock seconds]
utl::teeStringBegin
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter $droute_end_iteration -verbose 1
set log [utl::teeStringEnd]
stage_time "detailed route of the changed nets" $start
set violations ""
foreach line [split $log "\n"] {
  if {[regexp {Number of violations = (\d+)} $line -> count]} {
    set violations $count
  }
}
if {$violations eq ""} {
  fail "no violation count in the log of the routed repair"
}
puts "FLOW routed repair violations $violations"

# ============================================================================
# Fill and checks
# ============================================================================
filler_placement $fill_cells
global_connect
check_supplies
set antenna_nets [check_antennas -report_file $build_dir/reports/eco_antennas.rpt]
puts "FLOW antenna nets before the routed repair $antenna_before, after $antenna_nets"

report_figures eco
set file [open $build_dir/reports/eco.figures a]
puts $file [format "%-22s %d" route_violations $violations]
puts $file [format "%-22s %d" antenna_nets_before $antenna_before]
puts $file [format "%-22s %d" antenna_nets $antenna_nets]
puts $file [format "%-22s %d" cells_added $added]
close $file
write_db $build_dir/eco.odb
