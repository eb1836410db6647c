# SETTINGS
FLOW_THREADS ?= 8
PLACE_EFFORT ?= full
FLOW_BUILD ?= build
TECH_DIR := $(FLOW_BUILD)/tech
PART_DIR := $(FLOW_BUILD)/ldpc_partition
TOP_DIR := $(FLOW_BUILD)/ldpc_top
DESIGN_FILES = $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(1))
PART_RTL := $(call DESIGN_FILES,designs/ldpc_partition.json)
TOP_RTL := $(call DESIGN_FILES,design.json)
FLOW_COMMON := flow/common/setup.tcl flow/common/lists.tcl
OPENROAD := openroad -exit -no_init
export FLOW_HOME

.PHONY: tech partition-synth partition-floorplan partition-pdn partition-place partition-detail partition-timing \
	partition-views partition top-synth top-floorplan top-pdn top-place top-detail top-timing top flow flow-ci FORCE
FORCE:

# STAGE KEYS
# A stage reruns when the key of its inputs changes: its scripts, constraints, RTL and the key of the stage before.
# A key file is rewritten only when its content changes, so make sees content and not dates.
define update_key
	@mkdir -p $(@D)
	@{ echo "$(FLOW_HOME) $(FLOW_THREADS)$(KEY_EXTRA)"; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# The placement effort enters the keys of the placement stages, where a quick one changes the result
$(FLOW_BUILD)/%/place.key $(FLOW_BUILD)/%/detail.key: private KEY_EXTRA = $(if $(filter full,$(PLACE_EFFORT)),, $(PLACE_EFFORT))

# One tool run with its log and its run time: $(call stage,DIR,NAME,COMMAND)
define stage
	@mkdir -p $(1)/logs $(1)/reports
	@echo "flow: $(notdir $(1)) $(2)"
	@/usr/bin/time -f "flow: $(2) took %e s" -a -o $(1)/logs/$(2).log $(3) > $(1)/logs/$(2).log 2>&1 \
		|| { tail -n 30 $(1)/logs/$(2).log; exit 1; }
	@tail -n 1 $(1)/logs/$(2).log
endef

# TECHNOLOGY SET-UP
$(TECH_DIR)/tech.key: flow/setup/make_tech.tcl flow/setup/layer_rc.tsv FORCE
	$(update_key)

$(TECH_DIR)/done: $(TECH_DIR)/tech.key
	tclsh flow/setup/make_tech.tcl $(TECH_DIR)
	@touch $@

tech: $(TECH_DIR)/done

# PARTITION
PART_ENV := env OUT_DIR=$(PART_DIR) TECH_DIR=$(TECH_DIR) FLOW_THREADS=$(FLOW_THREADS) PLACE_EFFORT=$(PLACE_EFFORT)

$(PART_DIR)/synth.key: $(TECH_DIR)/tech.key flow/partition/synth.tcl flow/common/lists.tcl \
		$(PART_RTL) FORCE
	$(update_key)

$(PART_DIR)/synth.v: $(PART_DIR)/synth.key | $(TECH_DIR)/done
	$(call stage,$(PART_DIR),synth,$(PART_ENV) RTL_FILES="$(PART_RTL)" yosys -c flow/partition/synth.tcl)

$(PART_DIR)/floorplan.key: $(PART_DIR)/synth.key flow/partition/floorplan.tcl flow/common/scan_swap.tcl \
		$(FLOW_COMMON) FORCE
	$(update_key)

$(PART_DIR)/floorplan.odb: $(PART_DIR)/floorplan.key | $(PART_DIR)/synth.v
	$(call stage,$(PART_DIR),floorplan,$(PART_ENV) SYNTH_NETLIST=$(PART_DIR)/synth.v \
		$(OPENROAD) flow/partition/floorplan.tcl)

$(PART_DIR)/pdn.key: $(PART_DIR)/floorplan.key flow/partition/pdn.tcl FORCE
	$(update_key)

$(PART_DIR)/pdn.odb: $(PART_DIR)/pdn.key | $(PART_DIR)/floorplan.odb
	$(call stage,$(PART_DIR),pdn,$(PART_ENV) IN_DB=$(PART_DIR)/floorplan.odb $(OPENROAD) flow/partition/pdn.tcl)

$(PART_DIR)/place.key: $(PART_DIR)/pdn.key flow/partition/place.tcl flow/common/port_buffers.tcl \
		constraints/ldpc_partition.func.sdc FORCE
	$(update_key)

$(PART_DIR)/place.odb: $(PART_DIR)/place.key | $(PART_DIR)/pdn.odb
	$(call stage,$(PART_DIR),place,$(PART_ENV) IN_DB=$(PART_DIR)/pdn.odb $(OPENROAD) flow/partition/place.tcl)

$(PART_DIR)/detail.key: $(PART_DIR)/place.key flow/partition/detail.tcl FORCE
	$(update_key)

$(PART_DIR)/detail.odb: $(PART_DIR)/detail.key | $(PART_DIR)/place.odb
	$(call stage,$(PART_DIR),detail,$(PART_ENV) IN_DB=$(PART_DIR)/place.odb $(OPENROAD) flow/partition/detail.tcl)

$(PART_DIR)/reports/%.timing.txt: $(PART_DIR)/detail.odb constraints/ldpc_partition.%.sdc flow/common/report_timing.tcl
	$(call stage,$(PART_DIR),timing_$*,$(PART_ENV) DESIGN=ldpc_partition MODE=$* REPORT=$@ \
		IN_DB=$(PART_DIR)/detail.odb $(OPENROAD) flow/common/report_timing.tcl)

$(PART_DIR)/views.key: $(PART_DIR)/detail.key flow/partition/views.tcl FORCE
	$(update_key)

$(PART_DIR)/views/ldpc_partition.%.lib: $(PART_DIR)/views.key | $(PART_DIR)/detail.odb
	$(call stage,$(PART_DIR),views_$*,$(PART_ENV) CORNER=$* IN_DB=$(PART_DIR)/detail.odb \
		$(OPENROAD) flow/partition/views.tcl)

partition-synth: $(PART_DIR)/synth.v
partition-floorplan: $(PART_DIR)/floorplan.odb
partition-pdn: $(PART_DIR)/pdn.odb
partition-place: $(PART_DIR)/place.odb
partition-detail: $(PART_DIR)/detail.odb
partition-timing: $(PART_DIR)/reports/func.timing.txt $(PART_DIR)/reports/shift.timing.txt
partition-views: $(PART_DIR)/views/ldpc_partition.ss.lib $(PART_DIR)/views/ldpc_partition.tt.lib \
	$(PART_DIR)/views/ldpc_partition.ff.lib
partition: partition-timing partition-views

# TOP
TOP_ENV := env OUT_DIR=$(TOP_DIR) TECH_DIR=$(TECH_DIR) FLOW_THREADS=$(FLOW_THREADS) PLACE_EFFORT=$(PLACE_EFFORT) \
	PARTITION_DIR=$(PART_DIR)
TOP_BLOCK_LIBS := $(PART_DIR)/views/ldpc_partition.ss.lib

$(TOP_DIR)/synth.key: $(TECH_DIR)/tech.key flow/top/synth.tcl flow/common/lists.tcl \
		$(TOP_RTL) FORCE
	$(update_key)

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.key | $(TECH_DIR)/done
	$(call stage,$(TOP_DIR),synth,$(TOP_ENV) RTL_FILES="$(TOP_RTL)" yosys -c flow/top/synth.tcl)

$(TOP_DIR)/floorplan.key: $(TOP_DIR)/synth.key $(PART_DIR)/pdn.key flow/top/floorplan.tcl flow/common/scan_swap.tcl \
		$(FLOW_COMMON) FORCE
	$(update_key)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.key | $(TOP_DIR)/synth.v $(PART_DIR)/pdn.odb
	$(call stage,$(TOP_DIR),floorplan,$(TOP_ENV) SYNTH_NETLIST=$(TOP_DIR)/synth.v $(OPENROAD) flow/top/floorplan.tcl)

$(TOP_DIR)/pdn.key: $(TOP_DIR)/floorplan.key flow/top/pdn.tcl FORCE
	$(update_key)

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.key | $(TOP_DIR)/floorplan.odb
	$(call stage,$(TOP_DIR),pdn,$(TOP_ENV) IN_DB=$(TOP_DIR)/floorplan.odb $(OPENROAD) flow/top/pdn.tcl)

$(TOP_DIR)/place.key: $(TOP_DIR)/pdn.key $(PART_DIR)/views.key flow/top/place.tcl flow/top/soft_input_anchor.tcl \
		flow/common/port_buffers.tcl \
		constraints/ldpc_top.func.sdc FORCE
	$(update_key)

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.key | $(TOP_DIR)/pdn.odb $(TOP_BLOCK_LIBS)
	$(call stage,$(TOP_DIR),place,$(TOP_ENV) IN_DB=$(TOP_DIR)/pdn.odb BLOCK_LIBS=$(TOP_BLOCK_LIBS) \
		$(OPENROAD) flow/top/place.tcl)

$(TOP_DIR)/detail.key: $(TOP_DIR)/place.key flow/top/detail.tcl flow/top/result_buffers.tcl FORCE
	$(update_key)

$(TOP_DIR)/detail.odb: $(TOP_DIR)/detail.key | $(TOP_DIR)/place.odb
	$(call stage,$(TOP_DIR),detail,$(TOP_ENV) IN_DB=$(TOP_DIR)/place.odb BLOCK_LIBS=$(TOP_BLOCK_LIBS) \
		$(OPENROAD) flow/top/detail.tcl)

$(TOP_DIR)/reports/%.timing.txt: $(TOP_DIR)/detail.odb constraints/ldpc_top.%.sdc flow/common/report_timing.tcl
	$(call stage,$(TOP_DIR),timing_$*,$(TOP_ENV) DESIGN=ldpc_top MODE=$* REPORT=$@ BLOCK_LIBS=$(TOP_BLOCK_LIBS) \
		IN_DB=$(TOP_DIR)/detail.odb $(OPENROAD) flow/common/report_timing.tcl)

top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-place: $(TOP_DIR)/place.odb
top-detail: $(TOP_DIR)/detail.odb
top-timing: $(TOP_DIR)/reports/func.timing.txt $(TOP_DIR)/reports/shift.timing.txt
top: top-timing

flow: partition top

# CI
# The partition through global placement at 4 threads in its own folder, then the floorplan and scan targets,
# and the scan chains stitched on the placed database, which fails on any chain fault.
# Global placement skips its timing-driven and routability-driven modes there, which take most of its time and
# change none of the checks.
CI_BUILD := $(FLOW_BUILD)/ci

flow-ci:
	$(MAKE) --no-print-directory -f flow/flow.mk FLOW_BUILD=$(CI_BUILD) FLOW_THREADS=4 PLACE_EFFORT=quick \
		partition-place
	$(call stage,$(CI_BUILD)/ldpc_partition,floorplan_check,env DESIGN=ldpc_partition \
		IN_DB=$(CI_BUILD)/ldpc_partition/place.odb $(OPENROAD) flow/ci/check_floorplan.tcl)
	$(call stage,$(CI_BUILD)/ldpc_partition,scan,env DESIGN=ldpc_partition OUT_DIR=$(CI_BUILD)/ldpc_partition \
		TECH_DIR=$(CI_BUILD)/tech FLOW_THREADS=4 IN_DB=$(CI_BUILD)/ldpc_partition/place.odb \
		$(OPENROAD) flow/common/scan.tcl)

# AFTER PLACEMENT
# The same stage scripts serve both levels: scan stitching, clock tree, global route, detailed route, the ECO
# that repairs timing on the extracted route, and fill with the final database, DEF, netlist and GDS.
# $(call post_stages,DIR,DESIGN,ENV,EXTRA_KEYS,EXTRA_INPUTS,SCAN_SCRIPT,GRT_SCRIPT,ROUTE_INPUT,ECO_SCRIPT,FINAL_INPUT). The
# extra inputs are the partition's hand-off views at the top, which its scan and ECO stages read too. The top's
# scan script runs the common one and then leads the links across the partition row through a gap, its global
# route stops after 25 congestion iterations, its detailed route reads the database of the setup stage that
# follows the global route, its ECO script wraps the common one, and its fill reads the ECO's database once the
# partition's abstract in it is brought to the hand-off LEF (partition_abstract).
define post_stages
$(1)/scan.key: $(1)/detail.key flow/common/scan.tcl flow/common/scan_stitch.tcl flow/common/level.tcl $(6) FORCE
	$$(update_key)

$(1)/scan.odb: $(1)/scan.key | $(1)/detail.odb $(5)
	$$(call stage,$(1),scan,$(3) DESIGN=$(2) IN_DB=$(1)/detail.odb $$(OPENROAD) $(or $(6),flow/common/scan.tcl))

$(1)/cts.key: $(1)/scan.key $(4) flow/common/cts.tcl flow/common/endpoints.tcl constraints/$(2).func.sdc FORCE
	$$(update_key)

$(1)/cts.odb: $(1)/cts.key | $(1)/scan.odb $(5)
	$$(call stage,$(1),cts,$(3) DESIGN=$(2) IN_DB=$(1)/scan.odb $$(OPENROAD) flow/common/cts.tcl)

$(1)/grt.key: $(1)/cts.key flow/common/grt.tcl $(7) FORCE
	$$(update_key)

$(1)/grt.odb: $(1)/grt.key | $(1)/cts.odb
	$$(call stage,$(1),grt,$(3) DESIGN=$(2) IN_DB=$(1)/cts.odb $$(OPENROAD) $(or $(7),flow/common/grt.tcl))

$(1)/route.key: $(1)/$(or $(8),grt).key flow/common/route.tcl FORCE
	$$(update_key)

$(1)/route.odb: $(1)/route.key | $(1)/$(or $(8),grt).odb
	$$(call stage,$(1),route,$(3) DESIGN=$(2) IN_DB=$(1)/$(or $(8),grt).odb $$(OPENROAD) flow/common/route.tcl)

$(1)/eco.key: $(1)/route.key $(or $(9),flow/common/eco.tcl) flow/common/eco_clock.tcl flow/common/eco_setup.tcl FORCE
	$$(update_key)

$(1)/eco.odb: $(1)/eco.key | $(1)/route.odb $(5)
	$$(call stage,$(1),eco,$(3) DESIGN=$(2) IN_DB=$(1)/route.odb $$(OPENROAD) $(or $(9),flow/common/eco.tcl))

$(1)/final.key: $(1)/$(or $(10),eco).key flow/common/final.tcl FORCE
	$$(update_key)

$(1)/final.odb: $(1)/final.key | $(1)/$(or $(10),eco).odb
	$$(call stage,$(1),final,$(3) DESIGN=$(2) IN_DB=$(1)/$(or $(10),eco).odb $$(OPENROAD) flow/common/final.tcl)

$(1)/gds.key: $(1)/final.key flow/common/gds.sh FORCE
	$$(update_key)
endef

PART_HANDOFF := $(PART_DIR)/handoff/ldpc_partition.ss.lib $(PART_DIR)/handoff/ldpc_partition.tt.lib \
	$(PART_DIR)/handoff/ldpc_partition.ff.lib
PART_POST_ENV := $(PART_ENV)
TOP_POST_ENV := $(TOP_ENV) BLOCK_VIEWS=$(PART_DIR)/handoff

$(eval $(call post_stages,$(PART_DIR),ldpc_partition,$(PART_POST_ENV),))
$(eval $(call post_stages,$(TOP_DIR),ldpc_top,$(TOP_POST_ENV),$(PART_DIR)/handoff.key flow/top/partition_clocks.tcl,$(PART_HANDOFF),\
	flow/top/scan.tcl,flow/top/grt.tcl,grt_setup,flow/top/eco.tcl,partition_abstract))

# TOP: SETUP REPAIR AFTER THE GLOBAL ROUTE
# A session of its own on the global route's database, whose incremental route starts with no history. The
# detailed route reads its database.
$(TOP_DIR)/grt_setup.key: $(TOP_DIR)/grt.key flow/top/grt_setup.tcl FORCE
	$(update_key)

$(TOP_DIR)/grt_setup.odb: $(TOP_DIR)/grt_setup.key | $(TOP_DIR)/grt.odb
	$(call stage,$(TOP_DIR),grt_setup,$(TOP_POST_ENV) DESIGN=ldpc_top IN_DB=$(TOP_DIR)/grt.odb $(OPENROAD) \
		flow/top/grt_setup.tcl)

# TOP: PARTITION ABSTRACT
# The partition's master in the top's database takes the obstructions of the final hand-off LEF
$(TOP_DIR)/partition_abstract.key: $(TOP_DIR)/eco.key $(PART_DIR)/handoff.key flow/top/partition_abstract.tcl FORCE
	$(update_key)

$(TOP_DIR)/partition_abstract.odb: $(TOP_DIR)/partition_abstract.key | $(TOP_DIR)/eco.odb $(PART_HANDOFF)
	$(call stage,$(TOP_DIR),partition_abstract,$(TOP_POST_ENV) DESIGN=ldpc_top IN_DB=$(TOP_DIR)/eco.odb \
		$(OPENROAD) flow/top/partition_abstract.tcl)

$(PART_DIR)/final.gds: $(PART_DIR)/gds.key | $(PART_DIR)/final.odb
	$(call stage,$(PART_DIR),gds,flow/common/gds.sh ldpc_partition $(PART_DIR) $(TECH_DIR))

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.key $(PART_DIR)/gds.key | $(TOP_DIR)/final.odb $(PART_DIR)/final.gds
	$(call stage,$(TOP_DIR),gds,flow/common/gds.sh ldpc_top $(TOP_DIR) $(TECH_DIR) $(PART_DIR))

# HAND-OFF VIEWS
# The partition's views for the top from the final layout, one corner per session, with its LEF and netlist
# HANDOFF_SOURCE = cts gives early views from the clock tree stage, so that the top can go on while the partition
# is routed. The final views replace them, and the top's stages from the clock tree on run again.
HANDOFF_SOURCE ?= final
$(PART_DIR)/handoff.key: private KEY_EXTRA = $(HANDOFF_SOURCE)
$(PART_DIR)/handoff.key: $(PART_DIR)/$(HANDOFF_SOURCE).key flow/partition/handoff.tcl FORCE
	$(update_key)

$(PART_DIR)/handoff/ldpc_partition.%.lib: $(PART_DIR)/handoff.key | $(PART_DIR)/$(HANDOFF_SOURCE).odb
	$(call stage,$(PART_DIR),handoff_$*,$(PART_ENV) CORNER=$* HANDOFF_SOURCE=$(HANDOFF_SOURCE) \
		IN_DB=$(PART_DIR)/$(HANDOFF_SOURCE).odb $(OPENROAD) flow/partition/handoff.tcl)

partition-handoff: $(PART_HANDOFF) $(PART_DIR)/final.gds

partition-scan: $(PART_DIR)/scan.odb
partition-cts: $(PART_DIR)/cts.odb
partition-grt: $(PART_DIR)/grt.odb
partition-route: $(PART_DIR)/route.odb
partition-eco: $(PART_DIR)/eco.odb
partition-final: $(PART_DIR)/final.odb
partition-gds: $(PART_DIR)/final.gds
top-scan: $(TOP_DIR)/scan.odb
top-cts: $(TOP_DIR)/cts.odb
top-grt: $(TOP_DIR)/grt_setup.odb
top-route: $(TOP_DIR)/route.odb
top-eco: $(TOP_DIR)/eco.odb
top-final: $(TOP_DIR)/final.odb
top-gds: $(TOP_DIR)/final.gds
