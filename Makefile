# cpm_sync build

FLOW_BUILD ?= build/flow
DESIGN_JSON ?= design.json
LANES ?= 3
SIGNOFF_CONFIG ?= signoff/cpm_sync.toml

RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/cpm_sync/base
# The ECO stage runs three times, as the flow variants "eco" (from the routed base), "eco2" and
# "eco3" (each from the previous round's routed result); then the fix stage makes targeted edits
# three times, as the variant "fix" on the third round's result, as "fix2" on the first fix
# round's result and as "fix3" on the second's, on which the finishing steps run
ECO1 = $(FLOW_BUILD)/results/ihp-sg13g2/cpm_sync/eco
ECO2 = $(FLOW_BUILD)/results/ihp-sg13g2/cpm_sync/eco2
ECO3 = $(FLOW_BUILD)/results/ihp-sg13g2/cpm_sync/eco3
FIX1 = $(FLOW_BUILD)/results/ihp-sg13g2/cpm_sync/fix
FIX2 = $(FLOW_BUILD)/results/ihp-sg13g2/cpm_sync/fix2
FINAL = $(FLOW_BUILD)/results/ihp-sg13g2/cpm_sync/fix3
RTL_FILES = $(shell python3 flow/sources.py --relative $(DESIGN_JSON))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_BUILD)) \
	DESIGN_JSON=$(abspath $(DESIGN_JSON)) LANES=$(LANES)
STAGE = python3 flow/stage.py --build $(FLOW_BUILD) --extra "LANES=$(LANES)" --extra "FLOW_HOME=$(FLOW_HOME)"

SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) flow/config.mk flow/layer_rc.tcl flow/synth.mk flow/synth_keep.tcl \
	flow/sources.py flow/cpm_sync.sdc constraints/func.sdc
FLOORPLAN_INPUTS = flow/floorplan.mk flow/outline.tcl flow/scan_replace.tcl flow/floorplan.tcl \
	flow/tracks.tcl flow/fastroute.tcl flow/tapcell.tcl flow/pdn.tcl flow/tie_share.tcl
PLACE_INPUTS = flow/place.mk flow/scan_stitch.tcl flow/port_buffers.tcl flow/tie_share.tcl flow/place_repair.tcl flow/chain_buffers.tcl flow/place_connect.tcl
CTS_INPUTS = flow/cts.mk flow/post_cts.tcl flow/chain_buffers.tcl flow/sram_hold.tcl flow/macro_diodes.tcl
GRT_INPUTS = flow/route.mk flow/fastroute.tcl flow/post_global_route.tcl
ROUTE_INPUTS = flow/pre_detail_route.tcl flow/row_fill.tcl flow/threads.mk
ECO_INPUTS = flow/eco.mk flow/eco_extract.tcl flow/extraction.tcl flow/eco.tcl flow/eco_chains.tcl flow/chain_buffers.tcl flow/row_fill.tcl flow/threads.mk flow/sram_hold.tcl flow/macro_diodes.tcl
FIX_INPUTS = flow/eco_fix.mk flow/eco_fix.tcl flow/eco_extract.tcl flow/extraction.tcl flow/eco_chains.tcl flow/chain_buffers.tcl \
	flow/row_fill.tcl flow/threads.mk flow/eco.mk flow/macro_diodes.tcl
FINAL_INPUTS = flow/eco_fill.tcl flow/route.mk

include flow/eco.mk
include flow/eco_fix.mk
include flow/threads.mk

# The shipped design
SHIP = $(FINAL)

.PHONY: checksums synth floorplan place-gp place place-timing place-ir slack-place slack-grt cts grt route eco eco2 eco3 fix fix2 fix3 final flow-place check-floorplan check-floorplan-fails antenna-strict antenna-strict-fails ci \
	signoff signoff-command signoff-scripts signoff-faults picture acquisition acquisition-faults lock-runs timing-runs lock-loss timing-rtl bench-hold-fails

# SRAM views
# Run-time copies of the kit's SRAM Liberty with the A_DOUT load limit in pF, as flow/config.mk explains
SRAM_LIBS = $(foreach sram,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist, \
	$(foreach corner,slow_1p08V_125C fast_1p32V_m55C,$(FLOW_BUILD)/lib/$(sram)_$(corner).lib))

