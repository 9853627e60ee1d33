set mode shift
source constraints/dmp_lane.sdc
