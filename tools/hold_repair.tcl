# Hold repair settings

# Keep no hold slack in hand at ends that already meet the margin
# Without -hold_missed_only the router's repair pads such ends as well. On the
# tile's global routes it added 401 hold buffers for 104 failing ends (run tile-8).
rename repair_timing_helper repair_timing_helper_padded
proc repair_timing_helper { args } {
  repair_timing_helper_padded {*}$args -hold_missed_only
}
