# Layout pictures

PICTURE_DIR = build/pictures
PICTURE_JOBS ?= 2
PICTURE_TIMEOUT ?= 600
draw_picture = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  timeout $(PICTURE_TIMEOUT) openroad -no_init -no_splash -threads 1 -exit
PARTITION_PICTURE_INPUTS = flow/scripts/picture.tcl flow/scripts/shrink_png.py
TOP_PICTURE_INPUTS = flow/$(TOP)/picture.tcl flow/scripts/shrink_png.py

# Pictures of every level and revision
# The placement of A0 is read from its placed DEF. B0 has no placement
# stage of its own, so its placement is its routed DEF without the wires.
PICTURES = $(foreach level,$(PARTITIONS) $(TOP),runs/$(level)_place.png runs/$(level)_route.png \
  runs/$(level)_b0_place.png runs/$(level)_b0.png) runs/$(TOP)_clock.png \
  runs/mysid_engine_c0_place.png runs/mysid_engine_c0.png runs/$(TOP)_c0.png

.PHONY: pictures
pictures:
	$(MAKE) --no-print-directory -j $(PICTURE_JOBS) $(PICTURES)
	@echo "pictures of every level and revision in runs/"

# Draw a partition's DEF at about 1000 pixels, or 800 with its wires, and halve it
#   $(1) picture, $(2) DEF, $(3) macros, $(4) placement only
define partition_picture
$(1): $(2) $(PARTITION_PICTURE_INPUTS)
	@mkdir -p $(PICTURE_DIR)
	@echo "drawing $$@ from $(2)"
	rm -f $$(IMAGE_FILE)
	$(draw_picture) $(CURDIR)/flow/scripts/picture.tcl > $(PICTURE_DIR)/$$(picture).log 2>&1 \
	  || { tail -20 $(PICTURE_DIR)/$$(picture).log; exit 1; }
	$(PYTHON) flow/scripts/shrink_png.py $$(IMAGE_FILE) $$@

$(1): picture := $(notdir $(basename $(1)))
$(1): export MACRO_NAMES := $(3)
$(1): export PICTURE_DEF := $(abspath $(2))
$(1): export IMAGE_FILE := $(abspath $(PICTURE_DIR)/$(notdir $(basename $(1)))_full.png)
$(if $(4),$(1): export PICTURE_PLACEMENT := 1,$(1): export PICTURE_PIXELS := 800)
endef

$(foreach partition,$(PARTITIONS), \
  $(eval $(call partition_picture,runs/$(partition)_place.png,$($(partition)_RESULTS)/3_place.def,$(MACROS_$(partition)),placement)) \
  $(eval $(call partition_picture,runs/$(partition)_route.png,$($(partition)_RESULTS)/6_final.def,$(MACROS_$(partition)))) \
  $(eval $(call partition_picture,runs/$(partition)_b0_place.png,$($(partition)_B0_RESULTS)/6_final.def,$(MACROS_$(partition)),placement)) \
  $(eval $(call partition_picture,runs/$(partition)_b0.png,$($(partition)_B0_RESULTS)/6_final.def,$(MACROS_$(partition)))))

# Draw the top at 0.1 um a pixel and halve it twice
#   $(1) picture, $(2) DEF, $(3) partition views, $(4) placement only
define top_picture
$(1): $(2) $(TOP_PICTURE_INPUTS)
	@mkdir -p $(PICTURE_DIR)
	@echo "drawing $$@ from $(2)"
	rm -f $$(IMAGE_FILE)
	$(draw_picture) $(CURDIR)/flow/$(TOP)/picture.tcl > $(PICTURE_DIR)/$$(picture).log 2>&1 \
	  || { tail -20 $(PICTURE_DIR)/$$(picture).log; exit 1; }
	$(PYTHON) flow/scripts/shrink_png.py $$(IMAGE_FILE) $(PICTURE_DIR)/$$(picture)_half.png
	$(PYTHON) flow/scripts/shrink_png.py $(PICTURE_DIR)/$$(picture)_half.png $$@

