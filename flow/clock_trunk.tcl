# ============================================================================
# clock_trunk.tcl : core_clk trunk, H-tree, gate clones and region trees
# ============================================================================

set block [ord::get_db_block]
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set region_width  [expr {double([$core dx]) / $cts_region_columns}]
set region_height [expr {double([$core dy]) / $cts_region_rows}]

# Macro outlines with their halo, which the tree's own buffers avoid
set macro_boxes {}
set halo [expr {round($macro_halo * $units)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc region_of {x y} {
  global core region_width region_height cts_region_columns cts_region_rows
  set column [expr {int(($x - [$core xMin]) / $region_width)}]
  set row    [expr {int(($y - [$core yMin]) / $region_height)}]
  set column [expr {max(0, min($cts_region_columns - 1, $column))}]
  set row    [expr {max(0, min($cts_region_rows - 1, $row))}]
  return [list $column $row]
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest point off every macro and inside the core. Banks stand in pairs
# 10 um apart, so a point pushed out of one can land in its neighbour's halo
# and is tried again.
proc inside_macro {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

proc free_location {x y} {
  global core
  for {set round 0} {$round < 4} {incr round} {
    set box [inside_macro $x $y]
    if {$box eq ""} {
      break
    }
    lassign $box x0 y0 x1 y1
    set moves [lsort -integer -index 0 [list \
      [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
    set moved 0
    foreach move $moves {
      lassign $move gap mx my
      if {[inside_macro $mx $my] eq ""} {
        set x $mx
        set y $my
        set moved 1
        break
      }
    }
    if {!$moved} {
      lassign [lindex $moves 0] gap x y
    }
  }
  set x [expr {max([$core xMin], min([$core xMax] - 20000, $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - 4000, $y))}]
  return [list $x $y]
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

# Buffer centred on x y, from net input to a new net of the same name
proc clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  lassign [free_location $x $y] x y
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  if {$input ne "NULL"} {
    [$inst findITerm A] connect $input
  }
  set output [clock_net $name]
  [output_pin $inst] connect $output
  lappend ::tree_buffers $inst
  return $output
}

# Straight run of repeaters from x0 y0 to the node buffer at x1 y1
proc clock_run {prefix x0 y0 x1 y1 input} {
  global cts_trunk_spacing units cts_trunk_buffer
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $units}]
  set steps [expr {max(1, int(ceil($length / $cts_trunk_spacing)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {round($x0 + ($x1 - $x0) * double($step) / $steps)}]
    set y [expr {round($y0 + ($y1 - $y0) * double($step) / $steps)}]
    set net [clock_buffer $cts_trunk_buffer ${prefix}_$step $x $y $net]
  }
  return $net
}

# Items (pin, x, y) in compact groups of at most eight, by halving the
# longer side of their bounding box until each part holds one group.
proc split_items {items groups} {
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set first_groups [expr {$groups / 2}]
  set count [expr {int(round([llength $items] * double($first_groups) / $groups))}]
  return [concat [split_items [lrange $sorted 0 [expr {$count - 1}]] $first_groups] \
                 [split_items [lrange $sorted $count end] [expr {$groups - $first_groups}]]]
}

proc group_items {items} {
  return [split_items $items [expr {int(ceil([llength $items] / 8.0))}]]
}

# Registers on opposite sides of a macro never share a leaf, since its wire
# would run round the macro: in R19 one leaf served four registers north of
# a list SRAM and four south of it, and its slew reached 272 ps. A zone is
# the side taken of every macro that reaches into the region.
proc macro_zone {x y region} {
  global macro_boxes core region_width region_height
  lassign $region column row
  set rx0 [expr {[$core xMin] + $column * $region_width}]
  set ry0 [expr {[$core yMin] + $row * $region_height}]
  set rx1 [expr {$rx0 + $region_width}]
  set ry1 [expr {$ry0 + $region_height}]
  set zone {}
  set index 0
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 < $rx1 && $x1 > $rx0 && $y0 < $ry1 && $y1 > $ry0} {
      if {$x > $x0 && $x < $x1} {
        lappend zone $index[expr {$y >= $y1 ? "N" : "S"}]
      }
      if {$y > $y0 && $y < $y1} {
        lappend zone $index[expr {$x >= $x1 ? "E" : "W"}]
      }
    }
    incr index
  }
  return $zone
}

proc zoned_groups {items region} {
  set zones [dict create]
  foreach item $items {
    dict lappend zones [macro_zone [lindex $item 1] [lindex $item 2] $region] $item
  }
  set groups {}
  dict for {zone members} $zones {
    lappend groups {*}[group_items $members]
  }
  return $groups
}

proc group_centre {group} {
  set count [expr {double([llength $group])}]
  set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / $count)}]
  set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / $count)}]
  return [list $x $y]
}

