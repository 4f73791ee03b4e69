# Wire estimates follow the kit's extraction rules instead of the per-layer
# figures alone.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
