NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow

VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE ?= constraints/oystercatcher_flow.sdc

WORK_HOME ?= $(CURDIR)/build/flow
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/oystercatcher/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)

FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/pads.tcl flow/pad_ring.tcl flow/make_tracks.tcl \
	flow/macro_place.tcl flow/regions.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_check.tcl \
	flow/scan_replace.tcl
PLACE_SCRIPTS = flow/region_members.tcl flow/place.tcl flow/scan_stitch.tcl

.PHONY: synth floorplan place cells images clean_flow

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

# Each stage is cleared before it runs again, so a changed script restarts the
# flow at its own stage, and the later stages follow.
$(RESULTS)/1_synth.odb: $(VERILOG_FILES) $(wildcard $(dir $(SDC_FILE))*.sdc) flow/config.mk
	$(ORFS) clean_synth
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(ORFS) clean_place
	$(ORFS) place

cells: $(RESULTS)/1_synth.odb
	tclsh flow/cells.tcl $(RESULTS)/1_2_yosys.v

images: $(RESULTS)/3_place.odb
	mkdir -p $(WORK_HOME)/images
	for stage in 2_floorplan 3_place; do \
		IMAGE_STAGE=$$stage RESULTS_DIR=$(RESULTS) IMAGE_DIR=$(WORK_HOME)/images \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/save_images.tcl || exit 1; \
	done

clean_flow:
	rm -rf $(WORK_HOME)
