# Hand-off of both levels to the chip's integration: GDS, abstract, timing
# models, netlist, parasitics, constraints and scan chain definitions, each
# checked, in build/handoff with a manifest
HANDOFF := $(BUILD)/handoff

ifndef HANDOFF_ALONE

# Files that the final and placement stages write beside their databases
$(BUILD)/cluster/final.gds: $(BUILD)/cluster/final.odb
	@[ -f $@ ] || { echo "make: the cluster's final stage wrote no $@" >&2; exit 1; }

$(foreach level,$(LEVELS),$(BUILD)/$(level)/scan_chains.txt): $(BUILD)/%/scan_chains.txt: $(BUILD)/%/place.odb
	@[ -f $@ ] || { echo "make: the placement of the $* wrote no $@" >&2; exit 1; }

# The hand-off runs in a make of its own that reads this file alone. It then
# knows the final databases and views only as files, so it never starts a
# layout stage, and a missing one stops it with make's own "No rule" error.
# The manifest goes first, so that one stands only after a hand-off that passed.
# The views are made first, from the final layouts, by the Makefile's own rules.
.PHONY: handoff
handoff: $(TILE_VIEW_FILES) $(CLUSTER_VIEW_FILES)
	rm -f $(HANDOFF)/manifest.sha256
	$(MAKE) --no-print-directory -f flow/handoff.mk HANDOFF_ALONE=yes \
	  BUILD=$(BUILD) PYTHON=$(PYTHON) PNR_RUN='$(PNR_RUN)' THREADS=$(THREADS) \
	  TOP_tile=$(TOP_tile) TOP_cluster=$(TOP_cluster) \
	  TILE_VIEW_FILES='$(TILE_VIEW_FILES)' CLUSTER_VIEW_FILES='$(CLUSTER_VIEW_FILES)' \
	  handoff

else

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:

ifeq ($(PNR_RUN),)
$(error PNR_RUN is not set: run the hand-off as make handoff from the project's root)
endif

CHECKS := $(HANDOFF)/checks
HANDOFF_LEVELS := tile cluster
VIEW_FILES_tile := $(TILE_VIEW_FILES)
VIEW_FILES_cluster := $(CLUSTER_VIEW_FILES)
SCAN_SCRIPTS := scripts/scan_definitions.py scripts/chains.py scripts/netlist.py
TIMING_CORNERS := SS FF

# Deliverables of a level: its views, its GDS and its scan definitions
deliverables = $(addprefix $(HANDOFF)/$(1)/,$(notdir $(VIEW_FILES_$(1))) $(TOP_$(1)).gds $(TOP_$(1))_scan.txt)
DELIVERABLES := $(foreach level,$(HANDOFF_LEVELS),$(call deliverables,$(level))) $(HANDOFF)/model_vs_signoff.txt

# check(log, verdict prefix, command): the command's output goes to the log.
# It passes only with exit code 0 and a PASS line; otherwise the output is
# shown and kept as NAME.failed.log.
define check
@mkdir -p $(CHECKS)
@rm -f $(basename $(1)).failed.log
@status=0; $(3) > $(1).run 2>&1 || status=$$?; \
  if [ $$status -ne 0 ] || ! grep -q '^$(2): PASS' $(1).run; then \
    tail -n 40 $(1).run; mv -f $(1).run $(basename $(1)).failed.log; \
    echo "make: $(notdir $(basename $(1))) failed (exit $$status), see $(basename $(1)).failed.log" >&2; exit 1; \
  fi
@mv $(1).run $(1)
@grep '^$(2): PASS' $(1) | tail -n 1
endef

# The views must come from the present final database: every file that a
# level's views stamp lists must still have the contents it had when they
# were written. This runs every time, and its log changes only with its result.
.PHONY: FORCE
FORCE:

$(CHECKS)/views_%.log: FORCE
	@mkdir -p $(CHECKS)
	@[ -f $(BUILD)/$*/views.stamp ] || { echo "make: $(BUILD)/$*/views.stamp does not exist; run make views-$* first" >&2; exit 1; }
	@grep -E '^[0-9a-f]{64}  ' $(BUILD)/$*/views.stamp | sha256sum --check --strict > $@.new 2>&1 || { \
	  grep -v ': OK$$' $@.new; rm -f $@.new; \
	  echo "make: the views of the $* were written from other inputs than the present ones; run make views-$* first" >&2; exit 1; }
	@echo "views: PASS, the $* views' $$(wc -l < $@.new) inputs are unchanged" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Views, copied as they are
define copy_rule
$(HANDOFF)/$(1)/$(notdir $(2)): $(2) | $(CHECKS)/views_$(1).log
	@mkdir -p $$(@D)
	cp $$< $$@.tmp
	mv $$@.tmp $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach file,$(VIEW_FILES_$(level)),$(eval $(call copy_rule,$(level),$(file)))))

