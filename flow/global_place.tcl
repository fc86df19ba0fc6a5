# ============================================================================
# global_place.tcl : global placement and scan stitching
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_checkpoint pdn

set_routing_layers -signal $route_layers -clock $clock_route_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Macro capture registers
# ============================================================================
# Every flop whose D input is driven by a macro output is held next to that
# pin during global placement, because the SRAM read paths leave about 1 ns
# for the wire and setup. Flops stand in columns off the pin edge, the first
# one clear of the halo, and are released for legalisation afterwards.
set block [ord::get_db_block]
set units [expr {[[ord::get_db_tech] getDbUnitsPerMicron]}]
set row_step    [[[lindex [$block getRows] 0] getSite] getHeight]
set column_step [expr {round($capture_column_um * $units)}]
set offset      [expr {round($capture_offset_um * $units)}]
set taken [dict create]
set captured {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

    # Pin edge
    set gaps [list [list [expr {$x - [$box xMin]}] west] [list [expr {[$box xMax] - $x}] east] \
                   [list [expr {$y - [$box yMin]}] south] [list [expr {[$box yMax] - $y}] north]]
    set edge [lindex [lsort -integer -index 0 $gaps] 0 1]

    foreach load [$net getITerms] {
      set flop [$load getInst]
      if {![[$flop getMaster] isSequential] || [[$load getMTerm] getName] ne "D"} {
        continue
      }
      for {set column 0} {$column < 20} {incr column} {
        switch $edge {
          west  { set fx [expr {[$box xMin] - $offset - ($column + 1) * $column_step}]; set fy $y }
          east  { set fx [expr {[$box xMax] + $offset + $column * $column_step}];       set fy $y }
          south { set fx $x; set fy [expr {[$box yMin] - $offset - ($column + 1) * $row_step}] }
          north { set fx $x; set fy [expr {[$box yMax] + $offset + $column * $row_step}] }
        }
        set slot "[expr {$fx / $column_step}],[expr {$fy / $row_step}]"
        if {![dict exists $taken $slot]} {
          dict set taken $slot 1
          break
        }
      }
      $flop setLocation $fx $fy
      $flop setPlacementStatus FIRM
      lappend captured $flop
    }
  }
}
puts "FLOW capture registers held at macro pins [llength $captured]"

# ============================================================================
# Global placement
# ============================================================================
# Timing-driven placement is left off: on this kit it rebuffers during the
# placer's own iterations, and the repair below does the same work once.
set options [list -density $place_density -skip_io]
if {$routability_driven} {
  lappend options -routability_driven
}
if {$timing_driven} {
  lappend options -timing_driven
}
global_placement {*}$options
foreach flop $captured {
  $flop setPlacementStatus PLACED
}
source [file join [file dirname [info script]] scan_stitch.tcl]

# ============================================================================
# Checks
# ============================================================================
global_connect
check_supplies
check_macros
estimate_parasitics -placement
check_constraints global_place_check_setup.rpt

report_figures global_place
rename_stray_port_nets
write_db $build_dir/global_place.odb
