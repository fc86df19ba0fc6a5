# ============================================================================
# pdn.tcl : power grid of tsn_bridge
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_checkpoint scan

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# TopMetal1 straps run the full height and are the block's supply pins.
# Rails reach them through stacked vias. Metal5 straps over the cells were
# left out, because every rail within about 8 um of one lost its stack
# (PDN-0178), and the drop budget does not need them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width \
  -pitch $topmetal1_pitch -offset $topmetal1_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ============================================================================
# SRAM grids
# ============================================================================
# The SRAMs' supply pins are Metal4 stripes. Over an upright macro Metal5
# straps cross them and join the TopMetal1 straps above. A turned macro's
# stripes run east and west beside Metal5, so the core's TopMetal1 straps,
# which pass over every macro, reach them through stacked vias. Separate
# TopMetal1 straps over a turned macro were islands (PSM-0038).
set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]

define_pdn_grid -macro -name sram_upright -cells $sram_masters -orient {R0 R180 MX MY} \
  -voltage_domains CORE -halo $halo
add_pdn_stripe -grid sram_upright -layer Metal5 -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

define_pdn_grid -macro -name sram_turned -cells $sram_masters -orient {R90 R270 MXR90 MYR90} \
  -voltage_domains CORE -halo $halo
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}

pdngen

# ============================================================================
# Supply vias over turned macros
# ============================================================================
# Over a turned macro Metal5 is the only signal layer, and every stack from a
# Metal4 stripe to a TopMetal1 strap closes the Metal5 tracks above that
# stripe for any net that crosses the macro. With stacks on every stripe
# only 40% of the tracks were free and the global route of R19 overflowed by
# 693 over the middle banks. Stacks are kept on one stripe in three, which
# the static drop allows many times over.
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set m5_clearance [expr {round(([$metal5 getSpacing] + [$metal5 getWidth] / 2.0))}]
set m5_pitch [expr {round($track_pitch_y * $units)}]

proc macro_vias {macro} {
  set box [$macro getBBox]
  set vias {}
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] || [$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax]
            || [$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} {
          continue
        }
        lappend vias $shape
      }
    }
  }
  return $vias
}

proc free_metal5_tracks {macro} {
  global m5_clearance m5_pitch
  set box [$macro getBBox]
  set closed {}
  foreach shape [macro_vias $macro] {
    lappend closed [list [expr {[$shape yMin] - $m5_clearance}] [expr {[$shape yMax] + $m5_clearance}]]
  }
  set closed [lsort -integer -index 0 $closed]
  set free 0
  set total 0
  set index 0
  for {set y [expr {([$box yMin] / $m5_pitch + 1) * $m5_pitch}]} {$y < [$box yMax]} {incr y $m5_pitch} {
    incr total
    while {$index < [llength $closed] && [lindex $closed $index 1] < $y} {
      incr index
    }
    if {$index == [llength $closed] || [lindex $closed $index 0] > $y} {
      incr free
    }
  }
  return [list $free $total]
}

set report [open $build_dir/reports/pdn_macro_tracks.rpt w]
puts $report [format "%-48s %6s %12s %14s %14s" macro orient stripes_kept free_before free_after]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || [lsearch {R90 R270 MXR90 MYR90} [$macro getOrient]] < 0} {
    continue
  }
  lassign [free_metal5_tracks $macro] free_before total
  set stripes [dict create]
  foreach shape [macro_vias $macro] {
    dict lappend stripes [expr {([$shape yMin] + [$shape yMax]) / 2}] $shape
  }
  set index 0
  set kept 0
  foreach centre [lsort -integer [dict keys $stripes]] {
    if {$index % $macro_via_stripe_step == 0} {
      incr kept
    } else {
      foreach shape [dict get $stripes $centre] {
        odb::dbSBox_destroy $shape
      }
    }
    incr index
  }
  lassign [free_metal5_tracks $macro] free_after total
  puts $report [format "%-48s %6s %5d of %-4d %5d of %-4d %5d of %-4d" [$macro getName] [$macro getOrient] \
    $kept $index $free_before $total $free_after $total]
}
close $report
puts [exec cat $build_dir/reports/pdn_macro_tracks.rpt]

