# Tool commands of the top

# Synthesize the top with the partitions as black boxes
#   $(1) top, $(2) constraints, $(3) output folder, $(4) RTL files,
#   $(5) partition timing views, $(6) partition abstracts
define run_top_synthesis
	gatesyn --run-record $(3)/synth.run.json tools/top_synth.tcl \
	  -top $(1) -sdc $(2) -out $(3) -block_libs "$(5)" -block_lefs "$(6)" -threads $(SYNTHESIS_THREADS) \
	  -- $(4) > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }
	grep -E '^Note: \[FLOW-040\]|^(cells|registers|area|worst slack) ' $(3)/synth.log
endef

# Top clock tree options
# The tree builder spends skew on timing unless -max_skew bounds it. The
# slew aim leaves room under the 60 ps clock limit for the routed wires.
# The slew aim holds at register pins only, so the wire between two cells
# of the tree is held to 60 um and a leaf cluster to 20 um across. Without
# them one inner net ran 205 um from the middle channel to the spine, at
# 83 ps, and the 300 flops behind it came 30 ps after the rest.
TOP_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 20 -max_slew 45 \
  -distance_between_buffers 60 -sink_clustering_max_diameter 20 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Repair on the routed top
# The layout tool's own routed repair, run after detailed routing on the
# router's extraction.
TOP_ROUTE_REPAIR = tools/top_route_repair.tcl
