# Global placement, timing and routability driven

source flow/common/open.tcl

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

# Buffers added here need their supply pins joined.
global_connect

source flow/common/placement_gate.tcl

write_db $::env(OUTPUT_DB)
