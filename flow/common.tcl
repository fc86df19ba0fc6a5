# ============================================================================
# common.tcl : kit loading and checks shared by the stages
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# Design and threads from the make command
if {[info exists ::env(DESIGN)]} {
  set design $::env(DESIGN)
}
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}

# Revision B takes revision A's settings and outline, with its own size
if {$design ne "tsn_bridge"} {
  source [file join [file dirname [info script]] $design.tcl]
}

set build_dir $::env(BUILD_DIR)
set sdc_func  $::env(SDC_FUNC)
file mkdir $build_dir/reports

set_thread_count $threads

proc fail {message} {
  puts "FLOW-ERROR $message"
  exit 1
}

# ============================================================================
# Kit views
# ============================================================================
proc read_kit {} {
  global tech_lef cell_lef cell_lib sram_dir sram_masters sram_corner
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }

  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner $cell_lib($corner)
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner($corner).lib
    }
  }
}

proc load_checkpoint {name} {
  global build_dir
  read_kit
  read_db $build_dir/$name.odb
  read_constraints
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# ============================================================================
# Constraints
# ============================================================================
# The SDC is read with the logger teed, because a name that matches nothing
# is only a warning to OpenSTA and must stop the flow here.
proc read_constraints {} {
  global sdc_func
  utl::teeStringBegin
  read_sdc $sdc_func
  set log [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $log]
  if {[llength $misses]} {
    fail "[llength $misses] constraint names match nothing in $sdc_func"
  }
}

# OpenSTA lists an endpoint reached only from an unclocked input as
# unconstrained even where a set_max_delay bounds it, so each listed pin is
# timed again and passes only if a path delay covers it.
proc check_constraints {report} {
  global build_dir
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set log [utl::teeStringEnd]
  set file [open $build_dir/reports/$report w]
  puts $file $log

  set open 0
  foreach line [split $log "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match Warning:* $line]} {
      continue
    }
    set pin [get_pins -quiet $line]
    if {$pin eq ""} {
      set pin [get_ports -quiet $line]
    }
    set bounded 0
    # The flow times the functional mode, where scan data paths are cut; the
    # shift mode's SDC times them at sign-off.
    if {[string match {scan_out*} $line] || [string match {*/SCD} $line]} {
      puts $file "$line scan data, cut in func and timed in shift"
      continue
    }
    if {$pin ne ""} {
      utl::teeStringBegin
      report_checks -to $pin -path_delay max
      set bounded [regexp {max_delay} [utl::teeStringEnd]]
    }
    puts $file "$line [expr {$bounded ? {bounded by set_max_delay} : {unconstrained}}]"
    if {!$bounded} {
      incr open
    }
  }
  close $file
  if {$open} {
    fail "$open unconstrained endpoints, see reports/$report"
  }
}

# ============================================================================
# Macro legality
# ============================================================================
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set errors 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      puts "FLOW-ERROR macro $name is not fixed ([$inst getPlacementStatus])"
      incr errors
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "FLOW-ERROR macro $name lies outside the core"
      incr errors
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "FLOW-ERROR macro $name is off the manufacturing grid"
      incr errors
    }
  }

  foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "FLOW-ERROR macros [$first getName] and [$second getName] overlap"
        incr errors
      }
    }
  }

  if {$errors} {
    fail "$errors illegal macro placements"
  }
  return [llength $macros]
}

# ============================================================================
# Supply connections
# ============================================================================
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        puts "FLOW-ERROR [$inst getName]/[[$iterm getMTerm] getName] has no supply"
        incr open
      }
    }
  }
  if {$open} {
    fail "$open supply pins unconnected"
  }
}

# ============================================================================
# Port names
# ============================================================================
# A net keeps a port's name after the port has moved to another net (scan
# stitching, port buffers), and write_verilog then prints it as a second
# driver of the port. Such nets are renamed before a database is written.
proc rename_stray_port_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach port [$block getBTerms] {
    set net [$block findNet [$port getName]]
    if {$net ne "NULL" && $net ne [$port getNet]} {
      $net rename [$port getName]_moved
      incr renamed
    }
  }
  puts "FLOW nets renamed off a port's name $renamed"
}

# ============================================================================
# Repair buffer chains
# ============================================================================
# repair_timing can string dozens of rebuffer cells in a row on one side
# path and then give up on it: on the placement of commit 33bbb62 one chain
# of 45 buf_2 cost 6 ns between the ingress and the filter, and 15 chains
# of four or more held 286 buffers. Removing them and letting repair_design
# buffer the long wires again took placed WNS from -2.021 to -1.163 ns (R16).
# A chain is a run of rebuffer cells each driving only the next one.
proc rebuffer_chains {min_length} {
  set block [ord::get_db_block]
  set next [dict create]
  set followed [dict create]
  foreach inst [$block getInsts] {
    if {![is_rebuffer $inst]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 0} {
      continue
    }
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend loads [$term getInst]
      }
    }
    if {[llength $loads] == 1 && [is_rebuffer [lindex $loads 0]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set followed [[lindex $loads 0] getName] 1
    }
  }
  set chains {}
  dict for {name -} $next {
    if {[dict exists $followed $name]} {
      continue
    }
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $min_length} {
      lappend chains $chain
    }
  }
  return $chains
}

proc is_rebuffer {inst} {
  expr {[string match rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

# remove_buffers with no names strips every buffer, the clock tree too, so
# it is called only with a list that is not empty.
proc remove_rebuffer_chains {min_length} {
  set chains [rebuffer_chains $min_length]
  set names [concat {*}$chains]
  puts "FLOW rebuffer chains of $min_length or more: [llength $chains], [llength $names] buffers"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

# The clock tree names each of its buffers and the net that it drives alike,
# which a Verilog netlist cannot hold, so the nets take a suffix before the
# final netlist is written.
proc rename_nets_named_as_instances {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  puts "FLOW nets renamed off an instance's name $renamed"
}

# ============================================================================
# Reports
# ============================================================================
proc report_figures {stage} {
  global build_dir
  set file $build_dir/reports/$stage.figures
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set scale [expr {$units * $units}]
  set core_area [expr {$core_area / $scale}]
  set cell_area [expr {$cell_area / $scale}]
  set macro_area [expr {$macro_area / $scale}]
  set utilization [expr {$cell_area / ($core_area - $macro_area)}]

  set out [open $file w]
  puts $out [format "%-22s %s"     stage       $stage]
  puts $out [format "%-22s %.1f"   cell_area_um2 $cell_area]
  puts $out [format "%-22s %.1f"   macro_area_um2 $macro_area]
  puts $out [format "%-22s %.1f"   core_area_um2 $core_area]
  puts $out [format "%-22s %.4f"   utilization $utilization]
  puts $out [format "%-22s %d"     instances [llength [$block getInsts]]]
  if {[llength [sta::all_clocks]]} {
    puts $out [format "%-22s %.3f" setup_wns_ns [sta::worst_slack -max]]
    puts $out [format "%-22s %.3f" setup_tns_ns [sta::total_negative_slack -max]]
    puts $out [format "%-22s %.3f" hold_wns_ns  [sta::worst_slack -min]]
  }
  close $out
  puts [exec cat $file]
}

# Signal ports whose net reaches any cell other than a buffer
proc unbuffered_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
