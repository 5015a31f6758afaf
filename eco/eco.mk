# B0 ECO of every level

include tools/eco.mk

ECO_SCRIPTS = eco/eco.tcl eco/constraints/b0.sdc
ECO_VIEW_DIR = build/views_b0

# Repair margins
# The ECO repairs on extracted wires, so a smaller share of each limit is
# kept in hand than in the A0 flow. Hold is repaired to 6 ps beyond the 10 ps
# uncertainty, which covers the few picoseconds by which the flow's and
# sign-off's extractions differ. Sign-off counts port delays from a reference
# register of its own, so a port path can still read less there.
ECO_SLEW_MARGIN = 5
ECO_CAP_MARGIN = 5
ECO_HOLD_MARGIN = 6
ECO_SETTINGS = ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)"

.PHONY: eco eco-counts views-b0 eco-$(TOP) $(foreach partition,$(PARTITIONS),eco-$(partition))
eco: $(foreach partition,$(PARTITIONS),eco-$(partition)) views-b0 eco-$(TOP)

# Show what the ECO changed at each level
eco-counts:
	@for level in $(PARTITIONS) $(TOP); do \
	  log=build/$${level}_b0/logs/asap7/$$level/base/6_eco.log; \
	  [ -f $$log ] || { echo "$$level: no ECO log"; exit 1; }; \
	  echo "$$level"; grep -E '^(hold endpoints under|repair added|placement moved|rerouting|ECO changes|restored)' $$log; \
	done

# Run the ECO stage of one level and finish it as the A0 flow does
#   $(1) level, $(2) layout make command, $(3) report command,
#   $(4) constraints behind the tree, $(5) further inputs of the key
define eco_rules
$(1)_B0_RESULTS = build/$(1)_b0/results/asap7/$(1)/base
$(1)_B0_REPORTS = build/$(1)_b0/reports/asap7/$(1)/base
$(1)_B0_LOGS = build/$(1)_b0/logs/asap7/$(1)/base

eco-$(1): build/$(1)_b0/eco.done

build/$(1)_b0/eco.key: FORCE | build/$(1)/final.done
	$$(call content_key,$$($(1)_RESULTS)/6_final.odb $$($(1)_RESULTS)/6_final.spef $$($(1)_SDC) $(4) $(ECO_SCRIPTS) $(5),$(ECO_SETTINGS))

build/$(1)_b0/eco.done: build/$(1)_b0/eco.key
	@echo "B0 ECO of $(1)"
	mkdir -p $$($(1)_B0_RESULTS)
	$(2) run RUN_SCRIPT=$$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_START_DB=$$(abspath $$($(1)_RESULTS)/6_final.odb) ECO_START_SPEF=$$(abspath $$($(1)_RESULTS)/6_final.spef) \
	  ECO_AFTER_TREE=$$(CURDIR)/$(4) $(ECO_SETTINGS)
	cp $$($(1)_B0_RESULTS)/6_1_fill.sdc $$($(1)_B0_RESULTS)/6_final.sdc
	$(2) do-6_report do-gds
	$(3) RUN_LOG_NAME_STEM=6_report_route REPORT_DB=6_final.odb REPORT_PARASITICS=extraction
	@sed -n '/^setup, slow corner/,$$$$p' $$($(1)_B0_LOGS)/6_report_route.log | grep -vE '^\[|^ *$$$$'
	touch $$@
endef

# Partitions
# The A0 command runs in the B0 folder. The report reads the B0 constraints
# through the ECO's copy of the partition scripts' entry.
define eco_partition_rules
$(1)_B0_ORFS = $$($(1)_ORFS) WORK_HOME=$$(CURDIR)/build/$(1)_b0
$(call eco_rules,$(1),$$($(1)_B0_ORFS),$$($(1)_REPORT) WORK_HOME=$$(CURDIR)/build/$(1)_b0 PARTITION_SCRIPTS=$$(CURDIR)/eco,eco/constraints_after_tree.tcl,flow/scripts/constraints_after_tree.tcl tools/estimate_rules.tcl flow/scripts/report_stage.tcl)

# Views of the B0 partition, by the A0 views' script and steps
$(ECO_VIEW_DIR)/$(1).key: FORCE | build/$(1)_b0/eco.done
	$$(call content_key,$$($(1)_B0_RESULTS)/6_final.odb $$($(1)_B0_RESULTS)/6_final.spef $$($(1)_SDC) $$($(1)_MACRO_LIBS) $(VIEW_SCRIPT) scripts/tighten_liberty.py,$$(MACROS_$(1)) 6_final)

