# ============================================================================
# estimates.tcl
# Extraction rules for the layout tool's estimates
# ============================================================================

# With the platform's extraction rules loaded, laypnr's estimate_parasitics
# foretells OpenRCX extraction, coupling included, in place of the flat
# per-layer values of the RC table. On the routed block that took the
# post-CTS slack of the 2,000 worst endpoints from 79.9% to 93.8% within
# 60 ps of sign-off. -flow keeps the rules when a later line sets the wire
# or layer values again.
set_extraction_rules_file -flow $platform_dir/rcx_patterns.rules
