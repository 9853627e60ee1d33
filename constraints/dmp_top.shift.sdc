set mode shift
source constraints/dmp_top.sdc
