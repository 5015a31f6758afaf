# Revision C0 sources

# The released RTL and benches stay as they are. C0's picker and its engine
# and top benches are patches, applied here to a copy in the build folder.
C0_SOURCES = build/c0_sources
C0_PATCHES = $(wildcard eco/c0/*.patch)
C0_PATCHED = rtl/engine tb/mysid_engine_tb.sv tb/mysid_tg_tb.sv

.PHONY: c0-sources
c0-sources: $(C0_SOURCES)/sources.done

$(C0_SOURCES)/sources.key: FORCE
	$(call content_key,$(wildcard rtl/engine/*.sv) $(filter tb/%,$(C0_PATCHED)) $(C0_PATCHES))

$(C0_SOURCES)/sources.done: $(C0_SOURCES)/sources.key
	@echo "C0 sources: applying $(notdir $(C0_PATCHES))"
	rm -rf $(C0_SOURCES)/rtl $(C0_SOURCES)/tb
	mkdir -p $(C0_SOURCES)/rtl $(C0_SOURCES)/tb
	cp -r rtl/engine $(C0_SOURCES)/rtl/
	cp $(filter tb/%,$(C0_PATCHED)) $(C0_SOURCES)/tb/
	for patch in $(C0_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward -d $(C0_SOURCES) < $$patch || exit 1; \
	done
	touch $@

# Constraints of the C0 engine
# C0 is laid out anew under the B0 limits, so the B0 overlay is read
# behind the engine's own constraints from the first stage on.
$(C0_SOURCES)/mysid_engine_c0.sdc: constraints/mysid_engine.sdc eco/constraints/b0.sdc
	@mkdir -p $(@D)
	cat $^ > $@

# Engine C0 layout
# The floorplan scripts and settings are the engine's, so the outline, the
# pins, the macros and the grid come out as in A0 and B0. Hold is repaired
# to the same 16 ps as in A0, now 10 ps of uncertainty and 6 of margin, and
# the SRAM inputs to 17 ps, 5 more than in A0. The tree is built behind
# two root buffers, a BUFx4 beside it and a small low-threshold buffer at
# the pin, which the clock ECO below takes out again; the tree builder's
# trees under one root buffer came out otherwise and spread further. The
# branch buffer clkbuf_3_2__f_clk takes a BUFx16f, since an earlier tree
# gave it two leaves 40 to 46 um away whose edge its BUFx12f brought to 60
# ps (run record Engine C0 layout); in this tree its net is 28 um long.
mysid_engine_c0_DESIGN = mysid_engine
mysid_engine_c0_SDC = $(C0_SOURCES)/mysid_engine_c0.sdc
mysid_engine_c0_RTL = $(filter-out rtl/engine/%,$(call design_files,mysid_engine)) \
  $(addprefix $(C0_SOURCES)/,$(filter rtl/engine/%,$(call design_files,mysid_engine)))
mysid_engine_c0_FLOW_SETTINGS = SYNTH_NETLIST_FILES=$(CURDIR)/build/mysid_engine_c0/synth.v \
  HOLD_SLACK_MARGIN=6 SRAM_HOLD_UNCERTAINTY=17 \
  CLOCK_ROOT_BUFFERS=2 CLOCK_ROOT_BUFFER="BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L" \
  CLOCK_BUFFER_MASTERS="clkbuf_3_2__f_clk BUFx16f_ASAP7_75t_R"

# Repair setup on the routed C0 engine
# The routed C0 engine missed setup on two endpoints alone, an output to
# desc_data and a bitmap path into R1's index, by 28.6 and 13.8 ps on the
# flow's extraction, with every other endpoint 17 ps or more clear. The ECO
# script repairs them on the routed database (run record Picker and ring
# repairs).
mysid_engine_c0_SETUP_REPAIR = 10

# Clock changes on the routed C0 engine, made by the same ECO before its
# repairs (run record Clock mismatch after the picker repair). Laid out
# afresh with one root buffer, the tree spread to 39.6 ps at SS on the
# global routes, so the tree is built as before and changed on the routed
# database.
# - The second root buffer, the BUFx2 at the pin, is taken out, and the
#   first, a BUFx4, becomes a BUFx8. With both the tree's mean insertion
#   read 284.9 ps at SS and 150.4 ps at FF at sign-off, 26.6 and 15.9 ps
#   after the B0 engine's, since the B0 engine's tree came out earlier
#   with the mended picker.
# - clkbuf_leaf_1_clk drove twelve loads over 141 um of wire, round the
#   SRAMs of banks 1 and 2, and its edge read 62.3 ps at SS against the 60
#   ps limit at the four loads 48 to 51 um to its right. A BUFx10 at (86,
#   44) um, in the channel between banks 2 and 3 and fed from the same
#   net, now drives those four. A BUFx24 in its place read 61.8 ps once
#   routed, and its low-threshold twin brought its loads' flops 12 ps
#   earlier and the spread to 34.1 ps.
# - clkbuf_1_0_0_clk, the root of the latest flops once the split took
#   load off the first branch, takes its low-threshold twin, which brings
#   the flops' spread from 32.7 to 24.0 ps at SS on the flow's extraction.
mysid_engine_c0_SETUP_REPAIR_SETTINGS = ECO_CLOCK_TCL=$(CURDIR)/eco/c0/clock_eco.tcl \
  ECO_CLOCK_REMOVE=clk_root_1_buffer ECO_CLOCK_MASTERS="clk_root_0_buffer BUFx8_ASAP7_75t_R clkbuf_1_0_0_clk BUFx5_ASAP7_75t_L" \
  ECO_CLOCK_SPLIT="clkbuf_leaf_1_clk BUFx10_ASAP7_75t_R 86 44 clkbuf_3_1__f_clk clkbuf_3_2__f_clk clkbuf_3_3_0_clk sram_clock_2_tap"
mysid_engine_c0_SETUP_REPAIR_SCRIPTS = eco/c0/clock_eco.tcl
$(eval $(call partition_rules,mysid_engine_c0))

build/mysid_engine_c0/synth.key: $(C0_SOURCES)/sources.done $(C0_SOURCES)/mysid_engine_c0.sdc

# Views of the C0 engine, by the A0 views' script and steps
# The C0 top reads them beside the builder's B0 views, which C0 keeps.
C0_VIEW_DIR = build/views_c0

$(C0_VIEW_DIR)/mysid_engine.key: FORCE | build/mysid_engine_c0/final.done
	$(call content_key,$(mysid_engine_c0_RESULTS)/6_final.odb $(mysid_engine_c0_RESULTS)/6_final.spef $(mysid_engine_c0_SDC) $(mysid_engine_c0_MACRO_LIBS) $(VIEW_SCRIPT) scripts/tighten_liberty.py,$(MACROS_mysid_engine) 6_final)

$(C0_VIEW_DIR)/mysid_engine.done: $(C0_VIEW_DIR)/mysid_engine.key
	@echo "C0 views of mysid_engine"
	@for corner in slow typical fast; do \
	  echo "  $$corner corner"; \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_DESIGN=mysid_engine VIEW_CORNER=$$corner \
	  VIEW_DB=$(mysid_engine_c0_RESULTS)/6_final.odb VIEW_SPEF=$(mysid_engine_c0_RESULTS)/6_final.spef \
	  VIEW_SDC=$(mysid_engine_c0_SDC) VIEW_DIR=$(C0_VIEW_DIR) \
	  VIEW_MACROS="$(MACROS_mysid_engine)" VIEW_THREADS=$(VIEW_THREADS) MACRO_LIB_DIR=$(MACRO_LIB_DIR) SDC_MODE=flow \
	  $(LAYOUT_EXE) -exit $(VIEW_SCRIPT) > $(C0_VIEW_DIR)/mysid_engine_$$corner.log 2>&1 \
	    || { tail -20 $(C0_VIEW_DIR)/mysid_engine_$$corner.log; exit 1; }; \
	  $(PYTHON) scripts/tighten_liberty.py --limit-ps 90 --outputs \
	    $(C0_VIEW_DIR)/mysid_engine_$$corner\_model.lib $(C0_VIEW_DIR)/mysid_engine_$$corner.lib || exit 1; \
	done
	touch $@

$(C0_VIEW_DIR)/mysid_builder.done: $(ECO_VIEW_DIR)/mysid_builder.done
	@mkdir -p $(@D)
	cp $(addprefix $(ECO_VIEW_DIR)/mysid_builder,.lef _slow.lib _typical.lib _fast.lib _slow.clock _typical.clock _fast.clock) $(@D)/
	touch $@

.PHONY: views-c0
views-c0: $(C0_VIEW_DIR)/mysid_engine.done $(C0_VIEW_DIR)/mysid_builder.done

# Top C0 ECO
# The routed B0 top is repaired against the C0 engine's views by the B0
# ECO's script and steps, and merges the C0 engine's layout with the
# builder's B0 layout.
C0_VIEW_FILES = $(foreach partition,$(PARTITIONS),$(addprefix $(C0_VIEW_DIR)/$(partition),.lef _slow.lib _typical.lib _fast.lib))
C0_PARTITION_GDS = $(mysid_engine_c0_RESULTS)/6_final.gds $(mysid_builder_B0_RESULTS)/6_final.gds
$(TOP)_C0_RESULTS = build/$(TOP)_c0/results/asap7/$(TOP)/base
$(TOP)_C0_LOGS = build/$(TOP)_c0/logs/asap7/$(TOP)/base
$(TOP)_C0_SETTINGS = WORK_HOME=$(CURDIR)/build/$(TOP)_c0 VIEW_DIR=$(abspath $(C0_VIEW_DIR)) \
  ADDITIONAL_GDS="$(abspath $(C0_PARTITION_GDS))"
$(TOP)_C0_ORFS = $($(TOP)_ORFS) $($(TOP)_C0_SETTINGS)

.PHONY: eco-$(TOP)_c0
eco-$(TOP)_c0: build/$(TOP)_c0/eco.done

# The ECO also repairs setup, since the C0 engine's views move the top's
# paths through the engines: in the first ECO with the mended picker a scan
# output in func missed its budget by 1.7 ps on the flow's extraction, where
# the C0 engine's chain ends later than B0's.
C0_TOP_SETUP_MARGIN = 10

build/$(TOP)_c0/eco.key: FORCE | build/$(TOP)_b0/eco.done views-c0
	$(call content_key,$($(TOP)_B0_RESULTS)/6_final.odb $($(TOP)_B0_RESULTS)/6_final.spef $($(TOP)_SDC) \
	  eco/$(TOP)/constraints_after_tree.tcl $(ECO_SCRIPTS) flow/$(TOP)/constraints_after_tree.tcl \
	  flow/$(TOP)/report_stage.tcl $(C0_VIEW_FILES) $(C0_PARTITION_GDS),$(ECO_SETTINGS) $(C0_TOP_SETUP_MARGIN))

build/$(TOP)_c0/eco.done: build/$(TOP)_c0/eco.key
	@echo "C0 ECO of $(TOP)"
	mkdir -p $($(TOP)_C0_RESULTS)
	$($(TOP)_C0_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_START_DB=$(abspath $($(TOP)_B0_RESULTS)/6_final.odb) ECO_START_SPEF=$(abspath $($(TOP)_B0_RESULTS)/6_final.spef) \
	  ECO_AFTER_TREE=$(CURDIR)/eco/$(TOP)/constraints_after_tree.tcl $(ECO_SETTINGS) ECO_SETUP_MARGIN=$(C0_TOP_SETUP_MARGIN)
	cp $($(TOP)_C0_RESULTS)/6_1_fill.sdc $($(TOP)_C0_RESULTS)/6_final.sdc
	$($(TOP)_C0_ORFS) do-6_report do-gds
	$($(TOP)_REPORT) $($(TOP)_C0_SETTINGS) TOP_SCRIPTS_DIR=$(CURDIR)/eco/$(TOP) RUN_LOG_NAME_STEM=6_report_route \
	  REPORT_DB=6_final.odb REPORT_PARASITICS=extraction
	@sed -n '/^setup, slow corner/,$$p' $($(TOP)_C0_LOGS)/6_report_route.log | grep -vE '^\[|^ *$$'
	touch $@

# Builder of C0
# C0 keeps the builder's B0 layout and whole run, so the C0 names of its
# build and sign-off folders point at the B0 ones, and the own checks and
# simulations of C0 find the builder where they find the engine.
.PHONY: c0-builder-links
c0-builder-links:
	@mkdir -p build/signoff
	ln -sfn mysid_builder_b0 build/mysid_builder_c0
	ln -sfn mysid_builder_b0 build/signoff/mysid_builder_c0

# Frozen macros and power grid of C0
# The engine's new layout and the top's ECO keep the B0 macro places and
# grid, which the frozen check of B0 compares.
.PHONY: check-frozen-c0
check-frozen-c0: $(foreach level,mysid_engine $(TOP),check-frozen-c0-$(level))

check-frozen-c0-%:
	@echo "frozen macros and power grid of $* (C0 against B0)"
	@$(PYTHON) $(FROZEN_CHECK) --start build/$*_b0/results/asap7/$*/base/6_final.def \
	  --final build/$*_c0/results/asap7/$*/base/6_final.def $(call check_lefs,$*,c0) $(FROZEN_LEFS_$*)