# One level of drivers, each at the centre of its group, and the items
# (driver inputs) of the level above
proc clock_level {prefix master items {region ""}} {
  set drivers {}
  set index 0
  set groups [expr {$region eq "" ? [group_items $items] : [zoned_groups $items $region]}]
  foreach group $groups {
    set net [clock_buffer $master ${prefix}_$index {*}[group_centre $group] NULL]
    foreach item $group {
      set iterm [lindex $item 0]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    set inst [lindex $::tree_buffers end]
    lappend drivers [list [$inst findITerm A] {*}[pin_location [$inst findITerm A]]]
    incr index
  }
  return $drivers
}

proc pin_items {iterms} {
  return [lmap iterm $iterms {list $iterm {*}[pin_location $iterm]}]
}

# ============================================================================
# Sinks of core_clk by region
# ============================================================================
set tree_buffers {}
set root_net [[$block findBTerm core_clk] getNet]
set regs [dict create]
set gates {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $cts_clock_gate} {
    lappend gates $inst
  } else {
    dict lappend regs [region_of {*}[pin_location $iterm]] $iterm
  }
}

# SRAM clock pins on core_clk itself join the tree of their pin's region
set srams [dict create]
set remaining_sram_clocks {}
foreach entry $sram_clocks {
  lassign $entry iterm net
  if {$net eq $root_net} {
    dict lappend srams [region_of {*}[pin_location $iterm]] $iterm
  } else {
    lappend remaining_sram_clocks $entry
  }
}
set sram_clocks $remaining_sram_clocks

