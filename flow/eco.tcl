# ============================================================================
# eco.tcl : setup sizing, hold buffers and antenna diodes on the routed database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spef_corners.tcl]
set ::clock_tree_built 1
set round $::env(ECO_ROUND)
set input [expr {$round == 1 ? "detail_route" : "eco_[expr {$round - 1}]"}]

# ============================================================================
# Parasitics of the round's input
# ============================================================================
# Extracted in a session of their own, started below with ECO_EXTRACT set,
# because extraction drops the router's patches from the database that the
# round goes on to change.
if {[info exists ::env(ECO_EXTRACT)]} {
  read_kit
  read_db $build_dir/$input.odb
  write_corner_spefs $build_dir/eco_${round}_input
  exit 0
}

load_checkpoint $input
source [file join [file dirname [info script]] antenna.tcl]
set_thread_count $route_threads
set block [ord::get_db_block]

proc stage_time {label start} {
  puts [format "FLOW %s %.1f min" $label [expr {([clock seconds] - $start) / 60.0}]]
}

set ::env(ECO_EXTRACT) 1
if {[catch {exec openroad -no_init -exit [info script] >& $build_dir/eco_${round}_extract.log}]} {
  fail "extraction of $input failed, see eco_${round}_extract.log"
}
unset ::env(ECO_EXTRACT)
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco_${round}_input_$corner.spef
}

# ============================================================================
# Misses
# ============================================================================
# On a routed database read back from disk the resizer's sizing crashes in
# the global router's callback, and its buffering stops on guides that no
# longer reach every pin (R41), so setup is repaired below by swapping
# masters in the database, and the resizer repairs hold only. Hold is read
# and repaired with scan_en free, as on the global routes, so that the
# shift paths count.
set setup_before [sta::worst_slack -max]
unset_case_analysis [get_ports scan_en]
set hold_before [sta::worst_slack -min]
set antenna_before [check_antennas -report_file $build_dir/reports/eco_${round}_antennas_before.rpt]

# Driver pins over their Liberty capacitance limit on the extracted wires,
# read from the timer's report of violators. R48's and R49's sign-offs
# each found one register output in the bank row over 300 fF (305.1 and
# 314.4 fF), which the setup sizing below does not reach.
proc capacitance_violators {} {
  utl::teeStringBegin
  report_check_types -max_capacitance -violators
  set log [utl::teeStringEnd]
  set pins {}
  foreach line [split $log "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      fail "unparsed line in the capacitance report: $line"
    }
  }
  return $pins
}
set_case_analysis 0 [get_ports scan_en]
set capacitance_before [capacitance_violators]
unset_case_analysis [get_ports scan_en]
puts [format "FLOW round %d: hold %.3f ns, setup %.3f ns, antenna nets %d, capacitance pins %d before" \
  $round $hold_before $setup_before $antenna_before [llength $capacitance_before]]
if {$hold_before >= 0 && $antenna_before == 0 && $setup_before >= 0 && ![llength $capacitance_before]} {
  write_db $build_dir/eco_$round.odb
  exit
}

# ============================================================================
# Hold buffers and diodes, with every other cell held
# ============================================================================
# The fill goes out to give the new cells sites, and only they move. The
# global router's incremental mode gives the nets of new cells fresh guides.
remove_fillers
set names [dict create]
set held {}
foreach inst [$block getInsts] {
  dict set names [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# ============================================================================
# Setup by sizing
# ============================================================================
# Each pass takes the worst path to every endpoint below the margin and
# gives each cell on it whose output slew exceeds eco_size_slew_ns the next
# drive of its kind, in place, with the extracted wires kept. On R47's
# routed database one pass swapped 65 cells and took setup from -0.385 to
# +0.030 ns on those wires, and the incremental global route accepted it.
# The sized cells are legalised and their nets routed again below.
set eco_size_margin_ns 0.05
set eco_size_slew_ns   0.25
set eco_size_passes    6
set eco_size_paths     400

set drives [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(sg13g2_[a-z0-9]+?)_(\d+)$} [$master getName] -> kind drive]} {
      dict lappend drives $kind [list $drive $master]
    }
  }
}
proc stronger_master {master} {
  global drives dont_use
  if {![regexp {^(sg13g2_[a-z0-9]+?)_(\d+)$} [$master getName] -> kind drive]} {
    return ""
  }
  foreach entry [lsort -integer -index 0 [dict get $drives $kind]] {
    lassign $entry size candidate
    if {$size > $drive && [lsearch -glob $dont_use [$candidate getName]] < 0} {
      return $candidate
    }
  }
  return ""
}

set sized 0
set setup_sized $setup_before
if {$setup_before < $eco_size_margin_ns} {
  set_case_analysis 0 [get_ports scan_en]
  for {set pass 1} {$pass <= $eco_size_passes} {incr pass} {
    set ends [find_timing_paths -path_delay max -group_path_count $eco_size_paths \
                -endpoint_path_count 1 -slack_max $eco_size_margin_ns]
    set swapped 0
    set seen [dict create]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $seen $name] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]
            || [string match clk_* $name] || [get_property $pin slew_max] < $eco_size_slew_ns} {
          continue
        }
        dict set seen $name 1
        set stronger [stronger_master [$inst getMaster]]
        if {$stronger ne "" && [$inst swapMaster $stronger]} {
          incr swapped
        }
      }
    }
    incr sized $swapped
    set setup_sized [sta::worst_slack -max]
    puts [format "FLOW round %d sizing pass %d: %d cells, setup %.3f ns" $round $pass $swapped $setup_sized]
    if {!$swapped || $setup_sized >= $eco_size_margin_ns} {
      break
    }
  }
  unset_case_analysis [get_ports scan_en]
}

