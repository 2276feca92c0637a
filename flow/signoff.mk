# SIGN-OFF
# `make signoff` builds every level to GDS (the partitions side by side, their views, then the top). It then
# runs the machine's signoff command on every level of the base, one run at a time, while the ECO revisions
# are built on that base (blanked samples, then guard overflow on its result), and then on every level of each
# revision, with the sums of the static IR drops; and beside them the project's own checks on the final
# layouts: flat timing of the whole hierarchy at SS, TT and FF in both modes, a clock edge at every register
# of every level in both modes, the correlation of every level's timing views with flat timing, the scan shift
# simulation of every chain, the four-state reset simulation, and, for the base, the floorplan and layout
# targets of every level. It keeps going past a failure (make -k) and fails if any step failed, or if the run
# left, changed or removed a file in the checkout outside build/ other than its record.
SIGNOFF_LEVELS = vmac_lane vmac_readout vmac
SIGNOFF_CORES ?= 8
SIGNOFF_RECORD ?=
# SIGNOFF_RELEASE = 1 applies the release bars to every run: every check runs, an open item fails, and the
# figures must match runs/signoff.csv. The command writes the record in a run of its own, so a
# configuration with no row there is first run with --record and then with --release. Its name is the
# top-level name key, which comes before the first table, else the file's name. SIGNOFF_RERECORD = 1 runs
# every configuration with --record first, for a build whose figures are meant to replace the record.
SIGNOFF_RELEASE ?=
SIGNOFF_RERECORD ?=
signoff_flags = -j $(SIGNOFF_CORES) $(if $(SIGNOFF_RECORD),--record)
# $(1) shell variable that holds the configuration
signoff_config_run = \
	if [ -n "$(SIGNOFF_RELEASE)" ]; then \
	  name=$$(sed -n '/^\[/q; s/^name = "\(.*\)"$$/\1/p' $(1)); name=$${name:-$$(basename $(1) .toml)}; \
	  if [ -n "$(SIGNOFF_RERECORD)" ] || ! grep -q "^$$name," runs/signoff.csv; then \
	    echo "signoff run $(1) --record"; signoff run $(1) -j $(SIGNOFF_CORES) --record || status=1; fi; \
	  echo "signoff run $(1) --release"; signoff run $(1) -j $(SIGNOFF_CORES) --release || status=1; \
	else \
	  echo "signoff run $(1)"; signoff run $(1) $(signoff_flags) || status=1; \
	fi
# Two levels are built at a time, each with THREADS threads.
SIGNOFF_BUILD_JOBS ?= 2

signoff-build: route final-vmac

