# Own sign-off checks of what the sign-off command does not measure

PYTHON ?= python3
REVISION ?= a0
CHECK_LEVELS ?= mysid_engine mysid_builder mysid_tg
CHECK_TIMEOUT ?= 3600
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7

# Revisions
# A B0 level carries the suffix _b0 in its target, build and sign-off folder
# names (build/mysid_engine_b0, build/signoff/mysid_engine_b0), and its
# checks write to build/checks_b0, and C0 likewise. C0 keeps the builder's
# B0 layout, so its own checks run on the engine and the top.
CHECK_REVISIONS = a0 b0 c0
revision_suffix = $(if $(filter b0 c0,$(1)),_$(1))
CHECK_LEVELS_c0 = mysid_engine mysid_tg
check_levels = $(or $(CHECK_LEVELS_$(1)),$(CHECK_LEVELS))
check_dir = build/checks$(call revision_suffix,$(1))
check_results = build/$(1)$(call revision_suffix,$(2))/results/asap7/$(1)/base
CHECKS_DIR = $(call check_dir,$(REVISION))

# Hierarchy
CHECK_PARTS_mysid_tg = u_engine0 mysid_engine u_engine1 mysid_engine u_engine2 mysid_engine \
  u_engine3 mysid_engine u_builder mysid_builder
