# Release 1.1: metal-only ECO on the released database
#
# The start is the final database of the release 1.0 flow (make final). The ECO moves scan
# inputs so that no link between two scan flops crosses a macro (eco/scan_links.tcl,
# eco/restitch.py), never onto a Q with less than 0.3 ns of setup slack (eco/flop_slack.tcl), and
# routes the touched nets again (eco/restitch.tcl). Each chain keeps its first and last flop.
# The nets over the wiring ratio limit that are pin-access stubs (scripts/wiring_causes.sh) are
# routed again in the same pass, since the router alone chose their access points. No cell is
# added, removed, resized or moved.
#
# The current design is laid out again from its RTL, and this stage is not part of its build.
# It runs at commit 80f5f23, where the Makefile includes it and signoff/cpm_sync_eco.toml (now
# eco/cpm_sync_eco.toml) judges its result.

METAL = $(FLOW_BUILD)/results/ihp-sg13g2/cpm_sync/metal
METAL_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/cpm_sync/metal
METAL_INPUTS = eco/eco.mk eco/scan_links.tcl eco/flop_slack.tcl eco/restitch.py eco/restitch.tcl flow/threads.mk \
	flow/extraction.tcl scripts/wiring_ratio.sh scripts/wiring_ratio.tcl scripts/wiring_causes.sh scripts/wiring_causes.tcl \
	scripts/wiring_nets.tcl
SCAN_LINKS = SCAN_CHAINS=8 openroad -exit -no_splash -threads 1 eco/scan_links.tcl

.PHONY: metal metal-links

metal: final
	$(STAGE) metal --after final --inputs $(METAL_INPUTS) --outputs $(METAL)/6_final.odb $(METAL)/6_final.gds \
		--command 'rm -rf $(METAL) $(METAL_LOGS) && mkdir -p $(METAL) $(METAL_LOGS) \
			&& cp $(FINAL)/6_final.odb $(METAL)/5_0_start.odb && cp $(FINAL)/6_final.sdc $(METAL)/5_0_start.sdc \
			&& SCAN_LINKS_ODB=$(METAL)/5_0_start.odb SCAN_LINKS_FILE=$(METAL)/scan_links_start.txt \
				$(SCAN_LINKS) > $(METAL_LOGS)/5_0_scan_links.log 2>&1 \
			&& $(ORFS) FLOW_VARIANT=metal ECO_SLACK=$(abspath $(METAL))/flop_slack.txt \
				run RUN_SCRIPT=$(CURDIR)/eco/flop_slack.tcl RUN_LOG_NAME_STEM=5_0_flop_slack \
			&& python3 eco/restitch.py $(METAL)/scan_links_start.txt $(METAL)/eco_plan.txt $(METAL)/scan_chains.txt \
				--slack $(METAL)/flop_slack.txt \
				| tee $(METAL_LOGS)/5_0_restitch.log \
			&& { scripts/wiring_ratio.sh $(RESULTS)/3_place.odb $(METAL)/5_0_start.odb $(METAL)/wiring_start.txt \
				|| test -s $(METAL)/wiring_start.txt; } \
			&& scripts/wiring_causes.sh $(RESULTS)/3_place.odb $(METAL)/5_0_start.odb $(METAL)/wiring_start.txt \
				$(RESULTS)/route.guide $(METAL)/wiring_causes_start.txt \
			&& awk '"'"'NR > 1 && $$7 == "pin_access" {count = split($$21, nets, ","); for (i = 1; i <= count; i++) print nets[i]}'"'"' \
				$(METAL)/wiring_causes_start.txt > $(METAL)/reroute.txt \
			&& test -s $(METAL)/reroute.txt \
			&& $(ORFS) FLOW_VARIANT=metal NUM_CORES=$(ROUTE_THREADS) ECO_PLAN=$(abspath $(METAL))/eco_plan.txt \
				ECO_REROUTE=$(abspath $(METAL))/reroute.txt \
				run RUN_SCRIPT=$(CURDIR)/eco/restitch.tcl RUN_LOG_NAME_STEM=5_5_eco_scan \
			&& test -s $(METAL)/5_route.odb && test -s $(METAL)/5_route.sdc \
			&& $(ORFS) FLOW_VARIANT=metal do-finish && $(ORFS) FLOW_VARIANT=metal do-gds'

# Scan links of the ECO's result, and the plan that the re-stitch would make from them, which
# must be empty. The chains read back here are the hand-off's chain order.
$(METAL)/scan_chains_final.txt: $(METAL)/6_final.odb $(METAL)/scan_chains.txt eco/scan_links.tcl eco/restitch.py
	rm -f $@
	SCAN_LINKS_ODB=$(METAL)/6_final.odb SCAN_LINKS_FILE=$(METAL)/scan_links_final.txt \
		$(SCAN_LINKS) > $(METAL_LOGS)/6_scan_links.log 2>&1
	python3 eco/restitch.py $(METAL)/scan_links_final.txt $(METAL)/eco_plan_final.txt $@.tmp \
		| tee $(METAL_LOGS)/6_restitch.log
	cmp $(METAL)/scan_chains.txt $@.tmp
	test $$(grep -vc '^#' $(METAL)/eco_plan_final.txt) -eq 0
	mv $@.tmp $@

metal-links: $(METAL)/scan_chains_final.txt
