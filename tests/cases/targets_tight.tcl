# limits that no real layout meets, so that every measured target of check_targets must fail
set slvt_max_pct 0.0
set hold_area_max_pct 0.0
set channel_max_um 0.0
set lane_utilization_pct 0.0
set lane_utilization_tolerance_pct 0.0
set insertion_max_ps 0.0
set skew_max_ps 0.0
set tap_spread_max_ps -1.0
set north_orient R180
set south_orient R0