$(FLOW_BUILD)/lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	grep -q 'max_capacitance  : 0.064' $@

# Flow stages
# Each stage reruns only when the content of its inputs, or of an earlier stage's inputs, changed.
synth: $(SRAM_LIBS)
	$(STAGE) synth --inputs $(SYNTH_INPUTS) --outputs $(RESULTS)/1_synth.odb \
		--command '$(ORFS) clean_synth && $(ORFS) synth'

floorplan: synth
	$(STAGE) floorplan --after synth --inputs $(FLOORPLAN_INPUTS) --outputs $(RESULTS)/2_floorplan.odb \
		--command '$(ORFS) do-floorplan'

place: floorplan
	$(STAGE) place --after floorplan --inputs $(PLACE_INPUTS) --outputs $(RESULTS)/3_place.odb \
		--command '$(ORFS) do-place'

cts: place
	$(STAGE) cts --after place --inputs $(CTS_INPUTS) --outputs $(RESULTS)/4_cts.odb \
		--command '$(ORFS) do-cts'

grt: cts
	$(STAGE) grt --after cts --inputs $(GRT_INPUTS) --outputs $(RESULTS)/5_1_grt.odb \
		--command '$(ORFS) do-grt'

route: grt
	$(STAGE) route --after grt --inputs $(ROUTE_INPUTS) --outputs $(RESULTS)/5_route.odb \
		--command '$(ORFS) NUM_CORES=$(ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc'

# One ECO session (flow/eco.tcl) of the variant $(1). If the setup repair stops with RSZ-0074,
# the session runs again without rebuffering (ECO_SETUP_SKIP_BUFFERING), and the stopped
# session's log is kept as 5_5_eco_stopped.log. Any other failure stops the stage.
ECO_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/cpm_sync
eco_session = $(ORFS) FLOW_VARIANT=$(1) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco \
	|| { grep -q "RSZ-0074" $(ECO_LOGS)/$(1)/5_5_eco.log \
		&& mv $(ECO_LOGS)/$(1)/5_5_eco.log $(ECO_LOGS)/$(1)/5_5_eco_stopped.log \
		&& $(ORFS) FLOW_VARIANT=$(1) NUM_CORES=$(ROUTE_THREADS) ECO_SETUP_SKIP_BUFFERING=1 run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco; }

# Last repairs on the routed database (flow/eco.tcl), written as the variant "eco"
eco: route
	$(STAGE) eco --after route --inputs $(ECO_INPUTS) --outputs $(ECO1)/5_route.odb \
		--command 'rm -rf $(ECO1) && mkdir -p $(ECO1) \
			&& cp $(RESULTS)/5_route.odb $(ECO1)/5_0_routed.odb && cp $(RESULTS)/5_route.sdc $(ECO1)/5_0_routed.sdc \
			&& $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
			&& test -s $(ECO1)/5_0_routed_slow.spef && test -s $(ECO1)/5_0_routed_fast.spef \
			&& { $(call eco_session,eco); } \
			&& test -s $(ECO1)/5_route.odb && test -s $(ECO1)/5_route.sdc'

# Later rounds on the previous round's routed result, as the variants "eco2" and "eco3". A round
# times the nets that it changes on placement estimates, and on the third pass sign-off read the
# first round's result 0.7 ns worse than the round's own figure; each later round starts from
# the routing of the nets that the round before changed. (Third pass: -0.902 ns after one round,
# -0.391 ns after two.)
eco2: eco
	$(STAGE) eco2 --after eco --inputs $(ECO_INPUTS) --outputs $(ECO2)/5_route.odb \
		--command 'rm -rf $(ECO2) && mkdir -p $(ECO2) \
			&& cp $(ECO1)/5_route.odb $(ECO2)/5_0_routed.odb && cp $(ECO1)/5_route.sdc $(ECO2)/5_0_routed.sdc \
			&& $(ORFS) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
			&& test -s $(ECO2)/5_0_routed_slow.spef && test -s $(ECO2)/5_0_routed_fast.spef \
			&& { $(call eco_session,eco2); } \
			&& test -s $(ECO2)/5_route.odb && test -s $(ECO2)/5_route.sdc'

