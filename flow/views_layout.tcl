# ----------------------------------------------------------------------
#  views_layout.tcl    abstract and netlists of the routed block
# ----------------------------------------------------------------------

read_db $::env(VIEWS_DB)
set out $::env(VIEWS_OUT)

# ======================================================================
#  Abstract
# ======================================================================
write_abstract_lef $out/teak_ct.lef

# ======================================================================
#  Netlists
# ======================================================================
# Taps, decaps and fillers have supply pins only. They stay in the netlist
# with supplies, for LVS, and leave the other one, as in the flow's own.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}
puts "physical-only masters: [llength $physical]"

write_verilog -remove_cells $physical $out/teak_ct.v
write_verilog -include_pwr_gnd $out/teak_ct.pg.v
