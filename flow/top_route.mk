# SETTINGS
# The top's stages reuse the step and environment macros of flow/pnr.mk. The partitions' clock tree
# reports give the latency behind their clk pins.
TOP_ROUTE_COMMON = flow/corners.tcl flow/route_report.tcl flow/report.tcl flow/top_clock.tcl flow/hold.tcl flow/extract.tcl
TOP_CLOCK_REPORTS = $(foreach level,$(PNR_LEVELS),$(BUILD_DIR)/$(level)/6_final.clock.txt)

# CLOCK TREE
# Register trees, the corridor trunk to the partitions' clk pins, balance, then setup and hold repair.
$(BUILD_DIR)/vmac/4_cts.stamp: $(BUILD_DIR)/vmac/3_place.odb FORCE
	@$(PYTHON) flow/stage_hash.py $@ $< $(call pnr_inputs,vmac) $(TOP_ROUTE_COMMON) $(TOP_CLOCK_REPORTS) \
		flow/top_cts.tcl

$(BUILD_DIR)/vmac/4_cts.odb: $(BUILD_DIR)/vmac/4_cts.stamp
	$(call pnr_step,vmac,4_cts,IN_ODB=$(@D)/3_place.odb $(call pnr_tcl,flow/top_cts.tcl))
	@head -2 $(@D)/4_cts.summary.txt

# GLOBAL ROUTE
$(BUILD_DIR)/vmac/5_1_grt.stamp: $(BUILD_DIR)/vmac/4_cts.odb FORCE
	@$(PYTHON) flow/stage_hash.py $@ $< $(call pnr_inputs,vmac) $(TOP_ROUTE_COMMON) $(TOP_CLOCK_REPORTS) \
		flow/top_route.tcl

$(BUILD_DIR)/vmac/5_1_grt.odb: $(BUILD_DIR)/vmac/5_1_grt.stamp
	$(call pnr_step,vmac,5_1_grt,ROUTE_STEP=global IN_ODB=$(@D)/4_cts.odb $(call pnr_tcl,flow/top_route.tcl))
	@grep -E "^Total +[0-9]" $(@D)/5_1_grt.log | tail -1
	@head -2 $(@D)/5_1_grt.summary.txt

# DETAILED ROUTE
$(BUILD_DIR)/vmac/5_route.stamp: $(BUILD_DIR)/vmac/5_1_grt.odb FORCE
	@$(PYTHON) flow/stage_hash.py $@ $< $(call pnr_inputs,vmac) $(TOP_ROUTE_COMMON) $(TOP_CLOCK_REPORTS) \
		flow/top_route.tcl

$(BUILD_DIR)/vmac/5_route.odb: $(BUILD_DIR)/vmac/5_route.stamp
	$(call pnr_step,vmac,5_2_route,ROUTE_STEP=detailed IN_ODB=$(@D)/5_1_grt.odb $(call pnr_tcl,flow/top_route.tcl))
	@grep -E "^\[INFO DRT-0199\]" $(@D)/5_2_route.log | tail -1

cts-vmac: $(BUILD_DIR)/vmac/4_cts.odb
	@true

grt-vmac: $(BUILD_DIR)/vmac/5_1_grt.odb
	@true

route-vmac: $(BUILD_DIR)/vmac/5_route.odb
	@true

.PHONY: cts-vmac grt-vmac route-vmac
.PRECIOUS: $(BUILD_DIR)/vmac/4_cts.stamp $(BUILD_DIR)/vmac/5_1_grt.stamp $(BUILD_DIR)/vmac/5_route.stamp

# ECO ON THE ROUTED TOP
# The tree's balance and the timing repairs again on extracted wires, then an incremental route.
$(BUILD_DIR)/vmac/5_3_eco.stamp: $(BUILD_DIR)/vmac/5_route.odb FORCE
	@$(PYTHON) flow/stage_hash.py $@ $< $(call pnr_inputs,vmac) $(TOP_ROUTE_COMMON) $(TOP_CLOCK_REPORTS) \
		flow/top_eco.tcl

$(BUILD_DIR)/vmac/5_3_eco.odb: $(BUILD_DIR)/vmac/5_3_eco.stamp
	$(call pnr_step,vmac,5_3_eco,IN_ODB=$(@D)/5_route.odb $(call pnr_tcl,flow/top_eco.tcl))
	@cat $(@D)/5_3_eco.txt
	@grep -E "^\[INFO DRT-0199\]" $(@D)/5_3_eco.log | tail -1

# FINAL
# As for the partitions (flow/final.tcl, flow/gds.py); the GDS takes the partitions' layout from their own.
$(BUILD_DIR)/vmac/6_final.stamp: $(BUILD_DIR)/vmac/5_3_eco.odb FORCE
	@$(PYTHON) flow/stage_hash.py $@ $< $(call pnr_inputs,vmac) $(TOP_ROUTE_COMMON) flow/final.tcl flow/gds.py \
		$(foreach level,$(PNR_LEVELS),$(BUILD_DIR)/$(level)/6_final.gds)

$(BUILD_DIR)/vmac/6_final.odb: $(BUILD_DIR)/vmac/6_final.stamp
	$(call pnr_step,vmac,6_1_final,IN_ODB=$(@D)/5_3_eco.odb $(call pnr_tcl,flow/final.tcl))
	$(call pnr_step,vmac,6_2_gds,$(KLAYOUT) -zz -r flow/gds.py -rd level=vmac -rd out_dir=$(@D))
	@head -2 $(@D)/6_final.summary.txt

final-vmac: $(BUILD_DIR)/vmac/6_final.odb
	@true

.PHONY: final-vmac
.PRECIOUS: $(BUILD_DIR)/vmac/5_3_eco.stamp $(BUILD_DIR)/vmac/5_3_eco.odb $(BUILD_DIR)/vmac/6_final.stamp \
	$(BUILD_DIR)/vmac/6_final.odb
