# Hand-off views

# HANDOFF_ODB may point at 3_place.odb while the flow is under way. Every view but the GDS and
# the SPEF can then be built, with placement parasitics in the timing models.
HANDOFF_ODB ?= $(SHIP)/6_final.odb
HANDOFF_GDS ?= $(SHIP)/6_final.gds
HANDOFF_THREADS ?= 4
HANDOFF_DIR = $(FLOW_BUILD)/handoff
HANDOFF_LOGS = $(abspath $(HANDOFF_DIR))/logs
HANDOFF_CORNERS = slow fast

# A routed database (stage 5 or 6) gets its timing models from its own extraction.
HANDOFF_STAGE = $(firstword $(subst _, ,$(notdir $(HANDOFF_ODB))))
HANDOFF_ROUTED = $(filter 5 6,$(HANDOFF_STAGE))
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/cpm_sync_$(corner).spef)
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/cpm_sync_$(corner).lib)
HANDOFF_SDCS = $(HANDOFF_DIR)/cpm_sync_func.sdc $(HANDOFF_DIR)/cpm_sync_shift.sdc

# OpenROAD session in the flow's environment
# The flow tees the tool's output into LOG_DIR, and stops on the tool's exit status.
HANDOFF_RUN = $(ORFS) run NUM_CORES=$(HANDOFF_THREADS) LOG_DIR=$(HANDOFF_LOGS) \
	HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR))

handoff_session = $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_$(1).tcl RUN_LOG_NAME_STEM=$(2) $(3) \
	> /dev/null || { grep -m 10 -E 'ERROR|Error' $(HANDOFF_LOGS)/$(2).log; exit 1; }

.PHONY: handoff-check handoff-check-fails handoff handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc handoff-pins

handoff: handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc handoff-pins
	ls -l $(HANDOFF_DIR)

handoff-gds: $(HANDOFF_DIR)/cpm_sync.gds
handoff-lef: $(HANDOFF_DIR)/cpm_sync.lef
handoff-lib: $(HANDOFF_LIBS)
handoff-netlist: $(HANDOFF_DIR)/cpm_sync.v
handoff-spef: $(HANDOFF_SPEFS)
handoff-sdc: $(HANDOFF_SDCS)
handoff-pins: $(HANDOFF_DIR)/cpm_sync_pins.txt

$(HANDOFF_LOGS):
	mkdir -p $@

# GDS
$(HANDOFF_DIR)/cpm_sync.gds: $(HANDOFF_GDS) | $(HANDOFF_LOGS)
	test -s $<
	cp $< $@

# Abstract LEF
$(HANDOFF_DIR)/cpm_sync.lef: $(HANDOFF_ODB) flow/handoff_lef.tcl | $(HANDOFF_LOGS)
	rm -f $@
	$(call handoff_session,lef,lef,HANDOFF_LEF=$(abspath $@))
	grep -q '^MACRO cpm_sync' $@ || { rm -f $@; exit 1; }

# Netlists, logic and physical
$(HANDOFF_DIR)/cpm_sync.v: $(HANDOFF_ODB) flow/handoff_netlist.tcl $(SRAM_LIBS) | $(HANDOFF_LOGS)
	rm -f $@ $(HANDOFF_DIR)/cpm_sync_physical.v
	$(call handoff_session,netlist,netlist,CORNERS=slow)
	grep -q '^module cpm_sync' $@ && grep -q '^module cpm_sync' $(HANDOFF_DIR)/cpm_sync_physical.v \
		|| { rm -f $@ $(HANDOFF_DIR)/cpm_sync_physical.v; exit 1; }

# Extracted parasitics, one session for both corners
$(HANDOFF_SPEFS) &: $(HANDOFF_ODB) flow/handoff_spef.tcl flow/extraction.tcl | $(HANDOFF_LOGS)
	rm -f $(HANDOFF_SPEFS)
	$(call handoff_session,spef,spef,HANDOFF_SPEF="$(abspath $(HANDOFF_SPEFS))")
	for spef in $(HANDOFF_SPEFS); do grep -q '^\*D_NET' $$spef || { rm -f $(HANDOFF_SPEFS); exit 1; }; done

# Timing model constraints
# write_timing_model counts the clock port's driving cell into every arc, so the model's SDC
# is the functional one without it.
$(HANDOFF_DIR)/timing_model.sdc: constraints/func.sdc | $(HANDOFF_LOGS)
	grep -v '^set_driving_cell .*\[get_ports clk\]' $< > $@
	test $$(($$(wc -l < $<) - $$(wc -l < $@))) -eq 1 || { rm -f $@; exit 1; }

# Timing models, one session a corner
HANDOFF_MODEL_INPUTS = HANDOFF_SDC=$(abspath $(HANDOFF_DIR))/timing_model.sdc \
	HANDOFF_SPEF=$(if $(HANDOFF_ROUTED),$(abspath $(HANDOFF_DIR))/cpm_sync_$*.spef)

$(HANDOFF_DIR)/cpm_sync_%.lib: $(HANDOFF_ODB) $(HANDOFF_DIR)/timing_model.sdc flow/handoff_liberty.tcl \
		$(SRAM_LIBS) $(if $(HANDOFF_ROUTED),$(HANDOFF_DIR)/cpm_sync_%.spef) | $(HANDOFF_LOGS)
	rm -f $@
	$(call handoff_session,liberty,liberty_$*,CORNERS=$* HANDOFF_LIB=$(abspath $@) $(HANDOFF_MODEL_INPUTS))
	grep -q 'cell ("*cpm_sync"*)' $@ || { rm -f $@; exit 1; }

