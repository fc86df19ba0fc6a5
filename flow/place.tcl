# ============================================================================
# place.tcl : timing repair, legalisation and trial global route
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_checkpoint global_place
source [file join [file dirname [info script]] bank_row.tcl]
set_dont_use [concat $dont_use $repair_dont_use]

set_routing_layers -signal $route_layers -clock $clock_route_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Repair at the slow corner
# ============================================================================
# Synthesis leaves one tie cell for every constant, and the flops without a
# reset tie RESET_B high, so each tie net reaches thousands of pins across the
# die. A tie cell beside every load keeps repair_design from buffering them.
repair_tie_fanout -separation 2 [get_lib_pins [lindex $tie_high 0]/[lindex $tie_high 1]]
repair_tie_fanout -separation 2 [get_lib_pins [lindex $tie_low 0]/[lindex $tie_low 1]]

# Every port gets a buffer of its own, as the sign-off's electrical check
# asks: R32's routed database had 231 ports meeting logic directly. Inputs
# under case analysis (scan_en, test_mode) are left out by buffer_ports and
# get theirs from insert_buffer. The constant outputs' nets come from tie
# cells, which insert_buffer leaves on the port, so each of those ports is
# moved onto a buffer of its own by hand, placed at the pin.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set block [ord::get_db_block]
foreach name [unbuffered_ports] {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name port_buffer_$name
    continue
  }
  set index [llength [$block getNets]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] port_buffer_$index]
  set output [odb::dbNet_create $block port_buffer_net_$index]
  $bterm disconnect
  $bterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}
set unbuffered [unbuffered_ports]
puts "FLOW ports without a buffer of their own: [llength $unbuffered] [lrange $unbuffered 0 9]"

estimate_parasitics -placement
repair_design -max_utilization [expr {100 * $max_utilization}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ns \
  -max_buffer_percent $max_buffer_percent -max_utilization [expr {100 * $max_utilization}]

# ============================================================================
# Legalisation
# ============================================================================
# The repair's buffers beside the banks can leave a bank's write register
# with no site in its channel (48 cells at the default reach), so the reach
# covers the bank row's height.
detailed_placement -max_displacement {2000 480}
optimize_mirroring

# Chains of repair buffers are removed and their wires buffered again by
# repair_design, then legalised once more.
if {[remove_rebuffer_chains $rebuffer_chain_length] > 0} {
  estimate_parasitics -placement
  repair_design -max_utilization [expr {100 * $max_utilization}]
  detailed_placement -max_displacement {2000 480}
}
utl::teeStringBegin
check_placement -verbose
set log [utl::teeStringEnd]
if {[regexp {\[ERROR DPL} $log]} {
  fail "placement is not legal"
}

global_connect
check_supplies
check_macros
estimate_parasitics -placement
check_constraints place_check_setup.rpt

# ============================================================================
# Timing reports
# ============================================================================
set file $build_dir/reports/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $file
report_checks -path_delay min -group_path_count 5 -digits 3 >> $file
report_tns -digits 3 >> $file
report_worst_slack -max -digits 3 >> $file
report_worst_slack -min -digits 3 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

# ============================================================================
# Density per port slice
# ============================================================================
set block [ord::get_db_block]
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set band_bottom [expr {[$core yMax] - round($north_band_depth * $units)}]
set slice [expr {[$core dx] / 6.0}]
set cells [dict create]
set blocked [dict create]
for {set port 0} {$port < 6} {incr port} {
  dict set cells $port 0.0
  dict set blocked $port 0.0
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  if {[$master isBlock]} {
    for {set port 0} {$port < 6} {incr port} {
      set left  [expr {[$core xMin] + $port * $slice}]
      set right [expr {$left + $slice}]
      set dx [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
      set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], $band_bottom)}]
      if {$dx > 0 && $dy > 0} {
        dict set blocked $port [expr {[dict get $blocked $port] + double($dx) * $dy}]
      }
    }
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$x + [$box getDX] / 2}]
  set y [expr {$y + [$box getDY] / 2}]
  if {$y < $band_bottom} {
    continue
  }
  set port [expr {min(5, int(($x - [$core xMin]) / $slice))}]
  dict set cells $port [expr {[dict get $cells $port] + $area}]
}

set out [open $build_dir/reports/place_slices.rpt w]
puts $out [format "%-6s %12s %12s %8s" slice cells_um2 free_um2 density]
set dense 0
for {set port 0} {$port < 6} {incr port} {
  set free [expr {($slice * ([$core yMax] - $band_bottom) - [dict get $blocked $port]) / $units / $units}]
  set area [expr {[dict get $cells $port] / $units / $units}]
  set density [expr {$area / $free}]
  puts $out [format "%-6d %12.0f %12.0f %8.3f" $port $area $free $density]
  if {$density > $slice_density_limit} {
    incr dense
  }
}
close $out
puts [exec cat $build_dir/reports/place_slices.rpt]
if {$dense} {
  puts "FLOW-WARNING $dense port slices are above [expr {100 * $slice_density_limit}]% density"
}

report_figures place
rename_stray_port_nets
write_db $build_dir/place.odb
write_def $build_dir/place.def

set lefs [list $tech_lef $cell_lef]
foreach master $sram_masters {
  lappend lefs $sram_dir/lef/$master.lef
}
set env(PICTURE_DEF)    $build_dir/place.def
set env(PICTURE_LEFS)   [join $lefs]
set env(PICTURE_LAYERS) $platform_dir/sg13g2.lyp
set env(PICTURE_PNG)    $build_dir/place.png
set env(PICTURE_WIDTH)  $picture_width
puts [exec $env(PYTHON_EXE) [file join [file dirname [info script]] .. scripts layout_picture.py]]

# ============================================================================
# Trial global route
# ============================================================================
# Congestion is judged here only; the routes are not kept in the checkpoint.
# The iterations are bounded, because the router's 16-bit usage counter
# wraps under heavy congestion and stops it with GRT-0229 (R06).
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations $trial_iterations -verbose \
  -congestion_report_file $build_dir/reports/place_congestion.rpt
set log [utl::teeStringEnd]

set overflow ""
foreach line [split $log "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
    set overflow $total
  }
}
if {$overflow eq ""} {
  fail "no overflow total in the global route report"
}
set out [open $build_dir/reports/place.figures a]
puts $out [format "%-22s %d" route_overflow $overflow]
close $out
puts "FLOW trial global route overflow $overflow"
