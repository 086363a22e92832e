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
# A run that moves the main figures records them with SIGNOFF_RECORD=--record
SIGNOFF_RECORD ?=
SIGNOFF_RUN = $(SIGNOFF) run -j $(THREADS) $(SIGNOFF_RECORD)

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set: it names the installed OpenROAD flow, whose ASAP7 platform the build reads)
endif
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# The constraints source sign-off's sdc.tcl for their port budgets
SIGNOFF_SDC_DIR ?= /opt/signoff

export THREADS PLATFORM_DIR

LEVELS := tile cluster
MODES := func shift capture
# The cluster has an ECO stage on its routed database
STAGES_tile := floorplan place cts route final
STAGES_cluster := floorplan place cts route eco final
STAGES := floorplan place cts route eco final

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

# Synthesis. Of designs/LEVEL.json it reads the sources and the resets, which
# the stamp holds; the bench's files there do not redo it.
$(BUILD)/%/synth.stamp: FORCE
	$(call stamp,"$(TOOL_VERSIONS)" "$(TOP_$*)" "$(RESETS_$*)" "$(SYNTH_RTL_$*)" "$(SYNTH_BLACKBOXES_$*)" "$(SYNTH_MACROS)" "$(PLATFORM_DIR)",$(SYNTH_RTL_$*) $(SDC_FILES_$*) $(SYNTH_TOOL_FILES))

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
#   TILE_DIR   the tile's build folder, with tile.plan and clock_latency.txt
#   TILE_LEF   the tile's abstract from its views
#   TILE_LIB, TILE_LIB_SS  the tile's SS timing view; the FF one lies beside it
#   DESIGN     tile or cluster
#   TOP, STAGE, THREADS, PLATFORM_DIR, PYTHON
# The views stage runs flow/views.tcl once for each corner, with VIEW_CORNER
# (SS, TT or FF), VIEW_LIB and VIEW_LEF naming the files to write.
previous_floorplan :=
previous_place := floorplan
previous_cts := place
previous_route := cts
previous_eco := route
previous_final := route
previous_cluster_final := eco
previous_stage = $(or $(previous_$(1)_$(2)),$(previous_$(2)))

TILE_DIR := $(BUILD)/tile
TILE_PLAN := $(TILE_DIR)/tile.plan
TILE_VIEWS := $(TILE_DIR)/views
TILE_LEF := $(TILE_VIEWS)/bcg_tile.lef
TILE_LIB_SS := $(TILE_VIEWS)/bcg_tile_SS.lib
TILE_LIB_TT := $(TILE_VIEWS)/bcg_tile_TT.lib
TILE_LIB_FF := $(TILE_VIEWS)/bcg_tile_FF.lib
TILE_LATENCY := $(TILE_DIR)/clock_latency.txt
TILE_GDS := $(TILE_DIR)/final.gds

VIEW_CORNERS := SS TT FF
VIEW_DIR_tile := $(TILE_VIEWS)
VIEW_DIR_cluster := $(BUILD)/cluster/views
# view_files(level): everything that the views sessions of a level write
view_files = $(VIEW_DIR_$(1))/$(TOP_$(1)).lef $(VIEW_DIR_$(1))/$(TOP_$(1)).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR_$(1))/$(TOP_$(1))_$(corner).lib $(VIEW_DIR_$(1))/$(TOP_$(1))_$(corner).spef) \
  $(foreach mode,$(MODES),$(VIEW_DIR_$(1))/$(TOP_$(1))_$(mode).sdc)
TILE_VIEW_FILES := $(call view_files,tile)
CLUSTER_VIEW_FILES := $(call view_files,cluster)

# Scripts of a stage: its two stage scripts, setup.tcl and the helpers that
# these name as $flow_dir/FILE, two levels deep
flow_named = $(patsubst $$flow_dir/%,flow/%,$(shell grep -ohE '[$$]flow_dir/[a-z_]+[.](tcl|py)' $(1) /dev/null))
flow_first = flow/$(2).tcl flow/$(2)_$(1).tcl flow/setup.tcl flow/plan_file.py
stage_files = $(sort $(call flow_first,$(1),$(2)) $(call flow_named,$(call flow_first,$(1),$(2))) \
  $(call flow_named,$(call flow_named,$(call flow_first,$(1),$(2)))))
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES_$(level)) views,$(eval STAGE_FILES_$(level)_$(stage) := $(call stage_files,$(level),$(stage)))))

