# ----------------------------------------------------------------------
#  clock_nets_bad.tcl    small clock network with planted net faults
# ----------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/sky130hd
source [file join $::env(TEAK_ROOT) flow clock_nets.tcl]

# ======================================================================
#  Block
# ======================================================================
set db [ord::get_db]
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set chip  [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip clock_nets_bad]
set lib   [lindex [$db getLibs] end]

proc add_net {block name} { odb::dbNet_create $block $name }
proc add_cell {block lib master name} {
    set found [$lib findMaster sky130_fd_sc_hd__$master]
    if {$found eq "NULL"} { error "no master $master" }
    odb::dbInst_create $block $found $name
}
proc add_port {block net} { odb::dbBTerm_create $net [$net getName] }

set root_net [add_net $block clk_root]
set scan_net [add_net $block scan_clk]
add_port $block $root_net
add_port $block $scan_net
set mux  [add_cell $block $lib mux2_8 test_mux]
set line [add_cell $block $lib buf_16 line_1]
set leaf [add_cell $block $lib clkbuf_16 leaf_1]
set first  [add_cell $block $lib dfxtp_1 register_1]
set second [add_cell $block $lib dfxtp_1 register_2]
[$mux findITerm A0] connect $root_net
[$mux findITerm A1] connect $scan_net
set mux_net  [add_net $block mux_out]
set line_net [add_net $block line_out]
set leaf_net [add_net $block leaf_out]
[$mux findITerm X] connect $mux_net
[$line findITerm A] connect $mux_net
[$line findITerm X] connect $line_net
[$leaf findITerm A] connect $line_net
[$leaf findITerm X] connect $leaf_net
[$first findITerm CLK] connect $leaf_net
[$second findITerm CLK] connect $leaf_net

# ======================================================================
#  Good network, then planted faults
# ======================================================================
odb::dbTechNonDefaultRule_create $block clock_trunk
mark_clock_nets $block
set faults [clock_net_faults $block]
puts "GOOD [llength $faults]"

$leaf_net setSigType SIGNAL
$line_net setNonDefaultRule NULL
foreach fault [clock_net_faults $block] { puts "FAULT $fault" }
