NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow

VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE ?= constraints/oystercatcher_flow.sdc
FLOW_SDC_FILES = $(SDC_FILE) constraints/oystercatcher_functional.sdc

WORK_HOME ?= $(CURDIR)/build/flow
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/oystercatcher/base
# The chip that is signed off and handed on is the routed chip after its
# repair with extracted parasitics (make route-repair) and its last round
# (make route-last), flow variants of their own beside base.
REPAIR_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/oystercatcher/route_repair
LAST_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/oystercatcher/route_last
CHIP = $(LAST_RESULTS)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)

FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/pads.tcl flow/pad_ring.tcl flow/make_tracks.tcl \
	flow/macro_place.tcl flow/regions.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_check.tcl \
	flow/scan_replace.tcl flow/layer_rc.tcl
PLACE_SCRIPTS = flow/region_members.tcl flow/place.tcl flow/scan_stitch.tcl flow/place_repair.tcl \
	flow/place_setup_repair.tcl flow/global_place_post.tcl flow/video_place.tcl
CTS_SCRIPTS = flow/config_route.mk flow/cts_pre.tcl flow/cts_post.tcl flow/hold_modes.tcl \
	$(sort $(wildcard flow/clock_*.tcl)) \
	constraints/oystercatcher_shift.sdc constraints/oystercatcher_capture.sdc
ROUTE_SCRIPTS = flow/global_route.tcl

.PHONY: synth floorplan place cts route final cells images final-image clean_flow FORCE

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_6_place_repair_timing.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

# A stage's stamp holds the checksums of its inputs and is rewritten only when
# they change, so a fresh checkout with a kept build folder rebuilds only the
# stages whose inputs differ in content, whatever the files' dates.
STAMPS = $(WORK_HOME)/stamps
define stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call stamp,synth,$(VERILOG_FILES) $(FLOW_SDC_FILES) flow/config.mk))
$(eval $(call stamp,floorplan,$(FLOORPLAN_SCRIPTS)))
$(eval $(call stamp,place,$(PLACE_SCRIPTS)))
$(eval $(call stamp,cts,$(CTS_SCRIPTS)))
$(eval $(call stamp,route,$(ROUTE_SCRIPTS)))

# Each stage is cleared before it runs again, so a changed script restarts the
# flow at its own stage, and the later stages follow.
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

$(RESULTS)/3_6_place_repair_timing.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(ORFS) clean_place
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_setup_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair_timing

# The tree starts from the placement after its setup repair, which the stock
# flow keeps beside its own result. From here the stages run by their do-
# targets, which skip the stock flow's date checks, since the stamps above
# decide what is out of date.
$(RESULTS)/4_cts.odb: $(RESULTS)/3_6_place_repair_timing.odb $(STAMPS)/cts.sha
	$(ORFS) clean_cts
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(ORFS) do-cts
	for mode in shift capture; do \
		OC_MODE=$$mode OC_MODE_SDC=$(CURDIR)/constraints/oystercatcher_$$mode.sdc \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_modes.tcl RUN_LOG_NAME_STEM=4_2_hold_$$mode || exit 1; \
	done

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha
	$(ORFS) clean_route
	$(ORFS) do-route

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds

cells: $(RESULTS)/1_synth.odb
	tclsh flow/cells.tcl $(RESULTS)/1_2_yosys.v

images: $(RESULTS)/3_place.odb
	mkdir -p $(WORK_HOME)/images
	for stage in 2_floorplan 3_place; do \
		IMAGE_STAGE=$$stage RESULTS_DIR=$(RESULTS) IMAGE_DIR=$(WORK_HOME)/images \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/save_images.tcl || exit 1; \
	done

final-image: $(SIGNOFF_GDS)
	mkdir -p $(WORK_HOME)/images
	IMAGE_STAGE=6_final RESULTS_DIR=$(CHIP) IMAGE_DIR=$(WORK_HOME)/images \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/save_images.tcl

