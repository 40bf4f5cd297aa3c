# Detailed routing stage
set ::clock_tree_built 1
source flow/open_corners.tcl
set reports $::env(REPORTS)

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antenna.rpt

write_db $::env(OUT_DB)
