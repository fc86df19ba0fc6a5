# ============================================================================
# macros.tcl : SRAM placement in data-flow order
# ============================================================================

set block [ord::get_db_block]
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set core_x [expr {[$core xMin] / $units}]
set core_y [expr {[$core yMin] / $units}]
set row_height 3.78
set site_width 0.48

# ============================================================================
# Macros by master and unit
# ============================================================================
proc find_macros {master unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master
        && [string first $unit [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [lmap inst $found {$inst getName}]] {
    lappend sorted [[ord::get_db_block] findInst $name]
  }
  return $sorted
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  return [list [expr {[$master getWidth] / $units}] [expr {[$master getHeight] / $units}]]
}

set roles {}
set banks [find_macros RM_IHPSG13_1P_512x64_c2_bm_bist u_buffer]
for {set index 0} {$index < [llength $banks]} {incr index} {
  dict set roles BANK$index [lindex $banks $index]
}
foreach {role master unit} {
  LINK         RM_IHPSG13_2P_512x16_c2_bm_bist u_buffer
  STREAM_KEY   RM_IHPSG13_1P_256x64_c2_bm_bist u_filter
  STREAM_PARAM RM_IHPSG13_1P_256x32_c2_bm_bist u_filter
  DESC         RM_IHPSG13_2P_512x32_c2_bm_bist u_queues
} {
  set found [find_macros $master $unit]
  if {[llength $found]} {
    dict set roles $role [lindex $found 0]
  }
}
foreach inst [find_macros RM_IHPSG13_1P_256x32_c2_bm_bist gen_list] {
  if {[regexp {gen_list\\?\[(\d+)\\?\]\.u_list\.} [$inst getName] -> index]} {
    dict set roles GCL$index $inst
  }
}

# ============================================================================
# Positions in the core
# ============================================================================
# Pins lie on the south edge of an upright SRAM: R90 turns them east, R270
# west and MX north.
lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] bank_length bank_depth
lassign [master_size RM_IHPSG13_1P_256x64_c2_bm_bist] key_length key_depth
lassign [master_size RM_IHPSG13_1P_256x32_c2_bm_bist] param_length param_depth
lassign [master_size RM_IHPSG13_2P_512x16_c2_bm_bist] link_length link_depth
lassign [master_size RM_IHPSG13_2P_512x32_c2_bm_bist] desc_length desc_depth

set pair_width [expr {2 * $bank_depth + $bank_channel_width}]
set bank_row   [expr {4 * $pair_width + 3 * $bank_pair_gap}]
set side_room  [expr {$core_width - $west_strip - $key_depth - $param_depth - 2 * $side_gap
                      - $bank_row - $link_depth - $desc_depth - $east_strip}]
set filter_channel [expr {$side_room / 2}]
set queue_channel  [expr {$side_room / 2}]
if {$filter_channel < 60} {
  fail [format "side channels of %.1f um are too narrow for the filter and queue logic" $filter_channel]
}

set key_x    $west_strip
set param_x  [expr {$key_x + $key_depth + $filter_channel}]
set bank_x   [expr {$param_x + $param_depth + $side_gap}]
set desc_x   [expr {$core_width - $east_strip - $desc_depth}]
set link_x   [expr {$desc_x - $queue_channel - $link_depth}]
set band_y   [expr {$core_height - $north_band_depth}]
set slice    [expr {$core_width / 6}]

set plan [dict create \
  STREAM_KEY   [list $key_x   0 R90] \
  STREAM_PARAM [list $param_x 0 R270] \
  LINK         [list $link_x  0 R90] \
  DESC         [list $desc_x  0 R270]]
for {set pair 0} {$pair < 4} {incr pair} {
  set west_bank [expr {$bank_x + $pair * ($pair_width + $bank_pair_gap)}]
  set east_bank [expr {$west_bank + $bank_depth + $bank_channel_width}]
  dict set plan BANK[expr {2 * $pair}]     [list $west_bank 0 R90]
  dict set plan BANK[expr {2 * $pair + 1}] [list $east_bank 0 R270]
}
for {set index 0} {$index < 3} {incr index} {
  set centre [expr {(2 * $index + 1) * $slice}]
  dict set plan GCL$index [list [expr {$centre - $param_length / 2}] $band_y MX]
}

puts [format "FLOW bank channels %.1f um, filter channel %.1f um, queue channel %.1f um" \
  $bank_channel_width $filter_channel $queue_channel]
