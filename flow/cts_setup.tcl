# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree runs on M5, which has 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts macro clock pins on a tree of their own, balanced apart from the registers. Each
# SRAM clock pin is taken off its clock gate for the tree and put back after it (cts_repair.tcl), so that
# the gate in the bank channel is a sink of the register tree and drives its macro directly.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || ![sta::is_clock $pin]} continue
    lappend ::sram_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "Took [expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins off their gates"

# SCAN ENABLE TREE
# The functional constraints hold scan_en at 0, so repair skips its net, which reaches every scan flop and
# clock gate. The case analysis is lifted for this one repair so that the net gets its buffer tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
puts "scan_en drives [llength [[[[ord::get_db_block] findBTerm scan_en] getNet] getITerms]] pins"
