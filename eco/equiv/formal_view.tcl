# ============================================================================
# formal_view.tcl : flat formal view of one revision
# ============================================================================

# Every flop ends up on core_clk or fabric_clk with an explicit hold mux, so
# that its own output, which is a matched wire, feeds its next state. Macros
# are cut: their outputs become inputs shared by both revisions and their
# inputs become outputs that must match.
#
# A file of proved constants, one "signal value" a line, replaces the driver
# of each listed bit with its value after the rename of _gate and _gold
# wires, so that the names are those of the view that proved them.
proc formal_view {top files stash tied {constants ""}} {
  global sram_masters sram_dir sram_corner work
  design -reset
  foreach master $sram_masters {
    read_liberty -lib $sram_dir/lib/${master}_$sram_corner(slow).lib
  }
  read_verilog -sv -icells eco/equiv/formal_clock_gate.v
  read_slang --top $top -G CBS_PER_PORT=1 {*}$files
  hierarchy -check -top $top
  chformal -remove
  delete {t:$print} {t:$check}
  yosys proc
  flatten -noscopeinfo
  opt_clean

  formalff -declockgate
  opt_clean
  select -assert-none {t:$dlatch}

  # Reset values of the registers, for the candidate constants
  if {$::env(EQUIV_CANDIDATES)} {
    select {t:$*dff*} w:* %u
    write_json -selected $work/$stash.registers.json
    select -clear
  }

  async2sync
  dffunmap
  memory
  opt_clean
  expose -evert t:RM_*
  opt_clean

  # Signals held at 0 lose their driver
  yosys cd $top
  foreach wire $tied {
    select -assert-count 1 w:$wire
    delete w:$wire %ci1 c:* %i
    connect -set $wire 1'b0
  }

  # equiv_make appends _gate and _gold, so a wire already ending in one of
  # them would collide with its partner's new name
  tee -q -o $work/$stash.renamed select -list w:*_gate w:*_gold
  set file [open $work/$stash.renamed]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^[^/]+/(\S+)$} $line -> wire]} {
      yosys rename $wire ${wire}_signal
    }
  }
  close $file

  # Proved constants
  if {$constants ne ""} {
    set count 0
    set file [open $constants]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^#} $line] || [string trim $line] eq ""} {
        continue
      }
      if {![regexp {^(\S+) ([01])$} $line -> signal value]} {
        error "unparsed line in $constants: $line"
      }
      connect -set $signal 1'b$value
      incr count
    }
    close $file
    puts "CONSTANTS $count bits of $top tied to their proved values"
  }
  yosys cd ..

  opt_clean
  tee -q -o $work/$stash.stat stat
  tee -q -o $work/$stash.wires select -list w:*
  design -stash $stash
}
