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

# A stage runs again when the content of its inputs changes, whatever their
# dates. flow/stamp.sh keeps a chained sha256 for each stage beside the
# results. On a match it touches the results so that ORFS's own date rules
# see them current; on a mismatch it removes the results from that stage on.
comma := ,
stamp = sh $(MFP_ROOT)/flow/stamp.sh $(1) $(call results,$(2)) $(call logs,$(2)) \
  synth "$($(3)_SYNTH_INPUTS) DONT_USE=$(subst *,%,$(subst $(space),$(comma),$(DONT_USE)))" \
  floorplan "$($(3)_FLOORPLAN_INPUTS)" place "$($(3)_PLACE_INPUTS)" cts "$($(3)_CTS_INPUTS)" \
  route "$($(3)_ROUTE_INPUTS)" final "$(FINAL_INPUTS)"
empty :=
space := $(empty) $(empty)

PLANE_RESULTS := $(call results,mfp_plane)
TOP_RESULTS := $(call results,mfp_top)
# the routed databases after the timing ECO (plane-eco, top-eco)
PLANE_FINAL := $(FLOW_BUILD)/results/asap7/mfp_plane/eco
TOP_FINAL := $(FLOW_BUILD)/results/asap7/mfp_top/eco
PLANE_SYNTH_INPUTS := $(MFP_ROOT)/flow/mfp_plane/config.mk $(MFP_ROOT)/constraints/mfp_plane.sdc \
  $(addprefix $(MFP_ROOT)/rtl/common/,mfp_clock_gate.sv mfp_sram_256x64.sv mfp_sync.sv) \
  $(sort $(wildcard $(MFP_ROOT)/rtl/plane/*.sv))
TOP_SYNTH_INPUTS := $(MFP_ROOT)/flow/mfp_top/config.mk $(MFP_ROOT)/constraints/mfp_top.sdc \
  $(sort $(wildcard $(MFP_ROOT)/rtl/common/*.sv $(MFP_ROOT)/rtl/top/*.sv)) \
  $(VIEWS)/mfp_plane.lef $(VIEWS)/mfp_plane_slow.lib $(VIEWS)/mfp_plane_fast.lib
PLANE_FLOORPLAN_INPUTS := $(addprefix $(MFP_ROOT)/flow/,mfp_plane/pins.tcl mfp_plane/macros.tcl \
  mfp_plane/pdn.tcl scan_replace.tcl)
TOP_FLOORPLAN_INPUTS := $(addprefix $(MFP_ROOT)/flow/,mfp_top/pins.tcl mfp_top/macros.tcl \
  mfp_top/pdn.tcl scan_replace.tcl)
PLANE_PLACE_INPUTS := $(addprefix $(MFP_ROOT)/flow/,scan_stitch.tcl repair_place.tcl)
TOP_PLACE_INPUTS := $(addprefix $(MFP_ROOT)/flow/,scan_stitch.tcl repair_place.tcl mfp_top/global_place.tcl)
PLANE_CTS_INPUTS := $(addprefix $(MFP_ROOT)/flow/,pre_cts.tcl post_cts.tcl)
TOP_CTS_INPUTS := $(addprefix $(MFP_ROOT)/flow/,pre_cts.tcl post_cts.tcl mfp_top/pre_cts.tcl mfp_top/post_cts.tcl \
  mfp_top/clock_plan.tcl) \
  $(VIEWS)/mfp_plane_slow.insertion
PLANE_ROUTE_INPUTS :=
TOP_ROUTE_INPUTS := $(MFP_ROOT)/flow/mfp_top/post_grt.tcl
FINAL_INPUTS := $(addprefix $(MFP_ROOT)/flow/,final_rc.tcl)

.PHONY: plane-synth plane-floorplan plane-place plane-gp plane-cts plane-route plane-final \
  plane-chains plane-shares plane-picture top-picture plane-views plane-report plane-checks plane-check-floorplan plane-early \
  top-synth top-floorplan top-place top-cts top-route top-final top-chains top-shares top-stagger top-report \
  top-check-floorplan top-early check-floorplan-cases flow-ci

# partition
plane-synth:
	mkdir -p $(FLOW_BUILD)
	$(call stamp,check,mfp_plane,PLANE)
	$(call orfs,mfp_plane,$(PLANE_CPUS)) synth
	$(call stamp,write,mfp_plane,PLANE)

plane-floorplan: plane-synth
	$(call orfs,mfp_plane,$(PLANE_CPUS)) floorplan
	$(call stamp,write,mfp_plane,PLANE)

plane-gp: plane-floorplan
	$(call orfs,mfp_plane,$(PLANE_CPUS)) $(PLANE_RESULTS)/3_3_place_gp.odb

plane-place: plane-floorplan
	$(call orfs,mfp_plane,$(PLANE_CPUS)) place
	$(call stamp,write,mfp_plane,PLANE)

plane-cts: plane-place
	$(call orfs,mfp_plane,$(PLANE_CPUS)) cts
	$(call stamp,write,mfp_plane,PLANE)

plane-route: plane-cts
	$(call orfs,mfp_plane,$(PLANE_CPUS)) route
	$(call stamp,write,mfp_plane,PLANE)

plane-final: plane-route
	$(call orfs,mfp_plane,$(PLANE_CPUS)) finish
	$(call stamp,write,mfp_plane,PLANE)

# The chain definition is generated from the final database and committed.
plane-chains: plane-eco
	MFP_LEVEL=mfp_plane MFP_ODB=$(PLANE_FINAL)/6_final.odb MFP_CHAINS_FILE=$(MFP_ROOT)/flow/mfp_plane/scan_chains.txt \
	  $(call openroad,$(PLANE_CPUS)) $(MFP_ROOT)/scripts/write_chains.tcl

# hold-buffer and SLVT shares of the final layout
plane-shares:
	MFP_ODB=$(PLANE_FINAL)/6_final.odb $(call openroad,$(PLANE_CPUS)) $(MFP_ROOT)/scripts/check_cell_shares.tcl

plane-picture:
	taskset -c $(PLANE_CPUS) klayout -zz -r $(MFP_ROOT)/scripts/layout_picture.py \
	  -rd def=$(PLANE_FINAL)/6_final.def -rd png=$(MFP_ROOT)/runs/plane-6_final.png -rd width=700

top-picture:
	taskset -c $(TOP_CPUS) klayout -zz -r $(MFP_ROOT)/scripts/layout_picture.py \
	  -rd def=$(TOP_FINAL)/6_final.def -rd png=$(MFP_ROOT)/runs/top-6_final.png -rd width=800 \
	  -rd lefs=$(VIEWS)/mfp_plane.lef -rd placement=1

# Views of the partition for the top, one corner a session, from the routed
# database after its ECO. CI writes them from the clock tree database instead
# (PLANE_VIEW_STAGE=4_cts): before the tree the clock port drives every flop
# directly, and the model would take that net's delay as insertion delay.
PLANE_VIEW_STAGE ?= 6_final
plane-views: $(if $(filter 4_cts,$(PLANE_VIEW_STAGE)),plane-cts,plane-eco)
	mkdir -p $(VIEWS)
	for corner in slow fast typical; do \
	  MFP_STAGE=$(PLANE_VIEW_STAGE) MFP_VIEWS=$(VIEWS) \
	  $(call run,mfp_plane,$(PLANE_CPUS),views.tcl,views_$$corner) CORNERS=$$corner \
	    $(if $(filter 4_cts,$(PLANE_VIEW_STAGE)),,FLOW_VARIANT=eco) || exit 1; \
	done

plane-report:
	MFP_STAGE=3_place $(call run,mfp_plane,$(PLANE_CPUS),report_paths.tcl,3_place_paths)

plane-checks: plane-gp
	MFP_STAGE=3_3_place_gp $(call run,mfp_plane,$(PLANE_CPUS),checks.tcl,3_3_checks)

# The final layout must be at 54%. At placement the check expects 1.8 points
# less, which is what the tree and hold repair added in run 009.
PLANE_CHECK_ODB ?= $(PLANE_RESULTS)/3_place.odb
PLANE_UTIL_TARGET ?= 52.2
plane-check-floorplan:
	MFP_UTIL_TARGET=$(PLANE_UTIL_TARGET) MFP_LEVEL=mfp_plane MFP_ODB=$(PLANE_CHECK_ODB) MFP_CHAINS=10 \
	  $(call openroad,$(PLANE_CPUS)) $(MFP_ROOT)/scripts/check_floorplan.tcl

# The check must fail on a partition with one SRAM turned away from its pin
# channel, and on one with a short scan chain.
CASES := $(FLOW_BUILD)/cases
check-floorplan-cases:
	mkdir -p $(CASES)
	MFP_ODB=$(PLANE_RESULTS)/3_place.odb MFP_BAD_ODB=$(CASES)/turned_sram.odb \
	  $(call openroad,$(PLANE_CPUS)) $(MFP_ROOT)/tests/cases/check_floorplan/turned_sram.tcl
	if MFP_LEVEL=mfp_plane MFP_ODB=$(CASES)/turned_sram.odb MFP_CHAINS=10 \
	  $(call openroad,$(PLANE_CPUS)) $(MFP_ROOT)/scripts/check_floorplan.tcl > $(CASES)/turned_sram.log; then \
	  cat $(CASES)/turned_sram.log; echo "check_floorplan passed a turned SRAM"; exit 1; fi
	grep "FAIL .*pair .* not MY, R0" $(CASES)/turned_sram.log
	MFP_ODB=$(PLANE_RESULTS)/3_place.odb MFP_BAD_ODB=$(CASES)/short_chain.odb \
	  $(call openroad,$(PLANE_CPUS)) $(MFP_ROOT)/tests/cases/check_floorplan/short_chain.tcl
	if MFP_LEVEL=mfp_plane MFP_ODB=$(CASES)/short_chain.odb MFP_CHAINS=10 \
	  $(call openroad,$(PLANE_CPUS)) $(MFP_ROOT)/scripts/check_floorplan.tcl > $(CASES)/short_chain.log; then \
	  cat $(CASES)/short_chain.log; echo "check_floorplan passed a short chain"; exit 1; fi
	grep "FAIL chains of 100 to .* flops, not within 2%" $(CASES)/short_chain.log

plane-early: macro-libs
	cd $(MFP_ROOT) && taskset -c $(PLANE_CPUS) signoff run signoff/mfp_plane.toml --early $(PLANE_RESULTS)/3_place.odb

# top
top-synth: $(VIEWS)/mfp_plane.lef
	$(call stamp,check,mfp_top,TOP)
	$(call orfs,mfp_top,$(TOP_CPUS)) synth
	$(call stamp,write,mfp_top,TOP)

$(VIEWS)/mfp_plane.lef:
	$(MAKE) -f $(MFP_ROOT)/flow/flow.mk plane-views

top-floorplan: top-synth
	$(call orfs,mfp_top,$(TOP_CPUS)) floorplan
	$(call stamp,write,mfp_top,TOP)

top-place: top-floorplan
	$(call orfs,mfp_top,$(TOP_CPUS)) place
	$(call stamp,write,mfp_top,TOP)

top-cts: top-place
	$(call orfs,mfp_top,$(TOP_CPUS)) cts
	$(call stamp,write,mfp_top,TOP)

top-route: top-cts
	$(call orfs,mfp_top,$(TOP_CPUS)) route
	$(call stamp,write,mfp_top,TOP)

top-final: top-route
	$(call orfs,mfp_top,$(TOP_CPUS)) finish
	$(call stamp,write,mfp_top,TOP)

top-chains: top-eco
	MFP_LEVEL=mfp_top MFP_ODB=$(TOP_FINAL)/6_final.odb MFP_CHAINS_FILE=$(MFP_ROOT)/flow/mfp_top/scan_chains.txt \
	  $(call openroad,$(TOP_CPUS)) $(MFP_ROOT)/scripts/write_chains.tcl

# Shift stagger between successive partitions, one corner a session.
TOP_STAGGER_STAGE ?= 6_final
top-stagger:
	status=0; for corner in slow fast; do \
	  MFP_STAGE=$(TOP_STAGGER_STAGE) \
	  $(call run,mfp_top,$(TOP_CPUS),../scripts/check_stagger.tcl,stagger_$$corner) CORNERS=$$corner \
	    $(if $(filter 6_final,$(TOP_STAGGER_STAGE)),FLOW_VARIANT=eco) || status=1; \
	done; exit $$status

top-shares:
	MFP_ODB=$(TOP_FINAL)/6_final.odb $(call openroad,$(TOP_CPUS)) $(MFP_ROOT)/scripts/check_cell_shares.tcl

top-report:
	MFP_STAGE=3_place $(call run,mfp_top,$(TOP_CPUS),report_paths.tcl,3_place_paths)

TOP_CHECK_ODB ?= $(TOP_RESULTS)/3_place.odb
top-check-floorplan:
	MFP_LEVEL=mfp_top MFP_ODB=$(TOP_CHECK_ODB) MFP_CHAINS=6 \
	  $(call openroad,$(TOP_CPUS)) $(MFP_ROOT)/scripts/check_floorplan.tcl

top-early:
	cd $(MFP_ROOT) && taskset -c $(TOP_CPUS) signoff run signoff/mfp_top.toml --early $(TOP_RESULTS)/1_2_yosys.v

# Copies of the macros' Liberty without internal and leakage power, for the
# sign-off power and drop runs.
MACRO_LIBS := $(MFP_ROOT)/build/pd/macro_libs
# A build-time copy is renamed into place only when its content changed, so
# that runs side by side never read a file while another one rewrites it.
replace_if_changed = if cmp -s $(1) $(2); then rm -f $(1); else mv -f $(1) $(2); fi
.PHONY: macro-libs
macro-libs:
	mkdir -p $(MACRO_LIBS)
	for macro in fakeram_256x64 fakeregfile_64x64; do \
	  python3 $(MFP_ROOT)/scripts/strip_macro_power.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$$macro.lib \
	    $(MACRO_LIBS)/$$macro.lib.$$$$ || exit 1; \
	  $(call replace_if_changed,$(MACRO_LIBS)/$$macro.lib.$$$$,$(MACRO_LIBS)/$$macro.lib); \
	done

# Full sign-off of the routed partition, in a folder of its own, which the
# run empties first.
# The shift variants (-D variant=-shift) differ only in the power run. The
# top reads the partition's run of the same variant.
SIGNOFF_RUNS := $(MFP_ROOT)/build/pd/signoff
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=
.PHONY: plane-signoff plane-signoff-shift top-signoff top-signoff-shift
plane-signoff: macro-libs plane-eco
	cd $(MFP_ROOT) && taskset -c $(PLANE_CPUS) signoff run signoff/mfp_plane.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/mfp_plane

plane-signoff-shift: macro-libs plane-eco
	cd $(MFP_ROOT) && taskset -c $(PLANE_CPUS) signoff run signoff/mfp_plane.toml -D variant=-shift $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_RUNS)/mfp_plane-shift

top-signoff: macro-libs top-eco
	cd $(MFP_ROOT) && taskset -c $(TOP_CPUS) signoff run signoff/mfp_top.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/mfp_top

top-signoff-shift: macro-libs top-eco
	cd $(MFP_ROOT) && taskset -c $(TOP_CPUS) signoff run signoff/mfp_top.toml -D variant=-shift $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_RUNS)/mfp_top-shift

# continuous integration
# The partition runs through placement with its checks after global
# placement and after detailed placement; the top is synthesized against
# views of the partition's clock tree database.
flow-ci:
	$(MAKE) -f $(MFP_ROOT)/flow/flow.mk plane-checks
	$(MAKE) -f $(MFP_ROOT)/flow/flow.mk plane-place
	$(MAKE) -f $(MFP_ROOT)/flow/flow.mk plane-check-floorplan check-floorplan-cases plane-early
	$(MAKE) -f $(MFP_ROOT)/flow/flow.mk plane-cts
	$(MAKE) -f $(MFP_ROOT)/flow/flow.mk plane-views PLANE_VIEW_STAGE=4_cts
	$(MAKE) -f $(MFP_ROOT)/flow/flow.mk top-synth PLANE_VIEW_STAGE=4_cts
	$(MAKE) -f $(MFP_ROOT)/flow/flow.mk top-early

# Threshold-voltage ECO on the routed database, written as its own variant
# (results/asap7/LEVEL/eco), whose final report and GDS the stock steps
# make. At the top a buffer ECO follows (flow/eco_route.tcl); when its
# detailed routing stops on pins without access (DRT-1231), the wires of
# those pins' nets come off and it routes again, three times at most; its
# result is extracted, and a threshold-voltage touch-up on that result
# (flow/eco_touchup.tcl) is extracted again. The
# stage runs again when the routed database, a script or, at the top, one
# of the buffer ECO's settings changes.
ECO_MARGIN_PS ?= 15
ECO_HOLD_PS ?= 5
ECO_SETUP_PS ?= 10
ECO_HOLD_MARGIN_PS ?= 8
# Routing the ECO's new nets took 9 to 13 ps from the setup slack that it
# estimated before them (run 015: +1.4 ps in the flow, -7.6 ps in sign-off;
# run 016 at a 10 ps margin: +10.6 ps and -2.0 ps), so it aims 25 ps over.
ECO_SETUP_MARGIN_PS ?= 25
ECO_SLEW_MARGIN ?= 20
ECO_PORT_SKEW_PS ?= 45
ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
# Threshold-voltage touch-up after the buffer ECO, on its extracted
# parasitics (flow/eco_touchup.tcl). With both corners in one session it
# read the m_axis_tready paths at +8.5 ps where sign-off, one corner at a
# time, read -2.0 ps (run 016), so it aims 20 ps over.
TOUCHUP_SETUP_PS ?= 20
eco_route_settings = ECO_SETUP_PS=$(ECO_SETUP_PS) ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) \
  ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
  ECO_PORT_SKEW_PS=$(ECO_PORT_SKEW_PS) ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) \
  TOUCHUP_SETUP_PS=$(TOUCHUP_SETUP_PS) ECO_HOLD_PS=$(ECO_HOLD_PS)
eco_results = $(FLOW_BUILD)/results/asap7/$(1)/eco
eco_logs = $(FLOW_BUILD)/logs/asap7/$(1)/eco
eco_route_env = MFP_ECO_SPEF=$(call results,$(1))/6_final.spef MFP_ECO_SETUP_PS=$(ECO_SETUP_PS) MFP_ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) \
  MFP_ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) MFP_ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
  MFP_ECO_PORT_SKEW_PS=$(ECO_PORT_SKEW_PS) MFP_ECO_FREE_PINS=$(call eco_results,$(1))/free_pins.txt \
  MFP_ECO_SCAN_HOLD=$(call eco_results,$(1))/scan_hold MFP_ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) \
  MFP_SEQ_LIBS=$(SEQ_LIBS)
define eco_route
	rm -f $(call eco_logs,$(1))/eco_route*.log; \
	for corner in slow fast; do \
	  $(call eco_route_env,$(1)) $(call orfs,$(1),$(2)) FLOW_VARIANT=eco CORNERS=$$corner run \
	    RUN_SCRIPT=$(MFP_ROOT)/flow/eco_scan_hold.tcl RUN_LOG_NAME_STEM=eco_scan_hold_$$corner || exit 1; \
	done; \
	$(call eco_route_env,$(1)) MFP_ECO_STEP=edit $(call orfs,$(1),$(2)) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(MFP_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_route; status=$$?; \
	for try in 1 2 3; do \
	  [ $$status -eq 0 ] && break; \
	  grep -ho 'DRT-1231\] Pin [^ ]* does not have access point' $(call eco_logs,$(1))/eco_route*.log | \
	    cut -d' ' -f3 | sort -u > $(call eco_results,$(1))/free_pins.txt; \
	  [ -s $(call eco_results,$(1))/free_pins.txt ] || break; \
	  $(call eco_route_env,$(1)) MFP_ECO_STEP=retry $(call orfs,$(1),$(2)) FLOW_VARIANT=eco run \
	    RUN_SCRIPT=$(MFP_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_route_retry$$try; status=$$?; \
	done; [ $$status -eq 0 ]
endef
define eco_touchup
	MFP_TOUCHUP_IN=$(call eco_results,$(1)) MFP_TOUCHUP_OUT=$(call eco_results,$(1)) \
	  MFP_TOUCHUP_SETUP_PS=$(TOUCHUP_SETUP_PS) MFP_ECO_HOLD_PS=$(ECO_HOLD_PS) \
	  $(call orfs,$(1),$(2)) FLOW_VARIANT=eco run RUN_SCRIPT=$(MFP_ROOT)/flow/eco_touchup.tcl \
	  RUN_LOG_NAME_STEM=eco_touchup
endef
define eco_stage
	mkdir -p $(call eco_results,$(1))
	digest=$$({ cat $(call results,$(1))/stamp.final $(MFP_ROOT)/flow/eco.tcl $(3) $(4) $(5); \
	  $(if $(3),echo "$(eco_route_settings)";) } | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $(call eco_results,$(1))/stamp.eco 2>/dev/null)" != "$$digest" ] || \
	   [ ! -f $(call eco_results,$(1))/6_final.gds ]; then \
	  rm -f $(call eco_results,$(1))/* && \
	  MFP_ECO_RESULTS=$(call eco_results,$(1)) MFP_ECO_MARGIN_PS=$(ECO_MARGIN_PS) MFP_ECO_HOLD_PS=$(ECO_HOLD_PS) \
	    $(call run,$(1),$(2),eco.tcl,eco) && \
	  $(if $(3),{ $(call eco_route,$(1),$(2)); } &&) \
	  $(if $(5),$(call orfs,$(1),$(2)) FLOW_VARIANT=eco do-6_report && $(call eco_touchup,$(1),$(2)) &&) \
	  $(call orfs,$(1),$(2)) FLOW_VARIANT=eco do-6_report && \
	  $(call orfs,$(1),$(2)) FLOW_VARIANT=eco do-gds && \
	  echo "$$digest" > $(call eco_results,$(1))/stamp.eco; \
	fi
endef

# Sequential cells for the scan-mode hold analysis of the buffer ECO. The
# kit's clock gates carry a 'when' on their clock arc; with ENA or SE held
# at 1, as in the scan modes, OpenSTA then passes no edge and leaves the
# gated registers untimed. The copies leave the condition out.
SEQ_LIBS := $(FLOW_BUILD)/seq_libs
.PHONY: seq-libs
seq-libs:
	mkdir -p $(SEQ_LIBS)
	for lib in $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_,$(addsuffix _*_nldm_*.lib,LVT RVT SLVT))); do \
	  sed '/when : "(ENA) + (!ENA \* SE)";/d' $$lib > $(SEQ_LIBS)/$$(basename $$lib).$$$$ || exit 1; \
	  if cmp -s $$lib $(SEQ_LIBS)/$$(basename $$lib).$$$$; then \
	    echo "seq-libs: no clock-gate condition found in $$lib"; exit 1; fi; \
	  $(call replace_if_changed,$(SEQ_LIBS)/$$(basename $$lib).$$$$,$(SEQ_LIBS)/$$(basename $$lib)); \
	done

.PHONY: plane-eco top-eco
plane-eco: plane-final
	$(call eco_stage,mfp_plane,$(PLANE_CPUS))

top-eco: top-final seq-libs
	$(call eco_stage,mfp_top,$(TOP_CPUS),$(MFP_ROOT)/flow/eco_route.tcl,$(MFP_ROOT)/flow/eco_scan_hold.tcl,$(MFP_ROOT)/flow/eco_touchup.tcl)

# Feed points of the top's drop analysis, under each bump of the 50 um
# checkerboard, generated from the layout and committed.
.PHONY: top-bumps
top-bumps:
	MFP_ODB=$(TOP_FINAL)/6_final.odb MFP_SOURCES_FILE=$(MFP_ROOT)/signoff/mfp_top.bumps.toml \
	  $(call openroad,$(TOP_CPUS)) $(MFP_ROOT)/scripts/bump_sources.tcl

# Flat timing of the top with the four partitions' netlists and parasitics,
# every mode at SS and FF, and its bad-input cases.
.PHONY: flat-timing flat-timing-cases
flat-timing:
	cd $(MFP_ROOT) && taskset -c $(TOP_CPUS) scripts/flat_timing.sh

flat-timing-cases:
	cd $(MFP_ROOT) && taskset -c $(TOP_CPUS) scripts/flat_timing.sh cases
