FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
BUILD_DIR = build
PYTHON ?= python3
THREADS ?= 8
LEVELS = vmac_lane vmac_readout vmac
# Python leaves no byte-code caches in the checkout: a run writes only under build/ and its records.
export PYTHONDONTWRITEBYTECODE = 1

all: synth

include flow/synth.mk
include flow/pnr.mk
include flow/xcheck.mk
include flow/check.mk
include flow/scan.mk
include flow/flat.mk
include flow/route.mk
include flow/top_route.mk
include flow/eco.mk
include flow/signoff.mk
include flow/ci.mk
include flow/handoff.mk
include tests/correlation/correlation.mk
include tests/clocked/clocked.mk

FORCE:

.PHONY: all FORCE
.DELETE_ON_ERROR:
