# Top flow and partition views

include tools/top_tools.mk

TOP = mysid_tg
VIEW_DIR = build/views
VIEW_THREADS ?= 2
VIEW_SCRIPT = flow/mysid_tg/partition_views.tcl

# Stage of the partitions that the views are written from
# 6_final with its parasitics, or 3_place for views of placed partitions.
PARTITION_VIEW_STAGE ?= 6_final
view_parasitics = $(if $(filter 6_final,$(PARTITION_VIEW_STAGE)),$($(1)_RESULTS)/6_final.spef)
view_stage_done = build/$(1)/$(if $(filter 6_final,$(PARTITION_VIEW_STAGE)),final,place).done

# Views of the partitions
# Each corner's timing view is written in a session of its own, from the
# partition's SDC with no port driver. The abstract comes from the slow
# session. The flow reads the slow and fast views, and sign-off the typical
# one too. Every signal pin of a view is then limited to 90 ps, so that the
# top holds the partition port nets to the specification's tighter limit.
define view_rules
$(VIEW_DIR)/$(1).key: FORCE | $(call view_stage_done,$(1))
	$$(call content_key,$$($(1)_RESULTS)/$(PARTITION_VIEW_STAGE).odb $$(call view_parasitics,$(1)) $$($(1)_SDC) $$($(1)_MACRO_LIBS) $(VIEW_SCRIPT) scripts/tighten_liberty.py,$$(MACROS_$(1)) $(PARTITION_VIEW_STAGE))

$(VIEW_DIR)/$(1).done: $(VIEW_DIR)/$(1).key
	@echo "views of $(1)"
	@for corner in slow typical fast; do \
	  echo "  $$$$corner corner"; \
	  PLATFORM_DIR=$$(FLOW_HOME)/platforms/asap7 VIEW_DESIGN=$(1) VIEW_CORNER=$$$$corner \
	  VIEW_DB=$$($(1)_RESULTS)/$(PARTITION_VIEW_STAGE).odb VIEW_SPEF=$$(call view_parasitics,$(1)) \
	  VIEW_SDC=$$($(1)_SDC) VIEW_DIR=$(VIEW_DIR) \
	  VIEW_MACROS="$$(MACROS_$(1))" VIEW_THREADS=$(VIEW_THREADS) MACRO_LIB_DIR=$(MACRO_LIB_DIR) SDC_MODE=flow \
	  $$(LAYOUT_EXE) -exit $(VIEW_SCRIPT) > $(VIEW_DIR)/$(1)_$$$$corner.log 2>&1 \
	    || { tail -20 $(VIEW_DIR)/$(1)_$$$$corner.log; exit 1; }; \
	  $(PYTHON) scripts/tighten_liberty.py --limit-ps 90 --outputs \
	    $(VIEW_DIR)/$(1)_$$$$corner\_model.lib $(VIEW_DIR)/$(1)_$$$$corner.lib || exit 1; \
	done
	touch $$@

$(VIEW_DIR)/$(1).lef $(VIEW_DIR)/$(1)_slow.lib $(VIEW_DIR)/$(1)_typical.lib $(VIEW_DIR)/$(1)_fast.lib \
  $(VIEW_DIR)/$(1)_slow.clock $(VIEW_DIR)/$(1)_fast.clock: $(VIEW_DIR)/$(1).done
endef

$(foreach partition,$(PARTITIONS),$(eval $(call view_rules,$(partition))))

.PHONY: views
views: $(foreach partition,$(PARTITIONS),$(VIEW_DIR)/$(partition).done)

VIEW_LEFS = $(foreach partition,$(PARTITIONS),$(VIEW_DIR)/$(partition).lef)
VIEW_SLOW_LIBS = $(foreach partition,$(PARTITIONS),$(VIEW_DIR)/$(partition)_slow.lib)
VIEW_FAST_LIBS = $(foreach partition,$(PARTITIONS),$(VIEW_DIR)/$(partition)_fast.lib)
VIEW_CLOCKS = $(foreach partition,$(PARTITIONS),$(VIEW_DIR)/$(partition)_slow.clock $(VIEW_DIR)/$(partition)_fast.clock)

