# Clock measurements on estimates from the extraction rules

# The layout scripts call estimates_from_rules before they measure the clock
# (the SRAM aims, the clock trim on the global routes and the stage
# reports), and estimates_from_platform before they repair. The layout tool
# then estimates wires from the rules that the flow extracts the routed
# partition with, where it otherwise takes the platform's wire figures. On
# the platform's figures the builder's flops spread 23.5 ps after the tree
# and 41.4 ps on the global routes at the slow corner, where the extraction
# gave 33.0 ps; on the rules they spread 28.0 and 33.5 ps, and each
# branch's mean on the global routes came within 2 ps of the extracted one
# (run record Builder clock branches). Repair keeps the platform's figures,
# on which the partitions' margins were set: with the rules in force for
# repair too, the builder's setup slack after routing fell by 15 to 25 ps.
proc estimates_from_rules {} {
  set_estimate_model forecast
  set_extraction_rules_file -flow $::env(RCX_RULES)
}
proc estimates_from_platform {} {
  set_estimate_model openroad
}
