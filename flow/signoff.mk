# SIGN-OFF
# `make signoff` builds every level to GDS (the partitions, their views, then the top), runs the
# machine's signoff command on each level into build/signoff/<level>, and then the project's own checks
# on the final layouts: flat timing of the whole hierarchy at SS and FF in both modes, the scan shift
# simulation of every chain, the four-state reset simulation, the floorplan and layout targets of every
# level and the sum of the static IR drops. It keeps going past a failure (make -k) and fails if any step failed.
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

signoff:
	$(MAKE) -k $(SIGNOFF_LEVELS:%=signoff-run-%) signoff-own signoff-ir

.PHONY: signoff signoff-build signoff-own signoff-ir $(SIGNOFF_LEVELS:%=signoff-run-%)
