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
include eco/c0/c0.mk
include flow/handoff.mk
include flow/pictures.mk
include tools/utilization_study.mk

# Model checking of the credit link and the engine pipeline
model:
	$(MAKE) -C model

# Sign-off command on the sources of every level
bench: $(foreach level,$(LEVELS),bench-$(level)) bench-mysid_engine_c0

# The C0 engine's sources are the patched copy
bench-mysid_engine_c0: c0-sources

bench-%:
	@echo "source checks of $*: $(SOURCE_CHECKS)"
	$(SIGNOFF) run signoff/$*.toml -j $(or $(SIGNOFF_THREADS_$*),$(SIGNOFF_THREADS)) --only $(SOURCE_CHECKS) \
	  --out build/signoff/$*.sources

# Sign-off command on constraints and taps before routing
early: early-mysid_engine early-mysid_builder early-mysid_tg early-mysid_engine_c0

early-mysid_engine: build/mysid_engine/globalplace.done
	@echo "early checks of mysid_engine on its global placement"
	$(SIGNOFF) run signoff/mysid_engine.toml -j $(SIGNOFF_THREADS) --early $(mysid_engine_RESULTS)/3_3_place_gp.def --out build/signoff/mysid_engine.early

early-mysid_engine_c0: build/mysid_engine_c0/globalplace.done
	@echo "early checks of mysid_engine_c0 on its global placement"
	$(SIGNOFF) run signoff/mysid_engine_c0.toml -j $(SIGNOFF_THREADS) --early $(mysid_engine_c0_RESULTS)/3_3_place_gp.def --out build/signoff/mysid_engine_c0.early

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
SIGNOFF_THREADS_mysid_engine_c0 ?= 2
SIGNOFF_THREADS_mysid_builder ?= 4
SIGNOFF_THREADS_mysid_tg ?= 8

ci test:
	$(MAKE) -j $(CI_JOBS) --output-sync=target bench ci-flow check-floorplan early \
	  equivalence-mysid_builder fault-equivalence-mysid_builder PARTITION_VIEW_STAGE=3_place
	@echo "continuous integration checks passed"

layouts:
	$(MAKE) -j2 final-mysid_engine final-mysid_builder
	$(MAKE) views
	$(MAKE) final-mysid_tg

# Every level of every revision from a clean checkout
# The steps run side by side in four lanes of pinned threads, 15 in all. A
# lane runs its steps one after the other, and a step also waits for the
# steps whose files it reads, so that no two makes share a build folder.
#   builder lane (6): builder layout, builder run, top A0 run, then the
#     top's A0 checks in three chains
#   layout lane (4): engine layout, views, top layout, both B0 ECOs, the C0
#     top's ECO, engine B0 run, then with the engine lane's threads the
#     builder B0 run, the top's B0 run and the top's C0 run, then the top's
#     B0 and C0 checks in three chains each. The top's C0 run comes last,
#     when the builder lane has ended, so it takes that lane's threads too.
#   engine lane (4): engine run, C0 engine layout, C0 engine run
#   check lane (1): simulations, bad inputs, pictures, hand-off views and
#     the partitions' own checks
# The timing summary waits for every other step. The README's section on
# the sign-off schedule gives the measured figures behind these counts.
STEP_DIR ?= build/signoff/steps
SIGNOFF_JOBS ?= 16
TOP_CHECK_LANES ?= 3

# Dry run of the schedule
# With STEP_STUB set to a folder of NAME.seconds files, each step sleeps for
# its time divided by STEP_STUB_SCALE instead of running its command.
STEP_STUB ?=
STEP_STUB_SCALE ?= 60

# Threads of each whole run
WHOLE_RUN_THREADS_mysid_engine ?= 4
WHOLE_RUN_THREADS_mysid_engine_b0 ?= 4
WHOLE_RUN_THREADS_mysid_builder ?= 6
WHOLE_RUN_THREADS_mysid_builder_b0 ?= 8
WHOLE_RUN_THREADS_mysid_tg ?= 6
WHOLE_RUN_THREADS_mysid_tg_b0 ?= 8
WHOLE_RUN_THREADS_mysid_engine_c0 ?= 4
WHOLE_RUN_THREADS_mysid_tg_c0 ?= 12

