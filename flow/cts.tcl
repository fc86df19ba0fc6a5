# ============================================================================
# cts.tcl : clock trees of core_clk and fabric_clk
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_checkpoint place
set_dont_use $dont_use

set block [ord::get_db_block]
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# ============================================================================
# Shared tie cells
# ============================================================================
# Placement put one tie cell beside every constant pin (16,595 high ones for
# the flops without a reset), and the regions of dense flops are then too
# full for the tree's buffers to be legalised. Loads within one bin share a
# tie cell, up to the fanout limit, and the other tie cells are removed.
set tie_bin [expr {round($tie_share_bin_um * $units)}]
set removed 0
foreach tie [list $tie_high $tie_low] {
  lassign $tie master pin
  set keepers [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
      continue
    }
    set load [lindex [lsearch -all -inline -not [$net getITerms] [$inst findITerm $pin]] 0]
    lassign [$inst getLocation] x y
    set bin "[expr {$x / $tie_bin}],[expr {$y / $tie_bin}]"
    if {[dict exists $keepers $bin]} {
      lassign [dict get $keepers $bin] keeper count
      if {$count < 8} {
        $load disconnect
        $load connect $keeper
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        dict set keepers $bin [list $keeper [expr {$count + 1}]]
        incr removed
        continue
      }
    }
    dict set keepers $bin [list $net 1]
  }
}
puts "FLOW $removed tie cells removed, their loads share a neighbour's"

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================
# The tree builder puts macros on a tree of their own, balanced only coarsely
# against the registers. Their clock pins are taken off here. Pins on
# core_clk itself join the region trees, each with a leaf of its own, and any
# other is hung on the register tree afterwards, at the leaf that clocks its
# capture registers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set clocks [get_property [get_pins [$inst getName]/$pin] clocks]
    if {![llength $clocks]} {
      continue
    }
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "FLOW [llength $sram_clocks] SRAM clock pins taken off the clock nets"

# ============================================================================
# Trunk, H-tree and taps
# ============================================================================
source [file join [file dirname [info script]] clock_trunk.tcl]

# The trunk and H-tree are legalised and fixed before the tree builder runs,
# so that its own buffers move around them and every tap keeps its place.
detailed_placement
foreach inst $tree_buffers {
  $inst setPlacementStatus FIRM
}

# A gate and its buffer can be pulled apart in a full region, which puts the
# group's wire on the weak gate. The gate moves back beside its buffer.
set gates_moved 0
foreach inst $tree_buffers {
  if {![string match clk_gated_* [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  lassign [$inst getLocation] x y
  lassign [$gate getLocation] gx gy
  if {abs($x - $gx) + abs($y - $gy) > 20 * $units} {
    $gate setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    incr gates_moved
  }
}
puts "FLOW gates moved back beside their buffers $gates_moved"

# ============================================================================
# Trees below the taps
# ============================================================================
# The builder takes fabric_clk only.
clock_tree_synthesis \
  -clk_nets fabric_clk \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_buffer $cts_sink_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none \
  -repair_clock_nets

# ============================================================================
# SRAM clock pins on the register tree
# ============================================================================
# Buffers and the tree's inverters, which come in pairs on every path
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Net above a chain of tree buffers, which must be the SRAM's own clock net
# for the leaf to carry the same clock with no gate between.
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc is_flop {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# Registers within a few cells of the SRAM's outputs
proc capture_registers {sram depth} {
  set frontier {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set seen [dict create]
  set flops [dict create]
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        if {[is_flop $inst]} {
          dict set flops [$inst getName] $inst
        } elseif {![[$inst getMaster] isBlock] && [dict size $seen] < 5000} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $flops]
}

proc distance {iterm net} {
  lassign [[$iterm getInst] getLocation] x y
  lassign [[[driver_of $net] getInst] getLocation] dx dy
  return [expr {abs($x - $dx) + abs($y - $dy)}]
}

# Nets driven by the tree's buffers, leaving out the trunk's inverted nets
set tree_nets {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
      && [string match clk* [[$driver getInst] getName]]} {
    lappend tree_nets $net
  }
}
puts "FLOW [llength $tree_nets] nets in the clock trees"

set hung 0
set nearest 0
set report [open $build_dir/reports/cts_sram_clocks.rpt w]
foreach entry $sram_clocks {
  lassign $entry iterm net
  set root [tree_root $net]
  set inst [$iterm getInst]
  set name "[$inst getName]/[[$iterm getMTerm] getName]"

  # Leaves of this clock ranked by the capture registers they clock
  set votes [dict create]
  foreach flop [capture_registers $inst $capture_search_depth] {
    set leaf [[$flop findITerm CLK] getNet]
    if {$leaf ne "NULL" && [tree_root $leaf] eq $root} {
      dict incr votes [$leaf getName]
    }
  }
  set chosen ""
  foreach {leaf count} [lsort -stride 2 -index 1 -integer -decreasing $votes] {
    set net [$block findNet $leaf]
    if {[load_count $net] < 8} {
      set chosen $net
      set how "capture leaf ($count registers)"
      incr hung
      break
    }
  }

  # Otherwise the nearest leaf of the same clock with room for one load
  if {$chosen eq ""} {
    set best 1e18
    foreach net $tree_nets {
      if {[load_count $net] >= 8 || [tree_root $net] ne $root} {
        continue
      }
      set gap [distance $iterm $net]
      if {$gap < $best} {
        set best $gap
        set chosen $net
      }
    }
    if {$chosen ne ""} {
      set how [format "nearest leaf, %.0f um" [expr {$best / $units}]]
      incr nearest
    }
  }
  if {$chosen eq ""} {
    set chosen $net
    set how "own clock net, no leaf with room"
  }
  $iterm connect $chosen
  puts $report "$name [$chosen getName] $how"
}
close $report
puts "FLOW SRAM clock pins: $hung on capture leaves, $nearest on nearest leaves, [expr {[llength $sram_clocks] - $hung - $nearest}] on their own nets"

# ============================================================================
# Legalisation
# ============================================================================
# Tree buffers that land in a full region can need a longer move than the
# legaliser's default allows.
if {[catch {detailed_placement} message]} {
  puts "FLOW-WARNING $message, legalising again with a wider reach"
  detailed_placement -max_displacement {2000 400}
}
utl::teeStringBegin
check_placement -verbose
set log [utl::teeStringEnd]
if {[regexp {\[ERROR DPL} $log]} {
  fail "placement is not legal after the tree"
}
global_connect
check_supplies

# ============================================================================
# Timing with the tree
# ============================================================================
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set file $build_dir/reports/cts_clock.rpt
report_clock_latency -digits 3 > $file
report_clock_skew -setup -digits 3 >> $file
report_clock_skew -hold -digits 3 >> $file
report_check_types -max_fanout -max_slew -max_capacitance -violators >> $file
set file $build_dir/reports/cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $file
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $file
report_tns -digits 3 >> $file

report_figures cts
write_db $build_dir/cts.odb