# SIGN-OFF RUNS
# One at a time, since the sign-off command's mutant runs could not start their benches side by side.
# A top's run reads its partitions' runs (check levels), so they come first. Each run goes to
# build/signoff/<name of its configuration>.
eco_signoff_configs = $(filter-out signoff/eco/$(1)/vmac.toml,$(wildcard signoff/eco/$(1)/*.toml)) signoff/eco/$(1)/vmac.toml
SIGNOFF_CONFIGS = $(SIGNOFF_LEVELS:%=signoff/%.toml) $(foreach name,$(ECO_NAMES),$(call eco_signoff_configs,$(name)))

# The run that judged each level of a revision: its own where it changes the level, else its start's.
eco_report = $(if $(filter base,$(1)),$(BUILD_DIR)/signoff/$(2)/report.json,$(if $(filter $(2),$(ECO_LEVELS_$(1))),$(BUILD_DIR)/signoff/$(2)-$(1)/report.json,$(call eco_report,$(ECO_START_$(1)),$(2))))
ir_sum = $(PYTHON) tests/flat/ir_sum.py --build $(BUILD_DIR) \
	$(foreach level,$(SIGNOFF_LEVELS),--report $(level)=$(call eco_report,$(1),$(level)))

# The base's runs need only the base, so they go on while the ECO revisions are built. Each group of runs
# notes a failure in a file, so that the revisions' runs still follow a failed base run; signoff-runs fails
# if either group failed.
SIGNOFF_BASE_CONFIGS = $(SIGNOFF_LEVELS:%=signoff/%.toml)
SIGNOFF_ECO_CONFIGS = $(foreach name,$(ECO_NAMES),$(call eco_signoff_configs,$(name)))

# SIGNOFF_BASE_RUNS = 0 leaves the base's runs out, for a checkout whose base runs are done and whose
# ECO revisions are still to be built and run.
SIGNOFF_BASE_RUNS ?= 1

signoff-runs-base: signoff-build
	@mkdir -p $(BUILD_DIR)/signoff && rm -f $(BUILD_DIR)/signoff/base.failed
	@if [ "$(SIGNOFF_BASE_RUNS)" = 0 ]; then echo "base sign-off runs left out (SIGNOFF_BASE_RUNS=0)"; exit 0; fi; \
	status=0; for config in $(SIGNOFF_BASE_CONFIGS); do \
	$(call signoff_config_run,$$config); done; \
	echo "IR sum, base"; $(call ir_sum,base) || status=1; \
	if [ $$status -ne 0 ]; then echo "a sign-off step of the base failed" | tee $(BUILD_DIR)/signoff/base.failed; fi

signoff-runs-eco: signoff-runs-base $(ECO_NAMES:%=eco-%)
	@mkdir -p $(BUILD_DIR)/signoff && rm -f $(BUILD_DIR)/signoff/eco.failed
	@status=0; for config in $(SIGNOFF_ECO_CONFIGS); do \
	$(call signoff_config_run,$$config); done; \
	$(foreach name,$(ECO_NAMES),echo "IR sum, $(name)"; $(call ir_sum,$(name)) || status=1;) \
	if [ $$status -ne 0 ]; then echo "a sign-off step of the ECO revisions failed" | tee $(BUILD_DIR)/signoff/eco.failed; fi

signoff-runs: signoff-runs-eco
	@test ! -e $(BUILD_DIR)/signoff/base.failed && test ! -e $(BUILD_DIR)/signoff/eco.failed

# One level's run, or one revision's, for use by hand
$(SIGNOFF_LEVELS:%=signoff-run-%): signoff-run-%: signoff-build
	signoff run signoff/$*.toml $(signoff_flags)

$(ECO_NAMES:%=signoff-eco-run-%): signoff-eco-run-%: eco-%
	@status=0; for config in $(call eco_signoff_configs,$*); do \
	signoff run $$config $(signoff_flags) || status=1; done; exit $$status

ir-sum-eco-%:
	$(call ir_sum,$*)

# OWN CHECKS OF THE BASE
# Each is a target of its own, so that one failing leaves the others to run.
SIGNOFF_OWN = flat clocked scan xcheck floorplan top
signoff-own-flat: signoff-build
	$(MAKE) flat-timing FLAT_STAGE=6_final
signoff-own-clocked: signoff-own-flat
	$(MAKE) clocked-base
signoff-own-scan: signoff-build
	$(MAKE) scan-sim-vmac_lane scan-sim-vmac_readout scan-sim-vmac SCAN_STAGE=6_final
signoff-own-xcheck:
	$(MAKE) xcheck
signoff-own-floorplan: signoff-build
	$(MAKE) check-floorplan-vmac_lane CHECK_ODB=$(BUILD_DIR)/vmac_lane/6_final.odb
	$(MAKE) check-floorplan-vmac_readout CHECK_ODB=$(BUILD_DIR)/vmac_readout/6_final.odb
	$(MAKE) check-spares-vmac_lane check-spares-vmac_readout check-spares-vmac
signoff-own-top: signoff-build
	$(MAKE) check-top

# OWN CHECKS OF THE ECO REVISIONS
# Flat timing of the revision's levels (its own where it changes them, else its start's), the clocked
# registers of every level in both modes, the scan shift through every chain, and the four-state reset
# simulation of its RTL.
SIGNOFF_ECO_OWN = flat clocked scan xcheck
eco_flat_odbs = $(foreach level,$(SIGNOFF_LEVELS),FLAT_ODB_$(level)=$(call eco_level_dir,$(1),$(level))/6_final.odb)
$(ECO_NAMES:%=signoff-eco-flat-%): signoff-eco-flat-%: eco-%
	$(MAKE) flat-timing FLAT_STAGE=6_final FLAT_DIR=$(ECO_DIR)/$*/flat $(call eco_flat_odbs,$*)
$(ECO_NAMES:%=signoff-eco-clocked-%): signoff-eco-clocked-%: signoff-eco-flat-%
	$(MAKE) clocked-$*
$(ECO_NAMES:%=signoff-eco-scan-%): signoff-eco-scan-%: eco-%
	$(MAKE) eco-scan-$*
$(ECO_NAMES:%=signoff-eco-xcheck-%): signoff-eco-xcheck-%: $(ECO_DIR)/%/design.json
	FLOW_HOME=$(FLOW_HOME) tests/xcheck/run.sh --rtl $(ECO_DIR)/$*/src/rtl --out $(ECO_DIR)/$*/xcheck

# CORRELATION OF THE VIEWS
# Every level's timing views of the base, the ECO revision and the metal-only revision against flat timing
# of the same layout, once flat timing has exported it, and the top's partition crossings as signed off
# beside flat timing's.
CORRELATE_JOBS ?= 4
signoff-own-views: signoff-own-flat
	$(MAKE) handoff-models-base
	$(MAKE) -k -j $(CORRELATE_JOBS) correlate-base crossings-base
signoff-eco-views: signoff-eco-flat-guard_overflow
	$(MAKE) handoff-models-eco
	$(MAKE) -k -j $(CORRELATE_JOBS) correlate-eco crossings-eco
signoff-metal-views: signoff-eco-flat-nop_opcode
	$(MAKE) handoff-models-metal
	$(MAKE) -k -j $(CORRELATE_JOBS) correlate-metal crossings-metal

signoff-owns: $(SIGNOFF_OWN:%=signoff-own-%) signoff-own-views signoff-eco-views signoff-metal-views \
	$(foreach name,$(ECO_NAMES),$(SIGNOFF_ECO_OWN:%=signoff-eco-%-$(name)))

# The base first, two levels at a time; then the sign-off runs, one after another, beside the ECO builds
# and the own checks. Last, the checkout outside build/ must be as it was before, but for the record that
# --record runs rewrite.
SIGNOFF_RECORDS = runs/signoff.csv
signoff:
	@status=0; \
	$(PYTHON) flow/checkout_files.py snapshot $(BUILD_DIR)/checkout.before || status=1; \
	$(MAKE) -k -j $(SIGNOFF_BUILD_JOBS) signoff-build || status=1; \
	$(MAKE) -k -j 2 signoff-runs signoff-owns || status=1; \
	$(PYTHON) flow/checkout_files.py compare $(BUILD_DIR)/checkout.before \
	  $(SIGNOFF_RECORDS:%=--allow %) || status=1; \
	exit $$status

.PHONY: signoff signoff-build signoff-runs signoff-runs-base signoff-runs-eco signoff-owns signoff-own-views signoff-eco-views signoff-metal-views $(SIGNOFF_LEVELS:%=signoff-run-%) \
	$(SIGNOFF_OWN:%=signoff-own-%) $(ECO_NAMES:%=signoff-eco-run-%) \
	$(foreach name,$(ECO_NAMES),$(SIGNOFF_ECO_OWN:%=signoff-eco-%-$(name)))
