SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

THREADS ?= 4
PYTHON ?= python3
FUNCTION_CHECKS ?= lock,design,bench

.PHONY: test lock model-test vectors code-tables function-top function-partition early

# CI
test: lock model-test function-partition function-top ci-flow early floorplan-check

lock:
	signoff lock

model-test:
	$(PYTHON) model/code_search.py --check
	$(PYTHON) model/make_vectors.py --check
	$(PYTHON) -m pytest -q tests/model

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

include flow/flow.mk