set vertical_tracks 0.0
foreach {layer adjustment} $layer_adjustment {
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set vertical_tracks [expr {$vertical_tracks + (1 - $adjustment) / $track_pitch_x}]
  }
}
set needed [expr {$channel_signals / $vertical_tracks / $routing_use}]
puts [format "FLOW bank pins need %.1f um a channel at %.0f%% track use" $needed [expr {100 * $routing_use}]]
if {$bank_channel_width < $needed} {
  fail "bank channels are narrower than the banks' pin tracks"
}

# ============================================================================
# Placement
# ============================================================================
set report [open $build_dir/reports/macros.rpt w]
puts $report [format "%-13s %-44s %-5s %10s %10s" role instance orient x_um y_um]
set missing {}
foreach role [lsort -dictionary [dict keys $plan]] {
  if {![dict exists $roles $role]} {
    lappend missing $role
    continue
  }
  set inst [dict get $roles $role]
  lassign [dict get $plan $role] x y orient
  set x [expr {$core_x + $site_width * round($x / $site_width)}]
  set y [expr {$core_y + $row_height * round($y / $row_height)}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus FIRM
  puts $report [format "%-13s %-44s %-5s %10.2f %10.2f" $role [$inst getName] $orient $x $y]

  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max([$core xMin] / $units, [$box xMin] / $units - $macro_halo)}] \
    [expr {max([$core yMin] / $units, [$box yMin] / $units - $macro_halo)}] \
    [expr {min([$core xMax] / $units, [$box xMax] / $units + $macro_halo)}] \
    [expr {min([$core yMax] / $units, [$box yMax] / $units + $macro_halo)}]]
}
foreach role $missing {
  puts $report [format "%-13s %-44s" $role "not found"]
}
close $report
puts [exec cat $build_dir/reports/macros.rpt]

# ============================================================================
# Bank channel keep-outs
# ============================================================================
# Soft blockages keep global placement out of the channels between the banks
# of a pair, so that the channel tracks are left to the banks' own pins.
# Detailed placement may still put repair buffers and tie cells there.
for {set pair 0} {$pair < 4} {incr pair} {
  set west [dict get $roles BANK[expr {2 * $pair}]]
  set east [dict get $roles BANK[expr {2 * $pair + 1}]]
  set x0 [expr {[[$west getBBox] xMax] / $units + $macro_halo}]
  set x1 [expr {[[$east getBBox] xMin] / $units - $macro_halo}]
  set y0 [expr {[[$west getBBox] yMin] / $units}]
  set y1 [expr {[[$west getBBox] yMax] / $units}]
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
  puts [format "FLOW soft blockage over bank channel %d: %.2f %.2f %.2f %.2f" $pair $x0 $y0 $x1 $y1]
}

# ============================================================================
# Bank row keep-out
# ============================================================================
# The bank row is kept empty at global placement. With bank_row_keepout set
# to core the keep-out covers the free pockets beside the row too. That was
# made for the floorplan of R11, where the open pockets drew the ingress and
# staging registers of every bank to the west and the egress to the east,
# so that each bank's data crossed the other banks on Metal5; with the
# capture registers held at the macro pins and the crossbar band, the
# stations stayed north of the row with the pockets open (R26, R33).
set row_top 0
foreach role [dict keys $roles] {
  if {[string match BANK* $role]} {
    set row_top [expr {max($row_top, [[[dict get $roles $role] getBBox] yMax])}]
  }
}
set x0 [expr {[$core xMin] / $units}]
set x1 [expr {[$core xMax] / $units}]
set y0 [expr {[$core yMin] / $units}]
set y1 [expr {$row_top / $units + $macro_halo}]

# With bank_row_keepout set to banks (settings.tcl) the keep-out ends at the
# halos of the outer banks and opens the pockets beside the row.
if {![info exists bank_row_keepout]} {
  set bank_row_keepout core
}
if {$bank_row_keepout eq "banks"} {
  set x0 [expr {[[[dict get $roles BANK0] getBBox] xMin] / $units - $macro_halo}]
  set x1 [expr {[[[dict get $roles BANK7] getBBox] xMax] / $units + $macro_halo}]
} elseif {$bank_row_keepout ne "core"} {
  fail "bank_row_keepout must be core or banks, not $bank_row_keepout"
}
create_blockage -region [list $x0 $y0 $x1 $y1] -soft
puts [format "FLOW soft blockage over the bank row: %.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]

set placed [expr {[dict size $plan] - [llength $missing]}]
puts "FLOW placed $placed of [dict size $plan] macros"
if {[llength $missing]} {
  puts "FLOW-WARNING macros not in the netlist: [join $missing]"
}

set unplaced {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced]} {
  fail "macros without a role: [join $unplaced]"
}
