# The blockages along the column's edges stay to the end of the flow, so
# that every later legalization keeps the logic inside the column
source $::env(FLOW_DIR)/containment.tcl
hold_column "detailed placement"
source $::env(FLOW_DIR)/placed_fixes.tcl

write_def $::env(RESULTS_DIR)/3_place.def