# Mode constraints
$(HANDOFF_DIR)/cpm_sync_%.sdc: constraints/%.sdc | $(HANDOFF_LOGS)
	test -s $<
	cp $< $@

# Pin order
$(HANDOFF_DIR)/cpm_sync_pins.txt: $(HANDOFF_ODB) scripts/pin_order.tcl | $(HANDOFF_LOGS)
	rm -f $@
	PIN_ORDER_ODB=$(HANDOFF_ODB) PIN_ORDER_FILE=$@ openroad -exit -no_splash -threads 1 scripts/pin_order.tcl \
		> $(HANDOFF_LOGS)/pins.log 2>&1 || { rm -f $@; tail -5 $(HANDOFF_LOGS)/pins.log; exit 1; }
	grep -E '^pin order' $(HANDOFF_LOGS)/pins.log

# The views read against each other, the final database and the sign-off run's timing
# (scripts/handoff_check.py). Needs a whole sign-off run on the same database.
HANDOFF_CHECK_SIGNOFF ?= build/signoff/cpm_sync_eco
HANDOFF_CHECK_DIR = $(FLOW_BUILD)/handoff_check
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_CHECK_LIBS = --slow-libs "$(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(filter %slow_1p08V_125C.lib,$(abspath $(SRAM_LIBS)))" \
	--fast-libs "$(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(filter %fast_1p32V_m55C.lib,$(abspath $(SRAM_LIBS)))"
HANDOFF_CHECK_CELLS = $(HANDOFF_CHECK_DIR)/cells.txt
HANDOFF_CHECK_PORTS = $(HANDOFF_CHECK_DIR)/ports.txt
HANDOFF_CHECK_LEFS = --cell-lefs "$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach sram,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist,$(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(sram).lef)"
HANDOFF_CHECK_INPUTS = --cells $(HANDOFF_CHECK_CELLS) --ports $(HANDOFF_CHECK_PORTS) $(HANDOFF_CHECK_LEFS)

$(HANDOFF_CHECK_CELLS) $(HANDOFF_CHECK_PORTS) &: $(HANDOFF_ODB) scripts/handoff_cells.tcl
	mkdir -p $(HANDOFF_CHECK_DIR)
	CELLS_ODB=$(abspath $(HANDOFF_ODB)) CELLS_FILE=$(abspath $(HANDOFF_CHECK_CELLS)).tmp \
		PORTS_FILE=$(abspath $(HANDOFF_CHECK_PORTS)).tmp openroad -exit -no_splash -threads 1 \
		scripts/handoff_cells.tcl > $(HANDOFF_CHECK_DIR)/cells.log 2>&1
	mv $(HANDOFF_CHECK_CELLS).tmp $(HANDOFF_CHECK_CELLS)
	mv $(HANDOFF_CHECK_PORTS).tmp $(HANDOFF_CHECK_PORTS)

handoff-check: handoff $(HANDOFF_CHECK_CELLS) $(HANDOFF_CHECK_PORTS) $(SRAM_LIBS)
	test -s $(HANDOFF_CHECK_SIGNOFF)/report.json
	$(PYTHON_EXE) scripts/handoff_check.py --handoff $(HANDOFF_DIR) $(HANDOFF_CHECK_INPUTS) \
		--odb $(HANDOFF_ODB) --signoff-timing $(HANDOFF_CHECK_SIGNOFF)/timing \
		--map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(HANDOFF_CHECK_LIBS) \
		--work $(HANDOFF_CHECK_DIR) --report $(HANDOFF_CHECK_DIR)/check.txt

# The check must reject a LEF whose pin has moved off the GDS's and the pin-order file's
# (tests/faults/handoff_pin_moved.sed), and one whose pin has lost its antenna gate area
# (tests/faults/handoff_antenna_dropped.sed)
handoff_fault = rm -rf $(HANDOFF_CHECK_DIR)/bad && mkdir -p $(HANDOFF_CHECK_DIR)/bad \
	&& for view in $(HANDOFF_DIR)/*; do ln -s "$$(realpath $$view)" $(HANDOFF_CHECK_DIR)/bad/; done \
	&& rm $(HANDOFF_CHECK_DIR)/bad/cpm_sync.lef \
	&& sed -f tests/faults/$(1).sed $(HANDOFF_DIR)/cpm_sync.lef > $(HANDOFF_CHECK_DIR)/bad/cpm_sync.lef \
	&& ! cmp -s $(HANDOFF_DIR)/cpm_sync.lef $(HANDOFF_CHECK_DIR)/bad/cpm_sync.lef \
	&& ! $(PYTHON_EXE) scripts/handoff_check.py --handoff $(HANDOFF_CHECK_DIR)/bad $(HANDOFF_CHECK_INPUTS) \
		--odb $(HANDOFF_ODB) --signoff-timing $(HANDOFF_CHECK_SIGNOFF)/timing \
		--map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(HANDOFF_CHECK_LIBS) \
		--work $(HANDOFF_CHECK_DIR)/bad_work --report $(HANDOFF_CHECK_DIR)/bad_$(1).txt \
	&& grep -q '^FAIL  $(2) ' $(HANDOFF_CHECK_DIR)/bad_$(1).txt

handoff-check-fails: $(HANDOFF_CHECK_CELLS) $(HANDOFF_CHECK_PORTS) $(SRAM_LIBS)
	$(call handoff_fault,handoff_pin_moved,pins)
	$(call handoff_fault,handoff_antenna_dropped,antenna)