# Top settings
# The partitions are black boxes here: only the top's own RTL is read, and
# the partitions come from their slow timing views.
$(TOP)_RTL ?= $(filter-out rtl/engine/% rtl/builder/% rtl/mysid_sram_%,$(call design_files,$(TOP)))
$(TOP)_SDC ?= constraints/$(TOP).sdc
$(TOP)_RESULTS = build/$(TOP)/results/asap7/$(TOP)/base
$(TOP)_REPORTS = build/$(TOP)/reports/asap7/$(TOP)/base
$(TOP)_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(TOP)/config.mk WORK_HOME=$(CURDIR)/build/$(TOP) \
  SDC_FILE=$(abspath $($(TOP)_SDC)) SDC_MODE=flow VIEW_DIR=$(abspath $(VIEW_DIR)) \
  NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(LAYOUT_EXE) CTS_ARGS="$(TOP_CTS_ARGS)" \
  ESTIMATE_RULES_TCL=$(LAYOUT_ESTIMATE_RULES)
$(TOP)_REPORT = $($(TOP)_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/report_stage.tcl TOP_SCRIPTS_DIR=$(CURDIR)/flow/$(TOP)

TOP_FLOOR_SCRIPTS = $(addprefix flow/$(TOP)/,outline.tcl floorplan.tcl pins.tcl partitions.tcl pdn.tcl) \
  flow/scripts/dont_use.tcl flow/scripts/pins.tcl flow/scripts/scan_swap.tcl flow/scripts/tapcell.tcl
TOP_GLOBAL_PLACE_SCRIPTS = flow/$(TOP)/scan_stitch.tcl
TOP_PLACE_SCRIPTS = flow/scripts/repair_place.tcl flow/scripts/repair_legal.tcl
TOP_CTS_SCRIPTS = $(addprefix flow/$(TOP)/,route.mk cts_prepare.tcl cts_balance.tcl constraints_after_tree.tcl grt_prepare.tcl grt_repair.tcl view_insertion.tcl) \
  flow/scripts/clock_trim.tcl tools/estimate_rules.tcl
TOP_FINAL_SCRIPTS = flow/$(TOP)/report_stage.tcl flow/$(TOP)/view_insertion.tcl

.PHONY: synth-$(TOP) floorplan-$(TOP) globalplace-$(TOP) place-$(TOP) report-$(TOP) clean-$(TOP)
.PHONY: cts-$(TOP) grt-$(TOP) route-$(TOP) final-$(TOP)
synth-$(TOP): build/$(TOP)/synth.v
floorplan-$(TOP): build/$(TOP)/floorplan.done
globalplace-$(TOP): build/$(TOP)/globalplace.done
place-$(TOP): build/$(TOP)/place.done
report-$(TOP): build/$(TOP)/report.done
cts-$(TOP): build/$(TOP)/cts.done
grt-$(TOP): build/$(TOP)/grt.done
route-$(TOP): build/$(TOP)/route.done
final-$(TOP): build/$(TOP)/final.done

# Synthesis
build/$(TOP)/synth.key: $(VIEW_SLOW_LIBS) $(VIEW_LEFS) FORCE
	$(call content_key,$($(TOP)_RTL) $($(TOP)_SDC) $(VIEW_SLOW_LIBS) $(VIEW_LEFS) tools/top_synth.tcl tools/top_tools.mk,$(PARTITIONS))

build/$(TOP)/synth.v: export SDC_MODE = flow
build/$(TOP)/synth.v: build/$(TOP)/synth.key
	@echo "synthesis of $(TOP)"
	$(call run_top_synthesis,$(TOP),$($(TOP)_SDC),build/$(TOP),$($(TOP)_RTL),$(VIEW_SLOW_LIBS),$(VIEW_LEFS))

# Floorplan, partitions, pins, taps, grid and scan swap
build/$(TOP)/floorplan.key: build/$(TOP)/synth.v $(VIEW_LEFS) $(VIEW_FAST_LIBS) FORCE
	$(call content_key,build/$(TOP)/synth.v $($(TOP)_SDC) $(VIEW_LEFS) $(VIEW_SLOW_LIBS) $(VIEW_FAST_LIBS) flow/$(TOP)/config.mk $(TOP_FLOOR_SCRIPTS),$(FLOW_THREADS))

build/$(TOP)/floorplan.done: build/$(TOP)/floorplan.key
	@echo "floorplan of $(TOP)"
	mkdir -p $($(TOP)_RESULTS)
	cp build/$(TOP)/synth.v $($(TOP)_RESULTS)/1_2_yosys.v
	cp $($(TOP)_SDC) $($(TOP)_RESULTS)/1_2_yosys.sdc
	$($(TOP)_ORFS) do-1_synth do-floorplan
	touch $@

# Global placement with the top's own scan chains
build/$(TOP)/globalplace.key: build/$(TOP)/floorplan.done FORCE
	$(call content_key,build/$(TOP)/floorplan.key $(TOP_GLOBAL_PLACE_SCRIPTS))

build/$(TOP)/globalplace.done: build/$(TOP)/globalplace.key
	@echo "global placement of $(TOP)"
	$($(TOP)_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# Repair and detailed placement
build/$(TOP)/place.key: build/$(TOP)/globalplace.done FORCE
	$(call content_key,build/$(TOP)/globalplace.key $(TOP_PLACE_SCRIPTS))

build/$(TOP)/place.done: build/$(TOP)/place.key
	@echo "detailed placement of $(TOP)"
	$($(TOP)_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# Timing and congestion after placement
build/$(TOP)/report.done: build/$(TOP)/place.done flow/$(TOP)/report_place.tcl
	@echo "placement reports of $(TOP)"
	$($(TOP)_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/report_place.tcl RUN_LOG_NAME_STEM=3_report
	touch $@

# Clock tree, partition trunk and repair at both corners
build/$(TOP)/cts.key: build/$(TOP)/place.done $(VIEW_CLOCKS) FORCE
	$(call content_key,build/$(TOP)/place.key $(VIEW_CLOCKS) $(TOP_CTS_SCRIPTS) tools/top_tools.mk,$(TOP_CTS_ARGS))

build/$(TOP)/cts.done: build/$(TOP)/cts.key
	@echo "clock tree of $(TOP)"
	$($(TOP)_ORFS) do-4_1_cts do-4_cts
	$($(TOP)_REPORT) RUN_LOG_NAME_STEM=4_report REPORT_DB=4_cts.odb REPORT_PARASITICS=placement
	@sed -n '/^setup, slow corner/,$$p' build/$(TOP)/logs/asap7/$(TOP)/base/4_report.log | grep -vE '^\[|^ *$$'
	touch $@

# Global route with repair at both corners
build/$(TOP)/grt.key: build/$(TOP)/cts.done FORCE
	$(call content_key,build/$(TOP)/cts.key)

build/$(TOP)/grt.done: build/$(TOP)/grt.key
	@echo "global route of $(TOP)"
	$($(TOP)_ORFS) do-5_1_grt
	$($(TOP)_REPORT) RUN_LOG_NAME_STEM=5_report REPORT_DB=5_1_grt.odb REPORT_PARASITICS=global_routing
	@sed -n '/^setup, slow corner/,$$p' build/$(TOP)/logs/asap7/$(TOP)/base/5_report.log | grep -vE '^\[|^ *$$'
	touch $@

# Detailed route, timing repair on the routed top and filler cells
# The routed repair is the layout tool's own step, named in tools/. The
# clock trim on the router's extraction follows it.
build/$(TOP)/route.key: build/$(TOP)/grt.done FORCE
	$(call content_key,build/$(TOP)/grt.key $(TOP_ROUTE_REPAIR) flow/$(TOP)/route_trim.tcl flow/scripts/clock_trim.tcl)

build/$(TOP)/route.done: build/$(TOP)/route.key
	@echo "detailed route of $(TOP)"
	$($(TOP)_ORFS) do-5_2_route
	$($(TOP)_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TOP_ROUTE_REPAIR) RUN_LOG_NAME_STEM=5_2_repair TOP_SCRIPTS_DIR=$(CURDIR)/flow/$(TOP)
	$($(TOP)_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/route_trim.tcl RUN_LOG_NAME_STEM=5_2_trim TOP_SCRIPTS_DIR=$(CURDIR)/flow/$(TOP)
	@grep -E '^clock trim' build/$(TOP)/logs/asap7/$(TOP)/base/5_2_trim.log
	$($(TOP)_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Final database, DEF, netlist, GDS with the partitions and extracted timing
build/$(TOP)/final.key: build/$(TOP)/route.done $(foreach partition,$(PARTITIONS),$($(partition)_RESULTS)/6_final.gds) FORCE
	$(call content_key,build/$(TOP)/route.key $(TOP_FINAL_SCRIPTS) $(foreach partition,$(PARTITIONS),$($(partition)_RESULTS)/6_final.gds))

build/$(TOP)/final.done: build/$(TOP)/final.key
	@echo "final database and GDS of $(TOP)"
	$($(TOP)_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$($(TOP)_REPORT) RUN_LOG_NAME_STEM=6_report_route REPORT_DB=6_final.odb REPORT_PARASITICS=extraction
	@sed -n '/^setup, slow corner/,$$p' build/$(TOP)/logs/asap7/$(TOP)/base/6_report_route.log | grep -vE '^\[|^ *$$'
	touch $@

clean-$(TOP):
	rm -rf build/$(TOP) $(VIEW_DIR)
