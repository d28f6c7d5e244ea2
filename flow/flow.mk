MFP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(MFP_ROOT)/build/flow
VIEWS := $(FLOW_BUILD)/views

NUM_CORES ?= 4
PLANE_CPUS ?= 0-3
TOP_CPUS ?= 4-7

# The platform sets DONT_USE_CELLS itself, so this list only takes effect on
# make's command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

orfs = taskset -c $(2) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(MFP_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
results = $(FLOW_BUILD)/results/asap7/$(1)/base
logs = $(FLOW_BUILD)/logs/asap7/$(1)/base
reports = $(FLOW_BUILD)/reports/asap7/$(1)/base
run = $(call orfs,$(1),$(2)) run RUN_SCRIPT=$(MFP_ROOT)/flow/$(3) RUN_LOG_NAME_STEM=$(4)
openroad = taskset -c $(1) openroad -threads $(NUM_CORES) -no_init -no_splash -exit

# A stage runs again when one of its own scripts is newer than its database;
# ORFS then rebuilds the stages after it. Reports and checks read the
# databases as they are and rebuild nothing.
stale = for input in $(2); do if [ $$input -nt $(1) ]; then rm -f $(1); fi; done

PLANE_RESULTS := $(call results,mfp_plane)
TOP_RESULTS := $(call results,mfp_top)
PLANE_FLOORPLAN_INPUTS := $(MFP_ROOT)/flow/mfp_plane/config.mk \
  $(MFP_ROOT)/flow/mfp_plane/pins.tcl $(MFP_ROOT)/flow/scan_replace.tcl
TOP_FLOORPLAN_INPUTS := $(MFP_ROOT)/flow/mfp_top/config.mk \
  $(MFP_ROOT)/flow/mfp_top/pins.tcl $(MFP_ROOT)/flow/scan_replace.tcl
PLACE_INPUTS := $(MFP_ROOT)/flow/repair_place.tcl
CTS_INPUTS := $(MFP_ROOT)/flow/post_cts.tcl

.PHONY: plane-synth plane-floorplan plane-place plane-gp plane-cts plane-views \
  plane-report plane-checks plane-check-floorplan plane-early \
  top-synth top-floorplan top-place top-report top-check-floorplan top-early \
  check-floorplan-cases flow-ci

# partition
plane-synth:
	mkdir -p $(FLOW_BUILD)
	$(call orfs,mfp_plane,$(PLANE_CPUS)) synth

plane-floorplan: plane-synth
	$(call stale,$(PLANE_RESULTS)/2_1_floorplan.odb,$(PLANE_FLOORPLAN_INPUTS))
	$(call orfs,mfp_plane,$(PLANE_CPUS)) floorplan

plane-gp: plane-floorplan
	$(call orfs,mfp_plane,$(PLANE_CPUS)) $(PLANE_RESULTS)/3_3_place_gp.odb

plane-place: plane-floorplan
	$(call stale,$(PLANE_RESULTS)/3_4_place_resized.odb,$(PLACE_INPUTS))
	$(call orfs,mfp_plane,$(PLANE_CPUS)) place

plane-cts: plane-place
	$(call stale,$(PLANE_RESULTS)/4_1_cts.odb,$(CTS_INPUTS))
	$(call orfs,mfp_plane,$(PLANE_CPUS)) cts

# Views of the partition for the top, one corner a session, written from the
# clock tree database until the routed one exists. Before the tree the clock
# port drives every flop directly, and the model would take that net's delay
# as insertion delay.
PLANE_VIEW_STAGE ?= 4_cts
plane-views:
	mkdir -p $(VIEWS)
	for corner in slow fast typical; do \
	  MFP_STAGE=$(PLANE_VIEW_STAGE) MFP_VIEWS=$(VIEWS) \
	  $(call run,mfp_plane,$(PLANE_CPUS),views.tcl,views_$$corner) CORNERS=$$corner || exit 1; \
	done

plane-report:
	MFP_STAGE=3_place $(call run,mfp_plane,$(PLANE_CPUS),report_paths.tcl,3_place_paths)

plane-checks: plane-gp
	MFP_STAGE=3_3_place_gp $(call run,mfp_plane,$(PLANE_CPUS),checks.tcl,3_3_checks)

plane-check-floorplan:
	MFP_LEVEL=mfp_plane MFP_ODB=$(PLANE_RESULTS)/3_place.odb \
	  $(call openroad,$(PLANE_CPUS)) $(MFP_ROOT)/scripts/check_floorplan.tcl

# The check must fail on a partition with one SRAM turned away from its pin
# channel.
CASES := $(FLOW_BUILD)/cases
check-floorplan-cases:
	mkdir -p $(CASES)
	MFP_ODB=$(PLANE_RESULTS)/3_place.odb MFP_BAD_ODB=$(CASES)/turned_sram.odb \
	  $(call openroad,$(PLANE_CPUS)) $(MFP_ROOT)/tests/cases/check_floorplan/turned_sram.tcl
	if MFP_LEVEL=mfp_plane MFP_ODB=$(CASES)/turned_sram.odb \
	  $(call openroad,$(PLANE_CPUS)) $(MFP_ROOT)/scripts/check_floorplan.tcl > $(CASES)/turned_sram.log; then \
	  cat $(CASES)/turned_sram.log; echo "check_floorplan passed a turned SRAM"; exit 1; fi
	grep "FAIL .*pair .* not MY, R0" $(CASES)/turned_sram.log

plane-early:
	cd $(MFP_ROOT) && taskset -c $(PLANE_CPUS) signoff run signoff/mfp_plane.toml --early $(PLANE_RESULTS)/3_place.odb

# top
top-synth: $(VIEWS)/mfp_plane.lef
	$(call orfs,mfp_top,$(TOP_CPUS)) synth

$(VIEWS)/mfp_plane.lef:
	$(MAKE) -f $(MFP_ROOT)/flow/flow.mk plane-views

top-floorplan: top-synth
	$(call stale,$(TOP_RESULTS)/2_1_floorplan.odb,$(TOP_FLOORPLAN_INPUTS))
	$(call orfs,mfp_top,$(TOP_CPUS)) floorplan

top-place: top-floorplan
	$(call stale,$(TOP_RESULTS)/3_4_place_resized.odb,$(PLACE_INPUTS))
	$(call orfs,mfp_top,$(TOP_CPUS)) place

top-report:
	MFP_STAGE=3_place $(call run,mfp_top,$(TOP_CPUS),report_paths.tcl,3_place_paths)

top-check-floorplan:
	MFP_LEVEL=mfp_top MFP_ODB=$(TOP_RESULTS)/3_place.odb \
	  $(call openroad,$(TOP_CPUS)) $(MFP_ROOT)/scripts/check_floorplan.tcl

top-early:
	cd $(MFP_ROOT) && taskset -c $(TOP_CPUS) signoff run signoff/mfp_top.toml --early $(TOP_RESULTS)/1_2_yosys.v

# continuous integration
# The partition runs through placement with its checks after global
# placement and after detailed placement; the top is synthesized against
# views of the partition's clock tree database.
flow-ci:
	$(MAKE) -f $(MFP_ROOT)/flow/flow.mk plane-checks
	$(MAKE) -f $(MFP_ROOT)/flow/flow.mk plane-place
	$(MAKE) -f $(MFP_ROOT)/flow/flow.mk plane-check-floorplan check-floorplan-cases plane-early
	$(MAKE) -f $(MFP_ROOT)/flow/flow.mk plane-cts
	$(MAKE) -f $(MFP_ROOT)/flow/flow.mk plane-views
	$(MAKE) -f $(MFP_ROOT)/flow/flow.mk top-synth
	$(MAKE) -f $(MFP_ROOT)/flow/flow.mk top-early
