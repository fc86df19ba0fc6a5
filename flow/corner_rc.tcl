# ============================================================================
# corner_rc.tcl : wire parasitics by corner for the repair stages
# ============================================================================

# The slow corner is timed with maximum wire capacitance and the fast corner
# with minimum, 12% either side of nominal with resistance nominal, as the
# sign-off extracts them. The platform's estimates are nominal and give each
# via 2 ohm where the technology LEF gives 20, which left the flow's timing
# over 1 ns better than the sign-off's on one database (R19).
set wire_cap_scale {slow 1.12 fast 0.88}

# Layer capacitances (pF a micrometre, nominal) that replace the platform's,
# fitted by least squares to the extracted SPEF of R33's routed database
# over 196 sampled nets longer than 100 um. The platform gives Metal5
# 0.857e-4, and the extraction 2.08e-4: a 671 um net on Metal5 read 0.073
# pF on the global routes and 0.163 pF routed, so the repair left weak
# cells on the long Metal5 nets of the crossbar. Metal2 to Metal4 fitted
# within 22% of the platform's values and keep them.
set layer_cap_calibrated {Metal5 2.08e-4}

# ============================================================================
# Via resistance from the technology LEF
# ============================================================================
set file [open $tech_lef]
set layer ""
set cut 0
set via_ohms [dict create]
foreach line [split [read $file] "\n"] {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s+TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    dict set via_ohms $layer $ohms
  }
}
close $file

# ============================================================================
# Layer and wire values by corner
# ============================================================================
set file [open $platform_dir/setRC.tcl]
set platform_rc [read $file]
close $file
foreach {corner scale} $wire_cap_scale {
  foreach line [split $platform_rc "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} \
           $line -> layer resistance capacitance]} {
      if {[dict exists $layer_cap_calibrated $layer]} {
        set capacitance [dict get $layer_cap_calibrated $layer]
      }
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}]
    } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} \
                 $line -> kind resistance capacitance]} {
      set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
  dict for {via ohms} $via_ohms {
    if {[[ord::get_db_tech] findLayer $via] ne "NULL" && $via ne "Cont"} {
      set_layer_rc -corner $corner -via $via -resistance [expr {$ohms / 1000.0}]
    }
  }
}
puts "FLOW wire parasitics by corner: capacitance [join $wire_cap_scale { }], [dict size $via_ohms] cut layers from the LEF"