eco3: eco2
	$(STAGE) eco3 --after eco2 --inputs $(ECO_INPUTS) --outputs $(ECO3)/5_route.odb \
		--command 'rm -rf $(ECO3) && mkdir -p $(ECO3) \
			&& cp $(ECO2)/5_route.odb $(ECO3)/5_0_routed.odb && cp $(ECO2)/5_route.sdc $(ECO3)/5_0_routed.sdc \
			&& $(ORFS) FLOW_VARIANT=eco3 run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
			&& test -s $(ECO3)/5_0_routed_slow.spef && test -s $(ECO3)/5_0_routed_fast.spef \
			&& { $(call eco_session,eco3); } \
			&& test -s $(ECO3)/5_route.odb && test -s $(ECO3)/5_route.sdc'

# Targeted edits on the third round's routed result (flow/eco_fix.tcl), as the variant "fix":
# clock drivers over their fanout limit, register clock pins with a slow edge, SRAM outputs
# near their load limit, which the rounds' repair does not judge, and the cells of short setup
# paths
fix: eco3
	$(STAGE) fix --after eco3 --inputs $(FIX_INPUTS) --outputs $(FIX1)/5_route.odb \
		--command 'rm -rf $(FIX1) && mkdir -p $(FIX1) \
			&& cp $(ECO3)/5_route.odb $(FIX1)/5_0_routed.odb && cp $(ECO3)/5_route.sdc $(FIX1)/5_0_routed.sdc \
			&& $(ORFS) FLOW_VARIANT=fix run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
			&& test -s $(FIX1)/5_0_routed_slow.spef && test -s $(FIX1)/5_0_routed_fast.spef \
			&& $(ORFS) FLOW_VARIANT=fix NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=5_5_eco_fix \
			&& test -s $(FIX1)/5_route.odb && test -s $(FIX1)/5_route.sdc'

# The same edits again on the first fix round's routed and extracted result, as the variant
# "fix2". The fix stage times the nets that it changes on placement estimates: on the held-lock
# layout it read its own result at +0.024 ns and sign-off read the same layout at -0.057 ns.
fix2: fix
	$(STAGE) fix2 --after fix --inputs $(FIX_INPUTS) --outputs $(FIX2)/5_route.odb \
		--command 'rm -rf $(FIX2) && mkdir -p $(FIX2) \
			&& cp $(FIX1)/5_route.odb $(FIX2)/5_0_routed.odb && cp $(FIX1)/5_route.sdc $(FIX2)/5_0_routed.sdc \
			&& $(ORFS) FLOW_VARIANT=fix2 run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
			&& test -s $(FIX2)/5_0_routed_slow.spef && test -s $(FIX2)/5_0_routed_fast.spef \
			&& $(ORFS) FLOW_VARIANT=fix2 NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=5_5_eco_fix \
			&& test -s $(FIX2)/5_route.odb && test -s $(FIX2)/5_route.sdc'

