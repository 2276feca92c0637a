# CONTINUOUS INTEGRATION
# The testbench, coverage and mutants of every level, the ECO revisions' patched sources and benches, the
# flow of the lane through placement with its checks, the early sign-off of every level, the four-state
# reset check and the model's own tests.
CI_DIR = $(BUILD_DIR)/ci
CI_SIGNOFF_GROUPS = lock,design,bench,coverage,mutants

ci-model:
	$(PYTHON) tests/model/test_vmac_model.py

ci-signoff-%:
	signoff run signoff/$*.toml --only $(CI_SIGNOFF_GROUPS) --out $(BUILD_DIR)/signoff/ci_$*

ci-flow: place-vmac_lane synth-vmac_readout synth-vmac
	@echo "vmac_lane: ci checks"
	@LEVEL=vmac_lane OUT_DIR=$(BUILD_DIR)/vmac_lane THREADS=$(THREADS) SDC=flow/sdc/vmac_lane.sdc \
	FLOW_HOME=$(FLOW_HOME) IN_ODB=$(BUILD_DIR)/vmac_lane/3_place.odb \
	$(OPENROAD) -no_init -exit flow/ci_checks.tcl > $(BUILD_DIR)/vmac_lane/ci_checks.log 2>&1 || \
	{ tail -20 $(BUILD_DIR)/vmac_lane/ci_checks.log; exit 1; }
	@if grep -E "STA-0(3[0-9][0-9])|not found" $(BUILD_DIR)/vmac_lane/ci_checks.log; then \
	echo "vmac_lane: a constraint matches nothing"; exit 1; fi
	@tail -2 $(BUILD_DIR)/vmac_lane/ci_checks.log
	$(MAKE) check-floorplan-vmac_lane
	signoff run signoff/vmac_lane.toml --early $(BUILD_DIR)/vmac_lane/3_place.odb
	signoff run signoff/vmac_readout.toml --early $(BUILD_DIR)/vmac_readout/1_synth.v
	signoff run signoff/vmac.toml --early $(BUILD_DIR)/vmac/1_synth.v

# The sign-off runs go one after another. Run side by side with the flow, the readout's mutant run twice
# could not start its bench ("Text file busy" from the command's own launcher), and alone it passed.
ci-signoff:
	$(MAKE) ci-signoff-vmac ci-signoff-vmac_lane ci-signoff-vmac_readout eco-bench

CI_STEPS = ci-model xcheck ci-signoff ci-flow

ci:
	$(MAKE) -k -j 3 $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

.PHONY: ci ci-model ci-flow ci-signoff
