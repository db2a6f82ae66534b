# ----------------------------------------------------------------------
#  eco1_place.tcl    touch-up placement, guides with congestion allowed
# ----------------------------------------------------------------------

# The touch-up routes a few nets in the routed ECO result. flow/eco.tcl
# legalizes the changed cells, destroys the wires of the nets to route and
# makes their guides, and the global router, which counts the routed
# result's wires, can then stop with GRT-0116 on a few full gcells (one
# met2 edge at capacity 1 and usage 2 in the rx64-r12 trial, three edges
# at capacity 0 and usage 1 on rx64-r121). The guides are therefore kept
# with the overflow reported, and the detailed router's violation count
# and the open-net check judge the route.
rename global_route flow_global_route
proc global_route {args} {
    flow_global_route {*}$args -allow_congestion -congestion_report_file $::env(ECO_DIR)/congestion.rpt
}

source [file join [file dirname [file normalize [info script]]] .. flow eco.tcl]