$(ECO_VIEW_DIR)/$(1).done: $(ECO_VIEW_DIR)/$(1).key
	@echo "B0 views of $(1)"
	@for corner in slow typical fast; do \
	  echo "  $$$$corner corner"; \
	  PLATFORM_DIR=$$(FLOW_HOME)/platforms/asap7 VIEW_DESIGN=$(1) VIEW_CORNER=$$$$corner \
	  VIEW_DB=$$($(1)_B0_RESULTS)/6_final.odb VIEW_SPEF=$$($(1)_B0_RESULTS)/6_final.spef \
	  VIEW_SDC=$$($(1)_SDC) VIEW_DIR=$(ECO_VIEW_DIR) \
	  VIEW_MACROS="$$(MACROS_$(1))" VIEW_THREADS=$(VIEW_THREADS) MACRO_LIB_DIR=$(MACRO_LIB_DIR) SDC_MODE=flow \
	  $$(LAYOUT_EXE) -exit $(VIEW_SCRIPT) > $(ECO_VIEW_DIR)/$(1)_$$$$corner.log 2>&1 \
	    || { tail -20 $(ECO_VIEW_DIR)/$(1)_$$$$corner.log; exit 1; }; \
	  $(PYTHON) scripts/tighten_liberty.py --limit-ps 90 --outputs \
	    $(ECO_VIEW_DIR)/$(1)_$$$$corner\_model.lib $(ECO_VIEW_DIR)/$(1)_$$$$corner.lib || exit 1; \
	done
	touch $$@
endef

$(foreach partition,$(PARTITIONS),$(eval $(call eco_partition_rules,$(partition))))

views-b0: $(foreach partition,$(PARTITIONS),$(ECO_VIEW_DIR)/$(partition).done)

# Top
# The top reads the partitions' B0 views and merges their B0 layouts.
ECO_VIEW_FILES = $(foreach partition,$(PARTITIONS),$(addprefix $(ECO_VIEW_DIR)/$(partition),.lef _slow.lib _typical.lib _fast.lib))
ECO_PARTITION_GDS = $(foreach partition,$(PARTITIONS),$($(partition)_B0_RESULTS)/6_final.gds)
$(TOP)_B0_SETTINGS = WORK_HOME=$(CURDIR)/build/$(TOP)_b0 VIEW_DIR=$(abspath $(ECO_VIEW_DIR)) \
  ADDITIONAL_GDS="$(abspath $(ECO_PARTITION_GDS))"
$(TOP)_B0_ORFS = $($(TOP)_ORFS) $($(TOP)_B0_SETTINGS)

$(eval $(call eco_rules,$(TOP),$$($(TOP)_B0_ORFS),$$($(TOP)_REPORT) $$($(TOP)_B0_SETTINGS) TOP_SCRIPTS_DIR=$$(CURDIR)/eco/$(TOP),eco/$(TOP)/constraints_after_tree.tcl,flow/$(TOP)/constraints_after_tree.tcl flow/$(TOP)/report_stage.tcl $(ECO_VIEW_FILES) $(ECO_PARTITION_GDS)))

build/$(TOP)_b0/eco.key: $(foreach partition,$(PARTITIONS),$(ECO_VIEW_DIR)/$(partition).done build/$(partition)_b0/eco.done)

# Frozen macros and power grid
# Sign-off's frozen check leaves out the macro places and the special nets,
# so a script of the project compares them between the A0 and B0 layouts.
FROZEN_CHECK = scripts/check_frozen.py
FROZEN_LEFS_mysid_tg = $(foreach partition,$(PARTITIONS),--lef $(VIEW_DIR)/$(partition).lef)

.PHONY: check-frozen-b0 fault-frozen
check-frozen-b0: $(foreach level,$(PARTITIONS) $(TOP),check-frozen-b0-$(level))

check-frozen-b0-%:
	@echo "frozen macros and power grid of $*"
	@$(PYTHON) $(FROZEN_CHECK) --start $(call check_results,$*)/6_final.def \
	  --final build/$*_b0/results/asap7/$*/base/6_final.def $(call check_lefs,$*) $(FROZEN_LEFS_$*)

# Show the check failing on a moved macro and a missing strap
# Each case names its start and final layouts. The check must also fail on
# a layout without macros, on one cut short and on a missing file.
FROZEN_CASES = $(CHECKS_DIR)/frozen_cases
FROZEN_BAD = moved_macro_missing_strap:start:moved_macro_missing_strap moved_macro:start:moved_macro \
  missing_strap:start:missing_strap no_macros:no_macros:no_macros unparsed:start:unparsed \
  missing_file:start:missing_file

fault-frozen:
	@mkdir -p $(CHECKS_DIR)/logs
	@$(PYTHON) tests/cases/frozen_layouts.py $(FROZEN_CASES)
	@echo "expecting a pass on an unchanged layout"
	@$(PYTHON) $(FROZEN_CHECK) --start $(FROZEN_CASES)/start.def --final $(FROZEN_CASES)/start.def \
	  --lef $(FROZEN_CASES)/case.lef
	@for case in $(FROZEN_BAD); do \
	  name=$${case%%:*}; layouts=$${case#*:}; \
	  echo "expecting a failure: $$name"; \
	  if $(PYTHON) $(FROZEN_CHECK) --start $(FROZEN_CASES)/$${layouts%%:*}.def \
	    --final $(FROZEN_CASES)/$${layouts#*:}.def --lef $(FROZEN_CASES)/case.lef \
	    > $(CHECKS_DIR)/logs/fault-frozen-$$name.log 2>&1; then \
	    echo "FAIL  $$name passed its bad input"; exit 1; \
	  fi; \
	  grep '^FAIL' $(CHECKS_DIR)/logs/fault-frozen-$$name.log | sed 's/^/  /'; \
	  echo "PASS  $$name failed as expected"; \
	done
	@echo "the frozen check failed on every bad input"