# Each driver over its capacitance limit takes the next drive of its kind,
# in place, like the setup sizing; one with none gets a buffer below.
set capacitance_sized 0
set capacitance_unsized {}
foreach name $capacitance_before {
  set pin [get_pins -quiet $name]
  set iterm [expr {[llength $pin] ? [sta::sta_to_db_pin $pin] : "NULL"}]
  if {$iterm eq "NULL"} {
    fail "capacitance violator $name is not a pin of the database"
  }
  set inst [$iterm getInst]
  set stronger [stronger_master [$inst getMaster]]
  if {$stronger ne "" && ![[$inst getMaster] isBlock] && [$inst swapMaster $stronger]} {
    incr capacitance_sized
  } else {
    lappend capacitance_unsized $iterm
  }
}
incr sized $capacitance_sized
puts "FLOW capacitance pins sized $capacitance_sized, left to buffer [llength $capacitance_unsized]"

set hold_buffers 0
if {$hold_before < 0 || $sized > 0} {
  set before [llength [$block getInsts]]
  repair_timing -hold -hold_margin $route_hold_margin_ns -allow_setup_violations -max_buffer_percent 1
  set hold_buffers [expr {[llength [$block getInsts]] - $before}]
}
set_case_analysis 0 [get_ports scan_en]
puts "FLOW hold buffers $hold_buffers"

# A cell on such a path with no stronger drive of its kind and an output
# slew over eco_buffer_slew_ns gets a buffer beside it that takes all its
# loads. R48's first round left port 2's gate engine at -0.228 ns through
# an sg13g2_nand4_1 driving 0.077 pF with 1.389 ns of slew (1.220 ns).
# The buffers are made in the database after the resizer's last command,
# since the resizer stops on parasitics that such edits leave invalid.
# A driver over its capacitance limit with no stronger drive of its kind
# gets one too.
set eco_buffer_slew_ns 0.5
set eco_buffer_cell    sg13g2_buf_4
set setup_buffers 0
set buffer_master [[ord::get_db] findMaster $eco_buffer_cell]
set targets [dict create]
if {$setup_sized < 0} {
  foreach end [find_timing_paths -path_delay max -group_path_count $eco_size_paths \
                 -endpoint_path_count 1 -slack_max 0.0] {
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [string match clk_* [$inst getName]]
          || [get_property $pin slew_max] < $eco_buffer_slew_ns || [stronger_master [$inst getMaster]] ne ""} {
        continue
      }
      dict set targets [$inst getName] $iterm
    }
  }
}
foreach iterm $capacitance_unsized {
  dict set targets [[$iterm getInst] getName] $iterm
}
dict for {name iterm} $targets {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads {}
  foreach load [$net getITerms] {
    if {![$load isOutputSignal]} {
      lappend loads $load
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master eco${round}_setup_buffer_$setup_buffers]
  set branch [odb::dbNet_create $block eco${round}_setup_net_$setup_buffers]
  foreach load $loads {
    $load disconnect
    $load connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr setup_buffers
}
puts "FLOW setup buffers $setup_buffers"

set diodes 0
if {$antenna_before > 0} {
  set diodes [insert_antenna_diodes $build_dir/reports/eco_${round}_antennas_before.rpt eco${round}_diode]
}
puts "FLOW antenna diodes $diodes, at the gates of $antenna_before nets"

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $names $name] && [dict get $names $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
utl::teeStringBegin
check_placement -verbose
set log [utl::teeStringEnd]
if {[regexp {\[ERROR DPL} $log]} {
  fail "placement is not legal after the new cells"
}

# ============================================================================
# Nets routed again
# ============================================================================
# A net of a new or resized cell loses its wires, and the global router's
# incremental mode gives it new guides.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $names $name] && [dict get $names $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}

dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The incremental route may leave congestion for the detailed router to
# resolve: without -allow_congestion R48's second round stopped on GRT-0116.
global_route -end_incremental -allow_congestion
set unguided 0
dict for {name net} $changed {
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided} {
  fail "$unguided nets of new cells have no guides after the incremental global route"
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
dict for {name net} $extended {
  odb::dbWire_destroy [$net getWire]
}
puts "FLOW nets routed again: [dict size $changed] of new cells, [dict size $extended] port and macro pin nets"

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
puts $file [format "%-22s %.3f" hold_before_ns $hold_before]
puts $file [format "%-22s %d" hold_buffers $hold_buffers]
puts $file [format "%-22s %.3f" setup_before_ns $setup_before]
puts $file [format "%-22s %d" cells_sized $sized]
puts $file [format "%-22s %.3f" setup_sized_ns $setup_sized]
puts $file [format "%-22s %d" setup_buffers $setup_buffers]
puts $file [format "%-22s %d" capacitance_pins_before [llength $capacitance_before]]
puts $file [format "%-22s %d" capacitance_sized $capacitance_sized]
close $file
write_db $build_dir/eco_$round.odb
