# Extraction of a routed level

source [file dirname [info script]]/read_level.tcl

# Extract with the flow's rules
# The platform has one set of extraction rules, so the slow, typical and
# fast parasitics are the same, as in sign-off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
puts "wrote $::env(HANDOFF_SPEF)"
