# ============================================================================
# synth.tcl : Yosys synthesis of tsn_bridge
# ============================================================================

yosys -import
source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(BUILD_DIR)
set rtl_files $::env(RTL_FILES)
file mkdir $build_dir/reports

# ============================================================================
# Cells and macros as black boxes
# ============================================================================
read_liberty -lib $cell_lib(slow)
foreach master $sram_masters {
  read_liberty -lib $sram_dir/lib/${master}_$sram_corner(slow).lib
}

# ============================================================================
# Elaboration
# ============================================================================
read_slang --top $design -G CBS_PER_PORT=$cbs_per_port --keep-hierarchy {*}$rtl_files
hierarchy -check -top $design

# Assertions and prints have no cells
chformal -remove
delete {t:$print} {t:$check}

# Macros are kept even where their outputs are not read yet, so that a unit
# under construction never loses its SRAM from the floorplan.
setattr -set keep 1 t:RM_IHPSG13_*

# Adders map to a Han-Carlson prefix tree, because the default ripple carry
# makes a 64-bit time difference about 10 ns at the slow corner. The ABC
# pass inside synth is left out, because it maps the tree back into a
# ripple chain before the mapping below sees it.
synth -top $design -run begin:check -noabc -extra-map +/choices/han-carlson.v

# ============================================================================
# Cells per unit, before flattening
# ============================================================================
# Counts here are generic gates and flops, ahead of mapping.
tee -q -o $build_dir/reports/synth_units.stat stat -top $design

set own {}
set module ""
foreach line [split [read [set file [open $build_dir/reports/synth_units.stat]]] "\n"] {
  if {[regexp {^=== (\S+) ===} $line -> module]} {
    dict set own $module 0
    continue
  }
  if {$module ne "" && [regexp {^\s+(\d+)\s+(\S+\s+)?cells$} $line -> count]} {
    dict set own $module $count
    set module ""
  }
}
close $file

set units {}
dict for {module count} $own {
  if {![regexp {^([^$]+)\$(\S+)$} $module -> kind path]} {
    continue
  }
  set path [join [lrange [split $path .] 1 end] .]
  foreach unit {port_ingress egress_scheduler port_egress gcl_memory stream_filter
                queue_manager buffer_manager ahb_slave register_file} {
    if {$kind eq $unit} {
      dict set units $path [list $kind 0]
    }
  }
}
dict for {module count} $own {
  regexp {^[^$]+\$[^.]+\.?(.*)$} $module -> path
  dict for {unit entry} $units {
    if {$path eq $unit || [string first "$unit." $path] == 0} {
      dict set units $unit [list [lindex $entry 0] [expr {[lindex $entry 1] + $count}]]
    }
  }
}
set file [open $build_dir/reports/synth_units.txt w]
puts $file [format "%-28s %-18s %8s" instance unit cells]
foreach unit [lsort -dictionary [dict keys $units]] {
  lassign [dict get $units $unit] kind count
  puts $file [format "%-28s %-18s %8d" $unit $kind $count]
}
close $file

# Flops that drive a kept wire are kept too, because opt_merge would
# otherwise join copies made on purpose in different units after flattening.
setattr -set keep 1 w:* a:keep %i %ci1 t:*DFF* t:*dff* %u %i

# Registers with a load enable are clocked through a clock gate for each
# enable, in place of a multiplexer ahead of every flop. The gate engines
# were left out up to R49, because their enables come late in the cycle
# and a gate sees the clock ahead of its flops; with the short entry mends
# their multiplexers cost 69,000 um2 and the start of placement missed
# its utilization (55.2% against 51% +/- 3), so they are gated too
# (runs/r50_gate_engine_clock_gates.rst).
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size $clock_gate_min_flops *

flatten
opt -purge

# The inferred gates open on scan_en, so that the chains shift through
# them. Tied to the block's test enable they would also open whenever
# test_mode is high, while the RTL's load enables still hold those
# registers, and the netlist would no longer match the RTL.
tee -q -o $build_dir/reports/synth_clock_gates.txt select -list t:sg13g2_slgcp_1 c:*clockgate* %i
set file [open $build_dir/reports/synth_clock_gates.txt]
set gates [split [string trim [read $file]] "\n"]
close $file
foreach gate $gates {
  connect -port [lindex [split $gate /] end] SCE scan_en
}
log "FLOW clock gates inferred: [llength $gates]"

# ============================================================================
# Mapping
# ============================================================================
# Flops are renamed after their register before mapping, so that the netlist
# keeps the RTL's names for equivalence and scan.
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt

setundef -zero

set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load_ff"
close $file
# abc_area.script maps with pin permutation (&nf -p), which finds more
# matches: 4,700 um2 less than without it on the RTL of e3c4067.
abc -script [file join [file dirname [info script]] abc_area.script] \
  -liberty $cell_lib(slow) {*}$dont_use_args -constr $constraints -D $abc_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Outputs driven straight from another port or a constant get a buffer
# each, so that every output has a driver of its own.
insbuf -buf {*}$port_buffer o:*

# ============================================================================
# Checks and netlist
# ============================================================================
tee -o $build_dir/reports/synth_check.txt check -assert
tee -q -o $build_dir/reports/synth.stat stat -liberty $cell_lib(slow)
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