stage_environment = DESIGN=$(1) TOP=$(TOP_$(1)) STAGE=$(2) OUT_DIR=$(BUILD)/$(1) \
  NETLIST=$(BUILD)/$(1)/synth.v SDC=$(SDC_func_$(1)) SDC_SHIFT=$(SDC_shift_$(1)) SDC_CAPTURE=$(SDC_capture_$(1)) \
  RTL_DIR=rtl PYTHON=$(PYTHON) TILE_DIR=$(TILE_DIR) \
  $(if $(filter cluster,$(1)),TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB_SS) TILE_LIB_SS=$(TILE_LIB_SS))

# Every stage of the cluster places the tile by the abstract of its views
# and times it by its SS and FF models; the clock tree balances against the
# tile's latency, and the final GDS takes the tile's
TILE_FOR_CLUSTER := $(TILE_PLAN) $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_FF) $(TILE_LATENCY)
tile_inputs = $(if $(filter cluster,$(1)),$(TILE_FOR_CLUSTER)$(if $(filter final views,$(2)), $(TILE_GDS)))
stage_inputs = $(BUILD)/$(1)/$(if $(call previous_stage,$(1),$(2)),$(call previous_stage,$(1),$(2)).odb,synth.v) $(call tile_inputs,$(1),$(2))

# A stage whose checks fail exits non-zero after writing its database. The
# database is kept as STAGE.failed.odb, so that make redoes the stage and no
# later stage starts from it; the DEF and the reports stay in place for
# sign-off and for the diagnosis.
# run_stage(level, stage, environment)
define run_stage
$(call stage_environment,$(1),$(2)) $(3) \
  $(PNR_RUN) $(PNR_RECORD) $(4).run.json -log $(4).log flow/$(2).tcl \
  || { status=$$?; if [ -f $(BUILD)/$(1)/$(2).odb ]; then mv -f $(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(2).failed.odb; \
       echo "make: the $(2) stage of the $(1) failed (exit $$status); its database is kept as $(BUILD)/$(1)/$(2).failed.odb, see $(4).log" >&2; fi; \
       exit $$status; }
endef

define stage_rules
$(BUILD)/$(1)/$(2).stamp: FORCE $(call stage_inputs,$(1),$(2))
	@for file in $(call flow_first,$(1),$(2)); do [ -f $$$$file ] || { echo "make: $$$$file does not exist yet, so the $(2) stage of the $(1) cannot run" >&2; exit 1; }; done
	$$(call stamp,"$$(TOOL_VERSIONS)" "$$(PLATFORM_DIR)",$$(STAGE_FILES_$(1)_$(2)) $$(PNR_STAGE_FILES) $$(SDC_FILES_$(1)) $(call stage_inputs,$(1),$(2)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	rm -f $(BUILD)/$(1)/$(2).failed.odb
	$$(call run_stage,$(1),$(2),,$(BUILD)/$(1)/$(2))
	@[ -f $$@ ] || { echo "make: flow/$(2).tcl ended without writing $$@" >&2; exit 1; }

$(BUILD)/$(1)/$(2).def: $(BUILD)/$(1)/$(2).odb
	@[ -f $$@ ] || { echo "make: flow/$(2).tcl wrote no $$@" >&2; exit 1; }

.PHONY: $(2)-$(1)
$(2)-$(1): $(BUILD)/$(1)/$(2).odb
endef

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES_$(level)),$(eval $(call stage_rules,$(level),$(stage)))))

# Files that the tile's stages write beside their databases
$(TILE_PLAN): $(BUILD)/tile/floorplan.odb
	@[ -f $@ ] || { echo "make: the tile's floorplan wrote no $@" >&2; exit 1; }

$(TILE_LATENCY) $(TILE_GDS): $(BUILD)/tile/final.odb
	@[ -f $@ ] || { echo "make: the tile's final stage wrote no $@" >&2; exit 1; }

# Block views, one session for each corner, from the final layout
define view_rules
$(BUILD)/$(1)/views.stamp: FORCE $(BUILD)/$(1)/final.odb $(call tile_inputs,$(1),views)
	@for file in $(call flow_first,$(1),views); do [ -f $$$$file ] || { echo "make: $$$$file does not exist yet, so the views of the $(1) cannot be written" >&2; exit 1; }; done
	$$(call stamp,"$$(TOOL_VERSIONS)" "$$(PLATFORM_DIR)",$$(STAGE_FILES_$(1)_views) $$(PNR_STAGE_FILES) $$(SDC_FILES_$(1)) $(BUILD)/$(1)/final.odb $(call tile_inputs,$(1),views))

