set mode func
source constraints/dmp_top.sdc
