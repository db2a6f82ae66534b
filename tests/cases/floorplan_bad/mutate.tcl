# ----------------------------------------------------------------------
#  mutate.tcl    placement that breaks the floorplan targets
# ----------------------------------------------------------------------
#
# Reads FLOW_DB and writes the broken copy to FLOW_MUTANT.

read_db $::env(FLOW_DB)
set block [ord::get_db_block]

# Bank turned back to R0
set bank [$block findInst u_row_bank1/u_sram]
$bank setPlacementStatus PLACED
$bank setOrient R0

# Beamformer pin moved to the west edge
place_pin -pin_name bf_valid -layer met3 -location {0.5 1200} -pin_size {1 0.3}

# West side channel of the north row opened to cells
set north_y [[[$block findInst u_row_bank0/u_sram] getBBox] yMin]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] == [[$block getCoreArea] xMin] && [$box yMin] == $north_y} {
        odb::dbBlockage_destroy $blockage
    }
}

# Keep-out at the centre-band mouth of the row gap between banks 1 and 2 removed
set bank1 [[$block findInst u_row_bank1/u_sram] getBBox]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box yMax] == $north_y && [$box xMin] < [$bank1 xMax] && [$box xMax] > [$bank1 xMax]} {
        odb::dbBlockage_destroy $blockage
    }
}

# One chain cut at a scan flop's data input
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data ne "NULL" && [$scan_data getNet] ne "NULL"} {
        $scan_data disconnect
        break
    }
}

# Core and die four rows taller than the outline allows
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + 4 * 2720}]]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 4 * 2720}]]

write_db $::env(FLOW_MUTANT)