# The same edits a third time on the second fix round's routed and extracted result, as the
# variant "fix3". On the layout of 27a57e5 the second round read its own result at -0.038 ns
# and sign-off read it at -0.098 ns (u_reduce/u_cordic_b/counter and clockwise, launched by
# the select registers on the gated select clock, which arrives 0.15 ns after the CORDIC's
# own clock). Sizing had nothing left there. The worst output path of counter is its own loop,
# which a later clock does not change, so this round lets a register take a later clock with
# the setup margin on its outputs (ECO_FIX_SKEW_OUTPUT_SLACK 0.1 instead of 0.3).
FIX3_SETTINGS = ECO_FIX_SKEW_OUTPUT_SLACK=0.1
fix3: fix2
	$(STAGE) fix3 --after fix2 --inputs $(FIX_INPUTS) --extra "$(FIX3_SETTINGS)" --outputs $(FINAL)/5_route.odb \
		--command 'rm -rf $(FINAL) && mkdir -p $(FINAL) \
			&& cp $(FIX2)/5_route.odb $(FINAL)/5_0_routed.odb && cp $(FIX2)/5_route.sdc $(FINAL)/5_0_routed.sdc \
			&& $(ORFS) FLOW_VARIANT=fix3 run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
			&& test -s $(FINAL)/5_0_routed_slow.spef && test -s $(FINAL)/5_0_routed_fast.spef \
			&& $(ORFS) FLOW_VARIANT=fix3 NUM_CORES=$(ROUTE_THREADS) $(FIX3_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=5_5_eco_fix \
			&& test -s $(FINAL)/5_route.odb && test -s $(FINAL)/5_route.sdc'

# Filler cells in the sites that the ECO's row fill missed (flow/eco_fill.tcl), then the final
# reports and the merged GDS of the fix3 variant
final: fix3
	$(STAGE) final --after fix3 --inputs $(FINAL_INPUTS) --outputs $(FINAL)/6_final.odb $(FINAL)/6_final.gds \
		--command '$(ORFS) FLOW_VARIANT=fix3 run RUN_SCRIPT=$(CURDIR)/flow/eco_fill.tcl RUN_LOG_NAME_STEM=5_6_eco_fill \
			&& $(ORFS) FLOW_VARIANT=fix3 do-finish && $(ORFS) FLOW_VARIANT=fix3 do-gds'

# Checksums of each stage's outputs in this build, in flow order (recorded by flow/stage.py)
CHECKSUM_STAGES = synth floorplan place cts grt route eco eco2 eco3 fix fix2 fix3 final
checksums:
	@for stage in $(CHECKSUM_STAGES); do \
		test -s $(FLOW_BUILD)/stamps/$$stage.outputs || { echo "no output checksums of stage $$stage" >&2; exit 1; }; \
		sed "s/^/$$stage  /" $(FLOW_BUILD)/stamps/$$stage.outputs; \
	done

# Placed timing, slow and fast corners
place-timing: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_timing.tcl RUN_LOG_NAME_STEM=3_place_timing > $(FLOW_BUILD)/place_timing.log 2>&1
	grep -E '^(worst slack|tns)' $(FLOW_BUILD)/place_timing.log

# Placed static IR drop, an estimate at default activity
place-ir: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_ir.tcl RUN_LOG_NAME_STEM=3_place_ir > $(FLOW_BUILD)/place_ir.log 2>&1
	grep -E '^(Total power|Worstcase IR drop|Percentage drop)' $(FLOW_BUILD)/place_ir.log

# Setup slack of the worst endpoints at the slow corner, on placement, global-route and
# routed parasitics, for the correlation record in runs/
SLACK_COUNT ?= 100
SLACK_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/endpoint_slack.tcl SLACK_CORNER=slow SLACK_COUNT=$(SLACK_COUNT)

slack-place: place
	$(SLACK_RUN) RUN_LOG_NAME_STEM=3_slack SLACK_ODB=3_place.odb SLACK_SDC=3_place.sdc SLACK_TREE=0 \
		SLACK_PARASITICS=placement SLACK_TABLE=$(abspath $(FLOW_BUILD))/slack_place.txt

slack-grt: grt
	$(SLACK_RUN) RUN_LOG_NAME_STEM=5_1_slack SLACK_ODB=5_1_grt.odb SLACK_SDC=5_1_grt.sdc SLACK_TREE=1 \
		SLACK_PARASITICS=global_route SLACK_TABLE=$(abspath $(FLOW_BUILD))/slack_grt.txt

# Routed layout picture of the shipped database for the run records
picture: final
	$(PYTHON_EXE) scripts/gds_picture.py $(SHIP)/6_final.gds runs/routed_layout.png 900 \
		$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp

# Placed design against the floorplan and scan targets
CHECK_ODB ?= $(RESULTS)/3_place.odb
CHECK = openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl
CHECK_ENV = CHECK_ODB=$(CHECK_ODB) CHECK_FLOORPLAN=$(RESULTS)/2_floorplan.odb CHECK_OUTLINE=$(RESULTS)/outline.json CHECK_CHAINS=$(RESULTS)/scan_chains.txt \
	CHECK_LANES=$(LANES) CHECK_FLOW_DIR=flow

check-floorplan:
	$(CHECK_ENV) $(CHECK) > $(FLOW_BUILD)/check_floorplan.log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL)' $(FLOW_BUILD)/check_floorplan.log; exit $$status

