# stale-packet filter ECO on the frozen routed chip, flow variant eco
ECO_FROM ?= route_last
# target density of the placer that spreads the new cells among the frozen
# ones, the share of Liberty's slew limit that the repair keeps off the new
# and changed nets (percent), and the setup repair's passes for each endpoint
ECO_DENSITY ?= 0.85
ECO_SLEW_MARGIN ?= 70
ECO_SETUP_PASSES ?= 50
FROZEN = $(WORK_HOME)/results/ihp-sg13g2/oystercatcher/$(ECO_FROM)
ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/oystercatcher/eco
ECO_FIX_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/oystercatcher/eco_fix
ECO_LAST_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/oystercatcher/eco_last
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: eco eco-synth eco-plan
eco: $(ECO_LAST_RESULTS)/6_final_sealed.gds
eco-synth: $(ECO_RESULTS)/1_2_yosys.v
eco-plan: $(ECO_RESULTS)/eco_plan.tcl

# patched RTL through the frozen flow's own synthesis settings
$(ECO_RESULTS)/1_2_yosys.v: eco/stale_filter.patch flow/config.mk $(VERILOG_FILES) $(FLOW_SDC_FILES)
	$(MAKE) --no-print-directory eco-rtl
	$(ORFS) FLOW_VARIANT=eco clean_synth
	$(ORFS) FLOW_VARIANT=eco VERILOG_FILES="$$(ls $(CURDIR)/$(ECO)/rtl/*.sv | sort | tr '\n' ' ')" synth

# netlist difference over the changed registers' cones
$(ECO_RESULTS)/eco_plan.tcl: $(ECO_RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.v eco/eco_netlist.py
	python3 eco/eco_netlist.py --base $(RESULTS)/1_2_yosys.v --eco $(ECO_RESULTS)/1_2_yosys.v \
		--liberty $(ECO_LIBERTY) --out $@.new
	mv $@.new $@

# The frozen chip's own extraction is read at sign-off's capacitance factor for
# each corner, as in the route-repair stage.
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/eco_plan.tcl eco/eco_apply.tcl eco/eco_finish.tcl $(FROZEN)/6_final.odb \
		$(FROZEN)/6_final.spef
	rm -rf $(ECO_RESULTS)/parasitics $(ECO_RESULTS)/5_5_* $(ECO_RESULTS)/6_*
	mkdir -p $(ECO_RESULTS)/parasitics
	for corner in slow:1.12 fast:0.88; do \
		name=$${corner%%:*}; scale=$${corner##*:}; \
		sed "0,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT $$scale PF/" $(FROZEN)/6_final.spef \
			> $(ECO_RESULTS)/parasitics/$$name.spef; \
	done
	ECO_FROM=$(ECO_FROM) ECO_DENSITY=$(ECO_DENSITY) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SETUP_PASSES=$(ECO_SETUP_PASSES) \
		$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/eco/eco_apply.tcl \
		RUN_LOG_NAME_STEM=5_5_eco
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/eco/eco_finish.tcl RUN_LOG_NAME_STEM=5_6_eco_finish
	$(ORFS) FLOW_VARIANT=eco do-6_report

# The routed ECO nets come out far longer than their placement estimates
# (944 fF on next_seq[0] against the 0.75 ns slew target, and -7.92 ns at
# sign-off where the flow saw -1.47 ns, run eco-3), so the ECO chip gets the
# frozen chip's repair round on its own extraction, with the tree left as it
# is. The final netlist must then give every live register, macro and output
# the function of the new netlist, in functional mode.
$(ECO_FIX_RESULTS)/6_final_sealed.gds: $(ECO_RESULTS)/6_final.odb $(STAMPS)/route_repair.sha \
		flow/gds_finish.sh flow/seal_fill.py
	$(call repair_round,$(ECO_FIX_RESULTS),eco_fix,$(ECO_RESULTS),eco)
	python3 eco/eco_netlist.py --eco $(ECO_RESULTS)/1_2_yosys.v --check $(ECO_FIX_RESULTS)/6_final.v \
		--hold u_pad_scan_en/p2c=0 u_pad_test_mode/p2c=0 --liberty $(ECO_LIBERTY)

# The last setup, load and hold misses of the ECO chip, in the last round of
# the frozen chip (flow/last.mk), three times: flow variant eco_pass from the
# repair round, eco_pass2 from eco_pass and eco_last from eco_pass2, each on
# the extraction of the one before; eco_last is the chip that is signed off
# and handed on. Each round's rerouted nets read longer in the next
# extraction than in the placement estimate that the resizer judged them by:
# in run eco-5 the worst func path at slow read +0.03 ns after the first
# round, -0.018 ns at sign-off after the second and +0.08 ns after a third in
# the flow's extraction.
ECO_PASS_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/oystercatcher/eco_pass
ECO_PASS2_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/oystercatcher/eco_pass2

$(ECO_PASS_RESULTS)/6_final.odb: $(ECO_FIX_RESULTS)/6_final_sealed.gds $(STAMPS)/last.sha
	$(call last_round,$(ECO_PASS_RESULTS),eco_pass,$(ECO_FIX_RESULTS),eco_fix)

$(ECO_PASS2_RESULTS)/6_final.odb: $(ECO_PASS_RESULTS)/6_final.odb
	$(call last_round,$(ECO_PASS2_RESULTS),eco_pass2,$(ECO_PASS_RESULTS),eco_pass)

$(ECO_LAST_RESULTS)/6_final_sealed.gds: $(ECO_PASS2_RESULTS)/6_final.odb
	$(call last_round,$(ECO_LAST_RESULTS),eco_last,$(ECO_PASS2_RESULTS),eco_pass2)
	$(ORFS) FLOW_VARIANT=eco_last do-gds
	bash flow/gds_finish.sh $(ECO_LAST_RESULTS)/6_final.gds $(ECO_LAST_RESULTS)/6_final_sealed.gds
	python3 eco/eco_netlist.py --eco $(ECO_RESULTS)/1_2_yosys.v --check $(ECO_LAST_RESULTS)/6_final.v \
		--hold u_pad_scan_en/p2c=0 u_pad_test_mode/p2c=0 --liberty $(ECO_LIBERTY)
