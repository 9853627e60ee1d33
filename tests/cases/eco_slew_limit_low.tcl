# settings for the ECO reroute case (make eco-reroute-case): the lane's own, with the ECO's slew limit at
# 280 ps, under pins that the lane's layout leaves between 280 and 310 ps, so that flow/eco.tcl resizes
# their drivers and flow/eco_apply.tcl routes their nets again on the lane's routed database
source flow/settings/dmp_lane.tcl
set eco_max_slew_ps 280
