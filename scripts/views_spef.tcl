# Environment: DATABASE, LAYER_RC (via resistances), RULES (one RC corner of
# the kit's extraction rules) and OUTPUT
read_db $::env(DATABASE)
source $::env(LAYER_RC)

define_process_corner -ext_model_index 0 $::env(RULES)
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(OUTPUT)
