# ----------------------------------------------------------------------
#  views_extract.tcl    parasitics of the routed block at one corner
# ----------------------------------------------------------------------

read_db $::env(VIEWS_DB)

# ======================================================================
#  Via resistance
# ======================================================================
# The platform's technology LEF gives the cut layers no resistance, so
# they take it from the kit's technology LEF of the same corner.
set file [open $::env(VIEWS_TECH_LEF)]
set layer ""
foreach line [split [read $file] \n] {
    regexp {^LAYER (\S+)} $line -> layer
    if {[regexp {^\s+RESISTANCE ([0-9.]+) ;} $line -> ohms]} { set resistance($layer) $ohms }
    if {[regexp {^END } $line]} { set layer "" }
}
close $file
set cuts 0
foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    if {[$layer getType] eq "CUT" && [info exists resistance($name)]} {
        $layer setResistance $resistance($name)
        puts "via resistance $name $resistance($name) ohm"
        incr cuts
    }
}
if {$cuts != 5} { error "found the resistance of $cuts cut layers in $::env(VIEWS_TECH_LEF), not 5" }

# ======================================================================
#  Extraction
# ======================================================================
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
