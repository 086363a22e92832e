# Malkoha-BCG: synthesis, layout, checks and sign-off of the tile and the cluster.
# The tools' own commands and options are in tools/tools.mk.

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:

THREADS ?= 8
BUILD ?= build
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_RUN = $(SIGNOFF) run -j $(THREADS)

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set: it names the installed OpenROAD flow, whose ASAP7 platform the build reads)
endif
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# The constraints source sign-off's sdc.tcl for their port budgets
SIGNOFF_SDC_DIR ?= /opt/signoff

export THREADS PLATFORM_DIR

LEVELS := tile cluster
MODES := func shift capture
STAGES := floorplan place cts route final

# Levels: top module and sources from designs/LEVEL.json, constraints by mode
json_resets = $(shell $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join(entry["port"] for entry in [design["reset"], *(design.get("more_resets") or [])]))' $(1))
json_list = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(1) $(2))

TOP_tile := bcg_tile
TOP_cluster := bcg_cluster
$(foreach level,$(LEVELS),$(eval RTL_$(level) := $(call json_list,designs/$(level).json,files)))
$(foreach level,$(LEVELS),$(eval RESETS_$(level) := $(call json_resets,designs/$(level).json)))
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(eval SDC_$(mode)_$(level) := constraints/$(level)_$(mode).sdc)))
SDC_FILES_tile := $(wildcard constraints/tile_*.sdc)
SDC_FILES_cluster := $(wildcard constraints/cluster_*.sdc)

# Synthesis: the cluster takes the tile as a black box, to be placed as a hardened block
SYNTH_RTL_tile = $(RTL_tile)
SYNTH_RTL_cluster = $(RTL_cluster)
SYNTH_BLACKBOXES_tile :=
SYNTH_BLACKBOXES_cluster := bcg_tile
SYNTH_MACROS := fakeram7_64x256 fakeregfile_64x64

include tools/tools.mk

.PHONY: all synth-tile synth-cluster equiv-tile equiv-tile-place early check signoff FORCE
all: synth-tile synth-cluster

# Hash stamps. A stamp holds the checksums of a step's inputs and its settings,
# and is rewritten only when they change, so a step is redone when the content
# of an input changes and not when a file's date does.
# stamp(settings, files)
define stamp
@mkdir -p $(@D)
@missing=""; for file in $(2); do [ -f "$$file" ] || missing="$$missing $$file"; done; \
  if [ -n "$$missing" ]; then echo "make: $(@F) of $(@D): missing$$missing" >&2; exit 1; fi
@{ printf '%s\n' $(1); sha256sum $(2) </dev/null; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# Synthesis
$(BUILD)/%/synth.stamp: FORCE
	$(call stamp,"$(TOOL_VERSIONS)" "$(TOP_$*)" "$(RESETS_$*)" "$(SYNTH_BLACKBOXES_$*)" "$(SYNTH_MACROS)" "$(PLATFORM_DIR)",$(SYNTH_RTL_$*) $(SDC_FILES_$*) designs/$*.json $(SYNTH_TOOL_FILES))

synth-tile: $(BUILD)/tile/synth.v
synth-cluster: $(BUILD)/cluster/synth.v

# Equivalence of the tile's netlists with its RTL
$(BUILD)/tile/equiv/%.stamp: FORCE $(BUILD)/tile/%.v $(BUILD)/tile/synth.v
	$(call stamp,"$(TOOL_VERSIONS)" "$(PLATFORM_DIR)",$(BUILD)/tile/$*.v $(BUILD)/tile/synth/reference.v $(EQUIV_TOOL_FILES))

$(BUILD)/tile/equiv/synth.pass: $(BUILD)/tile/equiv/synth.stamp
	$(call equiv_run,tile,$(BUILD)/tile/synth.v,synth,)
	touch $@

$(BUILD)/tile/equiv/place.pass: $(BUILD)/tile/equiv/place.stamp
	$(call equiv_run,tile,$(BUILD)/tile/place.v,place,scan)
	touch $@

equiv-tile: $(BUILD)/tile/equiv/synth.pass
equiv-tile-place: $(BUILD)/tile/equiv/place.pass

# Layout stages. Stage STAGE of level LEVEL runs flow/STAGE.tcl in one session
# of the router, from the project's root, with these variables in its
# environment, and must write $OUT_DIR/STAGE.odb and $OUT_DIR/STAGE.def:
#   NETLIST    the level's synthesized netlist
#   OUT_DIR    the level's build folder, which holds the earlier stages
#   SDC        the functional constraints; SDC_SHIFT and SDC_CAPTURE the test modes'
#   RTL_DIR    the RTL, for the units' instance names
#   TILE_DIR   the tile's build folder, with the abstract tile.lef that its placement writes
#   TILE_LIB   the tile's SS view, once its views are built
#   DESIGN     tile or cluster
#   TOP, STAGE, THREADS, PLATFORM_DIR
# The tile's views stage runs flow/views.tcl once for each corner, with
# VIEW_CORNER (SS, TT or FF), VIEW_LIB and VIEW_LEF naming the files to write.
previous_floorplan :=
previous_place := floorplan
previous_cts := place
previous_route := cts
previous_final := route

TILE_DIR := $(BUILD)/tile
TILE_ABSTRACT := $(TILE_DIR)/tile.lef
TILE_VIEWS := $(TILE_DIR)/views
TILE_LEF := $(TILE_VIEWS)/bcg_tile.lef
TILE_LIB_SS := $(TILE_VIEWS)/bcg_tile_SS.lib
TILE_LIB_TT := $(TILE_VIEWS)/bcg_tile_TT.lib
TILE_LIB_FF := $(TILE_VIEWS)/bcg_tile_FF.lib
TILE_GDS := $(TILE_DIR)/final.gds
TILE_VIEW_FILES := $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_TT) $(TILE_LIB_FF)