# The check must reject a damaged copy of the placed design
check-floorplan-fails:
	! $(CHECK_ENV) CHECK_DAMAGE=tests/cases/floorplan_damage.tcl $(CHECK) > $(FLOW_BUILD)/check_floorplan_fails.log 2>&1
	grep -E '^FAIL' $(FLOW_BUILD)/check_floorplan_fails.log

flow-place: place
	$(MAKE) --no-print-directory check-floorplan FLOW_BUILD=$(FLOW_BUILD) DESIGN_JSON=$(DESIGN_JSON) LANES=$(LANES)

# Continuous integration
# The flow runs through global placement only (scan chains stitched, ties shared), and the
# floorplan check and the early sign-off judge a legalized copy of that database.
PLACED_GP = $(RESULTS)/3_3_place_gp_legal.odb

place-gp: floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/legalize_gp.tcl RUN_LOG_NAME_STEM=3_3_legalize_gp

# Every check runs even when an earlier one fails, and the target fails if any did. The CORDIC
# unit bench runs with its damaged copy. The early sign-off needs the placed database, so it
# runs only when placement did.
# A floorplan item that fails is let through only as a listed miss: named here with its row
# in signoff/pending (scripts/listed_misses.py). The gate's own fault cases run beside it.
# No floorplan item is a listed miss now.
CI_LISTED_MISSES =

ci:
	status=0; \
	$(MAKE) --no-print-directory cordic-unit-fails || status=1; \
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci-function || status=1; \
	if $(MAKE) --no-print-directory place-gp; then \
		$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(PLACED_GP); \
		python3 scripts/listed_misses.py --log $(FLOW_BUILD)/check_floorplan.log --pending signoff/pending \
			$(CI_LISTED_MISSES) || status=1; \
		tests/faults/listed_misses.sh $(FLOW_BUILD)/check_floorplan.log $(CI_LISTED_MISSES) || status=1; \
		signoff run $(SIGNOFF_CONFIG) --early $(PLACED_GP) --out build/signoff/ci-early || status=1; \
	else \
		status=1; \
	fi; \
	exit $$status

# Hand-off views
include flow/handoff.mk

# Sign-off
# The command judges the final database. The project's own scripts cover scan shift, the
# four-state reset, the network wiring ratio, blind acquisition and the lock runs in the
# model, the signal-loss runs of the RTL, and the clock tree figures, and the hand-off
# check reads the views against the database and the command's timing. The stricter antenna
# check of the final GDS runs beside them. Every script runs even when an earlier one fails,
# and the target fails if any did.
SHIP_CONFIG = $(SIGNOFF_CONFIG)
SHIP_OUT = build/signoff/cpm_sync
OWN_OUT = build/signoff/own

signoff: final handoff
	mkdir -p $(ANTENNA_OUT)
	status=0; \
	$(MAKE) --no-print-directory antenna-strict > $(ANTENNA_OUT)/check.txt 2>&1 & antenna=$$!; \
	$(MAKE) --no-print-directory signoff-command || status=1; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	wait $$antenna || status=1; \
	grep -E '^  (Ant|marker)|^ANTENNA' $(ANTENNA_OUT)/check.txt || { echo "ANTENNA FAIL: no result in $(ANTENNA_OUT)/check.txt"; status=1; }; \
	exit $$status

# A whole run writes its figures to runs/signoff.csv (--record), for the run records
SIGNOFF_THREADS ?= 8
signoff-command:
	mkdir -p build/signoff
	signoff run $(SHIP_CONFIG) -j $(SIGNOFF_THREADS) --record --out $(SHIP_OUT) > $(SHIP_OUT).log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL|OPEN|SKIP|N/A)|^SIGNOFF|^figures' $(SHIP_OUT).log; exit $$status