CHECK_MACRO_LIBS = build/macros/fakeram_256x128.lib build/macros/fakeram7_64x256.lib
CHECK_LEFS = $(foreach flavour,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(CHECK_PLATFORM)/lef/fakeram_256x128.lef $(CHECK_PLATFORM)/lef/fakeram7_64x256.lef
CHECK_LEFS_mysid_tg = build/views$(call revision_suffix,$(2))/mysid_engine.lef build/views$(call revision_suffix,$(2))/mysid_builder.lef
check_lefs = $(foreach lef,$(CHECK_LEFS) $(call CHECK_LEFS_$(1),$(1),$(2)),--lef $(lef))

# Extraction of the flat checks
# The flat checks read the netlist and the per-corner parasitics that the
# sign-off command extracted in the level's whole run, so that they time the
# same wires as sign-off. CHECK_EXTRACTION=flow reads the router's own
# extraction instead, for a look before the whole runs.
CHECK_EXTRACTION ?= signoff
check_netlist_signoff = build/signoff/LEVEL$(call revision_suffix,$(1))/layout/final.v
check_parasitics_signoff = build/signoff/LEVEL$(call revision_suffix,$(1))/parasitics/CORNER.spef
check_netlist_flow = build/LEVEL$(call revision_suffix,$(1))/results/asap7/LEVEL/base/6_final.v
check_parasitics_flow = build/LEVEL$(call revision_suffix,$(1))/results/asap7/LEVEL/base/6_final.spef
check_netlist = $(call check_netlist_$(CHECK_EXTRACTION),$(1))
check_parasitics = $(call check_parasitics_$(CHECK_EXTRACTION),$(1))

# Limits of the specification
CHECK_INSERTION_PS = 595
CHECK_SKEW_PS = 100
CHECK_SRAM_LEAD_PS = 20
CHECK_PARTITION_SPREAD_PS = 28
CHECK_MISMATCH_PS = 16
CHECK_TOP_SPREAD_PS = 26
CHECK_CLOCK_SLEW_PS = 60
CHECK_SLVT_SHARE = 0.25
CHECK_ECO_SHARE = 0.03
CHECK_UTILIZATION_mysid_engine = 0.54
CHECK_UTILIZATION_mysid_builder = 0.46

# Limits that B0 changes
CHECK_HOLD_AREA_a0 = 0.08
CHECK_HOLD_AREA_b0 = 0.10
CHECK_HOLD_UNCERTAINTY_PS_a0 = 5
CHECK_HOLD_UNCERTAINTY_PS_b0 = 10
CHECK_HOLD_AREA_c0 = $(CHECK_HOLD_AREA_b0)
CHECK_HOLD_UNCERTAINTY_PS_c0 = $(CHECK_HOLD_UNCERTAINTY_PS_b0)
CHECK_DATA_SLEW_PS_a0 = 120
CHECK_DATA_SLEW_PS_b0 = 90
CHECK_DATA_SLEW_PS_c0 = $(CHECK_DATA_SLEW_PS_b0)

# Constraints of each revision
# B0 reads the level's own SDC and then its overlay, which the Makefile names.
check_sdc_a0 = constraints/$(1).sdc
check_sdc_b0 = constraints/$(1).sdc $(B0_SDC_OVERLAY_$(1))
check_sdc_c0 = $(check_sdc_b0)

# The specification gives no window for utilization, so the floorplan
# check's 3 points are used.
CHECK_UTILIZATION_TOLERANCE = 0.03

CHECK_PARTITIONS = $(filter-out mysid_tg,$(CHECK_LEVELS))
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CHECK_CORNERS = slow fast
CHECK_GROUPS = check-flat-timing check-clock-insertion check-clock-nets check-cell-mix check-utilization check-b0-counts

.PHONY: own-checks check-faults $(CHECK_GROUPS)

own-checks:
	@status=0; \
	for check in $(CHECK_GROUPS); do \
	  $(CHECK_MAKE) -k $$check REVISION=$(REVISION) || { echo "FAIL  $$check ($(REVISION))"; status=1; }; \
	done; \
	[ $$status = 0 ] && echo "own checks of $(REVISION) passed" || echo "own checks of $(REVISION) failed"; exit $$status

# Run a timer script with its log, showing all but the warnings
#   $(1) script, $(2) top, $(3) corner, $(4) revision, $(5) netlist pattern,
#   $(6) parasitics pattern, $(7) constraints, $(8) partitions, $(9) log
define run_timer
	@mkdir -p $(dir $(9))
	@echo "$(notdir $(1)) on $(2) ($(4)) at the $(3) corner, log $(9)"
	@start=$$(date +%s); \
	{ PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_TOP=$(2) CHECK_CORNER=$(3) CHECK_REVISION=$(4) \
	  CHECK_NETLIST=$(5) CHECK_PARASITICS=$(6) CHECK_SDC="$(strip $(7))" CHECK_PARTS="$(8)" \
	  CHECK_MACRO_LIBS="$(CHECK_MACRO_LIBS)" CHECK_REPORTS=$(call check_dir,$(4))/reports \
	  CHECK_HOLD_UNCERTAINTY_PS=$(CHECK_HOLD_UNCERTAINTY_PS_$(4)) CHECK_DATA_SLEW_PS=$(CHECK_DATA_SLEW_PS_$(4)) \
	  CHECK_CLOCK=clk CHECK_INSERTION_PS=$(CHECK_INSERTION_PS) CHECK_SKEW_PS=$(CHECK_SKEW_PS) \
	  CHECK_SRAM_LEAD_PS=$(CHECK_SRAM_LEAD_PS) CHECK_PARTITION_SPREAD_PS=$(CHECK_PARTITION_SPREAD_PS) \
	  CHECK_MISMATCH_PS=$(CHECK_MISMATCH_PS) CHECK_TOP_SPREAD_PS=$(CHECK_TOP_SPREAD_PS) CHECK_ECO_SHARE=$(CHECK_ECO_SHARE) \
	  CHECK_CLOCK_SLEW_PS=$(CHECK_CLOCK_SLEW_PS) \
	  timeout $(CHECK_TIMEOUT) sta -no_init -exit $(1) 2>&1; echo $$? > $(9).status; } \
	  | tee $(9) | grep --line-buffered -v -e '^Warning' -e '^\[WARNING' -e 'OpenSTA' -e 'License' -e 'free software' \
	    -e 'under certain' -e 'ABSOLUTELY NO' -e '^$$'; \
	status=$$(cat $(9).status); echo "$(notdir $(1)) on $(2) ($(4)) at the $(3) corner took $$(( $$(date +%s) - start )) s"; \
	[ $$status = 0 ] || echo "$(notdir $(1)) on $(2) ($(4)) at the $(3) corner failed ($$status)"; \
	exit $$status
endef

# Timer checks of each level, revision and corner
#   $(1) check, $(2) level, $(3) corner, $(4) script, $(5) revision
define timer_rules
.PHONY: check-$(1)-$(2)$(call revision_suffix,$(5))-$(3)
check-$(1)-$(2)$(call revision_suffix,$(5))-$(3):
	$$(call run_timer,scripts/$(4).tcl,$(2),$(3),$(5),$(call check_netlist,$(5)),$(call check_parasitics,$(5)),$(call check_sdc_$(5),$(2)),$(CHECK_PARTS_$(2)),$(call check_dir,$(5))/logs/$(1)-$(2)-$(3).log)
endef

$(foreach revision,$(CHECK_REVISIONS),$(foreach level,$(CHECK_LEVELS),$(foreach corner,$(CHECK_CORNERS), \
  $(eval $(call timer_rules,flat-timing,$(level),$(corner),flat_timing,$(revision))) \
  $(eval $(call timer_rules,clock-insertion,$(level),$(corner),clock_insertion,$(revision))) \
  $(eval $(call timer_rules,b0-counts,$(level),$(corner),b0_counts,$(revision))))))

# Clock nets are judged at the slow corner alone, where the specification
# sets their limit and every transition is longest.
$(foreach revision,$(CHECK_REVISIONS),$(foreach level,$(CHECK_LEVELS), \
  $(eval $(call timer_rules,clock-nets,$(level),slow,clock_nets,$(revision)))))

# Layout checks of each level and revision
#   $(1) level, $(2) revision
define layout_rules
.PHONY: check-cell-mix-$(1)$(call revision_suffix,$(2)) check-utilization-$(1)$(call revision_suffix,$(2))
check-cell-mix-$(1)$(call revision_suffix,$(2)):
	@echo "cell mix of $(1) ($(2))"
	@$$(PYTHON) scripts/cell_mix.py --def $(call check_results,$(1),$(2))/6_final.def $$(call check_lefs,$(1),$(2)) \
	  --hold-limit $(CHECK_HOLD_AREA_$(2)) --slvt-limit $(CHECK_SLVT_SHARE)

check-utilization-$(1)$(call revision_suffix,$(2)):
	@echo "utilization of $(1) ($(2)) after placement and repair, and routed"
	@$$(PYTHON) scripts/utilization.py --placed $(call check_results,$(1),$(if $(filter b0,$(2)),a0,$(2)))/3_place.def \
	  --routed $(call check_results,$(1),$(2))/6_final.def $$(call check_lefs,$(1),$(2)) \
	  --target $$(CHECK_UTILIZATION_$(1)) --tolerance $(CHECK_UTILIZATION_TOLERANCE)
endef

$(foreach revision,$(CHECK_REVISIONS),$(foreach level,$(CHECK_LEVELS),$(eval $(call layout_rules,$(level),$(revision)))))

# Check groups of one revision
check_names = $(foreach level,$(filter $(call check_levels,$(REVISION)),$(1)),$(level)$(call revision_suffix,$(REVISION)))
check-flat-timing: $(foreach name,$(call check_names,$(CHECK_LEVELS)),$(foreach corner,$(CHECK_CORNERS),check-flat-timing-$(name)-$(corner)))
check-clock-insertion: $(foreach name,$(call check_names,$(CHECK_LEVELS)),$(foreach corner,$(CHECK_CORNERS),check-clock-insertion-$(name)-$(corner)))
check-clock-nets: $(foreach name,$(call check_names,$(CHECK_LEVELS)),check-clock-nets-$(name)-slow)
check-b0-counts: $(foreach name,$(call check_names,$(CHECK_LEVELS)),$(foreach corner,$(CHECK_CORNERS),check-b0-counts-$(name)-$(corner)))
check-cell-mix: $(foreach name,$(call check_names,$(CHECK_LEVELS)),check-cell-mix-$(name))
check-utilization: $(foreach name,$(call check_names,$(CHECK_PARTITIONS)),check-utilization-$(name))

# Names of every own check of a revision, for the sign-off summary
own_check_targets = $(foreach level,$(call check_levels,$(1)),$(foreach check,flat-timing clock-insertion b0-counts, \
    $(foreach corner,$(CHECK_CORNERS),check-$(check)-$(level)$(call revision_suffix,$(1))-$(corner))) \
  check-clock-nets-$(level)$(call revision_suffix,$(1))-slow check-cell-mix-$(level)$(call revision_suffix,$(1))) \
  $(foreach level,$(filter $(call check_levels,$(1)),$(CHECK_PARTITIONS)),check-utilization-$(level)$(call revision_suffix,$(1)))

# Show that every check fails on a bad input
# Each command below must fail, and the target passes only if all do. The
# B0 runs use the B0 hold uncertainty, hold buffer limit and transition limit.
FAULT_CASES = build/checks/cases
FAULT_LOGS = build/checks/logs
FAULT_GENERATOR = tests/cases/own_checks.py
FAULT_PARTS = u_part case_part
FAULT_NETLIST = $(FAULT_CASES)/LEVEL.v
FAULT_PARASITICS = $(FAULT_CASES)/LEVEL.spef
FAULT_SDC = $(FAULT_CASES)/case_top.sdc
fault_corner = $(word 1,$(subst -, ,$*))
fault_revision = $(word 2,$(subst -, ,$*))
define expect_failure
	@echo "expecting a failure: $(1)"
	@if $(CHECK_MAKE) $(2) > $(FAULT_LOGS)/fault-$(1).log 2>&1; then \
	  echo "FAIL  $(1) passed its bad input"; exit 1; \
	else \
	  grep -e '^FAIL' -e 'failed' -e 'missing' $(FAULT_LOGS)/fault-$(1).log | head -5; echo "PASS  $(1) failed as expected"; \
	fi
endef

.PHONY: fault-clock-nets fault-clock-nets-virtual fault-b0-counts fault-b0-counts-b0 fault-utilization
fault-flat-timing-%:
	$(call run_timer,scripts/flat_timing.tcl,case_top,$(fault_corner),$(fault_revision),$(FAULT_NETLIST),$(FAULT_PARASITICS),$(FAULT_SDC),$(FAULT_PARTS),$(FAULT_LOGS)/fault-flat-timing-$*.run.log)
fault-clock-insertion-%:
	$(call run_timer,scripts/clock_insertion.tcl,case_top,$(fault_corner),$(fault_revision),$(FAULT_NETLIST),$(FAULT_PARASITICS),$(FAULT_SDC),$(FAULT_PARTS),$(FAULT_LOGS)/fault-clock-insertion-$*.run.log)
fault-clock-nets:
	$(call run_timer,scripts/clock_nets.tcl,case_top,slow,a0,$(FAULT_NETLIST),$(FAULT_PARASITICS),$(FAULT_SDC),$(FAULT_PARTS),$(FAULT_LOGS)/fault-clock-nets.run.log)
fault-clock-nets-virtual:
	$(call run_timer,scripts/clock_nets.tcl,case_top,slow,a0,$(FAULT_NETLIST),$(FAULT_PARASITICS),$(FAULT_CASES)/case_virtual.sdc,$(FAULT_PARTS),$(FAULT_LOGS)/fault-clock-nets-virtual.run.log)
fault-b0-counts:
	$(call run_timer,scripts/b0_counts.tcl,case_top,slow,a0,$(FAULT_NETLIST),$(FAULT_PARASITICS),$(FAULT_SDC),$(FAULT_PARTS) u_lost case_lost,$(FAULT_LOGS)/fault-b0-counts.run.log)
fault-b0-counts-b0:
	$(call run_timer,scripts/b0_counts.tcl,case_top,fast,b0,$(FAULT_NETLIST),$(FAULT_PARASITICS),$(FAULT_SDC),$(FAULT_PARTS),$(FAULT_LOGS)/fault-b0-counts-b0.run.log)
fault-cell-mix-%:
	@$(PYTHON) scripts/cell_mix.py --def $(FAULT_CASES)/case_layout.def $(call check_lefs,case) \
	  --hold-limit $(CHECK_HOLD_AREA_$*) --slvt-limit $(CHECK_SLVT_SHARE)
fault-utilization:
	@$(PYTHON) scripts/utilization.py --placed $(FAULT_CASES)/case_layout.def --routed $(FAULT_CASES)/case_layout.def \
	  $(call check_lefs,case) --target $(CHECK_UTILIZATION_mysid_engine) --tolerance $(CHECK_UTILIZATION_TOLERANCE)

check-faults:
	@mkdir -p $(FAULT_LOGS)
	@$(PYTHON) $(FAULT_GENERATOR) $(FAULT_CASES)
	$(call expect_failure,flat-timing-slow,fault-flat-timing-slow-a0)
	$(call expect_failure,flat-timing-fast,fault-flat-timing-fast-a0)
	$(call expect_failure,flat-timing-fast-b0,fault-flat-timing-fast-b0)
	$(call expect_failure,clock-insertion-slow,fault-clock-insertion-slow-a0)
	$(call expect_failure,clock-nets,fault-clock-nets)
	$(call expect_failure,clock-nets-virtual,fault-clock-nets-virtual)
	$(call expect_failure,b0-counts,fault-b0-counts)
	$(call expect_failure,b0-counts-b0,fault-b0-counts-b0)
	$(call expect_failure,cell-mix,fault-cell-mix-a0)
	$(call expect_failure,cell-mix-b0,fault-cell-mix-b0)
	$(call expect_failure,utilization,fault-utilization)
	@echo "every own check failed on its bad input"
