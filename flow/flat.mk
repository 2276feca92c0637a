# SETTINGS
# FLAT_STAGE picks the database of every level, FLAT_STAGE_<level> of one. A routed stage is extracted.
# Placed stages have ideal wires, or wires estimated from the placement with FLAT_WIRES = estimated.
OPENROAD ?= openroad
STA ?= sta
FLAT_DIR ?= $(BUILD_DIR)/flat
FLAT_LEVELS = vmac vmac_lane vmac_readout
FLAT_STAGE ?= 3_place
FLAT_STAGE_vmac ?= $(FLAT_STAGE)
FLAT_STAGE_vmac_lane ?= $(FLAT_STAGE)
FLAT_STAGE_vmac_readout ?= $(FLAT_STAGE)
FLAT_WIRES ?= ideal
# FLAT_ODB_<level> names another database of the level, such as an ECO revision's, at that stage.
$(foreach level,vmac vmac_lane vmac_readout,$(eval FLAT_ODB_$(level) ?= $$(BUILD_DIR)/$(level)/$$(FLAT_STAGE_$(level)).odb))
FLAT_SDC ?= flow/sdc/vmac.sdc
FLAT_RUNS = func_ss func_tt func_ff shift_ss shift_tt shift_ff

flat_parasitics = $(if $(filter 5_route 6_final,$(FLAT_STAGE_$(1))),extracted,$(FLAT_WIRES))

# NETLISTS AND PARASITICS
# The databases are read, never made here: other targets own them.
$(FLAT_LEVELS:%=$(FLAT_DIR)/%.stamp): $(FLAT_DIR)/%.stamp: FORCE
	@$(PYTHON) flow/stage_hash.py $@ $(FLAT_ODB_$*) tests/flat/export.tcl \
	--setting stage=$(FLAT_STAGE_$*) --setting parasitics=$(call flat_parasitics,$*)

$(FLAT_LEVELS:%=$(FLAT_DIR)/%.v): $(FLAT_DIR)/%.v: $(FLAT_DIR)/%.stamp
	@echo "flat: $* from $(FLAT_ODB_$*), $(call flat_parasitics,$*) wires"
	@mkdir -p $(FLAT_DIR)
	@LEVEL=$* STAGE=$(FLAT_STAGE_$*) IN_ODB=$(FLAT_ODB_$*) \
	PARASITICS=$(call flat_parasitics,$*) OUT_DIR=$(FLAT_DIR) \
	THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -exit tests/flat/export.tcl \
	> $(FLAT_DIR)/$*.export.log 2>&1 || { tail -20 $(FLAT_DIR)/$*.export.log; exit 1; }

# FLAT TIMING
# One session for each mode and corner, each judging setup and hold.
define flat_run
flat-timing-$(1): $(FLAT_LEVELS:%=$(FLAT_DIR)/%.v)
	@rm -f $(FLAT_DIR)/$(1).summary.txt
	@FLAT_DIR=$(FLAT_DIR) FLAT_MODE=$(word 1,$(subst _, ,$(1))) FLAT_CORNER=$(word 2,$(subst _, ,$(1))) \
	FLAT_SDC=$(FLAT_SDC) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	$(STA) -no_init -no_splash -exit tests/flat/flat_timing.tcl > $(FLAT_DIR)/$(1).log 2>&1 || \
	{ cat $(FLAT_DIR)/$(1).summary.txt 2>/dev/null || tail -20 $(FLAT_DIR)/$(1).log; exit 1; }
	@cat $(FLAT_DIR)/$(1).summary.txt
endef
$(foreach run,$(FLAT_RUNS),$(eval $(call flat_run,$(run))))

flat-timing: $(FLAT_RUNS:%=flat-timing-%)

flat-export: $(FLAT_LEVELS:%=$(FLAT_DIR)/%.v)

# STATIC IR ACROSS THE LEVELS
# The top's drop and the worst partition's add up against the 2.5% limit.
ir-sum:
	$(PYTHON) tests/flat/ir_sum.py --build $(BUILD_DIR)

.PHONY: flat-timing flat-export ir-sum $(FLAT_RUNS:%=flat-timing-%)
.PRECIOUS: $(FLAT_LEVELS:%=$(FLAT_DIR)/%.stamp) $(FLAT_LEVELS:%=$(FLAT_DIR)/%.v)
