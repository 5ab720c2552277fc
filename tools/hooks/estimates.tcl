# laypnr: wire estimates from the kit's extraction rules, so that placement and global routing foretell extraction
set_extraction_rules_file $::env(KIT)/rcx_patterns.rules