signoff-scripts:
	mkdir -p $(OWN_OUT)
	status=0; \
	scripts/scan_shift.sh $(SHIP)/6_final.odb $(RESULTS)/scan_chains.txt || status=1; \
	scripts/reset_xcheck.sh || status=1; \
	scripts/wiring_ratio.sh $(RESULTS)/3_place.odb $(SHIP)/6_final.odb $(OWN_OUT)/wiring_ratio.txt || status=1; \
	$(MAKE) --no-print-directory acquisition || status=1; \
	$(MAKE) --no-print-directory lock-runs || status=1; \
	$(MAKE) --no-print-directory lock-loss || status=1; \
	$(MAKE) --no-print-directory timing-runs || status=1; \
	$(MAKE) --no-print-directory timing-rtl || status=1; \
	for corner in slow fast; do \
		CLOCK_ODB=$(SHIP)/6_final.odb CLOCK_SDC=$(SHIP)/6_final.sdc CLOCK_CORNER=$$corner \
		CLOCK_FLOORPLAN=$(RESULTS)/2_floorplan.odb CLOCK_SPEF=$(HANDOFF_DIR)/cpm_sync_$$corner.spef \
			openroad -exit -no_splash -threads 4 scripts/clock_report.tcl > $(OWN_OUT)/clock_$$corner.log 2>&1 || status=1; \
		tail -n 25 $(OWN_OUT)/clock_$$corner.log; \
	done; \
	exit $$status

# Stricter antenna check of the final GDS (scripts/antenna_strict.sh): every gate is judged
# against the limits without a diode, and a diffusion counts only from the metal that joins it.
# About 30 minutes; make signoff runs it beside the sign-off command.
ANTENNA_OUT = build/antenna
antenna-strict:
	scripts/antenna_strict.sh $(SHIP)/6_final.gds cpm_sync $(ANTENNA_OUT)

# The check must mark an inverter with a 20 x 20 um Metal2 plate on its input, and one whose
# diode only a Metal3 strip joins, and must not mark one whose diode the plate itself joins
# (tests/faults/antenna_plate.py)
antenna-strict-fails:
	mkdir -p build/antenna-bad
	$(PYTHON_EXE) tests/faults/antenna_plate.py build/antenna-bad/plate.gds
	! scripts/antenna_strict.sh build/antenna-bad/plate.gds bad build/antenna-bad > build/antenna-bad/check.txt
	cat build/antenna-bad/check.txt
	grep -q '^ANTENNA FAIL: [1-9][0-9]* markers' build/antenna-bad/check.txt
	grep -q '^  marker Ant.b_Metal2 at (0\.7, ' build/antenna-bad/check.txt
	grep -q '^  marker Ant.b_Metal2 at (80\.7, ' build/antenna-bad/check.txt
	! grep -q '^  marker .* at (4[0-9]\.' build/antenna-bad/check.txt

