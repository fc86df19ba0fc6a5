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
# core_clk itself join the region trees, each with a leaf of its own.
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

# Every SRAM here is clocked by core_clk itself. One on any other clock net
# would need a leaf beside its capture registers, which the flow does not build.
if {[llength $sram_clocks]} {
  fail "[llength $sram_clocks] SRAM clock pins are on a net other than core_clk"
}

# ============================================================================
# Trees below the taps
# ============================================================================
# The builder takes fabric_clk and the nets behind its clock gates, since it
# builds no tree below a gate whose net it is not given: in R47 the gate of
# the host port's write data drove its 47 registers alone, with a clock slew
# of 2.28 ns and 1.77 ns of insertion, and their input hold missed by 0.125
# ns after every repair.
set fabric_nets [list fabric_clk]
foreach iterm [[[$block findBTerm fabric_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $cts_clock_gate} {
    lappend fabric_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "FLOW fabric_clk nets for the tree builder: [llength $fabric_nets]"
clock_tree_synthesis \
  -clk_nets $fabric_nets \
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

# ============================================================================
# Region balance
# ============================================================================
# Every register has the same number of stages, but a region of a few bank
# registers is served by short wires and was 0.4 to 0.6 ns earlier than the
# dense regions north of the banks (R19). A run of buffers ahead of such a
# region's taps delays it towards the spread of the latest sink, but never
# so far that its own latest sink passes the latest of all.
proc clock_sinks {} {
  set block [ord::get_db_block]
  set sinks {}
  set pins [get_pins [all_registers -clock core_clk -clock_pins]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
            && [string match clk_region_* [[$iterm getNet] getName]]} {
          lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set region ""
    set leaf ""
    for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      if {$leaf eq ""} {
        set leaf $driver
      }
      if {[regexp {^clk_region_(\d+)_(\d+)_tap_} [$driver getName] -> column row]} {
        set region ${column}_$row
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
      }
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    if {$region ne ""} {
      lappend sinks [list [get_property $pin arrival_max_rise] $leaf $region]
    }
  }
  return $sinks
}

# A run of buffers from the shared input of the drivers to all of them
proc delay_drivers {drivers count prefix master} {
  set input [[[lindex $drivers 0] findITerm A] getNet]
  lassign [[lindex $drivers 0] getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set input [clock_buffer $master ${prefix}_$step $x $y $input]
  }
  foreach driver $drivers {
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $input
  }
}

# One buffer ahead of each group whose earliest sink is before the target
# and whose latest sink leaves room for it
proc balance_groups {sinks index target latest prefix master} {
  global block cts_balance_buffer_ns
  set groups [dict create]
  foreach sink $sinks {
    dict lappend groups [lindex $sink $index] [lindex $sink 0]
  }
  set added 0
  dict for {group arrivals} $groups {
    if {[tcl::mathfunc::min {*}$arrivals] >= $target
        || [tcl::mathfunc::max {*}$arrivals] + $cts_balance_buffer_ns > $latest} {
      continue
    }
    lappend ::balanced [list $group [tcl::mathfunc::min {*}$arrivals]]
    if {$index == 2} {
      set drivers {}
      foreach inst [$block getInsts] {
        if {[string match clk_region_${group}_tap_* [$inst getName]]} {
          lappend drivers $inst
        }
      }
    } else {
      set drivers [list $group]
    }
    delay_drivers $drivers 1 ${prefix}_$added $master
    incr added
  }
  return $added
}

proc latest_arrival {sinks} {
  return [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 0}]]
}

# Largest rise of the earliest sink of a group delayed in the last pass
proc buffer_delay {sinks index} {
  set earliest [dict create]
  foreach sink $sinks {
    set group [lindex $sink $index]
    if {![dict exists $earliest $group] || [lindex $sink 0] < [dict get $earliest $group]} {
      dict set earliest $group [lindex $sink 0]
    }
  }
  set delay 0.0
  foreach entry $::balanced {
    lassign $entry group before
    if {[dict exists $earliest $group]} {
      set delay [expr {max($delay, [dict get $earliest $group] - $before)}]
    }
  }
  return $delay
}

# The target is set once from the tree as built, and a pass adds at most
# one buffer to a group, with room for the largest delay that a balance
# buffer of that level has shown so far. A region's buffer drives all its
# taps, so it is a strong one. On the tree of R22 runs of buffers sized by an
# assumed delay raised the latest sink from 3.26 to 3.86 ns. The balance
# stops when the latest sink moves by more than the tolerance.
set cts_balance_spread_ns    0.40
set cts_balance_buffers      {region sg13g2_buf_16 leaf sg13g2_buf_2}
set cts_balance_first_ns     {region 0.15 leaf 0.08}
set cts_balance_tolerance_ns 0.03
set cts_balance_passes       {region 4 leaf 3}
set sinks [clock_sinks]
set latest [latest_arrival $sinks]
set target [expr {$latest - $cts_balance_spread_ns}]
puts [format "FLOW clock balance: latest %.3f ns, target for the earliest %.3f ns" $latest $target]
foreach {level index} {region 2 leaf 1} {
  set cts_balance_buffer_ns [dict get $cts_balance_first_ns $level]
  for {set pass 1} {$pass <= [dict get $cts_balance_passes $level]} {incr pass} {
    set ::balanced {}
    set added [balance_groups $sinks $index $target $latest clk_balance_${level}_$pass \
                 [dict get $cts_balance_buffers $level]]
    estimate_parasitics -placement
    set sinks [clock_sinks]
    set now [latest_arrival $sinks]
    if {$added} {
      set cts_balance_buffer_ns [expr {max(0.02, [buffer_delay $sinks $index])}]
    }
    puts [format "FLOW %s balance pass %d: %d buffers of up to %.3f ns, latest %.3f ns" \
      $level $pass $added $cts_balance_buffer_ns $now]
    if {!$added} {
      break
    }
    if {$now > $latest + $cts_balance_tolerance_ns} {
      puts "FLOW-WARNING the $level balance moved the latest sink to [format %.3f $now] ns"
      break
    }
  }
}
detailed_placement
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