stage_script = flow/$(2).tcl
FLOW_STAGE_SCRIPTS := $(foreach stage,$(STAGES) views,flow/$(stage).tcl)
FLOW_SHARED = $(filter-out $(FLOW_STAGE_SCRIPTS) flow/check_floorplan.py flow/picture.tcl,$(wildcard flow/*.tcl flow/*.py))

stage_environment = DESIGN=$(1) TOP=$(TOP_$(1)) STAGE=$(2) OUT_DIR=$(BUILD)/$(1) \
  NETLIST=$(BUILD)/$(1)/synth.v SDC=$(SDC_func_$(1)) SDC_SHIFT=$(SDC_shift_$(1)) SDC_CAPTURE=$(SDC_capture_$(1)) \
  RTL_DIR=rtl TILE_DIR=$(TILE_DIR) $(if $(wildcard $(TILE_LIB_SS)),TILE_LIB=$(TILE_LIB_SS))

# The cluster places the tile by its abstract, and takes its timing view once there is one
stage_inputs = $(BUILD)/$(1)/$(if $(previous_$(2)),$(previous_$(2)).odb,synth.v) \
  $(if $(filter cluster,$(1)),$(TILE_ABSTRACT) $(wildcard $(TILE_LIB_SS))$(if $(filter final,$(2)), $(TILE_GDS)))

define stage_rules
$(BUILD)/$(1)/$(2).stamp: FORCE $(call stage_inputs,$(1),$(2))
	@[ -f $(call stage_script,$(1),$(2)) ] || { echo "make: $(call stage_script,$(1),$(2)) does not exist yet, so the $(2) stage of the $(1) cannot run" >&2; exit 1; }
	$$(call stamp,"$$(TOOL_VERSIONS)" "$$(PLATFORM_DIR)",$(call stage_script,$(1),$(2)) $$(FLOW_SHARED) $$(SDC_FILES_$(1)) $(call stage_inputs,$(1),$(2)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	$(call stage_environment,$(1),$(2)) \
	  $$(PNR_RUN) $$(PNR_RECORD) $(BUILD)/$(1)/$(2).run.json -log $(BUILD)/$(1)/$(2).log $(call stage_script,$(1),$(2))
	@[ -f $$@ ] || { echo "make: $(call stage_script,$(1),$(2)) ended without writing $$@" >&2; exit 1; }

$(BUILD)/$(1)/$(2).def: $(BUILD)/$(1)/$(2).odb
	@[ -f $$@ ] || { echo "make: $(call stage_script,$(1),$(2)) wrote no $$@" >&2; exit 1; }

.PHONY: $(2)-$(1)
$(2)-$(1): $(BUILD)/$(1)/$(2).odb
endef

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

$(TILE_ABSTRACT): $(BUILD)/tile/place.odb
	@[ -f $@ ] || { echo "make: $(call stage_script,tile,place) wrote no $@" >&2; exit 1; }

# Block views of the tile for the cluster, one session for each corner
$(BUILD)/tile/views.stamp: FORCE $(BUILD)/tile/final.odb
	@[ -f flow/views.tcl ] || { echo "make: flow/views.tcl does not exist yet, so the tile's views cannot be written" >&2; exit 1; }
	$(call stamp,"$(TOOL_VERSIONS)" "$(PLATFORM_DIR)",flow/views.tcl $(FLOW_SHARED) $(SDC_FILES_tile) $(BUILD)/tile/final.odb)

$(TILE_VIEW_FILES) &: $(BUILD)/tile/views.stamp
	mkdir -p $(TILE_VIEWS)
	for corner in SS TT FF; do \
	  $(call stage_environment,tile,views) \
	    VIEW_CORNER=$$corner VIEW_LIB=$(TILE_VIEWS)/bcg_tile_$$corner.lib VIEW_LEF=$(TILE_LEF) \
	    $(PNR_RUN) $(PNR_RECORD) $(TILE_VIEWS)/$$corner.run.json -log $(TILE_VIEWS)/$$corner.log flow/views.tcl; \
	done

.PHONY: views-tile
views-tile: $(TILE_VIEW_FILES)

# Sign-off: every level from its final layout, the tile first, since the
# cluster's check of its levels reads the tile's own run
.PHONY: signoff-tile signoff-cluster
signoff-tile: final-tile
	$(SIGNOFF_RUN) signoff/tile.toml

signoff-cluster: final-cluster signoff-tile $(TILE_VIEW_FILES)
	$(SIGNOFF_RUN) signoff/cluster.toml

signoff: signoff-tile signoff-cluster

# Constraints and taps before routing, on every level. A level that is not
# placed is judged on its synthesized netlist.
EARLY_tile ?= $(BUILD)/tile/synth.v
EARLY_cluster ?= $(BUILD)/cluster/synth.v

.PHONY: early-tile early-cluster
early-tile: $(EARLY_tile)
	$(SIGNOFF_RUN) signoff/tile.toml --early $(EARLY_tile)

early-cluster: $(EARLY_cluster)
	$(SIGNOFF_RUN) signoff/cluster.toml --early $(EARLY_cluster)

early: early-tile early-cluster

# Floorplan and scan targets of the placed tile
.PHONY: check-floorplan-tile
check-floorplan-tile: $(BUILD)/tile/place.odb
	@[ -f flow/check_floorplan.py ] || { echo "make: flow/check_floorplan.py does not exist yet" >&2; exit 1; }
	DESIGN=tile OUT_DIR=$(BUILD)/tile $(PYTHON) flow/check_floorplan.py $(BUILD)/tile/place.def

# The quick test of every landing. Each step runs, whatever came before, and
# the last line counts them.
CHECK_STEPS := \
  "model|$(PYTHON) -m pytest -q model" \
  "cases-current|$(PYTHON) tests/cases/gen_cases.py --check" \
  "own-checks|$(PYTHON) -m pytest -q tests/scripts" \
  "unit-fp|tests/unit/fp/run.sh" \
  "unit-tile|tests/unit/tile/run.sh" \
  "reset-xcheck|scripts/reset_xcheck" \
  "bench-tile|$(SIGNOFF_RUN) signoff/tile.toml --only lock,design,bench" \
  "bench-cluster|$(SIGNOFF_RUN) signoff/cluster.toml --only lock,design,bench" \
  "synth-tile|$(MAKE) synth-tile" \
  "place-tile|$(MAKE) place-tile" \
  "equiv-tile-place|$(MAKE) equiv-tile-place" \
  "early-tile|$(MAKE) early-tile EARLY_tile=$(BUILD)/tile/place.def" \
  "early-cluster|$(MAKE) early-cluster" \
  "check-floorplan-tile|$(MAKE) check-floorplan-tile"

check:
	@passed=0; failed=0; failures=""; \
	for step in $(CHECK_STEPS); do \
	  name=$${step%%|*}; command=$${step#*|}; \
	  echo "=== $$name: $$command"; \
	  if (eval "$$command"); then passed=$$((passed + 1)); echo "=== $$name passed"; \
	  else failed=$$((failed + 1)); failures="$$failures $$name"; echo "=== $$name FAILED"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