$(1): picture := $(notdir $(basename $(1)))
$(1): export VIEW_DIR := $(abspath $(3))
$(1): export PARTITIONS := $(PARTITIONS)
$(1): export PICTURE_DEF := $(abspath $(2))
$(1): export IMAGE_FILE := $(abspath $(PICTURE_DIR)/$(notdir $(basename $(1)))_full.png)
$(if $(4),$(1): export PICTURE_PLACEMENT := 1)
endef

$(eval $(call top_picture,runs/$(TOP)_place.png,$($(TOP)_RESULTS)/3_place.def,$(VIEW_DIR),placement))
$(eval $(call top_picture,runs/$(TOP)_route.png,$($(TOP)_RESULTS)/6_final.def,$(VIEW_DIR)))
$(eval $(call top_picture,runs/$(TOP)_b0_place.png,$($(TOP)_B0_RESULTS)/6_final.def,$(ECO_VIEW_DIR),placement))
$(eval $(call top_picture,runs/$(TOP)_b0.png,$($(TOP)_B0_RESULTS)/6_final.def,$(ECO_VIEW_DIR)))

# Pictures of C0
# The engine has a placement of its own, and the top is an ECO of B0.
$(eval $(call partition_picture,runs/mysid_engine_c0_place.png,$(mysid_engine_c0_RESULTS)/3_place.def,$(MACROS_mysid_engine),placement))
$(eval $(call partition_picture,runs/mysid_engine_c0.png,$(mysid_engine_c0_RESULTS)/6_final.def,$(MACROS_mysid_engine)))
$(eval $(call top_picture,runs/$(TOP)_c0.png,$($(TOP)_C0_RESULTS)/6_final.def,$(C0_VIEW_DIR)))

# Write the top's placed DEF, which its flow keeps as a database only
$($(TOP)_RESULTS)/3_place.def: $($(TOP)_RESULTS)/3_place.odb flow/scripts/write_def.tcl
	@mkdir -p $(PICTURE_DIR)
	$($(TOP)_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_place_def STAGE=3_place \
	  > $(PICTURE_DIR)/$(TOP)_place_def.log 2>&1 || { tail -20 $(PICTURE_DIR)/$(TOP)_place_def.log; exit 1; }

# Draw the A0 top's clock nets over its dimmed cells, with every clock buffer marked
CLOCK_PICTURE_FILES = $(addprefix $(PICTURE_DIR)/$(TOP)_clock_,cells.png nets.png buffers.txt)
runs/$(TOP)_clock.png: $($(TOP)_RESULTS)/6_final.def flow/$(TOP)/clock_picture.tcl flow/scripts/clock_picture.py flow/scripts/shrink_png.py
	@mkdir -p $(PICTURE_DIR)
	@echo "drawing $@ from $<"
	rm -f $(CLOCK_PICTURE_FILES)
	VIEW_DIR=$(abspath $(VIEW_DIR)) PARTITIONS="$(PARTITIONS)" PICTURE_DEF=$(abspath $<) PICTURE_RESOLUTION=0.2 \
	  CELLS_FILE=$(abspath $(word 1,$(CLOCK_PICTURE_FILES))) CLOCK_FILE=$(abspath $(word 2,$(CLOCK_PICTURE_FILES))) \
	  BUFFER_FILE=$(abspath $(word 3,$(CLOCK_PICTURE_FILES))) \
	  $(draw_picture) $(CURDIR)/flow/$(TOP)/clock_picture.tcl > $(PICTURE_DIR)/$(TOP)_clock.log 2>&1 \
	  || { tail -20 $(PICTURE_DIR)/$(TOP)_clock.log; exit 1; }
	$(PYTHON) flow/scripts/clock_picture.py --cells $(word 1,$(CLOCK_PICTURE_FILES)) \
	  --clock $(word 2,$(CLOCK_PICTURE_FILES)) --buffers $(word 3,$(CLOCK_PICTURE_FILES)) --out $@
