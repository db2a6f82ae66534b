# ----------------------------------------------------------------------
#  views_sdc.tcl    constraints written back with their reference pins
# ----------------------------------------------------------------------

foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# One corner a session, as sign-off reads the SDC, so that the register
# nearest the mean arrival is chosen at that corner.
set clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $::env(VIEWS_RESOLVED)

# Library cells are written under the run-time library names. They are
# named by cell alone again.
set file [open $::env(VIEWS_RESOLVED)]
set lines [split [read -nonewline $file] \n]
close $file
set file [open $::env(VIEWS_RESOLVED) w]
foreach line $lines {
    regsub -all {get_lib_cells \{[^/\}]+/([^\}]+)\}} $line {get_lib_cells {*/\1}} line
    puts $file $line
}
close $file
