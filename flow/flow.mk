# Partition flow from synthesis to the routed database and GDS

PARTITIONS = mysid_engine mysid_builder
FLOW_THREADS ?= 4
PYTHON ?= python3
MACROS_mysid_engine = fakeram_256x128
MACROS_mysid_builder = fakeram7_64x256
CI_PARTITION = mysid_engine
MACRO_LIB_DIR = build/macros

include tools/tools.mk
include tools/layout.mk

.PHONY: FORCE
FORCE:

# List the RTL of a design from its description
design_files = $(wildcard $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))

# Copy a macro's timing view with the 90 ps limit on its pins
$(MACRO_LIB_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/tighten_liberty.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/tighten_liberty.py $< $@ --limit-ps 90

# Write a key whose date moves only when the content of its inputs does
# Stages hang on these keys, so a stage is redone when an input changes,
# not when it is only touched or rebuilt the same.
#   $(1) files, $(2) settings
define content_key
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$(notdir $@) of $(notdir $(@D)) changed"; fi
endef

FLOOR_SCRIPTS = flow/scripts/dont_use.tcl flow/scripts/pins.tcl flow/scripts/macro_tracks.tcl flow/scripts/scan_swap.tcl flow/scripts/tapcell.tcl flow/scripts/pdn.tcl
GLOBAL_PLACE_SCRIPTS = flow/scripts/scan_stitch.tcl flow/scripts/write_def.tcl
PLACE_SCRIPTS = flow/scripts/repair_place.tcl flow/scripts/repair_legal.tcl
CTS_SCRIPTS = flow/partition_route.mk flow/scripts/cts_prepare.tcl flow/scripts/cts_repair.tcl \
  flow/scripts/constraints_after_tree.tcl tools/estimate_rules.tcl flow/scripts/grt_repair.tcl \
  flow/scripts/clock_trim.tcl flow/scripts/route_trim.tcl
FINAL_SCRIPTS = flow/scripts/report_stage.tcl

define partition_rules
$(1)_DESIGN ?= $(1)
$(1)_RTL ?= $$(call design_files,$(1))
$(1)_SDC ?= constraints/$$($(1)_DESIGN).sdc
$(1)_RESULTS = build/$(1)/results/asap7/$$($(1)_DESIGN)/base
$(1)_REPORTS = build/$(1)/reports/asap7/$$($(1)_DESIGN)/base
# The routed database and its extracted parasitics, for the views of the top
$(1)_FINAL_DB = $$($(1)_RESULTS)/6_final.odb
$(1)_FINAL_SPEF = $$($(1)_RESULTS)/6_final.spef
$(1)_MACRO_LIBS = $$(foreach macro,$$(MACROS_$$($(1)_DESIGN)),$$(MACRO_LIB_DIR)/$$(macro).lib)
$(1)_ORFS = $$(MAKE) -j1 --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(CURDIR)/flow/$$($(1)_DESIGN)/config.mk WORK_HOME=$$(CURDIR)/build/$(1) \
  SDC_FILE=$$(abspath $$($(1)_SDC)) SDC_MODE=flow MACRO_LIB_DIR=$$(abspath $$(MACRO_LIB_DIR)) \
  NUM_CORES=$$(FLOW_THREADS) OPENROAD_EXE=$$(LAYOUT_EXE) \
  PARTITION_SDC=$$(abspath $$($(1)_SDC)) $$(call layout_flow_settings,$$($(1)_DESIGN))$$(if $$($(1)_FLOW_SETTINGS), $$($(1)_FLOW_SETTINGS))
$(1)_REPORT = $$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/report_stage.tcl \
  CLOCK_SPREAD_SHARE=$$(CHECK_PARTITION_SPREAD_PS) SRAM_LEAD_SHARE=$$(CHECK_SRAM_LEAD_PS)

.PHONY: synth-$(1) floorplan-$(1) globalplace-$(1) place-$(1) report-$(1) clean-$(1)
.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1)
synth-$(1): build/$(1)/synth.v
floorplan-$(1): build/$(1)/floorplan.done
globalplace-$(1): build/$(1)/globalplace.done
place-$(1): build/$(1)/place.done
report-$(1): build/$(1)/report.done
cts-$(1): build/$(1)/cts.done
grt-$(1): build/$(1)/grt.done
route-$(1): build/$(1)/route.done
final-$(1): build/$(1)/final.done

# Synthesis
build/$(1)/synth.key: $$($(1)_MACRO_LIBS) FORCE
	$$(call content_key,$$($(1)_RTL) $$($(1)_SDC) $$($(1)_MACRO_LIBS) tools/synth.tcl tools/tools.mk,$$(MACROS_$$($(1)_DESIGN)))

build/$(1)/synth.v: export SDC_MODE = flow
build/$(1)/synth.v: build/$(1)/synth.key
	@echo "synthesis of $(1)"
	$$(call run_synthesis,$$($(1)_DESIGN),$$($(1)_SDC),build/$(1),$$(MACROS_$$($(1)_DESIGN)),$$($(1)_RTL),$$($(1)_MACRO_LIBS))

