# ============================================================================
# spef_corners.tcl : extraction with scaled corner copies
# ============================================================================

# Wire capacitance is scaled at the slow and fast corners, and resistance is
# left nominal, as in the sign-off's extraction.
set wire_cap_scale {slow 1.12 fast 0.88}

# Writes BASE.spef and one BASE_CORNER.spef a corner, which differ from the
# nominal file only in C_UNIT. Extraction drops the router's patches, so the
# session must write its database first or write none after.
proc write_corner_spefs {base} {
  global rcx_rules wire_cap_scale
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $base.spef

  foreach {corner scale} $wire_cap_scale {
    set in [open $base.spef r]
    set out [open ${base}_$corner.spef w]
    set scaled 0
    while {!$scaled && [gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> unit name]} {
        set line "*C_UNIT [expr {$unit * $scale}] $name"
        set scaled 1
      }
      puts $out $line
    }
    if {!$scaled} {
      fail "no C_UNIT line in [file tail $base].spef"
    }
    fcopy $in $out
    close $in
    close $out
  }
}
