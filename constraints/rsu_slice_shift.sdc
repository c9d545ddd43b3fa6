set mode shift
source constraints/rsu_slice.sdc
