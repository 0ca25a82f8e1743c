# Extraction of the routed database for the repair round

source flow/common.tcl
source flow/extraction.tcl
read_db $build/routed.odb
file mkdir $build/reports
extract_with_vias $build/reports/routed.spef
