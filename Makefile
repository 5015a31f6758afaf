# Mysid-TG

LEVELS = mysid_engine mysid_builder mysid_tg
SIGNOFF ?= signoff
SIGNOFF_THREADS ?= 4
SOURCE_CHECKS ?= lock,design,bench,mutants,coverage
REVISION ?= a0

# Constraint overlays of the B0 levels
# Each B0 level reads its own SDC and then the overlay, which is the same
# for every level.
B0_SDC_OVERLAY_mysid_engine = eco/constraints/b0.sdc
B0_SDC_OVERLAY_mysid_builder = eco/constraints/b0.sdc
B0_SDC_OVERLAY_mysid_tg = eco/constraints/b0.sdc

.PHONY: all ci test model bench early check-floorplan layouts signoff signoff-summary fault-peak-memory clean
all: ci

include flow/flow.mk
include flow/top.mk
include tools/sim.mk
include scripts/checks.mk
include eco/eco.mk
include flow/handoff.mk
include flow/pictures.mk

# Model checking of the credit link and the engine pipeline
model:
	$(MAKE) -C model

# Sign-off command on the sources of every level
bench: $(foreach level,$(LEVELS),bench-$(level))

bench-%:
	@echo "source checks of $*: $(SOURCE_CHECKS)"
	$(SIGNOFF) run signoff/$*.toml -j $(or $(SIGNOFF_THREADS_$*),$(SIGNOFF_THREADS)) --only $(SOURCE_CHECKS) \
	  --out build/signoff/$*.sources

# Sign-off command on constraints and taps before routing
early: early-mysid_engine early-mysid_builder early-mysid_tg

early-mysid_engine: build/mysid_engine/globalplace.done
	@echo "early checks of mysid_engine on its global placement"
	$(SIGNOFF) run signoff/mysid_engine.toml -j $(SIGNOFF_THREADS) --early $(mysid_engine_RESULTS)/3_3_place_gp.def --out build/signoff/mysid_engine.early

early-mysid_builder: build/mysid_builder/synth.v
	@echo "early checks of mysid_builder on its synthesized netlist"
	$(SIGNOFF) run signoff/mysid_builder.toml -j $(SIGNOFF_THREADS) --early build/mysid_builder/synth.v --out build/signoff/mysid_builder.early

early-mysid_tg: build/mysid_tg/synth.v
	@echo "early checks of mysid_tg on its synthesized netlist"
	$(SIGNOFF) run signoff/mysid_tg.toml -j $(SIGNOFF_THREADS) --early build/mysid_tg/synth.v --out build/signoff/mysid_tg.early

# Floorplan and scan targets on the engine's global placement
check-floorplan: build/mysid_engine/globalplace.done
	@echo "floorplan and scan checks of mysid_engine"
	$(PYTHON) scripts/check_floorplan.py --level mysid_engine --def $(mysid_engine_RESULTS)/3_3_place_gp.def

# Continuous integration
# The source checks of the three levels and the flow share no files, so they
# run side by side. The top's mutants take most of the time, so its source
# checks get the most threads. The early checks of the top wait for the
# views of the placed partitions.
CI_JOBS ?= 6
SIGNOFF_THREADS_mysid_engine ?= 2
SIGNOFF_THREADS_mysid_builder ?= 4
SIGNOFF_THREADS_mysid_tg ?= 8

ci test:
	$(MAKE) -j $(CI_JOBS) --output-sync=target bench ci-flow check-floorplan early PARTITION_VIEW_STAGE=3_place
	@echo "continuous integration checks passed"

layouts:
	$(MAKE) -j2 final-mysid_engine final-mysid_builder
	$(MAKE) views
	$(MAKE) final-mysid_tg

# Every level of both revisions from a clean checkout
# A0 is laid out first. The partitions' whole runs of both revisions then
# run side by side, B0 as soon as the ECO of the partitions is done, while
# the top's ECO waits for the B0 views. The top's whole runs take most of
# the memory, so they run alone, each with the own checks of the revision
# before it. Each step writes its log, exit status, wall time and peak
# memory to build/signoff/steps, and the summary judges them all.
SIGNOFF_LEVEL_THREADS ?= 6
CHECK_JOBS ?= 2
STEP_DIR = build/signoff/steps

# Each whole run writes build/signoff/NAME, where the top's run finds the
# partitions' reports of the same GDS for its levels check.
whole_run = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_LEVEL_THREADS)
command_layout-mysid_engine = $(MAKE) final-mysid_engine
command_layout-mysid_builder = $(MAKE) final-mysid_builder
command_views = $(MAKE) views
command_layout-mysid_tg = $(MAKE) final-mysid_tg
command_eco-partitions = $(MAKE) $(foreach partition,$(PARTITIONS),eco-$(partition))
command_eco-top = $(MAKE) views-b0 eco-$(TOP)
$(foreach level,$(LEVELS),$(eval command_run-$(level) = $(call whole_run,$(level))))
$(foreach level,$(LEVELS),$(eval command_run-$(level)_b0 = $(call whole_run,$(level)_b0)))
$(foreach level,$(DFT_LEVELS),$(foreach check,scan reset,$(eval command_$(check)-$(level)_b0 = $(MAKE) $(check)-$(level) REVISION=b0)))