signoff-faults:
	mkdir -p $(OWN_OUT)
	! SCAN_DAMAGE=tests/faults/scan_swap_inputs.sed scripts/scan_shift.sh $(SHIP)/6_final.odb $(RESULTS)/scan_chains.txt
	! SCAN_DAMAGE=tests/faults/scan_skip_flop.sh scripts/scan_shift.sh $(SHIP)/6_final.odb $(RESULTS)/scan_chains.txt
	tests/faults/wiring_faults.sh $(RESULTS)/3_place.odb $(SHIP)/6_final.odb $(OWN_OUT)/wiring_faults
	rm -rf build/xcheck-bad/rtl && mkdir -p build/xcheck-bad/rtl && cp rtl/*.sv build/xcheck-bad/rtl/
	sed -i -f tests/faults/xcheck_lost_reset.sed build/xcheck-bad/rtl/cpm_tx_port.sv
	! cmp -s rtl/cpm_tx_port.sv build/xcheck-bad/rtl/cpm_tx_port.sv
	! scripts/reset_xcheck.sh build/xcheck-bad/rtl
	$(MAKE) --no-print-directory check-floorplan-fails
	! ECO_GAP_CHECK_ONLY=1 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_fill.tcl RUN_LOG_NAME_STEM=gap_check_fault > /dev/null 2>&1
	grep -q 'ECO gap check: [0-9]* free stretches left' $(FLOW_BUILD)/logs/ihp-sg13g2/cpm_sync/base/gap_check_fault.log
	$(MAKE) --no-print-directory acquisition-faults
	$(MAKE) --no-print-directory bench-hold-fails
	$(MAKE) --no-print-directory handoff-check-fails
	$(MAKE) --no-print-directory antenna-strict-fails

# Blind acquisition in the reference model, from every timing offset of one index cycle
# (model/acquisition.py). ACQUISITION_RULE names one of the rules in model/acquisition_rules.py.
ACQUISITION_RULE ?= spec
ACQUISITION_OUT = build/acquisition

acquisition:
	mkdir -p $(ACQUISITION_OUT)
	python3 model/acquisition.py --rule $(ACQUISITION_RULE) --workers 4 --table $(ACQUISITION_OUT)/$(ACQUISITION_RULE).txt \
		> $(ACQUISITION_OUT)/$(ACQUISITION_RULE).log 2>&1; status=$$?; cat $(ACQUISITION_OUT)/$(ACQUISITION_RULE).log; exit $$status

# Two runs that lock from the true alignment must pass, and fail once the expected strobes
# are one sample late or the expected index position is one symbol off
acquisition-faults:
	mkdir -p $(ACQUISITION_OUT)
	python3 model/acquisition.py --offsets 0,4 --carriers 0 > $(ACQUISITION_OUT)/faults.log 2>&1
	! python3 model/acquisition.py --offsets 0,4 --carriers 0 --expect-shift 1 >> $(ACQUISITION_OUT)/faults.log 2>&1
	! python3 model/acquisition.py --offsets 0,4 --carriers 0 --expect-shift 4 >> $(ACQUISITION_OUT)/faults.log 2>&1
	grep -E '^(PASS|FAIL)' $(ACQUISITION_OUT)/faults.log
	test $$(grep -c '^FAIL acquisition: 0 of 2 runs' $(ACQUISITION_OUT)/faults.log) -eq 2

# Strobes under symbol clock drift, lock on noise alone, lock kept at the center lane with and
# without noise, and lock after the signal ends, judged from the stimulus over many seeds in the
# reference model (model/lock_runs.py)
LOCK_RUNS_OUT = build/lock_runs

lock-runs:
	mkdir -p $(LOCK_RUNS_OUT)
	python3 model/lock_runs.py --workers 3 --table $(LOCK_RUNS_OUT)/runs.txt > $(LOCK_RUNS_OUT)/lock_runs.log 2>&1; \
		status=$$?; cat $(LOCK_RUNS_OUT)/lock_runs.log; exit $$status

# Center runs from the true alignment, 2,000 at each lane count and noise, and drift runs of
# 90,000 samples at 40 ppm fast and slow, in the reference model (model/timing_runs.py)
TIMING_RUNS_OUT = build/timing_runs

timing-runs:
	mkdir -p $(TIMING_RUNS_OUT)
	python3 model/timing_runs.py --workers 6 --table $(TIMING_RUNS_OUT)/runs.txt > $(TIMING_RUNS_OUT)/timing_runs.log 2>&1; \
		status=$$?; cat $(TIMING_RUNS_OUT)/timing_runs.log; exit $$status

# Signal-loss runs of the RTL at three and five lanes (scripts/lock_loss.sh), written at run time
# from the reference model: the bench's loss check fails on an east sample or status reply with
# lock that is tagged from a window of noise alone
LOCK_LOSS_OUT = build/lock_loss

lock-loss:
	mkdir -p build
	scripts/lock_loss.sh rtl $(LOCK_LOSS_OUT) > $(LOCK_LOSS_OUT).log 2>&1; \
		status=$$?; cat $(LOCK_LOSS_OUT).log; exit $$status

# Timing-loop runs of the RTL at three and five lanes (scripts/timing_rtl.sh), written at run time
# from the reference model with the stimulus of model/timing_runs.py: the center checks judge the
# center runs that failed on the models of feba0a3 and c5e4e5a, and the drift_timing check every locked strobe
# of the drift runs. TIMING_RTL names another copy of the RTL to run in the present bench.
TIMING_RTL ?= rtl
TIMING_RTL_OUT ?= build/timing_rtl

timing-rtl:
	mkdir -p $(dir $(TIMING_RTL_OUT))
	scripts/timing_rtl.sh $(TIMING_RTL) $(TIMING_RTL_OUT) > $(TIMING_RTL_OUT).log 2>&1; \
		status=$$?; cat $(TIMING_RTL_OUT).log; exit $$status

# The bench's center_hold check must fail the acquisition case once a held lock restarts at a
# bad cycle end that agrees (tests/faults/lock_restart.sed on a copy of the RTL)
HOLD_BAD = build/hold-bad

bench-hold-fails:
	rm -rf $(HOLD_BAD) && mkdir -p $(HOLD_BAD)/rtl && cp rtl/*.sv $(HOLD_BAD)/rtl/
	sed -i -f tests/faults/lock_restart.sed $(HOLD_BAD)/rtl/cpm_reduce.sv
	! cmp -s rtl/cpm_reduce.sv $(HOLD_BAD)/rtl/cpm_reduce.sv
	tests/faults/bench_hold.sh $(HOLD_BAD)/rtl $(HOLD_BAD)

# Causes of the nets over the wiring ratio limit (scripts/wiring_causes.sh), by default on the
# shipped database against the placed one, with the guides of the base global route. Nets that
# repair made after that global route have no guides there.
CAUSES_PLACED ?= $(RESULTS)/3_place.odb
CAUSES_ODB ?= $(SHIP)/6_final.odb
CAUSES_GUIDES ?= $(RESULTS)/route.guide
CAUSES_OUT ?= build/wiring_causes

.PHONY: wiring-causes wiring-causes-faults

# The ratio fails whenever a net is over the limit, so its table is kept if it was written. A
# table with a net the ratio could not measure fails the causes in turn.
$(CAUSES_OUT)/wiring_ratio.txt: $(CAUSES_PLACED) $(CAUSES_ODB)
	mkdir -p $(CAUSES_OUT)
	scripts/wiring_ratio.sh $(CAUSES_PLACED) $(CAUSES_ODB) $@ || test -s $@

wiring-causes: $(CAUSES_OUT)/wiring_ratio.txt
	scripts/wiring_causes.sh $(CAUSES_PLACED) $(CAUSES_ODB) $< $(CAUSES_GUIDES) $(CAUSES_OUT)/wiring_causes.txt

wiring-causes-faults: $(CAUSES_OUT)/wiring_ratio.txt
	tests/faults/causes_faults.sh $(CAUSES_PLACED) $(CAUSES_ODB) $< $(CAUSES_GUIDES) $(CAUSES_OUT)/faults

# CORDIC unit bench
# Edge pairs and 30,000 random vectors against the model's phases, cycle ends seven or more
# edges apart and junk on the inputs between loads. The second target must fail, because one
# expected phase in its copy of the vectors is off by one.
CORDIC_OUT = build/cordic
CORDIC_BENCH = verilator --binary --timing -Wno-fatal -Wno-WIDTH --top-module cpm_cordic_tb -o tb \
	rtl/cpm_prefix_adder.sv rtl/cpm_cordic.sv tb/cpm_cordic_tb.sv

cordic-unit:
	mkdir -p $(CORDIC_OUT)
	python3 model/cordic_vectors.py --out $(CORDIC_OUT)/vectors.txt
	$(CORDIC_BENCH) -Mdir $(CORDIC_OUT)/bench > $(CORDIC_OUT)/build.log 2>&1
	$(CORDIC_OUT)/bench/tb +vectors=$(CORDIC_OUT)/vectors.txt > $(CORDIC_OUT)/unit.log 2>&1; \
		grep -E '^(PASS|FAIL|MISMATCH)' $(CORDIC_OUT)/unit.log; grep -q '^PASS' $(CORDIC_OUT)/unit.log

cordic-unit-fails: cordic-unit
	awk 'NR == 9000 { $$3 = ($$3 == "0000") ? "0001" : "0000" } { print }' $(CORDIC_OUT)/vectors.txt > $(CORDIC_OUT)/damaged.txt
	! $(CORDIC_OUT)/bench/tb +vectors=$(CORDIC_OUT)/damaged.txt > $(CORDIC_OUT)/damaged.log 2>&1 || ! grep -q '^PASS' $(CORDIC_OUT)/damaged.log
	grep -E '^FAIL' $(CORDIC_OUT)/damaged.log

.PHONY: cordic-unit cordic-unit-fails