# Each whole run writes build/signoff/NAME, where the top's run finds the
# partitions' reports of the same GDS for its levels check.
whole_run = $(SIGNOFF) run signoff/$(1).toml -j $(WHOLE_RUN_THREADS_$(1))
command_layout-mysid_engine = $(MAKE) -j1 final-mysid_engine
command_layout-mysid_builder = $(MAKE) -j1 final-mysid_builder
command_views = $(MAKE) -j2 views
command_layout-mysid_tg = $(MAKE) -j1 final-mysid_tg
command_eco-partitions = $(MAKE) -j1 $(foreach partition,$(PARTITIONS),eco-$(partition))
command_eco-top = $(MAKE) -j1 views-b0 eco-$(TOP)
command_pictures = $(MAKE) -j1 pictures PICTURE_JOBS=1
command_handoff = $(MAKE) -j1 handoff HANDOFF_THREADS=1
$(foreach level,$(LEVELS),$(eval command_run-$(level) = $(call whole_run,$(level))))
$(foreach level,$(LEVELS),$(eval command_run-$(level)_b0 = $(call whole_run,$(level)_b0)))
C0_LEVELS = mysid_engine mysid_tg
command_layout-mysid_engine_c0 = $(MAKE) -j1 final-mysid_engine_c0
command_eco-top_c0 = $(MAKE) -j1 c0-builder-links views-c0 eco-$(TOP)_c0
$(foreach level,$(C0_LEVELS),$(eval command_run-$(level)_c0 = $(call whole_run,$(level)_c0)))
$(foreach level,$(DFT_LEVELS),$(foreach check,scan reset,$(eval command_$(check)-$(level) = $(MAKE) -j1 $(check)-$(level) SIM_THREADS=1)))
$(foreach level,$(DFT_LEVELS),$(foreach check,scan reset,$(eval command_$(check)-$(level)_b0 = $(MAKE) -j1 $(check)-$(level) REVISION=b0 SIM_THREADS=1)))
command_dft-cells = $(MAKE) -j1 build/dft/cells/asap7.v REVISION=a0
command_dft-cells_b0 = $(MAKE) -j1 build/dft_b0/cells/asap7.v REVISION=b0
$(foreach level,$(C0_LEVELS),$(foreach check,scan reset,$(eval command_$(check)-$(level)_c0 = $(MAKE) -j1 c0-builder-links $(check)-$(level) REVISION=c0 SIM_THREADS=1)))
command_dft-cells_c0 = $(MAKE) -j1 build/dft_c0/cells/asap7.v REVISION=c0
step_command = $(if $(STEP_STUB),sleep $$(( $$(cat $(STEP_STUB)/$*.seconds) / $(STEP_STUB_SCALE) )),$(or $(command_$*),$(MAKE) -j1 $*))

# Steps that must pass before a step can run
needs_views = layout-mysid_engine layout-mysid_builder
needs_layout-mysid_tg = views
$(foreach level,$(LEVELS),$(eval needs_run-$(level) = layout-$(level)))
needs_eco-partitions = layout-mysid_tg
needs_eco-top = eco-partitions
$(foreach level,$(PARTITIONS),$(eval needs_run-$(level)_b0 = eco-partitions))
needs_run-mysid_tg_b0 = eco-top
needs_pictures = eco-top eco-top_c0
needs_handoff = eco-top
needs_timing-summary = eco-top
needs_run-mysid_engine_c0 = layout-mysid_engine_c0 eco-partitions
needs_eco-top_c0 = layout-mysid_engine_c0 eco-top
needs_run-mysid_tg_c0 = eco-top_c0

# Own checks and simulations of each revision
# The own checks of a level read the extraction of its whole run.
A0_SIM_STEPS = $(foreach level,$(DFT_LEVELS),scan-$(level) reset-$(level)) scan-fault reset-fault
B0_SIM_STEPS = $(foreach level,$(DFT_LEVELS),scan-$(level)_b0 reset-$(level)_b0)
C0_SIM_STEPS = $(foreach level,$(C0_LEVELS),scan-$(level)_c0 reset-$(level)_c0)
level_steps = $(foreach step,$(1),$(if $(filter $(2),$(subst -, ,$(step))),$(step)))
A0_TOP_CHECKS = $(call level_steps,$(call own_check_targets,a0),$(TOP))
B0_TOP_CHECKS = $(call level_steps,$(call own_check_targets,b0),$(TOP)_b0)
C0_TOP_CHECKS = $(call level_steps,$(call own_check_targets,c0),$(TOP)_c0)
A0_PARTITION_CHECKS = $(filter-out $(A0_TOP_CHECKS),$(call own_check_targets,a0))
B0_PARTITION_CHECKS = $(filter-out $(B0_TOP_CHECKS),$(call own_check_targets,b0))
C0_PARTITION_CHECKS = $(filter-out $(C0_TOP_CHECKS),$(call own_check_targets,c0))
A0_CHECK_STEPS = $(call own_check_targets,a0) check-faults fault-frozen fault-timing-summary dft-cells $(A0_SIM_STEPS)
B0_CHECK_STEPS = $(call own_check_targets,b0) check-frozen-b0 dft-cells_b0 $(B0_SIM_STEPS)
C0_CHECK_STEPS = $(call own_check_targets,c0) check-frozen-c0 dft-cells_c0 $(C0_SIM_STEPS)
$(foreach step,$(A0_CHECK_STEPS),$(eval needs_$(step) = layout-mysid_tg))
$(foreach step,$(B0_CHECK_STEPS),$(eval needs_$(step) = eco-top))
$(foreach step,$(C0_CHECK_STEPS),$(eval needs_$(step) = eco-top_c0))

# Lanes
# Each step of a list waits for the step $(2) places before it, which
# makes $(2) chains.
pair_steps = $(if $(and $(firstword $(1)),$(firstword $(2))),$(eval step-$(firstword $(2)): step-$(firstword $(1)))$(call pair_steps,$(wordlist 2,$(words $(1)),$(1)),$(wordlist 2,$(words $(2)),$(2))))
stagger = $(call pair_steps,$(1),$(wordlist $(words $(wordlist 1,$(2),$(1)) next),$(words $(1)),$(1)))
BUILDER_LANE = layout-mysid_builder run-mysid_builder run-mysid_tg
LAYOUT_LANE = layout-mysid_engine views layout-mysid_tg eco-partitions eco-top eco-top_c0 run-mysid_engine_b0 \
  run-mysid_builder_b0 run-mysid_tg_b0 run-mysid_tg_c0
ENGINE_LANE = run-mysid_engine layout-mysid_engine_c0 run-mysid_engine_c0
CHECK_LANE = fault-peak-memory dft-cells $(A0_SIM_STEPS) check-faults fault-frozen fault-timing-summary \
  pictures handoff check-frozen-b0 dft-cells_b0 $(B0_SIM_STEPS) $(A0_PARTITION_CHECKS) $(B0_PARTITION_CHECKS) \
  $(C0_PARTITION_CHECKS) check-frozen-c0 dft-cells_c0 $(C0_SIM_STEPS)
$(foreach lane,BUILDER LAYOUT ENGINE CHECK,$(call stagger,$($(lane)_LANE),1))
$(call stagger,$(A0_TOP_CHECKS),$(TOP_CHECK_LANES))
$(call stagger,$(B0_TOP_CHECKS),$(TOP_CHECK_LANES))
$(call stagger,$(C0_TOP_CHECKS),$(TOP_CHECK_LANES))

# Steps that wait for another lane
step-views: step-layout-mysid_builder
step-run-mysid_engine: step-layout-mysid_engine
step-run-mysid_tg: step-run-mysid_engine step-layout-mysid_tg
step-run-mysid_builder_b0: step-run-mysid_engine
step-dft-cells: step-layout-mysid_tg
step-pictures: step-eco-top step-eco-top_c0
$(addprefix step-,$(A0_TOP_CHECKS)): step-run-mysid_tg
$(addprefix step-,$(B0_TOP_CHECKS)): step-run-mysid_tg_b0
$(addprefix step-,$(A0_PARTITION_CHECKS)): $(foreach partition,$(PARTITIONS),step-run-$(partition))
$(addprefix step-,$(B0_PARTITION_CHECKS)): $(foreach partition,$(PARTITIONS),step-run-$(partition)_b0)
step-run-mysid_engine_c0: step-eco-partitions
step-eco-top_c0: step-layout-mysid_engine_c0
step-run-mysid_tg_c0: step-run-mysid_engine_c0 step-run-mysid_builder_b0
$(addprefix step-,$(C0_TOP_CHECKS)): step-run-mysid_tg_c0
$(addprefix step-,$(C0_PARTITION_CHECKS)): step-run-mysid_engine_c0
$(addprefix step-,check-frozen-c0 dft-cells_c0 $(C0_SIM_STEPS)): step-eco-top_c0

SIGNOFF_STEPS = layout-mysid_engine layout-mysid_builder views layout-mysid_tg \
  run-mysid_engine run-mysid_builder eco-partitions run-mysid_engine_b0 run-mysid_builder_b0 eco-top \
  run-mysid_tg $(A0_CHECK_STEPS) run-mysid_tg_b0 $(B0_CHECK_STEPS) \
  layout-mysid_engine_c0 run-mysid_engine_c0 eco-top_c0 run-mysid_tg_c0 $(C0_CHECK_STEPS) \
  fault-peak-memory pictures handoff timing-summary
step-timing-summary: $(addprefix step-,$(filter-out timing-summary,$(SIGNOFF_STEPS)))