# Floorplan, macros, taps, grid and scan swap
build/$(1)/floorplan.key: build/$(1)/synth.v FORCE
	$$(call content_key,build/$(1)/synth.v $$($(1)_SDC) $$($(1)_MACRO_LIBS) flow/partition.mk $$(wildcard flow/$$($(1)_DESIGN)/*) $$(FLOOR_SCRIPTS))

build/$(1)/floorplan.done: build/$(1)/floorplan.key
	@echo "floorplan of $(1)"
	mkdir -p $$($(1)_RESULTS)
	cp build/$(1)/synth.v $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth do-floorplan
	touch $$@

# Global placement with scan stitching
build/$(1)/globalplace.key: build/$(1)/floorplan.done FORCE
	$$(call content_key,build/$(1)/floorplan.key $$(GLOBAL_PLACE_SCRIPTS))

build/$(1)/globalplace.done: build/$(1)/globalplace.key
	@echo "global placement of $(1)"
	$$($(1)_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_3_def STAGE=3_3_place_gp
	touch $$@

# Repair and detailed placement
build/$(1)/place.key: build/$(1)/globalplace.done FORCE
	$$(call content_key,build/$(1)/globalplace.key $$(PLACE_SCRIPTS))

build/$(1)/place.done: build/$(1)/place.key
	@echo "detailed placement of $(1)"
	$$($(1)_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_place_def STAGE=3_place
	touch $$@

# Timing and congestion after placement
build/$(1)/report.done: build/$(1)/place.done flow/scripts/report_place.tcl
	@echo "placement reports of $(1)"
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report
	touch $$@

# Clock tree, SRAM clocks and repair at both corners
build/$(1)/cts.key: build/$(1)/place.done FORCE
	$$(call content_key,build/$(1)/place.key $$(CTS_SCRIPTS),$$(call layout_flow_settings,$$($(1)_DESIGN))$$(if $$($(1)_FLOW_SETTINGS), $$($(1)_FLOW_SETTINGS)))

build/$(1)/cts.done: build/$(1)/cts.key
	@echo "clock tree of $(1)"
	$$($(1)_ORFS) do-4_1_cts do-4_cts
	$$($(1)_REPORT) RUN_LOG_NAME_STEM=4_report REPORT_DB=4_cts.odb REPORT_PARASITICS=placement
	@sed -n '/^setup, slow corner/,$$$$p' build/$(1)/logs/asap7/$$($(1)_DESIGN)/base/4_report.log | grep -vE '^\[|^ *$$$$'
	touch $$@

# Global route with repair at both corners
build/$(1)/grt.key: build/$(1)/cts.done FORCE
	$$(call content_key,build/$(1)/cts.key)

build/$(1)/grt.done: build/$(1)/grt.key
	@echo "global route of $(1)"
	$$($(1)_ORFS) do-5_1_grt
	$$($(1)_REPORT) RUN_LOG_NAME_STEM=5_report REPORT_DB=5_1_grt.odb REPORT_PARASITICS=global_routing
	@sed -n '/^setup, slow corner/,$$$$p' build/$(1)/logs/asap7/$$($(1)_DESIGN)/base/5_report.log | grep -vE '^\[|^ *$$$$'
	touch $$@

# Detailed route and filler cells
build/$(1)/route.key: build/$(1)/grt.done FORCE
	$$(call content_key,build/$(1)/grt.key)

build/$(1)/route.done: build/$(1)/route.key
	@echo "detailed route of $(1)"
	$$($(1)_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $$@

# Final database, DEF, netlist, GDS and extracted timing
build/$(1)/final.key: build/$(1)/route.done FORCE
	$$(call content_key,build/$(1)/route.key $$(FINAL_SCRIPTS) $$(if $$($(1)_SETUP_REPAIR),$$(ECO_SCRIPTS) $$($(1)_SETUP_REPAIR_SCRIPTS)),$$($(1)_SETUP_REPAIR) $$($(1)_SETUP_REPAIR_SETTINGS))

build/$(1)/final.done: build/$(1)/final.key
	@echo "final database and GDS of $(1)"
	$$($(1)_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$$($(1)_REPORT) RUN_LOG_NAME_STEM=6_report_route REPORT_DB=6_final.odb REPORT_PARASITICS=extraction
	@sed -n '/^setup, slow corner/,$$$$p' build/$(1)/logs/asap7/$$($(1)_DESIGN)/base/6_report_route.log | grep -vE '^\[|^ *$$$$'
	$$(if $$($(1)_SETUP_REPAIR),$$(call routed_setup_repair,$(1)))
	touch $$@

clean-$(1):
	rm -rf build/$(1)
endef

$(foreach partition,$(PARTITIONS),$(eval $(call partition_rules,$(partition))))

# Repair setup on a partition's own routed database
# Where a partition sets NAME_SETUP_REPAIR to a margin in ps, the ECO script
# repairs setup and hold on the final database and its extraction, and the
# final stage's report and GDS run again on the result. The routed database
# before the repair is kept as 6_routed.odb. NAME_SETUP_REPAIR_SETTINGS
# passes further settings to the ECO script, and NAME_SETUP_REPAIR_SCRIPTS
# names the scripts they bring in.
#   $(1) partition
define routed_setup_repair
	@echo "routed setup repair of $(1)"
	cp $($(1)_RESULTS)/6_final.odb $($(1)_RESULTS)/6_routed.odb
	cp $($(1)_RESULTS)/6_final.spef $($(1)_RESULTS)/6_routed.spef
	$($(1)_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_repair \
	  ECO_START_DB=$(abspath $($(1)_RESULTS)/6_routed.odb) ECO_START_SPEF=$(abspath $($(1)_RESULTS)/6_routed.spef) \
	  ECO_AFTER_TREE=$(CURDIR)/flow/scripts/constraints_after_tree.tcl $(ECO_SETTINGS) ECO_SETUP_MARGIN=$($(1)_SETUP_REPAIR) \
	  $($(1)_SETUP_REPAIR_SETTINGS)
	cp $($(1)_RESULTS)/6_1_fill.sdc $($(1)_RESULTS)/6_final.sdc
	$($(1)_ORFS) do-6_report do-gds
	$($(1)_REPORT) RUN_LOG_NAME_STEM=6_report_route REPORT_DB=6_final.odb REPORT_PARASITICS=extraction
	@sed -n '/^setup, slow corner/,$$p' build/$(1)/logs/asap7/$($(1)_DESIGN)/base/6_report_route.log | grep -vE '^\[|^ *$$'
endef

# Continuous integration: engine through global placement, checks, equivalence
.PHONY: ci-flow ci-check-$(CI_PARTITION) ci-equivalence-$(CI_PARTITION)
ci-flow: ci-equivalence-$(CI_PARTITION)

ci-check-$(CI_PARTITION): build/$(CI_PARTITION)/globalplace.done
	@echo "checking the global placement of $(CI_PARTITION)"
	$($(CI_PARTITION)_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_flow.tcl RUN_LOG_NAME_STEM=3_check
	@log=build/$(CI_PARTITION)/logs/asap7/$(CI_PARTITION)/base/3_check.log; \
	  if sed -n '/^constraints from/,/^constraints read/p' $$log | grep -E 'not found|does nothing|matches nothing'; then \
	    echo "constraints of $(CI_PARTITION) name objects that do not exist"; exit 1; fi; \
	  if grep -E 'FLOW-CHECK FAIL' $$log; then echo "flow checks of $(CI_PARTITION) failed"; exit 1; fi
	@echo "flow checks of $(CI_PARTITION) passed"

ci-equivalence-$(CI_PARTITION): ci-check-$(CI_PARTITION)
	@echo "equivalence of the placed $(CI_PARTITION) netlist"
	$(call run_equivalence,$(CI_PARTITION),build/$(CI_PARTITION)/equivalence,$($(CI_PARTITION)_RESULTS)/3_check_noscan.v,$(MACROS_$(CI_PARTITION)),$($(CI_PARTITION)_RTL),build/$(CI_PARTITION)/stages,scan_out)

# Equivalence of the builder's synthesized netlist
# The sign-off command's comparison of the builder's netlist with its RTL
# rests a few hundred of its 35,723 compare points, in the CRC, on random
# cycles rather than a proof, and their number changes from run to run.
# This is the project's own proof of the same netlist against the same RTL,
# with scan held off and the scan outputs, which the RTL ties low, taken off
# both sides. A copy with one gate changed must be found different.
BUILDER_EQUIVALENCE_BREAK = AND2x2_ASAP7_75t_R=OR2x2_ASAP7_75t_R
.PHONY: equivalence-mysid_builder fault-equivalence-mysid_builder
equivalence-mysid_builder: build/mysid_builder/synth.v
	@echo "equivalence of the synthesized mysid_builder netlist"
	$(PYTHON) scripts/strip_output_port.py $< build/mysid_builder/synth_noscan.v --top mysid_builder --port scan_out
	$(call run_equivalence,mysid_builder,build/mysid_builder/equivalence,build/mysid_builder/synth_noscan.v,$(MACROS_mysid_builder),$(mysid_builder_RTL),build/mysid_builder/stages,scan_out)

fault-equivalence-mysid_builder: build/mysid_builder/synth.v
	@echo "equivalence of a broken copy of the mysid_builder netlist"
	$(PYTHON) scripts/strip_output_port.py $< build/mysid_builder/synth_broken.v --top mysid_builder --port scan_out \
	  --break $(BUILDER_EQUIVALENCE_BREAK)
	$(call run_equivalence,mysid_builder,build/mysid_builder/equivalence_broken,build/mysid_builder/synth_broken.v,$(MACROS_mysid_builder),$(mysid_builder_RTL),build/mysid_builder/stages,scan_out,difference)
