# Mysid-TG

LEVELS = mysid_engine mysid_builder mysid_tg
SIGNOFF ?= signoff
SIGNOFF_THREADS ?= 4
SOURCE_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: all ci test model bench early check-floorplan layouts signoff signoff-levels clean
all: ci

include flow/flow.mk
include flow/top.mk
include tools/sim.mk
include scripts/checks.mk
include eco/eco.mk
include flow/handoff.mk

# Model checking of the credit link and the engine pipeline
model:
	$(MAKE) -C model

# Sign-off command on the sources of every level
bench: $(foreach level,$(LEVELS),bench-$(level))

bench-%:
	@echo "source checks of $*: $(SOURCE_CHECKS)"
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_THREADS) --only $(SOURCE_CHECKS) --out build/signoff/$*.sources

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
ci test:
	$(MAKE) bench
	$(MAKE) ci-flow
	$(MAKE) check-floorplan
	$(MAKE) early PARTITION_VIEW_STAGE=3_place
	@echo "continuous integration checks passed"

# Every level from a clean checkout to GDS, then the whole sign-off runs,
# partitions first, and the project's own checks
SIGNOFF_LEVEL_THREADS ?= 6

layouts:
	$(MAKE) final-mysid_engine final-mysid_builder
	$(MAKE) views
	$(MAKE) final-mysid_tg

signoff-levels:
	@mkdir -p build/signoff
	@for level in $(LEVELS); do \
	  echo "whole sign-off run of $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_LEVEL_THREADS) > build/signoff/$$level.log 2>&1; \
	  tail -1 build/signoff/$$level.log; \
	done

signoff: layouts
	$(MAKE) signoff-levels
	-$(MAKE) own-checks
	-$(MAKE) scan-checks
	@echo "summary"
	@for level in $(LEVELS); do tail -1 build/signoff/$$level.log; done
	@! grep -L "^SIGNOFF PASS" $(foreach level,$(LEVELS),build/signoff/$(level).log) | grep -q .

clean:
	rm -rf build/*
