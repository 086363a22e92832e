# Tool commands, their options and the rules that call them.
# The Makefile at the root sets BUILD, THREADS, PLATFORM_DIR, LEVELS, STAGES
# and the levels' TOP_*, SDC_* and SYNTH_* variables before it includes this file.

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQCHECK ?= eqcheck

# Versions enter every stamp, so that a new release of a tool redoes its steps
TOOL_VERSIONS := $(shell for tool in $(SYNTH) $(PNR) $(EQCHECK); do $$tool --version 2>&1 | head -n 1; done)

# Layout: one stage script a session. The run record makes the exit code tell
# whether the checks that the script names with check_run passed.
# Hooks: the settings that only this tool has, which the layout scripts call
# by name (flow_hook in flow/setup.tcl). The file enters every stage's stamp.
PNR_HOOKS := tools/pnr_hooks.tcl
PNR_STAGE_FILES := $(PNR_HOOKS)
PNR_RUN = PNR_HOOKS=$(PNR_HOOKS) $(PNR) -exit -no_init -no_splash -threads $(THREADS)
PNR_RECORD = --run-record

# Synthesis at SS with the project's script
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_TOOL_FILES := $(SYNTH_SCRIPT) tools/tools.mk

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	rm -rf $(BUILD)/$*/synth
	mkdir -p $(BUILD)/$*/synth
	SYNTH_LEVEL=$* \
	SYNTH_TOP=$(TOP_$*) \
	SYNTH_FILES="$(SYNTH_RTL_$*)" \
	SYNTH_SDC=$(SDC_func_$*) \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$*)" \
	SYNTH_RESETS="$(RESETS_$*)" \
	SYNTH_MACROS="$(SYNTH_MACROS)" \
	SYNTH_DIR=$(BUILD)/$*/synth \
	SYNTH_NETLIST=$@ \
	SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTH) --run-record $(BUILD)/$*/synth/run.json $(SYNTH_SCRIPT) > $(BUILD)/$*/synth/synth.log 2>&1 \
	  || { tail -n 40 $(BUILD)/$*/synth/synth.log; echo "synthesis of $* failed; see $(BUILD)/$*/synth/synth.log" >&2; exit 1; }
	grep -E '^(Warning|ERROR)' $(BUILD)/$*/synth/synth.log | sort | uniq -c | sort -rn | head -n 20 || true
	cat $(BUILD)/$*/synth/summary.txt

# Netlist of a layout stage, for the equivalence check
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(BUILD)/$(level)/$(stage).v)): $(BUILD)/%.v: $(BUILD)/%.odb
	IN_DB=$< OUT_NETLIST=$@ $(PNR_RUN) -log $(BUILD)/$*.netlist.log tools/write_netlist.tcl

# Equivalence of a netlist with the RTL. The reference and the inner stages
# come from the level's synthesis. The checker refuses paths through links
# and inputs in its own folder, so it runs in the real folder, with copies
# of its inputs one folder below. Netlists from layout carry scan: scan_en is
# held low and the scan outputs are taken off both sides.
EQCHECK_JOB := tools/eqcheck.yaml
EQUIV_TOOL_FILES := $(EQCHECK_JOB) tools/tools.mk
EQCHECK_WALL_S ?= 3600
EQCHECK_SCAN_OUTPUTS = scan_out

# equiv_run(level, netlist, name, scan)
define equiv_run
rm -rf $(BUILD)/$(1)/equiv/$(3)
mkdir -p $(BUILD)/$(1)/equiv/$(3)/out
cp $(2) $(BUILD)/$(1)/equiv/$(3)/out/netlist.v
cp $(BUILD)/$(1)/synth/reference.v $(BUILD)/$(1)/synth/reference.v.boxes $(BUILD)/$(1)/equiv/$(3)/out/
cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equiv/$(3)/out/stages
$(if $(4),$(call equiv_scan_off,$(1),$(3)))
sed -e 's|@TOP@|$(TOP_$(1))|g' \
    -e 's|@LIBS@|$(EQCHECK_LIBS)|g' \
    -e 's|@CLOCKS@|$(EQCHECK_CLOCKS_$(1))|g' \
    -e 's|@RESETS@|$(foreach reset,$(RESETS_$(1)),$(reset): 0,)|; s|,}|}|' \
    -e 's|@THREADS@|$(THREADS)|g' \
    -e 's|@WALL@|$(EQCHECK_WALL_S)|g' \
    $(EQCHECK_JOB) > $(BUILD)/$(1)/equiv/$(3)/job.yaml