clean_flow:
	rm -rf $(WORK_HOME)

# protocol models of the merge, outside CI
.PHONY: model
model:
	$(MAKE) -C model/protocol

# checks of the placed chip
PLACED = $(RESULTS)/3_6_place_repair_timing.odb
CONFIG = signoff/oystercatcher.toml

.PHONY: bench placed-timing early check-floorplan pad-list ci
bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench

placed-timing: $(PLACED)
	mkdir -p build/reports
	ODB_FILE=$(PLACED) bash scripts/placed_timing.sh func build/reports/placed_timing_func.log
	ODB_FILE=$(PLACED) bash scripts/placed_timing.sh shift build/reports/placed_timing_shift.log

early: $(PLACED)
	signoff run $(CONFIG) --early $(PLACED)

check-floorplan: $(PLACED)
	ODB_FILE=$(PLACED) openroad -exit -no_init scripts/check_floorplan.tcl

# the floorplan check on three faulty copies of the placed chip: a window
# macro turned, 3,000 added buffers, and a wire without PLACED_ODB
.PHONY: check-floorplan-test
check-floorplan-test: $(PLACED)
	ODB_FILE=$(PLACED) openroad -exit -no_init scripts/check_floorplan_test.tcl

pad-list: $(PLACED)
	ODB_FILE=$(PLACED) openroad -exit -no_init scripts/pad_list.tcl

# the check of the extraction's names on made-up logs
.PHONY: extraction-names-test
extraction-names-test:
	bash scripts/extraction_names_test.sh

# flow/spef_merge.py on made-up SPEF files, failing inputs among them
.PHONY: spef-merge-test
spef-merge-test:
	python3 scripts/spef_merge_test.py

# the proof behind F15: a reset synchronizer's output never falls at a clock
# edge while rst_n stays high
.PHONY: reset-sync-proof
reset-sync-proof:
	mkdir -p build/formal
	cd formal && sby -f reset_sync_fall.sby -d ../build/formal/reset_sync_fall

# the test command of the README
ci: bench eco-equiv reset-sync-proof open-rows place placed-timing early check-floorplan check-floorplan-test pad-list extraction-names-test spef-merge-test

# doc/open_rows.rst is generated from signoff/pending (scripts/open_rows.py)
.PHONY: open-rows
open-rows:
	mkdir -p build
	python3 scripts/open_rows.py signoff/pending > build/open_rows.rst
	cmp build/open_rows.rst doc/open_rows.rst || { echo "doc/open_rows.rst differs from signoff/pending:" \
		"run python3 scripts/open_rows.py signoff/pending > doc/open_rows.rst"; exit 1; }

# sign-off of the finished chip
FINAL = $(CHIP)/6_final.odb
SIGNOFF_GDS = $(CHIP)/6_final_sealed.gds
CHECKS = build/reports/checks

.PHONY: gds own-checks signoff
gds: $(SIGNOFF_GDS)

# the routed chip before its repair, sealed, for a look at it on its own
.PHONY: base-gds
base-gds: $(RESULTS)/6_final_sealed.gds
$(RESULTS)/6_final_sealed.gds: $(RESULTS)/6_final.gds flow/gds_finish.sh flow/seal_fill.py
	bash flow/gds_finish.sh $(RESULTS)/6_final.gds $@

# Each check runs whatever the others give, and the target fails at the end
# if any of them failed.
# The sessions that read the extraction of the chip they load
# (scripts/extraction_names.sh), frozen chip and ECO chip.
FLOW_LOGS = $(WORK_HOME)/logs/ihp-sg13g2/oystercatcher
FROZEN_EXTRACTION_LOGS = base/6_report.log route_repair/5_4_route_repair.log route_repair/6_report.log \
	route_pass/5_7_last_repair.log route_pass/6_report.log route_last/5_7_last_repair.log route_last/6_report.log
