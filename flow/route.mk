# SETTINGS
# The stages below reuse the step and environment macros of flow/pnr.mk.
ROUTE_LEVELS = vmac_lane vmac_readout
KLAYOUT ?= klayout
ROUTE_COMMON = flow/corners.tcl flow/route_report.tcl flow/hold.tcl flow/report.tcl flow/electrical.tcl flow/extract.tcl

# CLOCK TREE
# Tree at SS to the partitions' insertion delay, SRAM clocks on the register tree, then setup and hold repair.
$(ROUTE_LEVELS:%=$(BUILD_DIR)/%/4_cts.stamp): $(BUILD_DIR)/%/4_cts.stamp: $(BUILD_DIR)/%/3_place.odb FORCE
	@$(PYTHON) flow/stage_hash.py $@ $< $(call pnr_inputs,$*) $(ROUTE_COMMON) flow/cts.tcl

$(ROUTE_LEVELS:%=$(BUILD_DIR)/%/4_cts.odb): $(BUILD_DIR)/%/4_cts.odb: $(BUILD_DIR)/%/4_cts.stamp
	$(call pnr_step,$*,4_cts,IN_ODB=$(@D)/3_place.odb $(call pnr_tcl,flow/cts.tcl))
	@head -2 $(@D)/4_cts.summary.txt

# GLOBAL ROUTE
# Overflow and slack are judged here before detailed routing starts.
$(ROUTE_LEVELS:%=$(BUILD_DIR)/%/5_1_grt.stamp): $(BUILD_DIR)/%/5_1_grt.stamp: $(BUILD_DIR)/%/4_cts.odb FORCE
	@$(PYTHON) flow/stage_hash.py $@ $< $(call pnr_inputs,$*) $(ROUTE_COMMON) flow/global_route.tcl

$(ROUTE_LEVELS:%=$(BUILD_DIR)/%/5_1_grt.odb): $(BUILD_DIR)/%/5_1_grt.odb: $(BUILD_DIR)/%/5_1_grt.stamp
	$(call pnr_step,$*,5_1_grt,IN_ODB=$(@D)/4_cts.odb $(call pnr_tcl,flow/global_route.tcl))
	@grep -E "^Total +[0-9]" $(@D)/5_1_grt.log | tail -1
	@head -2 $(@D)/5_1_grt.summary.txt

# DETAILED ROUTE
# Detailed route to no violation, antenna check, fill cells and supply connections.
$(ROUTE_LEVELS:%=$(BUILD_DIR)/%/5_route.stamp): $(BUILD_DIR)/%/5_route.stamp: $(BUILD_DIR)/%/5_1_grt.odb FORCE
	@$(PYTHON) flow/stage_hash.py $@ $< $(call pnr_inputs,$*) $(ROUTE_COMMON) flow/route.tcl

$(ROUTE_LEVELS:%=$(BUILD_DIR)/%/5_route.odb): $(BUILD_DIR)/%/5_route.odb: $(BUILD_DIR)/%/5_route.stamp
	$(call pnr_step,$*,5_2_route,IN_ODB=$(@D)/5_1_grt.odb $(call pnr_tcl,flow/route.tcl))
	@grep -E "^\[INFO DRT-0199\]" $(@D)/5_2_route.log | tail -1

# FINAL
# Database, DEF, netlist and SPEF, extracted timing at SS and FF, then the GDS from the DEF.
$(ROUTE_LEVELS:%=$(BUILD_DIR)/%/6_final.stamp): $(BUILD_DIR)/%/6_final.stamp: $(BUILD_DIR)/%/5_route.odb FORCE
	@$(PYTHON) flow/stage_hash.py $@ $< $(call pnr_inputs,$*) $(ROUTE_COMMON) flow/final.tcl flow/gds.py

$(ROUTE_LEVELS:%=$(BUILD_DIR)/%/6_final.odb): $(BUILD_DIR)/%/6_final.odb: $(BUILD_DIR)/%/6_final.stamp
	$(call pnr_step,$*,6_1_final,IN_ODB=$(@D)/5_route.odb $(call pnr_tcl,flow/final.tcl))
	$(call pnr_step,$*,6_2_gds,$(KLAYOUT) -zz -r flow/gds.py -rd level=$* -rd out_dir=$(@D))
	@head -2 $(@D)/6_final.summary.txt

# VIEWS
# Abstract LEF and the timing models of every corner and mode, each corner and mode in a session of its own.
VIEW_SCRIPTS = flow/corners.tcl flow/views.tcl flow/views.sh flow/model.tcl flow/model_lib.py flow/sdc/partition_views.tcl

define route_views
$(BUILD_DIR)/$(1)/views.stamp: $(BUILD_DIR)/$(1)/6_final.odb FORCE
	@$(PYTHON) flow/stage_hash.py $$@ $$< $(call pnr_inputs,$(1)) $(VIEW_SCRIPTS)

$(BUILD_DIR)/$(1)/views/$(1).lef: $(BUILD_DIR)/$(1)/views.stamp
$(call pnr_step,$(1),views,flow/views.sh $(1) $(BUILD_DIR)/$(1) $(BUILD_DIR)/$(1)/views)

views-$(1): $(BUILD_DIR)/$(1)/views/$(1).lef

# Made beside the abstract and the final database
$(BUILD_DIR)/$(1)/views/$(1)_slow.lib $(BUILD_DIR)/$(1)/views/$(1)_fast.lib \
		$(BUILD_DIR)/$(1)/views/$(1)_typical.lib: $(BUILD_DIR)/$(1)/views/$(1).lef
	@true

$(BUILD_DIR)/$(1)/6_final.clock.txt $(BUILD_DIR)/$(1)/6_final.gds: $(BUILD_DIR)/$(1)/6_final.odb
	@true
endef
$(foreach level,$(ROUTE_LEVELS),$(eval $(call route_views,$(level))))

cts-%: $(BUILD_DIR)/%/4_cts.odb
	@true

grt-%: $(BUILD_DIR)/%/5_1_grt.odb
	@true

route-%: $(BUILD_DIR)/%/5_route.odb
	@true

final-%: $(BUILD_DIR)/%/6_final.odb
	@true

route: $(foreach level,$(ROUTE_LEVELS),final-$(level) views-$(level))

# The top's floorplan reads the partitions' views, so they are made first, also under make -j.
$(BUILD_DIR)/vmac/2_floorplan.stamp: $(PNR_VIEWS_vmac)

.PHONY: route $(foreach level,$(ROUTE_LEVELS),views-$(level))
.PRECIOUS: $(BUILD_DIR)/%/4_cts.stamp $(BUILD_DIR)/%/4_cts.odb $(BUILD_DIR)/%/5_1_grt.stamp \
	$(BUILD_DIR)/%/5_1_grt.odb $(BUILD_DIR)/%/5_route.stamp $(BUILD_DIR)/%/5_route.odb \
	$(BUILD_DIR)/%/6_final.stamp $(BUILD_DIR)/%/6_final.odb $(BUILD_DIR)/%/views.stamp
