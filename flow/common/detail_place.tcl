# Detailed placement and legality

source flow/common/open.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(OUTPUT_DB)