# ============================================================================
# Supply stacks over the cells
# ============================================================================
# Each stack from a Metal1 rail to a TopMetal1 strap closes the Metal2 to
# Metal5 tracks under the strap for any other net, and pdngen puts one on
# every crossing. R31's router left 381 of its 4,988 violations against
# these stacks, all within 2 um of a strap, while the static drop was 0.07%
# against 2%. Stacks are kept on one strap in $rail_stack_strap_step of each
# net, and on the other straps on one of that net's rails in
# $rail_stack_row_step. A rail segment left without a stack keeps the one
# nearest its middle. A stack is its five cuts and its Metal5 fill pad,
# which share the crossing's centre.
proc rail_stacks {net} {
  set stacks [dict create]
  set shapes [dict create]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set centre "[expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]"
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "Metal1"} {
          dict set stacks $centre 1
        }
        dict lappend shapes $centre $shape
      } elseif {[$shape getWireShapeType] eq "DRCFILL"} {
        dict lappend shapes $centre $shape
      }
    }
  }
  set result [dict create]
  foreach centre [dict keys $stacks] {
    dict set result $centre [dict get $shapes $centre]
  }
  return $result
}

proc rail_segments {net} {
  set segments {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getWireShapeType] eq "FOLLOWPIN"} {
        lappend segments [list [$shape xMin] [$shape xMax] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      }
    }
  }
  return $segments
}

set report [open $build_dir/reports/pdn_rail_stacks.rpt w]
puts $report [format "%-4s %8s %8s %8s %10s" net straps rails stacks kept]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set stacks [rail_stacks $net]
  set xs [lsort -integer -unique [lmap centre [dict keys $stacks] {lindex $centre 0}]]
  set ys [lsort -integer -unique [lmap centre [dict keys $stacks] {lindex $centre 1}]]
  set strap_rank [dict create]
  set row_rank [dict create]
  set index 0
  foreach x $xs { dict set strap_rank $x $index; incr index }
  set index 0
  foreach y $ys { dict set row_rank $y $index; incr index }

  set keep [dict create]
  set by_rail [dict create]
  foreach centre [dict keys $stacks] {
    lassign $centre x y
    dict lappend by_rail $y $centre
    if {[dict get $strap_rank $x] % $rail_stack_strap_step == 0
        || [dict get $row_rank $y] % $rail_stack_row_step == 0} {
      dict set keep $centre 1
    }
  }
  foreach segment [rail_segments $net] {
    lassign $segment x0 x1 y
    set nearest ""
    set served 0
    if {![dict exists $by_rail $y]} {
      continue
    }
    foreach centre [dict get $by_rail $y] {
      set x [lindex $centre 0]
      if {$x < $x0 || $x > $x1} {
        continue
      }
      if {[dict exists $keep $centre]} {
        set served 1
        break
      }
      set gap [expr {abs($x - ($x0 + $x1) / 2)}]
      if {$nearest eq "" || $gap < [lindex $nearest 0]} {
        set nearest [list $gap $centre]
      }
    }
    if {!$served && $nearest ne ""} {
      dict set keep [lindex $nearest 1] 1
    }
  }

  foreach centre [dict keys $stacks] {
    if {![dict exists $keep $centre]} {
      foreach shape [dict get $stacks $centre] {
        odb::dbSBox_destroy $shape
      }
    }
  }
  puts $report [format "%-4s %8d %8d %8d %10d" $name [llength $xs] [llength $ys] [dict size $stacks] [dict size $keep]]
}
close $report
puts [exec cat $build_dir/reports/pdn_rail_stacks.rpt]

# ============================================================================
# Checks and checkpoint
# ============================================================================
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

report_figures pdn
write_db $build_dir/pdn.odb
