# Parasitics of the routed layout, handed to the timer through a SPEF file

extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file
