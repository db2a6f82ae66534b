# ----------------------------------------------------------------------
#  scan_replace.tcl    scan twins for every flop
# ----------------------------------------------------------------------

# The chains are stitched after the first global placement, by location
# and by clock tree, in scan_stitch.tcl.
scan_replace
