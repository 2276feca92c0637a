# SIGN-OFF
# `make signoff` builds every level to GDS (the partitions, their views, then the top), runs the
# machine's signoff command on each level into build/signoff/<level>, and then the project's own checks
# on the final layouts: flat timing of the whole hierarchy at SS and FF in both modes, the scan shift
# simulation of every chain, the four-state reset simulation, the floorplan and layout targets of every
# level and the sum of the static IR drops. Then it does the same for each ECO revision in order (blanked
# samples, then guard overflow on its result): the revision's databases, its sign-off runs, and its own
# checks (flat timing, scan shift, four-state reset, IR sum). It keeps going past a failure (make -k) and
# fails if any step failed.
SIGNOFF_LEVELS = vmac_lane vmac_readout vmac
SIGNOFF_CORES ?= 8
SIGNOFF_RECORD ?=

signoff-build: route final-vmac

# The top's run reads the partitions' runs (check levels), so they come first.
signoff-run-vmac_lane signoff-run-vmac_readout: signoff-build
signoff-run-vmac: signoff-run-vmac_lane signoff-run-vmac_readout
$(SIGNOFF_LEVELS:%=signoff-run-%): signoff-run-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) $(if $(SIGNOFF_RECORD),--record)

signoff-own: signoff-build
	$(MAKE) flat-timing FLAT_STAGE=6_final
	$(MAKE) scan-sim-vmac_lane scan-sim-vmac_readout scan-sim-vmac SCAN_STAGE=6_final
	$(MAKE) xcheck
	$(MAKE) check-floorplan-vmac_lane CHECK_ODB=$(BUILD_DIR)/vmac_lane/6_final.odb
	$(MAKE) check-floorplan-vmac_readout CHECK_ODB=$(BUILD_DIR)/vmac_readout/6_final.odb
	$(MAKE) check-top

signoff-ir: signoff-run-vmac
	$(MAKE) ir-sum

# ECO REVISIONS
# A revision's runs come after the base's, one at a time, since the sign-off command's mutant runs could
# not start their benches side by side. Its partitions' runs come before its top's, which reads them.
eco_signoff_configs = $(filter-out signoff/eco/$(1)/vmac.toml,$(wildcard signoff/eco/$(1)/*.toml)) signoff/eco/$(1)/vmac.toml
eco_flat_odbs = $(foreach level,$(SIGNOFF_LEVELS),FLAT_ODB_$(level)=$(call eco_level_dir,$(1),$(level))/6_final.odb)
# The run that judged each level of a revision: its own where it changes the level, else its start's.
eco_report = $(if $(filter base,$(1)),$(BUILD_DIR)/signoff/$(2)/report.json,$(if $(filter $(2),$(ECO_LEVELS_$(1))),$(BUILD_DIR)/signoff/$(2)-$(1)/report.json,$(call eco_report,$(ECO_START_$(1)),$(2))))

signoff-eco-run-blank_samples: signoff-run-vmac
signoff-eco-run-guard_overflow: signoff-eco-run-blank_samples
$(ECO_NAMES:%=signoff-eco-run-%): signoff-eco-run-%: eco-%
	@status=0; for config in $(call eco_signoff_configs,$*); do \
	signoff run $$config -j $(SIGNOFF_CORES) $(if $(SIGNOFF_RECORD),--record) || status=1; done; exit $$status

$(ECO_NAMES:%=signoff-eco-own-%): signoff-eco-own-%: eco-%
	$(MAKE) flat-timing FLAT_STAGE=6_final FLAT_DIR=$(ECO_DIR)/$*/flat $(call eco_flat_odbs,$*)
	$(MAKE) eco-scan-$*
	@FLOW_HOME=$(FLOW_HOME) tests/xcheck/run.sh --rtl $(ECO_DIR)/$*/src/rtl --out $(ECO_DIR)/$*/xcheck

$(ECO_NAMES:%=signoff-eco-ir-%): signoff-eco-ir-%: signoff-eco-run-%
	$(PYTHON) tests/flat/ir_sum.py --build $(BUILD_DIR) \
	$(foreach level,$(SIGNOFF_LEVELS),--report $(level)=$(call eco_report,$*,$(level)))

signoff-eco: $(foreach name,$(ECO_NAMES),signoff-eco-run-$(name) signoff-eco-own-$(name) signoff-eco-ir-$(name))

signoff:
	$(MAKE) -k $(SIGNOFF_LEVELS:%=signoff-run-%) signoff-own signoff-ir signoff-eco

.PHONY: signoff signoff-build signoff-own signoff-ir signoff-eco $(SIGNOFF_LEVELS:%=signoff-run-%) \
	$(foreach name,$(ECO_NAMES),signoff-eco-run-$(name) signoff-eco-own-$(name) signoff-eco-ir-$(name))