$(if $(4),echo 'constants: {scan_en: 0}' >> $(BUILD)/$(1)/equiv/$(3)/job.yaml)
$(if $(EQCHECK_MORE_$(1)),echo '$(EQCHECK_MORE_$(1))' >> $(BUILD)/$(1)/equiv/$(3)/job.yaml)
if grep -qE '^(x|undriven|full_case|parallel_case) ' $(BUILD)/$(1)/synth/reference.findings; then \
  echo "note: the RTL leaves values open ($(BUILD)/$(1)/synth/reference.findings), so an x of the reference matches any value"; \
  echo 'golden_x: dont_care' >> $(BUILD)/$(1)/equiv/$(3)/job.yaml; \
else \
  echo 'golden_x: free' >> $(BUILD)/$(1)/equiv/$(3)/job.yaml; \
fi
status=0; cd "$$(realpath $(BUILD)/$(1)/equiv/$(3))" && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$?; }; \
  grep -E 'Verdict|diagnosis|PASS|EQUIVALENT' eqcheck.log | tail -n 12 || tail -n 12 eqcheck.log; \
  if [ $$status -ne 0 ]; then echo "eqcheck of $(2) ended with $$status (0 is equal, 1 unequal, 2 no answer); see $(BUILD)/$(1)/equiv/$(3)/eqcheck.log" >&2; exit 1; fi
endef

# The scan outputs leave the reference by its own option and the netlist's
# copy by an edit, since stitched chains drive them in the netlist alone
define equiv_scan_off
$(SYNTH) ref --top $(TOP_$(1)) $(foreach lib,$(EQCHECK_LIB_FILES),--lib $(lib)) \
  $(foreach box,$(SYNTH_BLACKBOXES_$(1)),--blackbox $(box)) $(foreach port,$(EQCHECK_SCAN_OUTPUTS),--remove-port $(port)) \
  -o $(BUILD)/$(1)/equiv/$(2)/out/reference.v $(SYNTH_RTL_$(1)) > $(BUILD)/$(1)/equiv/$(2)/reference.log 2>&1 \
  || { tail -n 20 $(BUILD)/$(1)/equiv/$(2)/reference.log; echo "the reference without scan outputs failed" >&2; exit 1; }
perl -0 -i -p \
  -e 's/(\bmodule\s+$(TOP_$(1))\s*\([^;]*?)\s*,\s*$(EQCHECK_SCAN_OUTPUTS)\b/$$1/s;' \
  -e 's/(\bmodule\s+$(TOP_$(1))\s*\([^;]*?)\b$(EQCHECK_SCAN_OUTPUTS)\s*,\s*/$$1/s;' \
  -e 's/\boutput(\s*\[[^\]]*\])?\s+$(EQCHECK_SCAN_OUTPUTS)\s*;/wire$$1 $(EQCHECK_SCAN_OUTPUTS);/' \
  $(BUILD)/$(1)/equiv/$(2)/out/netlist.v
endef

comma := ,
empty :=
space := $(empty) $(empty)
EQCHECK_LIBS = $(subst $(space),$(comma) ,$(foreach lib,$(EQCHECK_LIB_FILES),"$(lib)"))
EQCHECK_LIB_FILES = $(wildcard $(foreach flavour,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(foreach macro,$(SYNTH_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQCHECK_CLOCKS_tile = "clk"
EQCHECK_CLOCKS_cluster = "clk", "ring_clk", "scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"

# Several clocks: glitches and crossings are left to the crossing check
EQCHECK_MORE_cluster = control_rule: off

# Own drop estimate of the routed cluster while the grid is chosen (not
# sign-off): flow/ir_probe.tcl with the powers of the cluster's last sign-off
# run, what it adds for the tiles and SRAMs, and the bumps as feed points
IR_PROBE_EXTRA_MW ?= bcg_tile 6.5 fakeram7_64x256 3.0 fakeregfile_64x64 1.2
.PHONY: ir-probe-cluster
ir-probe-cluster: $(BUILD)/cluster/final.odb
	for net in VDD VSS; do \
	  ODB=$(BUILD)/cluster/final.odb NET=$$net POWER_TSV=$(BUILD)/signoff/cluster/power/instances.tsv \
	  SOURCES=bumps PLAN=$(BUILD)/cluster/cluster.plan OUT=$(BUILD)/cluster/ir_probe \
	  EXTRA_MW="$(IR_PROBE_EXTRA_MW)" $(PNR_RUN) flow/ir_probe.tcl > $(BUILD)/cluster/ir_probe_$$net.log 2>&1 \
	    || { tail -n 20 $(BUILD)/cluster/ir_probe_$$net.log; exit 1; }; \
	  grep -E 'Worstcase IR drop|Percentage drop' $(BUILD)/cluster/ir_probe_$$net.log; \
	done
