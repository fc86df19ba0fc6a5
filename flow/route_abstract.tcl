# ============================================================================
# route_abstract.tcl : SRAM abstracts for the global router
# ============================================================================

# Every SRAM abstract of the kit joins its Metal4 stripes with bars across
# the whole macro (y 39.085 to 45.205 um in a 512x64 bank, in the macro's
# frame). The global router takes Metal5 capacity away above a macro's
# Metal4 obstruction, and above the bars it takes all of it, so that a wall
# of global cells with no Metal5 track stands across each turned bank where
# the layout has none: the macro has no Metal5 shape, and a Metal5 wire over
# the bars is legal. On revision B's tree the first route overflowed by 661
# with the kit's abstracts and by 3 with copies that lack the bars (R40).
#
# The global route stage therefore routes and repairs over run-time copies
# of the abstracts without the bars, under names of their own, and gives
# every macro its kit master back before it writes the database. The
# detailed router, the extraction and the sign-off see the kit's abstracts
# only. The copies are written to the build folder, never to the repository.

set route_abstract_suffix _route

# A bar is a Metal4 obstruction of the macro wider than it is tall (the
# stripes run the macro's full height).
proc route_abstract_lef {master source target} {
  global route_abstract_suffix
  set in [open $source]
  set lines [split [read $in] "\n"]
  close $in
  set out [open $target w]
  set obs 0
  set layer ""
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obs 1
    } elseif {$obs && [regexp {^\s*END\s*$} $line]} {
      set obs 0
    }
    if {$obs && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    }
    if {$obs && $layer eq "Metal4"
        && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]
        && $x1 - $x0 > $y1 - $y0} {
      incr dropped
      continue
    }
    puts $out [string map [list $master $master$route_abstract_suffix] $line]
  }
  close $out
  return $dropped
}

proc route_abstract_liberty {master source target} {
  global route_abstract_suffix
  set in [open $source]
  set text [read $in]
  close $in
  set out [open $target w]
  puts -nonewline $out [string map [list $master $master$route_abstract_suffix] $text]
  close $out
}

# Writes and reads the copies and moves every SRAM instance onto them.
proc route_abstract_begin {} {
  global build_dir sram_dir sram_masters sram_corner route_abstract_suffix
  set dir $build_dir/route_abstract
  file mkdir $dir
  set db [ord::get_db]
  foreach master $sram_masters {
    set dropped [route_abstract_lef $master $sram_dir/lef/$master.lef $dir/$master$route_abstract_suffix.lef]
    if {$dropped == 0} {
      fail "no Metal4 bar found in the abstract of $master"
    }
    read_lef $dir/$master$route_abstract_suffix.lef
    foreach corner {slow fast} {
      set lib $dir/$master${route_abstract_suffix}_$sram_corner($corner).lib
      route_abstract_liberty $master $sram_dir/lib/${master}_$sram_corner($corner).lib $lib
      read_liberty -corner $corner $lib
    }
    puts "FLOW route abstract of $master: $dropped Metal4 bars left out"
  }
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[lsearch -exact $sram_masters $name] >= 0} {
      if {![$inst swapMaster [$db findMaster $name$route_abstract_suffix]]} {
        fail "[$inst getName] could not take the route abstract of $name"
      }
      incr moved
    }
  }
  puts "FLOW macros on route abstracts: $moved"
  return $moved
}

# Gives every macro its kit master back and removes the copies' library.
proc route_abstract_end {} {
  global sram_masters route_abstract_suffix
  set db [ord::get_db]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    set kit [string range $name 0 end-[string length $route_abstract_suffix]]
    if {[string match *$route_abstract_suffix $name] && [lsearch -exact $sram_masters $kit] >= 0} {
      if {![$inst swapMaster [$db findMaster $kit]]} {
        fail "[$inst getName] could not take its kit master $kit back"
      }
      incr moved
    }
  }
  set copies {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[string match *$route_abstract_suffix [$master getName]]} {
        lappend copies $lib
        break
      }
    }
  }
  foreach lib $copies {
    odb::dbLib_destroy $lib
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *$route_abstract_suffix [[$inst getMaster] getName]]} {
      fail "[$inst getName] is still on a route abstract"
    }
  }
  puts "FLOW macros back on the kit's abstracts: $moved"
  return $moved
}