# ============================================================================
# Clock gate clones
# ============================================================================
# A gate is cloned for every further group of up to eight of its registers
# in one region, with the same enable and test enable, so that every gated
# net stays inside one region. The gate drives one buffer placed beside it,
# and the buffer drives the group, because sg13g2_slgcp_1 is too weak for
# the group's wire and a deeper tree below it would be the latest path.
set gate_regions [dict create]
set gated_nets {}
set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      dict lappend groups [region_of {*}[pin_location $iterm]] $iterm
    }
  }
  set order [lsort -decreasing -integer -stride 2 -index 1 \
               [dict map {region loads} $groups {llength $loads}]]
  set first 1
  foreach {region count} $order {
    lassign $region column row
    set index 0
    foreach cluster [zoned_groups [pin_items [dict get $groups $region]] $region] {
      lassign [free_location {*}[group_centre $cluster]] x y
      if {$first} {
        set inst $gate
        set net $gated
        set first 0
      } else {
        set suffix region_${column}_${row}_$index
        set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$suffix"]
        foreach pin {GATE SCE} {
          [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [clock_net "[$gated getName]_$suffix"]
        [$inst findITerm GCLK] connect $net
        incr clones
      }
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      set buffered [clock_buffer $cts_gate_buffer clk_gated_[llength $gated_nets] $x $y NULL]
      foreach item $cluster {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $buffered
      }
      [[lindex $tree_buffers end] findITerm A] connect $net
      [$inst findITerm CLK] disconnect
      dict lappend gate_regions $region [$inst findITerm CLK]
      lappend gated_nets $net
      incr index
    }
  }
}
puts "FLOW clock gates [llength $gates], clones $clones, gated nets [llength $gated_nets]"

# ============================================================================
# Trunk from the pin to the core centre
# ============================================================================
# The trunk runs north along the west strip, clear of the stream key SRAM,
# then east to the centre of the core, where the H-tree starts.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {[$core xMin] + round($west_strip * $units / 2)}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

foreach iterm [$root_net getITerms] {
  $iterm disconnect
}
set net [clock_buffer $cts_trunk_buffer clk_trunk_0 $pin_x $pin_y $root_net]
set net [clock_run clk_trunk_north $pin_x $pin_y $pin_x $centre_y $net]
set net [clock_run clk_trunk_east $pin_x $centre_y $centre_x $centre_y $net]

# ============================================================================
# H-tree to the region taps
# ============================================================================
# Each node halves its box of regions across the longer side, and both
# halves are reached by runs of the same length, so every tap sees the same
# buffers and wire from the centre. Boxes without sinks are left out. The
# last node drives the tap inverters of its two regions, as many as their
# trees need, with no repeater of its own on the short run to each region.
set tap_nets [dict create]
proc has_sinks {c0 r0 c1 r1} {
  global regs gate_regions srams
  for {set c $c0} {$c < $c1} {incr c} {
    for {set r $r0} {$r < $r1} {incr r} {
      set region [list $c $r]
      if {[dict exists $regs $region] || [dict exists $gate_regions $region] || [dict exists $srams $region]} {
        return 1
      }
    }
  }
  return 0
}

proc box_centre {c0 r0 c1 r1} {
  global core region_width region_height
  return [list [expr {round([$core xMin] + ($c0 + $c1) * $region_width / 2)}] \
               [expr {round([$core yMin] + ($r0 + $r1) * $region_height / 2)}]]
}

proc h_tree {c0 r0 c1 r1 input} {
  global region_width region_height tap_nets
  lassign [box_centre $c0 $r0 $c1 $r1] x y
  if {($c1 - $c0) * $region_width >= ($r1 - $r0) * $region_height && $c1 - $c0 > 1} {
    set middle [expr {($c0 + $c1) / 2}]
    set halves [list [list $c0 $r0 $middle $r1] [list $middle $r0 $c1 $r1]]
  } else {
    set middle [expr {($r0 + $r1) / 2}]
    set halves [list [list $c0 $r0 $c1 $middle] [list $c0 $middle $c1 $r1]]
  }
  foreach half $halves {
    if {![has_sinks {*}$half]} {
      continue
    }
    lassign $half h0 v0 h1 v1
    if {$h1 - $h0 == 1 && $v1 - $v0 == 1} {
      dict set tap_nets [list $h0 $v0] $input
      continue
    }
    lassign [box_centre {*}$half] x1 y1
    set net [clock_run "clk_htree_[join $half _]" $x $y $x1 $y1 $input]
    h_tree {*}$half $net
  }
}
h_tree 0 0 $cts_region_columns $cts_region_rows $net

# ============================================================================
# Polarity at the taps
# ============================================================================
# Every tap sees the same run of repeaters, so one path tells the parity.
# Below the last node, every register has the tap inverter and three levels
# of the region tree, and every gate the tap inverter and one level.
set inversions 0
set net [lindex [dict values $tap_nets] 0]
while {$net ne $root_net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  incr inversions [is_inverter $driver]
  set net [[$driver findITerm A] getNet]
}

# An odd count is made even at the first trunk cell, which becomes a buffer.
# Its input is lighter than the inverter's, which also helps the port.
if {$inversions % 2} {
  set first [$block findInst clk_trunk_0]
  set output [[output_pin $first] getNet]
  lassign [$first getLocation] x y
  set index [lsearch -exact $tree_buffers $first]
  odb::dbInst_destroy $first
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cts_trunk_first_buffer] clk_trunk_0]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $root_net
  [output_pin $inst] connect $output
  set tree_buffers [lreplace $tree_buffers $index $index $inst]
  incr inversions -1
}
puts "FLOW core_clk inverters to the last H-tree nodes $inversions"

# ============================================================================
# Region trees
# ============================================================================
# Three levels of inverters below the taps, whatever the region holds, so
# that all registers see the same number of stages. Leaf inverters drive up
# to eight registers, and every SRAM clock pin gets a leaf of its own. Gates
# have one level of their own, which carries only the light gate inputs, so
# that the gate starts early.
dict for {region node} $tap_nets {
  lassign $region column row
  set prefix clk_region_${column}_$row
  set items {}
  if {[dict exists $regs $region]} {
    set items [clock_level ${prefix}_1 $cts_leaf_inverter [pin_items [dict get $regs $region]] $region]
  }
  if {[dict exists $srams $region]} {
    set index 0
    foreach iterm [dict get $srams $region] {
      lappend items {*}[clock_level ${prefix}_sram_$index $cts_level_inverter [pin_items [list $iterm]]]
      incr index
    }
  }
  if {[llength $items]} {
    set items [clock_level ${prefix}_2 $cts_region_inverter $items]
    set items [clock_level ${prefix}_3 $cts_region_inverter $items]
  }
  if {[dict exists $gate_regions $region]} {
    lappend items {*}[clock_level ${prefix}_gates $cts_region_inverter [pin_items [dict get $gate_regions $region]]]
  }
  foreach item [clock_level ${prefix}_tap $cts_region_inverter $items] {
    [lindex $item 0] connect $node
  }
}
foreach node [lsort -unique [dict values $tap_nets]] {
  set loads [expr {[llength [$node getITerms]] - 1}]
  if {$loads > 8} {
    fail "H-tree node [$node getName] drives $loads tap inverters"
  }
}
puts "FLOW core_clk taps [dict size $tap_nets], tree cells placed [llength $tree_buffers]"
