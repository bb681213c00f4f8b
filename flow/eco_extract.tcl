set out $::env(OUT_DIR)
set stage $::env(EXTRACT_STAGE)
read_db $out/$stage.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/$stage.spef
