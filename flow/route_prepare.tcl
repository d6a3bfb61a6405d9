# SUPPLIES
# The tree's cells and the repair buffers of the clock tree stage are not
# on the supply nets yet, and the router would leave their rails open.
global_connect

# LAYER ADJUSTMENT
# The same capacity as the placed global route of the floorplan check,
# which had no overflow over the bank row.
source $::env(FASTROUTE_TCL)

# SETUP ONLY
# The repair after global routing sees the global router's parasitic
# estimate. Its clock arrivals lie 108 ps later than the calibrated
# estimate of the clock tree stage on average, 58 to 158 ps by sink (run
# 014), and on run 011's tree 118.6 ps later than extraction, so hold
# repaired on them answers a skew that the routed design does not have. In
# run 015 that repair inserted 1,940 buffers over 1,470 iterations and had
# not moved the total hold slack for the last 770 of them. Hold therefore
# stays as the clock tree stage repaired it on the calibrated estimate, and
# the ECO after detailed routing repairs it on extraction; setup is
# repaired here as before.
rename ::repair_timing_helper ::ldc_flow_repair_timing_helper
proc ::repair_timing_helper {args} {
  ::ldc_flow_repair_timing_helper -setup {*}$args
}
