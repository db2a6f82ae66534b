# ----------------------------------------------------------------------
#  place_repair.tcl    wire length and setup repair after buffering
# ----------------------------------------------------------------------

# ======================================================================
#  Wire length
# ======================================================================
# A long single-layer run into one gate breaks the antenna rule, and each
# diode buys the net only about 170 of side-area ratio, so single-load
# nets of 0.6 to 1.3 mm took up to 62 diodes. Every net is cut into runs of
# at most 300 um, the length derived in the plan (section 12.10) from the
# rule and the gate area of a buf_4. The scan enable tree is still free of
# its case analysis here, so it is cut too.
estimate_parasitics -placement
repair_design -max_wire_length 300 -slew_margin 20 -cap_margin 20

# ======================================================================
#  Repeater spacing
# ======================================================================
# The repair leaves its repeaters where the Steiner tree put them, often
# over a bank, and the legalizer then drops them at the nearest bank edge,
# which left runs of up to 658 um in the placed block. They are spread
# evenly along a free path instead, at most 270 um apart so that
# legalizing and pin offsets stay within 300 um. A driver that now sees
# a longer first run gets its slew repaired again, and the buffers of
# that repair are spread in turn.
source [file join [file dirname [info script]] repeater_spacing.tcl]
repeater::space
estimate_parasitics -placement
repair_design -max_wire_length 300 -slew_margin 20 -cap_margin 20
repeater::space
repeater::report

# ======================================================================
#  Setup
# ======================================================================
# Both corners are loaded, so repair_timing sees setup at ss. Hold waits
# for the clock tree. Buffer removal is left out, because it joins the
# runs of a repeater chain back into one long wire.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing_helper -setup -skip_buffer_removal
report_worst_slack -max
report_tns

# Cells added since the power grid need their supply pins joined.
global_connect