# Steps that must pass before a step can run
needs_views = layout-mysid_engine layout-mysid_builder
needs_layout-mysid_tg = views
$(foreach level,$(LEVELS),$(eval needs_run-$(level) = layout-$(level)))
needs_eco-partitions = layout-mysid_tg
needs_eco-top = eco-partitions
$(foreach level,$(PARTITIONS),$(eval needs_run-$(level)_b0 = eco-partitions))
needs_run-mysid_tg_b0 = eco-top
needs_handoff = eco-top
needs_timing-summary = eco-top

# Own checks and simulations of each revision
A0_SIM_STEPS = $(foreach level,$(DFT_LEVELS),scan-$(level) reset-$(level)) scan-fault reset-fault
B0_SIM_STEPS = $(foreach level,$(DFT_LEVELS),scan-$(level)_b0 reset-$(level)_b0)
A0_CHECK_STEPS = $(call own_check_targets,a0) check-faults fault-frozen fault-timing-summary dft-cells $(A0_SIM_STEPS)
B0_CHECK_STEPS = $(call own_check_targets,b0) check-frozen-b0 dft-cells_b0 $(B0_SIM_STEPS)
$(foreach step,$(A0_CHECK_STEPS),$(eval needs_$(step) = layout-mysid_tg))
$(foreach step,$(B0_CHECK_STEPS),$(eval needs_$(step) = eco-top))

# Order the steps that share files
command_dft-cells = $(MAKE) build/dft/cells/asap7.v REVISION=a0
command_dft-cells_b0 = $(MAKE) build/dft_b0/cells/asap7.v REVISION=b0
$(addprefix step-,$(A0_SIM_STEPS)): step-dft-cells
$(addprefix step-,$(B0_SIM_STEPS)): step-dft-cells_b0
step-scan-fault step-reset-fault: step-scan-mysid_engine
step-run-mysid_engine_b0 step-run-mysid_builder_b0 step-eco-top: step-eco-partitions

SIGNOFF_STEPS = layout-mysid_engine layout-mysid_builder views layout-mysid_tg \
  run-mysid_engine run-mysid_builder eco-partitions run-mysid_engine_b0 run-mysid_builder_b0 eco-top \
  run-mysid_tg $(A0_CHECK_STEPS) run-mysid_tg_b0 $(B0_CHECK_STEPS) fault-peak-memory handoff timing-summary

# Run one step into its log with its duration and peak memory
# A step whose prerequisite did not pass is skipped, which counts as failed.
shell_quote = '$(subst ','\'',$(1))'
step-%:
	@mkdir -p $(STEP_DIR)
	@for need in $(needs_$*); do \
	  if [ "$$(cat $(STEP_DIR)/$$need.status 2>/dev/null)" != 0 ]; then \
	    echo "$$need did not pass" > $(STEP_DIR)/$*.log; echo skipped > $(STEP_DIR)/$*.status; \
	    echo 0 > $(STEP_DIR)/$*.seconds; echo 0 > $(STEP_DIR)/$*.memory; \
	    echo "$$(date -u +%T) skip  $*: $$need did not pass"; exit 0; \
	  fi; \
	done; \
	echo "$$(date -u +%T) start $*"; \
	$(PYTHON) scripts/peak_memory.py --memory $(STEP_DIR)/$*.memory --seconds $(STEP_DIR)/$*.seconds \
	  -- sh -c $(call shell_quote,$(or $(command_$*),$(MAKE) $*)) > $(STEP_DIR)/$*.log 2>&1; status=$$?; \
	echo $$status > $(STEP_DIR)/$*.status; \
	echo "$$(date -u +%T) end   $* after $$(cat $(STEP_DIR)/$*.seconds) s, $$(cat $(STEP_DIR)/$*.memory) GB, exit $$status"

