# ============================================================================
# flow.sdc    Functional SDC of the top's layout stages
# ============================================================================
# The layout flow reads the functional SDC with scan_en and test_mode free of
# case analysis (read_flow_sdc in flow/common/checks.tcl), so that their nets
# are buffered and the shift paths get hold repair. Their own paths are then
# timed as if they switched in functional operation: test_mode through the
# partitions' output clamps to scan_out missed setup by 153 ps at the tree
# stage of run top-6, and repair spent itself on such paths at every stage.
# No mode of sign-off times a path from either port: each mode holds both
# constant by case analysis (func and trkoff at 0, shift at 1). Only their
# setup checks are taken out here; hold and the design rules stay.
source [file join [file dirname [info script]] .. ulc_top.func.sdc]

set_false_path -setup -from [get_ports {scan_en test_mode}]


# The chain ends reach scan_out through the partitions' status clamps. Sign-off
# holds the partitions' scan outputs at 0 in func by case analysis
# (ulc_top.func.sdc), which the flow takes off with that of scan_en, so that
# the scan_out ports get their buffers and the shift paths their repair. The
# path from the clamp enable through the clamps to scan_out, which no
# sign-off mode times, is then taken out of setup here, as are the test
# ports' own paths above.
set_false_path -setup -to [get_ports {scan_out[*]}]