$$(call view_files,$(1)) &: $(BUILD)/$(1)/views.stamp
	mkdir -p $(VIEW_DIR_$(1))
	for corner in $(VIEW_CORNERS); do \
	  $$(call run_stage,$(1),views,VIEW_CORNER=$$$$corner VIEW_LIB=$(VIEW_DIR_$(1))/$(TOP_$(1))_$$$$corner.lib VIEW_LEF=$(VIEW_DIR_$(1))/$(TOP_$(1)).lef,$(VIEW_DIR_$(1))/$$$$corner); \
	done
	@missing=""; for file in $$(call view_files,$(1)); do [ -f $$$$file ] || missing="$$$$missing $$$$file"; done; \
	  [ -z "$$$$missing" ] || { echo "make: the views of the $(1) lack$$$$missing" >&2; exit 1; }

.PHONY: views-$(1)
views-$(1): $$(call view_files,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# Hand-off views, their checks and the hand-off reports
include flow/handoff.mk
include flow/reports.mk

# The README's pictures: the cluster's and the tile's final layouts, drawn by
# flow/picture.tcl and shrunk to 700 and 420 pixels
DOC_PICTURE_DEF ?= $(BUILD)/cluster/final.def
DOC_TILE_PICTURE_DEF ?= $(BUILD)/tile/final.def
.PHONY: doc-picture
doc-picture:
	mkdir -p $(BUILD)/doc
	QT_QPA_PLATFORM=offscreen DEF=$(DOC_PICTURE_DEF) IMAGE=$(BUILD)/doc/layout.png \
	  BLOCK_LEFS=$(TILE_LEF) WIDTH=900 openroad -exit -no_init flow/picture.tcl > $(BUILD)/doc/picture.log 2>&1
	convert $(BUILD)/doc/layout.png -resize 700x -strip -colors 64 doc/layout.png
	QT_QPA_PLATFORM=offscreen DEF=$(DOC_TILE_PICTURE_DEF) IMAGE=$(BUILD)/doc/tile_layout.png \
	  WIDTH=700 openroad -exit -no_init flow/picture.tcl > $(BUILD)/doc/tile_picture.log 2>&1
	convert $(BUILD)/doc/tile_layout.png -resize 420x -strip -colors 64 doc/tile_layout.png

# Sign-off: every level from its final layout, the tile first, since the
# cluster's check of its levels reads the tile's own run. Under make signoff
# (SIGNOFF_KEEP_GOING set) a failed verdict or check is written to
# $(BUILD)/signoff/status and the run goes on; the summary at the end fails.
SIGNOFF_STATUS := $(BUILD)/signoff/status
# run_step(name, command)
define run_step
	@mkdir -p $(SIGNOFF_STATUS)
	@echo "=== $(1): $(2)"
	@status=0; $(2) || status=$$?; echo $$status > $(SIGNOFF_STATUS)/$(1); \
	  if [ $$status -ne 0 ]; then echo "=== $(1) FAILED (exit $$status)"; [ -n "$(SIGNOFF_KEEP_GOING)" ] || exit $$status; fi
endef

.PHONY: signoff-tile signoff-cluster
signoff-tile: final-tile
	$(call run_step,signoff-tile,$(SIGNOFF_RUN) signoff/tile.toml)

signoff-cluster: final-cluster signoff-tile $(TILE_VIEW_FILES)
	$(call run_step,signoff-cluster,$(SIGNOFF_RUN) signoff/cluster.toml)

# The shift variants judge power and IR drop on the shift run with random
# chain data; every other check is the same as the level's own run
.PHONY: signoff-tile-shift signoff-cluster-shift
signoff-tile-shift: signoff-tile
	$(call run_step,signoff-tile-shift,$(SIGNOFF_RUN) signoff/tile.toml -D variant=shift --only power$(comma)ir --out $(BUILD)/signoff/tile-shift)

# Each tile copy counts with the tile's shift power. Sign-off counts a copy at
# zero when the tile's report key names a --only run, so the figure goes in
# as power.macro_mw, in a configuration that includes the cluster's.
CLUSTER_SHIFT_CONFIG := $(BUILD)/signoff/cluster-shift.toml
signoff-cluster-shift: signoff-cluster signoff-tile-shift
	$(call run_step,cluster-shift-config,$(PYTHON) scripts/block_power.py --run $(BUILD)/signoff/tile-shift --macro bcg_tile --include signoff/cluster.toml --out $(CLUSTER_SHIFT_CONFIG))
	$(call run_step,signoff-cluster-shift,$(SIGNOFF_RUN) $(CLUSTER_SHIFT_CONFIG) -D variant=shift --only power$(comma)ir --out $(BUILD)/signoff/cluster-shift)

# The project's own checks of what sign-off does not measure, each run
# whatever the one before gave
comma := ,
.PHONY: own-tile own-cluster
own-tile: final-tile
	$(call run_step,own-tile-slvt,$(PYTHON) scripts/slvt_share.py $(BUILD)/tile/final.v)
	$(call run_step,own-tile-chains,$(PYTHON) scripts/chains.py --level tile --chains $(BUILD)/tile/scan_chains.txt $(BUILD)/tile/final.v)
	$(call run_step,own-tile-shift,scripts/shift_sim --top bcg_tile --clock clk@0 --hold test_mode=1 --work $(BUILD)/own/shift_tile $(BUILD)/tile/final.v)
	$(call run_step,own-tile-floorplan,DESIGN=tile OUT_DIR=$(BUILD)/tile $(PYTHON) flow/check_floorplan.py $(BUILD)/tile/place.def)

own-cluster: final-cluster final-tile signoff-tile-shift signoff-cluster-shift
	$(call run_step,own-cluster-sources,$(PYTHON) flow/bump_sources.py --plan $(BUILD)/cluster/cluster.plan --def $(BUILD)/cluster/floorplan.def --out signoff/cluster-sources.toml --check)
	$(call run_step,own-cluster-slvt,$(PYTHON) scripts/slvt_share.py $(BUILD)/cluster/final.v)
	$(call run_step,own-cluster-chains,$(PYTHON) scripts/chains.py --level cluster --chains $(BUILD)/cluster/scan_chains.txt $(BUILD)/cluster/final.v $(BUILD)/tile/final.v)
	$(call run_step,own-cluster-shift,scripts/shift_sim --top bcg_cluster --work $(BUILD)/own/shift_cluster $(BUILD)/cluster/final.v $(BUILD)/tile/final.v)
	$(call run_step,own-cluster-reset,scripts/reset_xcheck --netlist $(BUILD)/cluster/final.v --netlist $(BUILD)/tile/final.v)
	$(call run_step,own-cluster-flat-timing,tools/flat_timing.sh)
	$(call run_step,own-cluster-ir-sum,$(PYTHON) scripts/ir_sum.py)
	$(call run_step,own-cluster-floorplan,$(MAKE) --no-print-directory check-floorplan-cluster)
	$(call run_step,own-cluster-phase-skew,$(PYTHON) scripts/phase_skew.py $(BUILD)/cluster/final_clock.rpt)

SIGNOFF_PARTS := signoff-tile signoff-cluster signoff-tile-shift signoff-cluster-shift own-tile own-cluster
.PHONY: signoff-parts
signoff-parts: $(SIGNOFF_PARTS)

signoff:
	rm -rf $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory SIGNOFF_KEEP_GOING=1 signoff-parts
	@failed=""; for file in $(SIGNOFF_STATUS)/*; do [ "$$(cat $$file)" = 0 ] || failed="$$failed $$(basename $$file)"; done; \
	  count=$$(ls $(SIGNOFF_STATUS) | wc -l); \
	  if [ -n "$$failed" ]; then echo "make signoff: $$count steps, failed:$$failed"; exit 1; fi; \
	  echo "make signoff: all $$count steps passed"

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

# Floorplan and scan targets: the tile as placed, the cluster as routed
CHECK_STAGE_tile ?= place
CHECK_STAGE_cluster ?= final

define check_floorplan_rule
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(BUILD)/$(1)/$(CHECK_STAGE_$(1)).odb
	@[ -f flow/check_floorplan.py ] || { echo "make: flow/check_floorplan.py does not exist yet" >&2; exit 1; }
	DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) TILE_LEF=$(TILE_LEF) $(PYTHON) flow/check_floorplan.py $(BUILD)/$(1)/$(CHECK_STAGE_$(1)).def
endef

$(foreach level,$(LEVELS),$(eval $(call check_floorplan_rule,$(level))))

# The quick test of every landing. Each step runs, whatever came before, and
# the last line counts them.
CHECK_STEPS := \
  "model|$(PYTHON) -m pytest -q model" \
  "cases-current|$(PYTHON) tests/cases/gen_cases.py --check" \
  "own-checks|$(PYTHON) -m pytest -q tests/scripts" \
  "unit-fp|tests/unit/fp/run.sh" \
  "unit-tile|tests/unit/tile/run.sh" \
  "reset-xcheck|scripts/reset_xcheck" \
  "bench-tile|$(SIGNOFF_RUN) signoff/tile.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/check-tile" \
  "bench-cluster|$(SIGNOFF_RUN) signoff/cluster.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/check-cluster" \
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
