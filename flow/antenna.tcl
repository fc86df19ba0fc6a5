# ============================================================================
# antenna.tcl : antenna diodes at the gates that an antenna report names
# ============================================================================

# The report is read pin by pin, and a pin counts once any of its layers
# fails.
proc antenna_pins {report} {
  set pins [dict create]
  set net ""
  set pin ""
  set file [open $report r]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst term]} {
      set pin [list $inst $term]
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} {
        close $file
        fail "antenna report line without its net and pin: $line"
      }
      dict set pins "$net $pin" [list $net {*}$pin]
    }
  }
  close $file
  return [dict values $pins]
}

# One diode on each such gate pin, placed over the pin for the legaliser to
# move to a free site. Returns the number of diodes.
proc insert_antenna_diodes {report prefix} {
  global antenna_diode
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $antenna_diode]
  set diodes 0
  foreach entry [antenna_pins $report] {
    lassign $entry net_name inst_name term_name
    set net [$block findNet $net_name]
    set gate [$block findInst $inst_name]
    if {$net eq "NULL" || $gate eq "NULL"} {
      fail "antenna report names $inst_name/$term_name on $net_name, which the database lacks"
    }
    set pin [$gate findITerm $term_name]
    set box [$pin getBBox]
    set diode [odb::dbInst_create $block $diode_master "${prefix}_$diodes"]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
  return $diodes
}
