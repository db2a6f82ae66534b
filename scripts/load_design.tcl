# ----------------------------------------------------------------------
#  load_design.tcl    libraries and design for the check scripts
# ----------------------------------------------------------------------

set cell_home $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_home $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_name sky130_sram_2kbyte_1rw1r_32x512_8
set design    $::env(CHECK_DESIGN)
set corners   $::env(CHECK_CORNERS)

array set corner_lib {
    ss  sky130_fd_sc_hd__ss_100C_1v60
    ff  sky130_fd_sc_hd__ff_n40C_1v95
    tt  sky130_fd_sc_hd__tt_025C_1v80
}

# ======================================================================
#  Libraries
# ======================================================================
if {[llength $corners]} { define_corners {*}$corners }
foreach corner $corners {
    read_liberty -corner $corner $cell_home/lib/$corner_lib($corner).lib
    read_liberty -corner $corner $::env(CHECK_VIEWS)/${sram_name}_$corner.lib
}

# ======================================================================
#  Design
# ======================================================================
# A database carries its own LEF. A netlist or DEF is read against the kit's.
set kind [file extension $design]
if {$kind eq ".odb"} {
    read_db $design
} else {
    read_lef $cell_home/techlef/sky130_fd_sc_hd__nom.tlef
    read_lef $cell_home/lef/sky130_fd_sc_hd.lef
    read_lef $sram_home/lef/$sram_name.lef
    if {$kind eq ".def"} {
        read_def $design
    } else {
        read_verilog $design
        link_design $::env(CHECK_TOP)
    }
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
