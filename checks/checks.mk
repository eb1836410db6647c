# PROJECT CHECKS
# Flat timing, the two correlation targets and the top's figures, from the flow's databases and sign-off's outputs.
# They follow 'make signoff', whose runs write build/signoff/NAME.
CHECKS_DIR := $(FLOW_BUILD)/checks
SIGNOFF_DIR := build/signoff
CHECK_THREADS ?= 3
FLAT_RUNS := func.SS func.TT func.FF shift.SS shift.TT shift.FF

.PHONY: checks check-flat check-wire-cap fit-layer-rc check-stage-slack check-top check-top-ir

own-checks: check-flat check-wire-cap check-stage-slack check-top check-top-ir

checks: check-flat check-wire-cap check-stage-slack check-top check-top-ir

check-flat: $(foreach run,$(FLAT_RUNS),$(CHECKS_DIR)/flat/$(run).txt)

$(CHECKS_DIR)/flat/%.txt: FORCE
	$(call stage,$(CHECKS_DIR)/flat,$*,env MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) TECH_DIR=$(TECH_DIR) \
		TOP_SIGNOFF=$(SIGNOFF_DIR)/ldpc_top PARTITION_SIGNOFF=$(SIGNOFF_DIR)/ldpc_partition THREADS=$(CHECK_THREADS) \
		REPORT=$@ sta -no_init -exit checks/flat_timing.tcl)

# The net tables beside the reports feed the layer fit, and are written even when the check fails
check-wire-cap: $(CHECKS_DIR)/ldpc_partition/wire_cap.txt $(CHECKS_DIR)/ldpc_top/wire_cap.txt

$(CHECKS_DIR)/%/wire_cap.txt: FORCE
	$(call stage,$(CHECKS_DIR)/$*,wire_cap,env TECH_DIR=$(TECH_DIR) IN_DB=$(FLOW_BUILD)/$*/grt.odb \
		SPEF=$(SIGNOFF_DIR)/$*/parasitics/SS.spef REPORT=$@ $(OPENROAD) -threads $(CHECK_THREADS) checks/wire_cap.tcl)

fit-layer-rc:
	tclsh checks/fit_layer_rc.tcl flow/setup/layer_rc.tsv $(CHECKS_DIR)/ldpc_partition/wire_cap.nets.tsv \
		$(CHECKS_DIR)/ldpc_top/wire_cap.nets.tsv

check-stage-slack: $(CHECKS_DIR)/ldpc_partition/stage_slack.txt $(CHECKS_DIR)/ldpc_top/stage_slack.txt

$(CHECKS_DIR)/%/stage_slack.txt: FORCE
	$(call stage,$(CHECKS_DIR)/$*,stage_slack,env LEVEL_DIR=$(FLOW_BUILD)/$* SIGNOFF_DIR=$(SIGNOFF_DIR)/$* \
		TECH_DIR=$(TECH_DIR) REPORT=$@ tclsh checks/stage_slack.tcl)

check-top:
	$(call stage,$(CHECKS_DIR)/ldpc_top,top_figures,env FLOW_THREADS=$(CHECK_THREADS) TECH_DIR=$(TECH_DIR) \
		IN_DB=$(TOP_DIR)/final.odb SPEF=$(SIGNOFF_DIR)/ldpc_top/parasitics/SS.spef \
		BLOCK_LIBS=$(PART_DIR)/handoff/ldpc_partition.ss.lib \
		PARTITION_LATENCY=$(PART_DIR)/handoff/clock_latency.ss.txt REPORT=$(CHECKS_DIR)/ldpc_top/top_figures.txt \
		$(OPENROAD) checks/top_figures.tcl)

# The top's static IR drop with each partition's current spread along its supply straps, with sign-off's power
# of each instance and the feed points of its configuration
TOP_IR_ENV := TECH_DIR=$(TECH_DIR) LIMITS=signoff/ldpc_top.limits.toml IN_DB=$(TOP_DIR)/final.odb \
	POWER_TSV=$(SIGNOFF_DIR)/ldpc_top/power/instances.tsv PARTITION_REPORT=$(SIGNOFF_DIR)/ldpc_partition/report.json \
	SOURCES=signoff/ldpc_top.power.toml REPORT=$(CHECKS_DIR)/ldpc_top/top_ir.txt

check-top-ir:
	$(call stage,$(CHECKS_DIR)/ldpc_top,top_ir_lumped,env PHASE=lumped $(TOP_IR_ENV) \
		$(OPENROAD) -threads $(CHECK_THREADS) checks/top_ir.tcl)
	$(call stage,$(CHECKS_DIR)/ldpc_top,top_ir_spread,env PHASE=spread $(TOP_IR_ENV) \
		$(OPENROAD) -threads $(CHECK_THREADS) checks/top_ir.tcl)
