SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

THREADS ?= 4
PYTHON ?= python3
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test lock model-test vectors code-tables function-top function-partition early early-partition early-top \
	images signoff own-checks power-sources xprop slvt scan-check-partition scan-check-top prove-load-active

# CI
test: lock model-test function-partition function-top flow-ci early xprop prove-load-active

lock:
	signoff lock

model-test:
	$(PYTHON) model/code_search.py --check
	$(PYTHON) model/make_vectors.py --check
	$(PYTHON) -m pytest -q tests/model

# The soft-input packer's load_active register against the decode of its beat position, by induction
prove-load-active:
	checks/load_active/prove.sh rtl/soft_input_packer.sv build/checks/load_active

# GENERATED TABLES AND VECTORS
code-tables:
	$(PYTHON) model/code_search.py

vectors:
	$(PYTHON) model/make_vectors.py

# FUNCTION SIGN-OFF
function-partition:
	signoff run signoff/ldpc_partition.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/function/ldpc_partition

function-top:
	signoff run signoff/ldpc_top.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/function/ldpc_top

# EARLY SIGN-OFF
# The partition is judged on the CI flow's placed database, the top on its synthesized netlist.
early: early-partition early-top

early-partition: flow-ci
	signoff run signoff/ldpc_partition.toml -j $(THREADS) --early build/ci/ldpc_partition/place.odb \
		--out build/signoff/early/ldpc_partition

# The top's synthesis shares build/ci/tech with the CI flow, so it waits for it
early-top: flow-ci
	$(MAKE) --no-print-directory -f flow/flow.mk FLOW_BUILD=build/ci top-synth
	signoff run signoff/ldpc_top.toml -j $(THREADS) --early build/ci/ldpc_top/synth.v \
		--out build/signoff/early/ldpc_top

# FULL SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on each, then the project's own checks. The
# partition's sign-off run goes on beside the top's flow (its output in build/signoff/ldpc_partition.log, shown
# when both have ended). A flow stage that fails stops the target; a sign-off run or check that fails does not, and
# the target fails if any did.
signoff:
	status=0; \
	$(MAKE) --no-print-directory partition-handoff || exit 1; \
	mkdir -p build/signoff; \
	signoff run signoff/ldpc_partition.toml -j $(THREADS) --record > build/signoff/ldpc_partition.log 2>&1 & partition=$$!; \
	top=0; \
	$(MAKE) --no-print-directory top-gds || top=1; \
	wait $$partition || status=1; \
	cat build/signoff/ldpc_partition.log; \
	if [ $$top = 1 ]; then exit 1; fi; \
	signoff run signoff/ldpc_top.toml -j $(THREADS) --record || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

# FEED POINTS
# The top's supply feed points for sign-off's IR analysis, from its power grid
power-sources: build/ldpc_top/pdn.odb
	IN_DB=build/ldpc_top/pdn.odb OUT_FILE=signoff/ldpc_top.power.toml openroad -exit -no_init flow/top/power_sources.tcl

# OWN CHECKS
# A four-state run of both levels after each reset, the SLVT share of each level's final cells, and a shift
# through every scan chain of each level's final netlist. At the top the partitions stand in as shift registers
# of their own chains' lengths, and the partition's run covers their insides.
own-checks: xprop slvt scan-check-partition scan-check-top

xprop:
	checks/xprop/run.sh build/xprop

slvt:
	IN_DB=build/ldpc_partition/final.odb openroad -exit -no_init checks/slvt_share.tcl
	IN_DB=build/ldpc_top/final.odb openroad -exit -no_init checks/slvt_share.tcl

scan-check-partition:
	$(PYTHON) checks/scan_shift/scan_shift.py --netlist build/ldpc_partition/final.v \
		--chains build/ldpc_partition/reports/scan_chains.tsv --libs build/tech/libs.tt \
		--work build/scan_shift/ldpc_partition

scan-check-top:
	$(PYTHON) checks/scan_shift/scan_shift.py --netlist build/ldpc_top/final.v \
		--chains build/ldpc_top/reports/scan_chains.tsv --block-netlist build/ldpc_partition/final.v \
		--block-chains build/ldpc_partition/reports/scan_chains.tsv --libs build/tech/libs.tt \
		--work build/scan_shift/ldpc_top

# PICTURES
images:
	mkdir -p runs/images
	IN_DB=build/ldpc_partition/detail.odb RESOLUTION=0.26 IMAGE=runs/images/ldpc_partition_placed.png \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/layout_image.tcl
	IN_DB=build/ldpc_top/detail.odb RESOLUTION=0.8 IMAGE=runs/images/ldpc_top_placed.png \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/layout_image.tcl

include flow/flow.mk
include checks/checks.mk
