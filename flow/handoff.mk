# hand-off views of the ECO chip

HANDOFF = build/handoff
HANDOFF_CHIP = $(WORK_HOME)/results/ihp-sg13g2/oystercatcher/eco_last
HANDOFF_PARASITICS = build/signoff/oystercatcher_eco/parasitics
HANDOFF_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARASITICS)/$(lastword $(subst :, ,$(corner))).spef)
HANDOFF_SDC = constraints/oystercatcher_func.sdc constraints/oystercatcher_functional.sdc \
	constraints/oystercatcher_shift.sdc constraints/oystercatcher_capture.sdc

# The parasitics are sign-off's own extraction of the ECO chip, written for
# each corner with its capacitance factor by a sign-off run of
# signoff/oystercatcher_eco.toml. That run takes hours, so it is never started
# from here. A file that is missing or older than the database stops the target.
$(HANDOFF_PARASITICS)/%.spef: $(HANDOFF_CHIP)/6_final.odb
	@echo "handoff: $@ is missing or older than $<"
	@echo "handoff: run signoff run signoff/oystercatcher_eco.toml first (--only parasitics extracts every corner)"
	@exit 1

# Each corner's Liberty view is written in an ORFS session of its own, because
# with several corners loaded the fast view gets the slow clock-to-output. The
# stock step times the views on the flow's single extraction (6_final.spef),
# and without that file on placement parasitics, so the file is required.
.PHONY: handoff
handoff: $(HANDOFF_CHIP)/6_final_sealed.gds $(HANDOFF_CHIP)/6_final.odb $(HANDOFF_CHIP)/6_final.v \
		$(HANDOFF_CHIP)/6_final.spef $(HANDOFF_SPEF)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_CHIP)/6_final_sealed.gds $(HANDOFF)/oystercatcher.gds
	cp $(HANDOFF_CHIP)/6_final.v $(HANDOFF)/oystercatcher.v
	cp $(HANDOFF_SDC) $(HANDOFF)/
	for corner in $(HANDOFF_CORNERS); do \
		short=$${corner%%:*}; name=$${corner##*:}; \
		cp $(HANDOFF_PARASITICS)/$$name.spef $(HANDOFF)/oystercatcher_$$short.spef || exit 1; \
		rm -f $(HANDOFF_CHIP)/oystercatcher_$$short.lib; \
		$(ORFS) FLOW_VARIANT=eco_last do-generate_abstract CORNERS=$$short || exit 1; \
		cp $(HANDOFF_CHIP)/oystercatcher_$$short.lib $(HANDOFF)/ || exit 1; \
	done
	cp $(HANDOFF_CHIP)/oystercatcher.lef $(HANDOFF)/oystercatcher.lef
	ls -l $(HANDOFF)
