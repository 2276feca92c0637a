# CLOCKED REGISTERS
# Every level of a revision in both modes, from the flat export of its final layouts, with the level's own
# constraints: every register clock pin must get a rising clock edge, and while shifting a timed hold path
# must end at the scan input of a register behind a clock gate (tests/clocked/clocked.tcl). The exports
# are read, never made here: flat timing of the revision writes them.
CLOCKED_DIR ?= $(BUILD_DIR)/clocked
CLOCKED_CORNER ?= FF
CLOCKED_THREADS ?= 2
CLOCKED_REVISIONS = base $(ECO_NAMES)
CLOCKED_FLAT_base ?= $(BUILD_DIR)/flat
$(foreach name,$(ECO_NAMES),$(eval CLOCKED_FLAT_$(name) ?= $$(ECO_DIR)/$(name)/flat))
CLOCKED_SCRIPTS = tests/clocked/clocked.tcl tests/correlation/load.tcl flow/model.tcl flow/corners.tcl

# $(1) revision, $(2) level, $(3) mode
define clocked_run
$(CLOCKED_DIR)/$(1)/$(2)_$(3).txt: $(foreach level,$(if $(filter vmac,$(2)),vmac_lane vmac_readout vmac,$(2)),\
		$(CLOCKED_FLAT_$(1))/$(level).source $(CLOCKED_FLAT_$(1))/$(level).spef) flow/sdc/$(2).sdc $(CLOCKED_SCRIPTS)
	@mkdir -p $(CLOCKED_DIR)/$(1)
	@echo "clocked $(1): $(2), $(3) mode"
	@FLAT_DIR=$(CLOCKED_FLAT_$(1)) CLOCKED_LEVEL=$(2) CLOCKED_MODE=$(3) CLOCKED_CORNER=$(CLOCKED_CORNER) \
	CLOCKED_SDC=$(or $(CLOCKED_SDC),flow/sdc/$(2).sdc) CLOCKED_OUT=$$@ THREADS=$(CLOCKED_THREADS) FLOW_HOME=$(FLOW_HOME) \
	$(STA) -no_init -no_splash -exit tests/clocked/clocked.tcl > $(CLOCKED_DIR)/$(1)/$(2)_$(3).log 2>&1 || \
	{ rm -f $$@; grep -v '^Warning 1212' $(CLOCKED_DIR)/$(1)/$(2)_$(3).log | tail -20; exit 1; }
	@sed -n '2,4p' $$@

clocked_runs_$(1) += $(CLOCKED_DIR)/$(1)/$(2)_$(3).txt
endef
$(foreach revision,$(CLOCKED_REVISIONS),$(foreach level,vmac_lane vmac_readout vmac,$(foreach mode,func shift,\
	$(eval $(call clocked_run,$(revision),$(level),$(mode))))))
$(foreach revision,$(CLOCKED_REVISIONS),$(eval clocked-$(revision): $$(clocked_runs_$(revision))))

.PHONY: $(CLOCKED_REVISIONS:%=clocked-%)