# GDS. The cluster's final stage streams the tile's GDS into its own, so the
# hand-off only checks that every instance of the tile carries it.
$(HANDOFF)/tile/$(TOP_tile).gds: $(BUILD)/tile/final.gds
	@mkdir -p $(@D)
	cp $< $@.tmp
	mv $@.tmp $@

$(HANDOFF)/cluster/$(TOP_cluster).gds: $(BUILD)/cluster/final.gds
	@mkdir -p $(@D)
	cp $< $@.tmp
	mv $@.tmp $@

define GDS_CHECK
import sys
import klayout.db as db

cluster_path, tile_path, cluster_top, tile_top = sys.argv[1:5]
cluster = db.Layout()
cluster.read(cluster_path)
tile = db.Layout()
tile.read(tile_path)

def shapes(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        shape = cell.begin_shapes_rec(index)
        count = 0
        while not shape.at_end():
            count += 1
            shape.next()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts

problems = []
top = cluster.cell(cluster_top)
own = tile.cell(tile_top)
placed = cluster.cell(tile_top)
if top is None or own is None or placed is None:
    sys.exit(f"handoff_gds: FAIL, {cluster_path} lacks {cluster_top} or {tile_top}, or {tile_path} lacks {tile_top}")
instances = sum(1 for instance in top.each_inst() if instance.cell.name == tile_top)
if instances != 8:
    problems.append(f"{cluster_top} places {instances} instances of {tile_top}, not 8")
if placed.bbox() != own.bbox():
    problems.append(f"{tile_top} spans {placed.bbox()} in {cluster_path} and {own.bbox()} in {tile_path}")
inside, alone = shapes(cluster, placed), shapes(tile, own)
if inside != alone:
    differing = sorted(set(inside.items()) ^ set(alone.items()))
    problems.append(f"{tile_top} differs from {tile_path} in its shapes on layers {differing[:6]}")
empty = sorted(cell.name for cell in cluster.each_cell() if cell.is_empty() and cell.name.startswith("fake"))
for problem in problems:
    print(f"handoff_gds:   {problem}")
if problems:
    sys.exit(f"handoff_gds: FAIL, {len(problems)} problems")
print(f"handoff_gds: the SRAM cells {', '.join(empty)} are empty, as the kit gives them no layout")
print(f"handoff_gds: PASS, {cluster_top} places 8 instances of {tile_top}, which holds the "
      f"{sum(alone.values())} shapes of {tile_path} on {len(alone)} layers")
endef
export GDS_CHECK

$(CHECKS)/gds_cluster.log: $(HANDOFF)/cluster/$(TOP_cluster).gds $(HANDOFF)/tile/$(TOP_tile).gds
	$(call check,$@,handoff_gds,$(PYTHON) -c "$$GDS_CHECK" $^ $(TOP_cluster) $(TOP_tile))

# Abstracts, read back against the final databases
$(CHECKS)/lef_tile.log: $(HANDOFF)/tile/$(TOP_tile).lef $(BUILD)/tile/final.odb $(BUILD)/tile/tile.plan flow/handoff_lef_check.tcl
	$(call check,$@,handoff_lef_check,DESIGN=tile TOP=$(TOP_tile) LEF=$< IN_DB=$(BUILD)/tile/final.odb \
	  TILE_PLAN=$(BUILD)/tile/tile.plan $(PNR_RUN) flow/handoff_lef_check.tcl)

$(CHECKS)/lef_cluster.log: $(HANDOFF)/cluster/$(TOP_cluster).lef $(BUILD)/cluster/final.odb \
    $(HANDOFF)/tile/$(TOP_tile).lef flow/handoff_lef_check.tcl
	$(call check,$@,handoff_lef_check,DESIGN=cluster TOP=$(TOP_cluster) LEF=$< IN_DB=$(BUILD)/cluster/final.odb \
	  TILE_LEF=$(HANDOFF)/tile/$(TOP_tile).lef $(PNR_RUN) flow/handoff_lef_check.tcl)

# Scan chains: balance and coverage of the layout's chain files, definitions
# from them and the handed-over netlists, and a shift simulation that reads
# the definitions in their place in the hand-off
NETLISTS_tile := $(HANDOFF)/tile/$(TOP_tile).v
NETLISTS_cluster := $(HANDOFF)/cluster/$(TOP_cluster).v $(HANDOFF)/tile/$(TOP_tile).v
TILE_CHAINS_cluster := --tile-chains $(BUILD)/tile/scan_chains.txt

define scan_rules
$(CHECKS)/chains_$(1).log: $(BUILD)/$(1)/scan_chains.txt $(NETLISTS_$(1)) $(SCAN_SCRIPTS)
	$$(call check,$$@,chains,$(PYTHON) scripts/chains.py --level $(1) --chains $(BUILD)/$(1)/scan_chains.txt $(NETLISTS_$(1)))

$(HANDOFF)/$(1)/$(TOP_$(1))_scan.txt: $(BUILD)/$(1)/scan_chains.txt $(NETLISTS_$(1)) $(SCAN_SCRIPTS) \
    $(if $(TILE_CHAINS_$(1)),$(BUILD)/tile/scan_chains.txt) $(CHECKS)/chains_$(1).log
	$$(call check,$(CHECKS)/definitions_$(1).log,scan_definitions,$(PYTHON) scripts/scan_definitions.py --level $(1) \
	  --chains $(BUILD)/$(1)/scan_chains.txt $(TILE_CHAINS_$(1)) --out $$@ $(NETLISTS_$(1)))

$(CHECKS)/shift_$(1).log: $(HANDOFF)/$(1)/$(TOP_$(1))_scan.txt $(NETLISTS_$(1)) scripts/shift_sim scripts/scan_definitions.py
	$$(call check,$$@,shift_sim,scripts/shift_sim --definitions $$< --work $(CHECKS)/shift_$(1) $(NETLISTS_$(1)))
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call scan_rules,$(level))))

