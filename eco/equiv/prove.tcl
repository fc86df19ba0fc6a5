# ============================================================================
# prove.tcl : register correspondence proof of two revisions
# ============================================================================

yosys -import
source flow/settings.tcl

set work      $::env(EQUIV_WORK)
set seq_depth $::env(EQUIV_SEQ)
set induct    $::env(EQUIV_INDUCT)

source eco/equiv/formal_view.tcl

formal_view $::env(EQUIV_GOLD_TOP) $::env(EQUIV_GOLD_FILES) gold {}
formal_view $::env(EQUIV_GATE_TOP) $::env(EQUIV_GATE_FILES) gate $::env(EQUIV_TIE) $::env(EQUIV_CONSTANTS)

# ============================================================================
# Proof
# ============================================================================
design -reset
design -copy-from gold -as gold $::env(EQUIV_GOLD_TOP)
design -copy-from gate -as gate $::env(EQUIV_GATE_TOP)

# With EQUIV_CANDIDATES=1, registers of revision B alone are matched with
# their reset value, or 0 without one, on the revision A side
if {$::env(EQUIV_CANDIDATES)} {
  set options [list --gate-json $work/gate.registers.json --gold-wires $work/gold.wires --output $work/candidates.txt]
  if {$::env(EQUIV_EXCLUDE) ne ""} {
    lappend options --exclude $::env(EQUIV_EXCLUDE)
  }
  exec python3 eco/equiv/constant_candidates.py {*}$options >@ stdout
  yosys cd gold
  set file [open $work/candidates.txt]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 3} {
      lassign $line wire width value
      yosys add -wire $wire $width
      connect -set $wire ${width}'b$value
    }
  }
  close $file
  yosys cd ..
}

# Cells take the same suffixes as wires in equiv_make, so a cell already
# ending in one of them (the $driver cell of gate_engine's now_gate) would
# collide with its partner's new name
foreach module {gold gate} {
  tee -q -o $work/$module.renamed_cells select -list $module/c:*_gate $module/c:*_gold
  set file [open $work/$module.renamed_cells]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^[^/]+/(\S+)$} $line -> cell]} {
      yosys cd $module
      yosys rename $cell ${cell}_signal
      yosys cd ..
    }
  }
  close $file
}

# Signals that differ by design where nothing reads them are renamed in
# revision B, which leaves them unmatched as in the unit proofs
yosys cd gate
set file [open eco/equiv/unmatched.txt]
foreach name [split [read $file] "\n"] {
  if {$name eq ""} {
    continue
  }
  tee -q -o $work/unmatched.probe select -list w:$name
  set probe [open $work/unmatched.probe]
  set found [regexp -line "^gate/[string map {[ \\[ ] \\] . \\.} $name]\$" [read $probe]]
  close $probe
  if {$found} {
    yosys rename $name ${name}_unmatched
  }
}
close $file
yosys cd ..

equiv_make gold gate equiv
hierarchy -top equiv
tee -q -o $work/made.status equiv_status

# Each matched signal is proved from the matched signals of the cycles
# before it, up to the given depth
equiv_simple -seq $seq_depth
tee -q -o $work/simple.status equiv_status

# Induction over what is left, each signal assumed in the earlier cycles
if {$induct > 0} {
  equiv_induct -seq $induct
  tee -q -o $work/induct.status equiv_status
}

# ============================================================================
# Outputs free of undecided points
# ============================================================================
# equiv_simple takes every other matched signal as equal, proved or not. An
# output is proved outright only if no undecided signal reaches it, through
# any number of cycles. equiv_remove drops the proved cells, so the cells
# left are the undecided ones.
equiv_remove
tee -q -o $work/outputs.txt select -list o:*
tee -q -o $work/reached.txt select -list {t:$equiv} %co* o:* %i
