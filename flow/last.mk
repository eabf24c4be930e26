# Last round of a routed chip, on the extraction of the chip that it starts
# from (the frozen chip's flow variant route_last, and the ECO chip's three
# rounds in eco/eco.mk): load, setup and func hold repair in func alone at
# the slow corner (flow/last_repair.tcl), hold in func at the flow's two
# corners and in each test mode (flow/last_hold.tcl), the scan-in links
# short of their func bound (flow/last_links.tcl), then the changed nets
# rerouted, antennas and fill (flow/route_reroute.tcl) and the final report.
LAST_SCRIPTS = flow/last.mk flow/last_repair.tcl flow/clock_trim.tcl flow/last_hold.tcl flow/last_test_leg.tcl flow/last_links.tcl \
	flow/read_extraction.tcl flow/spef_merge.py \
	flow/route_reroute.tcl flow/reset_bypass.tcl \
	constraints/oystercatcher_func.sdc constraints/oystercatcher_functional.sdc \
	constraints/oystercatcher_shift.sdc constraints/oystercatcher_capture.sdc

# $(1) results of the round, $(2) its variant, $(3) the chip it starts from,
# $(4) that chip's variant
define last_round
	rm -rf $(1)
	mkdir -p $(1)/parasitics
	for corner in slow:1.12 fast:0.88; do \
		name=$${corner%%:*}; scale=$${corner##*:}; \
		sed "0,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT $$scale PF/" $(3)/6_final.spef \
			> $(1)/parasitics/$$name.spef; \
	done
	LAST_FROM=$(4) OC_FUNC_SDC=$(CURDIR)/constraints/oystercatcher_func.sdc \
		$(ORFS) CORNERS=slow FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/last_repair.tcl \
		RUN_LOG_NAME_STEM=5_7_last_repair
	for mode in func capture shift; do \
		LAST_FROM=$(4) OC_MODE=$$mode OC_MODE_SDC=$(CURDIR)/constraints/oystercatcher_$$mode.sdc \
		$(ORFS) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/last_hold.tcl \
			RUN_LOG_NAME_STEM=5_8_hold_$$mode || exit 1; \
	done
	OC_MODE=func OC_MODE_SDC=$(CURDIR)/constraints/oystercatcher_func.sdc \
		$(ORFS) CORNERS=slow FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/last_links.tcl \
		RUN_LOG_NAME_STEM=5_8_links_func
	OC_MODE=shift OC_MODE_SDC=$(CURDIR)/constraints/oystercatcher_shift.sdc \
		$(ORFS) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/last_links.tcl \
		RUN_LOG_NAME_STEM=5_8_links_shift
	REPAIR_FROM=$(4) $(ORFS) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/route_reroute.tcl \
		RUN_LOG_NAME_STEM=5_9_reroute
	$(ORFS) FLOW_VARIANT=$(2) do-6_report
endef
