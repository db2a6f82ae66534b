# ----------------------------------------------------------------------
#  idle_power.tcl    standard-cell power of one activity window
# ----------------------------------------------------------------------

source [file dirname [info script]]/load_timing.tcl

read_vcd -scope $::env(CHECK_SCOPE) $::env(CHECK_VCD)
report_power -corner tt -digits 6
puts "CHECK end"