# Timing model against the layout: port slacks of the final layout, one
# corner a session, then the model's arcs at the same budgets
$(CHECKS)/ports_%.tsv: $(BUILD)/cluster/final.odb $(HANDOFF)/cluster/$(TOP_cluster)_%.spef $(HANDOFF)/tile/$(TOP_tile)_%.lib \
    constraints/cluster_func.sdc constraints/cluster_common.sdc scripts/port_slacks.tcl
	$(call check,$(CHECKS)/ports_$*.log,port_slacks,PORT_CORNER=$* PORT_OUT=$@ PORT_DB=$(BUILD)/cluster/final.odb \
	  PORT_SPEF=$(HANDOFF)/cluster/$(TOP_cluster)_$*.spef PORT_TILE_LIB=$(HANDOFF)/tile/$(TOP_tile)_$*.lib \
	  PORT_SDC=constraints/cluster_func.sdc $(PNR_RUN) scripts/port_slacks.tcl)

# Sign-off's facts are read where they describe this layout (its report
# holds the hash of final.def); the comparison itself does not need them.
$(HANDOFF)/model_vs_signoff.txt: $(foreach corner,$(TIMING_CORNERS),$(CHECKS)/ports_$(corner).tsv $(HANDOFF)/cluster/$(TOP_cluster)_$(corner).lib) \
    $(BUILD)/cluster/final.def signoff/cluster.toml signoff/cluster.limits.toml constraints/cluster_common.sdc scripts/model_vs_signoff.py
	$(call check,$(CHECKS)/model_vs_signoff.log,model_vs_signoff,$(PYTHON) scripts/model_vs_signoff.py \
	  $(foreach corner,$(TIMING_CORNERS),--corner $(corner) $(CHECKS)/ports_$(corner).tsv $(HANDOFF)/cluster/$(TOP_cluster)_$(corner).lib) \
	  --config signoff/cluster.toml --sdc constraints/cluster_common.sdc --signoff $(BUILD)/signoff/cluster \
	  --layout $(BUILD)/cluster/final.def --out $@)

# Manifest, once every check has passed. The shift simulations must have
# read exactly the definitions that are handed over.
CHECK_LOGS := $(CHECKS)/gds_cluster.log \
  $(foreach level,$(HANDOFF_LEVELS),$(CHECKS)/views_$(level).log $(CHECKS)/lef_$(level).log $(CHECKS)/shift_$(level).log)

$(HANDOFF)/manifest.sha256: $(DELIVERABLES) $(CHECK_LOGS)
	@for level in $(HANDOFF_LEVELS); do \
	  case $$level in tile) top=$(TOP_tile);; cluster) top=$(TOP_cluster);; esac; \
	  definitions=$(HANDOFF)/$$level/$${top}_scan.txt; \
	  tested=$$(sed -n 's/^shift_sim: PASS.* sha256 \([0-9a-f]*\)$$/\1/p' $(CHECKS)/shift_$$level.log); \
	  handed=$$(sha256sum < $$definitions | cut -d' ' -f1); \
	  [ -n "$$tested" ] && [ "$$tested" = "$$handed" ] || { \
	    echo "make: $$definitions is not the file that $(CHECKS)/shift_$$level.log simulated" >&2; exit 1; }; \
	done
	@for file in $(HANDOFF)/tile/* $(HANDOFF)/cluster/*; do \
	  case " $(DELIVERABLES) " in *" $$file "*) ;; *) echo "removing $$file, which is no longer handed over"; rm -f $$file;; esac; \
	done
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(DELIVERABLES)) > manifest.sha256.tmp
	mv $@.tmp $@

.PHONY: handoff
handoff: $(HANDOFF)/manifest.sha256
	@echo "hand-off in $(HANDOFF), $$(wc -l < $<) files in the manifest; checks:"
	@for log in $(CHECK_LOGS) $(foreach level,$(HANDOFF_LEVELS),$(CHECKS)/chains_$(level).log $(CHECKS)/definitions_$(level).log) \
	    $(CHECKS)/model_vs_signoff.log; do \
	  grep -hE '^[a-z_]+: PASS' $$log | tail -n 1; \
	done

endif
