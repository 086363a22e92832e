# Hand-off reports: static IR drop, hold, scan phase hops and timing
# exceptions, from the final layouts and the sign-off runs as they stand.
# Neither target starts a layout stage or sign-off; a missing or stale input
# fails the report instead.
REPORTS := $(BUILD)/reports
REPORT_THREADS := $(if $(filter 1 2 3 4,$(THREADS)),$(THREADS),4)

.PHONY: reports reports-ir reports-hold reports-buffers reports-power reports-tile-model
reports: reports-ir reports-hold reports-buffers reports-power reports-tile-model

# Every buffer of both levels by the repair that named it and the net it
# serves, from the final layouts
reports-buffers:
	mkdir -p $(REPORTS)
	$(PYTHON) scripts/buffer_classes.py --lef $(TILE_LEF) \
	  --lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	  $(BUILD)/tile/final.def $(BUILD)/cluster/final.def > $(REPORTS)/buffers.txt \
	  || { cat $(REPORTS)/buffers.txt; exit 1; }
	tail -n 1 $(REPORTS)/buffers.txt

# Power at TT of the workload and shift runs, split into each level's own
# cells, the tiles and the SRAMs, each run with its configuration's settings
reports-power:
	mkdir -p $(REPORTS)
	$(PYTHON) scripts/power_split.py --out $(REPORTS)/power_split.txt \
	  tile=$(BUILD)/signoff/tile,signoff/tile.toml \
	  tile-shift=$(BUILD)/signoff/tile-shift,signoff/tile.toml,variant=shift \
	  cluster=$(BUILD)/signoff/cluster,signoff/cluster.toml \
	  cluster-shift=$(BUILD)/signoff/cluster-shift,$(CLUSTER_SHIFT_CONFIG),variant=shift

reports-ir:
	$(PYTHON) scripts/ir_report.py --tile-dir $(BUILD)/tile --cluster-dir $(BUILD)/cluster \
	  --run func=$(BUILD)/signoff/tile,$(BUILD)/signoff/cluster \
	  --run shift=$(BUILD)/signoff/tile-shift,$(BUILD)/signoff/cluster-shift \
	  --out $(REPORTS)

# One timing session for each level, mode and corner, on sign-off's netlists
# and parasitics, then the reports
HOLD_ENVIRONMENT = HOLD_OUT=$(REPORTS)/hold THREADS=$(REPORT_THREADS) \
  HOLD_TILE_NETLIST=$(BUILD)/signoff/tile/layout/final.v HOLD_CLUSTER_NETLIST=$(BUILD)/signoff/cluster/layout/final.v \
  HOLD_TILE_SPEF=$(BUILD)/signoff/tile/parasitics/{CORNER}.spef \
  HOLD_CLUSTER_SPEF=$(BUILD)/signoff/cluster/parasitics/{CORNER}.spef \
  HOLD_TILE_VIEW=$(TILE_VIEWS)/bcg_tile_{CORNER}.lib

reports-hold:
	$(HOLD_ENVIRONMENT) tools/hold_report.sh
	$(PYTHON) scripts/hold_report.py --sessions $(REPORTS)/hold --tile-dir $(BUILD)/tile \
	  --cluster-dir $(BUILD)/cluster --tile-views $(TILE_VIEWS) \
	  --tile-run $(BUILD)/signoff/tile --cluster-run $(BUILD)/signoff/cluster --out $(REPORTS)

# The tile's timing model against the flat check at the tile's pins: for each
# mode and corner one session through the model and one flat, on sign-off's
# netlists and parasitics, then the table by port group. A group that lies
# outside the limit is listed here with its cause.
TILE_MODEL_SESSIONS := func-slow func-fast capture-fast
TILE_MODEL_LIMIT_PS := 5
TILE_MODEL_LISTED :=
TILE_MODEL_ENVIRONMENT = PINS_TILE_NETLIST=$(BUILD)/signoff/tile/layout/final.v \
  PINS_CLUSTER_NETLIST=$(BUILD)/signoff/cluster/layout/final.v \
  PINS_TILE_SPEF=$(BUILD)/signoff/tile/parasitics/{CORNER}.spef \
  PINS_CLUSTER_SPEF=$(BUILD)/signoff/cluster/parasitics/{CORNER}.spef \
  PINS_TILE_VIEW=$(TILE_VIEWS)/bcg_tile_{CORNER}.lib

reports-tile-model:
	mkdir -p $(REPORTS)/tile_model
	@for session in $(TILE_MODEL_SESSIONS); do \
	  for level in model flat; do \
	    log=$(REPORTS)/tile_model/$$level-$$session.log; \
	    status=0; $(TILE_MODEL_ENVIRONMENT) PINS_LEVEL=$$level PINS_MODE=$${session%-*} PINS_CORNER=$${session#*-} \
	      PINS_OUT=$(REPORTS)/tile_model/$$level-$$session.tsv $(PNR_RUN) scripts/tile_pin_slacks.tcl > $$log 2>&1 || status=$$?; \
	    if [ $$status -ne 0 ] || ! grep -q '^tile_pin_slacks: PASS' $$log; then \
	      tail -n 20 $$log; echo "make: the $$level session $$session failed (exit $$status), see $$log" >&2; exit 1; fi; \
	    grep '^tile_pin_slacks: ' $$log; \
	  done; \
	done
	$(PYTHON) scripts/tile_model_vs_flat.py --limit-ps $(TILE_MODEL_LIMIT_PS) $(TILE_MODEL_LISTED) \
	  $(foreach session,$(TILE_MODEL_SESSIONS),--pair $(REPORTS)/tile_model/model-$(session).tsv $(REPORTS)/tile_model/flat-$(session).tsv) \
	  --out $(REPORTS)/tile_model_vs_flat.txt

# Coupling bound of both levels and the flat cluster, from the sign-off runs:
# coupling doubled for late arrivals and removed for early ones, setup at SS
# and hold at FF in every mode. Flat sessions take several GB each; on a
# shared machine give CROSSTALK_LOCK a lock file to run them one at a time.
CROSSTALK_LOCK ?=
.PHONY: crosstalk
crosstalk:
	$(PYTHON) scripts/crosstalk_bound.py --tile-run $(BUILD)/signoff/tile --cluster-run $(BUILD)/signoff/cluster \
	  --tile-views $(TILE_VIEWS) --threads $(REPORT_THREADS) --out $(BUILD)/crosstalk \
	  $(if $(CROSSTALK_LOCK),--lock $(CROSSTALK_LOCK)) \
	  --count-only $(BUILD)/tile/final.spef $(BUILD)/cluster/final.spef

# Each tile's clock skew to the top's registers that it exchanges data with,
# at SS and FF, flat on sign-off's netlists and parasitics. It fails where a
# tile's skew moves by more than 10 ps between the corners, which five tiles
# still do (R30), so it stands apart from the reports target.
.PHONY: reports-skew
reports-skew:
	mkdir -p $(REPORTS)/skew
	FLAT_LOG_DIR=$(REPORTS)/skew $(PNR_RUN) scripts/tile_skew.tcl > $(REPORTS)/skew/tile_skew.log 2>&1 \
	  || { grep -E '^(SKEW|tile_skew)' $(REPORTS)/skew/tile_skew.log; exit 1; }
	grep -E '^(SKEW|tile_skew)' $(REPORTS)/skew/tile_skew.log
