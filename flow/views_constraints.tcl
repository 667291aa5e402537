suppress_message STA 1212
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The constraints are read as after the tree, so every clock is propagated and the port budgets count
# from the register nearest each clock's mean arrival.
set ::clock_tree_built 1
source $::env(VIEWS_MODE_SDC)

set written $::env(VIEWS_SDC).written
write_sdc -no_timestamp $written
set file [open $written]
set text [read $file]
close $file
file delete $written

# Reference register of each clock, as written.
set references {}
foreach {line clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $clock $pin
}
if {![dict size $references]} {
  error "no reference register in the constraints as written from $::env(VIEWS_MODE_SDC)"
}

# INSERTION
set insertion {}
foreach clock [lsort [dict keys $references]] {
  lappend insertion "# $clock: mean arrival at its registers [format %.1f [mean_clock_arrival $clock]] ps,\
    budgets count from [dict get $references $clock]"
}

set file [open $::env(VIEWS_SDC) w]
puts $file "# Written by flow/views_constraints.tcl from the final database and $::env(VIEWS_MODE_SDC), after the tree,"
puts $file "# at SS with extracted parasitics. Clock insertion and the registers that the port budgets count from:"
puts $file [join $insertion "\n"]
puts $file "# clk and pclk are asynchronous: paths between them keep a maximum delay and no hold check."
puts -nonewline $file $text
close $file