# Show the memory sampler failing where it cannot read memory
# A real command must give a peak above zero, and a missing or empty process
# folder must fail the command however it ends.
PEAK_MEMORY_CASES = build/signoff/peak_memory_cases
fault-peak-memory:
	@rm -rf $(PEAK_MEMORY_CASES) && mkdir -p $(PEAK_MEMORY_CASES)/empty_proc
	@echo "expecting a pass on a real command"
	@$(PYTHON) scripts/peak_memory.py --memory $(PEAK_MEMORY_CASES)/real.memory -- sleep 2
	@awk '{ if ($$1 + 0 > 0) print "PASS  real command peaked at " $$1 " GB"; else { print "FAIL  real command read " $$1; exit 1 } }' \
	  $(PEAK_MEMORY_CASES)/real.memory
	@for case in missing_proc:$(PEAK_MEMORY_CASES)/no_proc empty_proc:$(PEAK_MEMORY_CASES)/empty_proc; do \
	  name=$${case%%:*}; \
	  echo "expecting a failure: $$name"; \
	  if $(PYTHON) scripts/peak_memory.py --proc $${case#*:} --memory $(PEAK_MEMORY_CASES)/$$name.memory -- sleep 2 \
	    > $(PEAK_MEMORY_CASES)/$$name.log 2>&1; then \
	    echo "FAIL  $$name passed its bad input"; exit 1; \
	  fi; \
	  grep -q '^unreadable$$' $(PEAK_MEMORY_CASES)/$$name.memory || { echo "FAIL  $$name wrote a figure"; exit 1; }; \
	  sed 's/^/  /' $(PEAK_MEMORY_CASES)/$$name.log; \
	  echo "PASS  $$name failed as expected"; \
	done
	@echo "the memory sampler failed on every bad input"

signoff:
	@rm -rf $(STEP_DIR)
	@echo "$$(date -u '+%F %T') sign-off of every level, A0 then B0"
	@$(MAKE) --no-print-directory -j2 step-layout-mysid_engine step-layout-mysid_builder
	@$(MAKE) --no-print-directory step-views
	@$(MAKE) --no-print-directory step-layout-mysid_tg
	@$(MAKE) --no-print-directory -j5 step-run-mysid_engine step-run-mysid_builder \
	  step-run-mysid_engine_b0 step-run-mysid_builder_b0 step-eco-top
	@$(MAKE) --no-print-directory step-run-mysid_tg
	@$(MAKE) --no-print-directory -j $(CHECK_JOBS) step-run-mysid_tg_b0 $(addprefix step-,$(A0_CHECK_STEPS))
	@$(MAKE) --no-print-directory -j $(CHECK_JOBS) $(addprefix step-,$(B0_CHECK_STEPS))
	@$(MAKE) --no-print-directory step-fault-peak-memory step-handoff
	@$(MAKE) --no-print-directory step-timing-summary
	@$(MAKE) --no-print-directory signoff-summary

# Summary of every step
# A whole run is PASS only on SIGNOFF PASS. SIGNOFF OPEN, where every failed
# check is a row of signoff/pending, is shown as OPEN: the level is not
# signed off, but the target fails only on a FAIL.
signoff-summary:
	@mkdir -p build/signoff
	@failed=0; open=0; \
	echo "summary of the sign-off steps with wall time and peak memory, logs in $(STEP_DIR)" > build/signoff/summary.txt; \
	for step in $(SIGNOFF_STEPS); do \
	  status=$$(cat $(STEP_DIR)/$$step.status 2>/dev/null || echo "not run"); \
	  seconds=$$(cat $(STEP_DIR)/$$step.seconds 2>/dev/null || echo 0); \
	  memory=$$(cat $(STEP_DIR)/$$step.memory 2>/dev/null || echo -); \
	  result=FAIL; note=""; \
	  case $$step in \
	    run-*) verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(STEP_DIR)/$$step.log 2>/dev/null | tail -1); \
	      note="$${verdict:-no verdict}"; \
	      case "$$verdict" in "SIGNOFF PASS") result=PASS;; "SIGNOFF OPEN") result=OPEN; note="$$note, failed only on rows of signoff/pending";; esac;; \
	    *) case "$$status" in 0) result=PASS;; [0-9]*) note="exit $$status";; *) note="$$status $$(head -1 $(STEP_DIR)/$$step.log 2>/dev/null)";; esac;; \
	  esac; \
	  [ $$result = FAIL ] && failed=$$((failed + 1)); [ $$result = OPEN ] && open=$$((open + 1)); \
	  printf '%-4s  %-44s %6s s %7s GB  %s\n' $$result $$step $$seconds $$memory "$$note"; \
	  [ $$result = PASS ] || grep -E '^(FAIL|OPEN|ERROR) ' $(STEP_DIR)/$$step.log 2>/dev/null | tail -3 | sed 's/^/        /'; \
	done >> build/signoff/summary.txt; \
	if [ $$failed = 0 ] && [ $$open = 0 ]; then echo "SIGNED OFF: every step passed"; \
	else echo "NOT SIGNED OFF: $$failed failed, $$open open"; fi >> build/signoff/summary.txt; \
	cat build/signoff/summary.txt; \
	[ $$failed = 0 ]

clean:
	rm -rf build/*
