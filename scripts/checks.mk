# Own sign-off checks of what the sign-off command does not measure

PYTHON ?= python3
CHECK_LEVELS ?= mysid_engine mysid_builder mysid_tg
CHECK_TIMEOUT ?= 3600
CHECKS_DIR = build/checks
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
check_results = build/$(1)/results/asap7/$(1)/base

# Hierarchy
CHECK_PARTS_mysid_tg = u_engine0 mysid_engine u_engine1 mysid_engine u_engine2 mysid_engine \
  u_engine3 mysid_engine u_builder mysid_builder
CHECK_MACRO_LIBS = build/macros/fakeram_256x128.lib build/macros/fakeram7_64x256.lib
CHECK_LEFS = $(foreach flavour,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(CHECK_PLATFORM)/lef/fakeram_256x128.lef $(CHECK_PLATFORM)/lef/fakeram7_64x256.lef
CHECK_LEFS_mysid_tg = build/views/mysid_engine.lef build/views/mysid_builder.lef
check_lefs = $(foreach lef,$(CHECK_LEFS) $(CHECK_LEFS_$(1)),--lef $(lef))

# Limits of the specification
CHECK_INSERTION_PS = 595
CHECK_SKEW_PS = 100
CHECK_SRAM_LEAD_PS = 20
CHECK_PARTITION_SPREAD_PS = 40
CHECK_MISMATCH_PS = 10
CHECK_TOP_SPREAD_PS = 20
CHECK_HOLD_AREA = 0.08
CHECK_SLVT_SHARE = 0.25
CHECK_ECO_SHARE = 0.03
CHECK_UTILIZATION_mysid_engine = 0.54
CHECK_UTILIZATION_mysid_builder = 0.46

# The specification gives no window for utilization, so the floorplan
# check's 3 points are used.
CHECK_UTILIZATION_TOLERANCE = 0.03

CHECK_PARTITIONS = $(filter-out mysid_tg,$(CHECK_LEVELS))
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CHECK_CORNERS = slow fast

.PHONY: own-checks check-flat-timing check-clock-insertion check-cell-mix check-utilization check-b0-counts check-faults

own-checks:
	@status=0; \
	for check in check-flat-timing check-clock-insertion check-cell-mix check-utilization check-b0-counts; do \
	  $(CHECK_MAKE) -k $$check || { echo "FAIL  $$check"; status=1; }; \
	done; \
	[ $$status = 0 ] && echo "own checks passed" || echo "own checks failed"; exit $$status

# Run a timer script with its log, showing all but the warnings
#   $(1) script, $(2) top, $(3) corner, $(4) file stem with LEVEL in it, $(5) constraints,
#   $(6) partitions, $(7) log
define run_timer
	@mkdir -p $(dir $(7))
	@echo "$(notdir $(1)) on $(2) at the $(3) corner, log $(7)"
	@start=$$(date +%s); \
	{ PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_TOP=$(2) CHECK_CORNER=$(3) CHECK_FILES=$(4) CHECK_SDC=$(5) \
	  CHECK_PARTS="$(6)" CHECK_MACRO_LIBS="$(CHECK_MACRO_LIBS)" CHECK_REPORTS=$(CHECKS_DIR)/reports \
	  CHECK_CLOCK=clk CHECK_INSERTION_PS=$(CHECK_INSERTION_PS) CHECK_SKEW_PS=$(CHECK_SKEW_PS) \
	  CHECK_SRAM_LEAD_PS=$(CHECK_SRAM_LEAD_PS) CHECK_PARTITION_SPREAD_PS=$(CHECK_PARTITION_SPREAD_PS) \
	  CHECK_MISMATCH_PS=$(CHECK_MISMATCH_PS) CHECK_TOP_SPREAD_PS=$(CHECK_TOP_SPREAD_PS) CHECK_ECO_SHARE=$(CHECK_ECO_SHARE) \
	  timeout $(CHECK_TIMEOUT) sta -no_init -exit $(1) 2>&1; echo $$? > $(7).status; } \
	  | tee $(7) | grep --line-buffered -v -e '^Warning' -e '^\[WARNING' -e 'OpenSTA' -e 'License' -e 'free software' \
	    -e 'under certain' -e 'ABSOLUTELY NO' -e '^$$'; \
	status=$$(cat $(7).status); echo "$(notdir $(1)) on $(2) at the $(3) corner took $$(( $$(date +%s) - start )) s"; \
	[ $$status = 0 ] || echo "$(notdir $(1)) on $(2) at the $(3) corner failed ($$status)"; \
	exit $$status
endef

# Timer checks of each level and corner
define timer_rules
.PHONY: check-$(1)-$(2)-$(3)
check-$(1)-$(2)-$(3):
	$$(call run_timer,scripts/$(4).tcl,$(2),$(3),$(call check_results,LEVEL)/6_final,constraints/$(2).sdc,$(CHECK_PARTS_$(2)),$(CHECKS_DIR)/logs/$(1)-$(2)-$(3).log)
endef

$(foreach level,$(CHECK_LEVELS),$(foreach corner,$(CHECK_CORNERS), \
  $(eval $(call timer_rules,flat-timing,$(level),$(corner),flat_timing)) \
  $(eval $(call timer_rules,clock-insertion,$(level),$(corner),clock_insertion)) \
  $(eval $(call timer_rules,b0-counts,$(level),$(corner),b0_counts))))

check-flat-timing: $(foreach level,$(CHECK_LEVELS),$(foreach corner,$(CHECK_CORNERS),check-flat-timing-$(level)-$(corner)))
check-clock-insertion: $(foreach level,$(CHECK_LEVELS),$(foreach corner,$(CHECK_CORNERS),check-clock-insertion-$(level)-$(corner)))
check-b0-counts: $(foreach level,$(CHECK_LEVELS),$(foreach corner,$(CHECK_CORNERS),check-b0-counts-$(level)-$(corner)))

# Layout checks of each level
check-cell-mix: $(foreach level,$(CHECK_LEVELS),check-cell-mix-$(level))
check-cell-mix-%:
	@echo "cell mix of $*"
	@$(PYTHON) scripts/cell_mix.py --def $(call check_results,$*)/6_final.def $(call check_lefs,$*) \
	  --hold-limit $(CHECK_HOLD_AREA) --slvt-limit $(CHECK_SLVT_SHARE)

check-utilization: $(foreach level,$(CHECK_PARTITIONS),check-utilization-$(level))
check-utilization-%:
	@echo "utilization of $* after placement and repair, and routed"
	@$(PYTHON) scripts/utilization.py --placed $(call check_results,$*)/3_place.def \
	  --routed $(call check_results,$*)/6_final.def $(call check_lefs,$*) \
	  --target $(CHECK_UTILIZATION_$*) --tolerance $(CHECK_UTILIZATION_TOLERANCE)

# Show that every check fails on a bad input
# Each command below must fail, and the target passes only if all do.
FAULT_CASES = $(CHECKS_DIR)/cases
FAULT_GENERATOR = tests/cases/own_checks.py
FAULT_PARTS = u_part case_part
define expect_failure
	@echo "expecting a failure: $(1)"
	@if $(CHECK_MAKE) $(2) > $(CHECKS_DIR)/logs/fault-$(1).log 2>&1; then \
	  echo "FAIL  $(1) passed its bad input"; exit 1; \
	else \
	  grep -e '^FAIL' -e 'failed' -e 'missing' $(CHECKS_DIR)/logs/fault-$(1).log | head -5; echo "PASS  $(1) failed as expected"; \
	fi
endef

.PHONY: fault-b0-counts fault-cell-mix fault-utilization
fault-flat-timing-%:
	$(call run_timer,scripts/flat_timing.tcl,case_top,$*,$(FAULT_CASES)/LEVEL,$(FAULT_CASES)/case_top.sdc,$(FAULT_PARTS),$(CHECKS_DIR)/logs/fault-flat-timing-$*.run.log)
fault-clock-insertion-%:
	$(call run_timer,scripts/clock_insertion.tcl,case_top,$*,$(FAULT_CASES)/LEVEL,$(FAULT_CASES)/case_top.sdc,$(FAULT_PARTS),$(CHECKS_DIR)/logs/fault-clock-insertion-$*.run.log)
fault-b0-counts:
	$(call run_timer,scripts/b0_counts.tcl,case_top,slow,$(FAULT_CASES)/LEVEL,$(FAULT_CASES)/case_top.sdc,$(FAULT_PARTS) u_lost case_lost,$(CHECKS_DIR)/logs/fault-b0-counts.run.log)
fault-cell-mix:
	@$(PYTHON) scripts/cell_mix.py --def $(FAULT_CASES)/case_layout.def $(call check_lefs,case) \
	  --hold-limit $(CHECK_HOLD_AREA) --slvt-limit $(CHECK_SLVT_SHARE)
fault-utilization:
	@$(PYTHON) scripts/utilization.py --placed $(FAULT_CASES)/case_layout.def --routed $(FAULT_CASES)/case_layout.def \
	  $(call check_lefs,case) --target $(CHECK_UTILIZATION_mysid_engine) --tolerance $(CHECK_UTILIZATION_TOLERANCE)

check-faults:
	@mkdir -p $(CHECKS_DIR)/logs
	@$(PYTHON) $(FAULT_GENERATOR) $(FAULT_CASES)
	$(call expect_failure,flat-timing-slow,fault-flat-timing-slow)
	$(call expect_failure,flat-timing-fast,fault-flat-timing-fast)
	$(call expect_failure,clock-insertion-slow,fault-clock-insertion-slow)
	$(call expect_failure,b0-counts,fault-b0-counts)
	$(call expect_failure,cell-mix,fault-cell-mix)
	$(call expect_failure,utilization,fault-utilization)
	@echo "every own check failed on its bad input"
