# ----------------------------------------------------------------------
#  pdn.tcl    vccd1 and vssd1 grid on met1, met4 and met5
# ----------------------------------------------------------------------

# ======================================================================
#  Supply connections
# ======================================================================
add_global_connection -net vccd1 -inst_pattern {.*} -pin_pattern {^VPWR$}  -power
add_global_connection -net vccd1 -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net vccd1 -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net vssd1 -inst_pattern {.*} -pin_pattern {^VGND$}  -ground
add_global_connection -net vssd1 -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net vssd1 -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name Core -power vccd1 -ground vssd1

# ======================================================================
#  Core grid
# ======================================================================
define_pdn_grid -name core_grid -voltage_domains Core -pins met5
add_pdn_stripe  -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe  -grid core_grid -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe  -grid core_grid -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ======================================================================
#  SRAM grid
# ======================================================================
# The core met5 straps run on over each bank and drop onto the bank's own
# met4 ring, which is its only supply pin.
define_pdn_grid -name sram_grid -voltage_domains Core -macro \
    -cells sky130_sram_2kbyte_1rw1r_32x512_8 -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