# Run one step into its log with its duration and peak memory
# A step whose prerequisite did not pass is skipped, which counts as failed.
shell_quote = '$(subst ','\'',$(1))'
step-%:
	@mkdir -p $(STEP_DIR)
	@for need in $(needs_$*); do \
	  if [ "$$(cat $(STEP_DIR)/$$need.status 2>/dev/null)" != 0 ]; then \
	    echo "$$need did not pass" > $(STEP_DIR)/$*.log; echo skipped > $(STEP_DIR)/$*.status; \
	    echo 0 > $(STEP_DIR)/$*.seconds; echo - > $(STEP_DIR)/$*.memory; \
	    echo "$$(date -u +%T) skip  $*: $$need did not pass"; exit 0; \
	  fi; \
	done; \
	echo "$$(date -u +%T) start $*"; \
	$(PYTHON) scripts/peak_memory.py --memory $(STEP_DIR)/$*.memory --seconds $(STEP_DIR)/$*.seconds \
	  -- sh -c $(call shell_quote,$(step_command)) > $(STEP_DIR)/$*.log 2>&1; status=$$?; \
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
	@echo "$$(date -u '+%F %T') sign-off of every level, A0, B0 and C0 side by side"
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) step-timing-summary
	@$(MAKE) --no-print-directory signoff-summary

# Summary of every step
# A whole run is PASS only on SIGNOFF PASS. SIGNOFF OPEN, where every failed
# check is a row of signoff/pending, is shown as OPEN: the level is not
# signed off, but the target fails only on a FAIL. An own check that exits
# with a failure is OPEN where signoff/pending has a row whose key is the
# step's name or its start up to a hyphen (check-clock-nets-mysid_engine_c0
# covers both corners); one that was skipped or did not run stays FAIL. A
# row of that form under which no step fails is itself a failure.
signoff-summary:
	@mkdir -p build/signoff
	@failed=0; open=0; rm -f $(STEP_DIR)/pending.used; touch $(STEP_DIR)/pending.used; \
	echo "summary of the sign-off steps with wall time and peak memory, logs in $(STEP_DIR)" > build/signoff/summary.txt; \
	for step in $(SIGNOFF_STEPS); do \
	  status=$$(cat $(STEP_DIR)/$$step.status 2>/dev/null || echo "not run"); \
	  seconds=$$(cat $(STEP_DIR)/$$step.seconds 2>/dev/null || echo 0); \
	  memory=$$(cat $(STEP_DIR)/$$step.memory 2>/dev/null || echo -); \
	  result=FAIL; note=""; \
	  case $$step in \
	    run-*) verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(STEP_DIR)/$$step.log 2>/dev/null | tail -1); \
	      note="$${verdict:-no verdict}"; [ "$$status" = skipped ] && note="skipped, $$(head -1 $(STEP_DIR)/$$step.log)"; \
	      case "$$verdict" in "SIGNOFF PASS") result=PASS;; "SIGNOFF OPEN") result=OPEN; note="$$note, failed only on rows of signoff/pending";; esac;; \
	    *) case "$$status" in 0) result=PASS;; [0-9]*) note="exit $$status";; *) note="$$status $$(head -1 $(STEP_DIR)/$$step.log 2>/dev/null)";; esac; \
	      row=$$(awk -v step=$$step '!/^#/ && NF && (step == $$1 || index(step, $$1 "-") == 1) { print $$1; exit }' signoff/pending); \
	      case "$$status" in [1-9]*) [ -n "$$row" ] && result=OPEN && note="$$note, row $$row of signoff/pending" && echo $$row >> $(STEP_DIR)/pending.used;; esac;; \
	  esac; \
	  [ $$result = FAIL ] && failed=$$((failed + 1)); [ $$result = OPEN ] && open=$$((open + 1)); \
	  printf '%-4s  %-44s %6s s %7s GB  %s\n' $$result $$step $$seconds $$memory "$$note"; \
	  [ $$result = PASS ] || grep -E '^(FAIL|OPEN|ERROR) ' $(STEP_DIR)/$$step.log 2>/dev/null | tail -3 | sed 's/^/        /'; \
	done >> build/signoff/summary.txt; \
	for row in $$(awk '!/^#/ && NF && $$1 !~ /:/ { print $$1 }' signoff/pending); do \
	  grep -qx $$row $(STEP_DIR)/pending.used || { failed=$$((failed + 1)); \
	    echo "FAIL  row $$row of signoff/pending: no step fails under it, so it must go" >> build/signoff/summary.txt; }; \
	done; \
	if [ $$failed = 0 ] && [ $$open = 0 ]; then echo "SIGNED OFF: every step passed"; \
	else echo "NOT SIGNED OFF: $$failed failed, $$open open"; fi >> build/signoff/summary.txt; \
	cat build/signoff/summary.txt; \
	[ $$failed = 0 ]

clean:
	rm -rf build/*
