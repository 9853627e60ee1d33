set mode func
source constraints/dmp_lane.sdc