ECO_EXTRACTION_LOGS = eco/6_report.log eco_fix/5_4_route_repair.log eco_fix/6_report.log \
	eco_pass/5_7_last_repair.log eco_pass/6_report.log eco_pass2/5_7_last_repair.log eco_pass2/6_report.log \
	eco_last/5_7_last_repair.log eco_last/6_report.log
own-checks: $(FINAL) $(PLACED)
	mkdir -p $(CHECKS)
	status=0; \
	bash scripts/scan_shift.sh $(CHIP)/6_final.v > $(CHECKS)/scan_shift.log 2>&1 || status=1; \
	bash scripts/four_state.sh $(CHIP)/6_final.v > $(CHECKS)/four_state.log 2>&1 || status=1; \
	ODB_FILE=$(FINAL) openroad -exit -no_init scripts/pad_list.tcl > $(CHECKS)/pad_list.log 2>&1 || status=1; \
	ODB_FILE=$(FINAL) PLACED_ODB=$(PLACED) openroad -exit -no_init scripts/check_floorplan.tcl > $(CHECKS)/check_floorplan.log 2>&1 || status=1; \
	ODB_FILE=$(FINAL) openroad -exit -no_init scripts/clock_report.tcl > $(CHECKS)/clock_report.log 2>&1 || status=1; \
	openroad -python -exit scripts/ir_em.py --odb $(FINAL) --out build/signoff/oystercatcher > $(CHECKS)/ir_em.log 2>&1 || status=1; \
	bash scripts/extraction_names.sh $(foreach log,$(FROZEN_EXTRACTION_LOGS),$(FLOW_LOGS)/$(log)) > $(CHECKS)/extraction_names.log 2>&1 || status=1; \
	for log in $(CHECKS)/*.log; do tail -n 1 $$log; done; \
	exit $$status

# the ECO chip against the frozen one, placement and read-to-write latency
ECO_CHIP = $(WORK_HOME)/results/ihp-sg13g2/oystercatcher/eco_last
ECO_CHECKS = build/reports/eco_checks

.PHONY: eco-checks
eco-checks: $(FINAL) $(ECO_CHIP)/6_final_sealed.gds
	mkdir -p $(ECO_CHECKS)
	status=0; \
	START_ODB=$(FINAL) ODB_FILE=$(ECO_CHIP)/6_final.odb openroad -exit -no_init scripts/eco_check.tcl > $(ECO_CHECKS)/eco_check.log 2>&1 || status=1; \
	bash scripts/eco_latency.sh $(ECO_CHIP)/6_final.v build/eco/tb/oystercatcher_tb.sv > $(ECO_CHECKS)/eco_latency.log 2>&1 || status=1; \
	bash scripts/extraction_names.sh $(foreach log,$(ECO_EXTRACTION_LOGS),$(FLOW_LOGS)/$(log)) > $(ECO_CHECKS)/extraction_names.log 2>&1 || status=1; \
	for log in $(ECO_CHECKS)/eco_check.log $(ECO_CHECKS)/eco_latency.log $(ECO_CHECKS)/extraction_names.log; do tail -n 1 $$log; done; \
	exit $$status

# the ECO chip's picture, doc/images/routed_eco.png
.PHONY: eco-image
eco-image: $(ECO_CHIP)/6_final_sealed.gds
	mkdir -p $(WORK_HOME)/images/eco
	IMAGE_STAGE=6_final RESULTS_DIR=$(ECO_CHIP) IMAGE_DIR=$(WORK_HOME)/images/eco \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/save_images.tcl

include flow/handoff.mk

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the figures. RELEASE=1 also runs each configuration with --release, in a
# folder of its own. SIGNOFF_JOBS is the -j of the frozen chip's run, which
# goes beside the ECO build, and SIGNOFF_ALONE_JOBS that of every run that
# goes alone after it.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 4
SIGNOFF_ALONE_JOBS ?= $(SIGNOFF_JOBS)
RELEASE ?= 0
SIGNOFF_LOGS = build/reports/signoff
# The frozen chip is signed off while the ECO chip is built on it, and every
# other sign-off run follows alone: a run holds up to 14 GB in its own
# process and about 10 GB in its DRC jobs, and two runs at once filled 46 of
# the machine's 47 GB (run release-1). The own checks read the frozen run's
# report. Each run's log goes to $(SIGNOFF_LOGS), every step runs whatever the
# others give, and the target fails at the end if any of them failed.
define signoff_run
signoff run $(1) -j $(4) $(2) > $(SIGNOFF_LOGS)/$(3).log 2>&1; \
	echo $$? > $(SIGNOFF_LOGS)/$(3).rc;
endef
signoff: gds
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	{ $(call signoff_run,$(CONFIG),$(SIGNOFF_ARGS),frozen,$(SIGNOFF_JOBS)) } & \
	$(MAKE) eco || status=1; \
	wait; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(call signoff_run,$(ECO_CONFIG),$(SIGNOFF_ARGS),eco,$(SIGNOFF_ALONE_JOBS)) \
	if [ "$(RELEASE)" = 1 ]; then \
		$(call signoff_run,$(CONFIG),--release --out build/signoff/oystercatcher-release,frozen-release,$(SIGNOFF_ALONE_JOBS)) \
		$(call signoff_run,$(ECO_CONFIG),--release --out build/signoff/oystercatcher_eco-release,eco-release,$(SIGNOFF_ALONE_JOBS)) \
	fi; \
	for run in frozen eco frozen-release eco-release; do \
		[ -f $(SIGNOFF_LOGS)/$$run.rc ] || continue; \
		echo "$$run: $$(tail -n 1 $(SIGNOFF_LOGS)/$$run.log) (exit $$(cat $(SIGNOFF_LOGS)/$$run.rc))"; \
		[ "$$(cat $(SIGNOFF_LOGS)/$$run.rc)" = 0 ] || status=1; \
	done; \
	exit $$status

# repair on the routed chip with extracted parasitics, as a flow variant of
# its own beside base (the ECO chip gets the same round, eco/eco.mk)
# The flow's own extraction of the routed chip, which comes from the same
# rules as sign-off's, is taken at sign-off's capacitance factor for each
# corner. Sign-off's own files belong to the repaired chip, whose nets differ.
$(eval $(call stamp,route_repair,flow/route_repair.tcl flow/clock_strip.tcl flow/clock_trim.tcl flow/route_hold_mode.tcl flow/read_extraction.tcl flow/spef_merge.py flow/route_reroute.tcl \
	flow/clock_video.tcl flow/route_video_clock.tcl flow/reset_bypass.tcl \
	constraints/oystercatcher_shift.sdc constraints/oystercatcher_capture.sdc))

# $(1) results of the round, $(2) its variant, $(3) the chip it starts from,
# $(4) that chip's variant, $(5) settings of the round
define repair_round
	rm -rf $(1)
	mkdir -p $(1)/parasitics
	for corner in slow:1.12 fast:0.88; do \
		name=$${corner%%:*}; scale=$${corner##*:}; \
		sed "0,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT $$scale PF/" $(3)/6_final.spef \
			> $(1)/parasitics/$$name.spef; \
	done
	REPAIR_FROM=$(4) $(ORFS) $(5) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl \
		RUN_LOG_NAME_STEM=5_4_route_repair
	cp $(1)/5_4_repaired.odb $(1)/5_5_held.odb
	for mode in shift capture; do \
		REPAIR_FROM=$(4) OC_MODE=$$mode OC_MODE_SDC=$(CURDIR)/constraints/oystercatcher_$$mode.sdc \
		$(ORFS) $(5) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/route_hold_mode.tcl \
			RUN_LOG_NAME_STEM=5_5_hold_$$mode || exit 1; \
	done
	REPAIR_FROM=$(4) $(ORFS) $(5) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/route_reroute.tcl \
		RUN_LOG_NAME_STEM=5_6_reroute
	$(ORFS) $(5) FLOW_VARIANT=$(2) do-6_report do-gds
	bash flow/gds_finish.sh $(1)/6_final.gds $(1)/6_final_sealed.gds
endef

.PHONY: route-repair
route-repair: $(REPAIR_RESULTS)/6_final_sealed.gds

$(REPAIR_RESULTS)/6_final_sealed.gds: $(RESULTS)/6_final.gds flow/gds_finish.sh flow/seal_fill.py \
		$(STAMPS)/route_repair.sha
	$(call repair_round,$(REPAIR_RESULTS),route_repair,$(RESULTS),base)

# The routed repair round repairs in the flow's two-corner session, whose
# forwarded video outputs read -4 ns that sign-off does not see, so its setup
# repair stopped before u_merge/next_seq[15] (-0.155 ns at slow) and its
# hold repair left window A tag flops (-0.049 ns at slow) in run route-6.
# The chip's last round (flow/last.mk) reads func alone at the slow corner
# and repairs hold at both corners and in the test modes; its result is the
# frozen chip.
include flow/last.mk
$(eval $(call stamp,last,$(LAST_SCRIPTS)))

.PHONY: route-last
route-last: $(LAST_RESULTS)/6_final_sealed.gds

# The round runs twice, as the ECO chip's does (eco/eco.mk): flow variant
# route_pass from the repair round, then route_last from route_pass. In run
# route-8 one round ended at +0.27 ns in its own view, and the reroute of
# the nets that it changed left window A's rd_data[50] at -0.166 ns at
# sign-off; the second round reads that reroute's extraction.
PASS_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/oystercatcher/route_pass

$(LAST_RESULTS)/6_final_sealed.gds: $(REPAIR_RESULTS)/6_final_sealed.gds $(STAMPS)/last.sha
	$(call last_round,$(PASS_RESULTS),route_pass,$(REPAIR_RESULTS),route_repair)
	$(call last_round,$(LAST_RESULTS),route_last,$(PASS_RESULTS),route_pass)
	$(ORFS) FLOW_VARIANT=route_last do-gds
	bash flow/gds_finish.sh $(LAST_RESULTS)/6_final.gds $(LAST_RESULTS)/6_final_sealed.gds

# stale-packet filter ECO: a copy of the frozen RTL, bench and cases with
# eco/stale_filter.patch applied, its bench case from the model, and the
# design.json that signoff/oystercatcher_eco.toml names
ECO = build/eco
ECO_CONFIG = signoff/oystercatcher_eco.toml

.PHONY: eco-rtl eco-bench eco-formal eco-equiv
eco-rtl:
	rm -rf $(ECO)/rtl $(ECO)/tb $(ECO)/tests $(ECO)/design.json
	mkdir -p $(ECO)
	cp -r rtl tb tests $(ECO)/
	patch -p1 -d $(ECO) --batch --forward --fuzz=0 --no-backup-if-mismatch < eco/stale_filter.patch
	python3 model/oc_model.py --out $(ECO)/tests/cases stale
	python3 eco/design_json.py design.json $(ECO) > $(ECO)/design.json.new
	mv $(ECO)/design.json.new $(ECO)/design.json

eco-bench: eco-rtl
	signoff run $(ECO_CONFIG) --only design,bench,mutants,coverage --out build/signoff/eco-bench

# the patch against eco/stale_filter_reference.patch, the reviewed patch of
# 27266ce rebased onto the frozen RTL with its mends, module by module, in a
# few seconds
eco-equiv:
	bash eco/patch_equiv.sh

# the merge's bounded proof on the patched copy, about 20 minutes on one core
eco-formal: eco-rtl
	cd formal && sby -f latency_eco.sby bmc -d ../$(ECO)/formal/bmc
include eco/eco.mk
