# Estimates follow the platform's extraction rules instead of its wire values alone.
set_extraction_rules_file $platform/rcx_patterns.rules

# Repair keeps the reset gates as they are, so that later netlists stay provable against the RTL.
set_opt_config -keep_reset_gates 1
