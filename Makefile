export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

BUILD   := $(CURDIR)/build/bonobo_idx
RESULTS := $(BUILD)/results/asap7/bonobo_idx/base
REPORTS := $(BUILD)/reports/asap7/bonobo_idx/base
LOGS    := $(BUILD)/logs/asap7/bonobo_idx/base

RTL := $(sort $(wildcard rtl/*.v))
SDC ?= constraints/func.sdc
CONSTRAINTS := $(SDC) $(wildcard constraints/*.tcl)

# The platform overwrites DONT_USE_CELLS, so the full list is given here.
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan swap needs every flop as
# a DFFHQN or DFFLQN. Synthesis maps without SLVT, so that only timing repair
# brings SLVT in and the share stays under its limit.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

ORFS_ARGS = --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(BUILD) \
  SDC_FILE=$(abspath $(SDC)) \
  NUM_CORES=$(NUM_CORES)
ORFS = $(MAKE) $(ORFS_ARGS) DONT_USE_CELLS='$(DONT_USE)'

# The stages after placement run as the flow variant scan, whose 3_place.odb
# is the placed database with its chains stitched.
SCAN_RESULTS := $(BUILD)/results/asap7/bonobo_idx/scan
SCAN_LOGS    := $(BUILD)/logs/asap7/bonobo_idx/scan
SCAN_REPORTS := $(BUILD)/reports/asap7/bonobo_idx/scan
ORFS_SCAN = $(ORFS) FLOW_VARIANT=scan
ORFS_SYNTH = $(MAKE) $(ORFS_ARGS) DONT_USE_CELLS='$(SYNTH_DONT_USE)'

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
STA = sta -no_init -no_splash -threads $(NUM_CORES) -exit

# content stamps
# Each stage depends on a stamp of its committed inputs, which is rewritten only when their content or
# the settings below change. A checkout laid anew over a kept build folder then reruns nothing that it
# did not change. The recipe runs under make -n too, so that a dry run shows the real plan.
STAMPS := $(BUILD)/stamps
SETTINGS := NUM_CORES=$(NUM_CORES) DONT_USE=$(DONT_USE) SYNTH_DONT_USE=$(SYNTH_DONT_USE) SDC=$(SDC)

define stamp
$(STAMPS)/$(1).md5: FORCE
	+@mkdir -p $(STAMPS) && { echo '$(SETTINGS)'; md5sum $(2); } > $$@.new && \
	  if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

.PHONY: synth floorplan global_place place stitch cts global_route route eco final signoff release signoff_steps check \
  check_global_place utilization vt_share picture views checks_final atpg clean

# stage inputs
FLOW_COMMON := flow/config.mk flow/setup.tcl $(CONSTRAINTS)
$(eval $(call stamp,synth,$(RTL) $(SDC) flow/config.mk))
$(eval $(call stamp,floorplan,$(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/pin_order.tcl))
$(eval $(call stamp,macro_place,$(FLOW_COMMON) flow/macro_place.tcl))
$(eval $(call stamp,tapcell,$(FLOW_COMMON) flow/tapcell.tcl))
$(eval $(call stamp,pdn,$(FLOW_COMMON) flow/pdn.tcl flow/setrc.tcl))
$(eval $(call stamp,sources,signoff/bump_sources.tcl))
$(eval $(call stamp,global_place,$(FLOW_COMMON) flow/supplies.tcl))
$(eval $(call stamp,resize,$(FLOW_COMMON) flow/place_scan_nets.tcl flow/free_bist_select.tcl flow/place_repair.tcl))
$(eval $(call stamp,detail_place,$(FLOW_COMMON) flow/place_report.tcl))
$(eval $(call stamp,stitch,$(FLOW_COMMON) flow/scan_place.tcl flow/scan_stitch.tcl))
$(eval $(call stamp,cts,$(FLOW_COMMON) flow/cts_setup.tcl flow/cts_repair.tcl flow/free_bist_select.tcl))
$(eval $(call stamp,global_route,$(FLOW_COMMON) flow/grt_setup.tcl flow/grt_report.tcl flow/free_bist_select.tcl))
$(eval $(call stamp,route,$(FLOW_COMMON)))
$(eval $(call stamp,eco,$(FLOW_COMMON) flow/eco.tcl flow/free_bist_select.tcl))
$(eval $(call stamp,observe_vt,flow/observe_vt.tcl))
$(eval $(call stamp,final,$(FLOW_COMMON) flow/final_timing.tcl))

synth: $(BUILD)/synth.v
floorplan: $(RESULTS)/2_floorplan.odb $(BUILD)/sources.toml
global_place: $(RESULTS)/3_3_place_gp.odb
place: $(BUILD)/placed.odb $(BUILD)/sources.toml
stitch: $(SCAN_RESULTS)/3_place.odb
cts: $(SCAN_RESULTS)/4_cts.odb
global_route: $(SCAN_RESULTS)/5_1_grt.odb
route: $(SCAN_RESULTS)/5_3_routed.odb
eco: $(SCAN_RESULTS)/5_route.odb
final: $(BUILD)/final.odb $(BUILD)/final.gds

# synthesis
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.md5
	$(ORFS_SYNTH) clean_synth
	$(ORFS_SYNTH) synth
	cp $(RESULTS)/1_2_yosys.v $(BUILD)/synth.v

$(BUILD)/synth.v: $(RESULTS)/1_synth.odb

# floorplan
$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.md5
	$(ORFS) do-2_1_floorplan

$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb $(STAMPS)/macro_place.md5
	$(ORFS) do-2_2_floorplan_macro

$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb $(STAMPS)/tapcell.md5
	$(ORFS) do-2_3_floorplan_tapcell

$(RESULTS)/2_4_floorplan_pdn.odb: $(RESULTS)/2_3_floorplan_tapcell.odb $(STAMPS)/pdn.md5
	$(ORFS) do-2_4_floorplan_pdn

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_4_floorplan_pdn.odb
	$(ORFS) do-2_floorplan do-2_floorplan.sdc

# bump points on the M9 straps, for the IR drop sign-off
$(BUILD)/sources.toml: $(RESULTS)/2_floorplan.odb $(STAMPS)/sources.md5
	SOURCES_DB=$< SOURCES_TOML=$@ $(OPENROAD) signoff/bump_sources.tcl

# placement
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/global_place.md5
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_4_place_resized.odb: $(RESULTS)/3_3_place_gp.odb $(STAMPS)/resize.md5
	$(ORFS) do-3_4_place_resized

$(RESULTS)/3_place.odb: $(RESULTS)/3_4_place_resized.odb $(STAMPS)/detail_place.md5
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

$(BUILD)/placed.odb: $(RESULTS)/3_place.odb
	cp $(RESULTS)/3_place.odb $@

# scan stitching
$(SCAN_RESULTS)/3_place.odb: $(RESULTS)/3_place.odb $(STAMPS)/stitch.md5
	mkdir -p $(SCAN_RESULTS) $(SCAN_LOGS)
	cp $(RESULTS)/3_place.sdc $(SCAN_RESULTS)/3_place.sdc
	PLACED_DB=$< PLACED_SDC=$(RESULTS)/3_place.sdc STITCHED_DB=$(SCAN_RESULTS)/3_6_scan.odb \
	  SCAN_CHAINS=$(BUILD)/scan_chains.txt \
	  $(OPENROAD) -log $(SCAN_LOGS)/3_6_scan.log flow/scan_place.tcl
	mv $(SCAN_RESULTS)/3_6_scan.odb $@

# clock tree
$(SCAN_RESULTS)/4_cts.odb: $(SCAN_RESULTS)/3_place.odb $(STAMPS)/cts.md5
	$(ORFS_SCAN) do-4_1_cts do-4_cts

# routing
$(SCAN_RESULTS)/5_1_grt.odb: $(SCAN_RESULTS)/4_cts.odb $(STAMPS)/global_route.md5
	$(ORFS_SCAN) do-5_1_grt

# The router's database is kept as 5_3_routed.odb, and the ECO writes the 5_route.odb that the final
# stage reads.
$(SCAN_RESULTS)/5_3_routed.odb: $(SCAN_RESULTS)/5_1_grt.odb $(STAMPS)/route.md5
	$(ORFS_SCAN) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mv $(SCAN_RESULTS)/5_route.odb $@

# ECO on the routed database
# A round that leaves scan-capture setup short asks for another from its own routed database.
$(SCAN_RESULTS)/5_4_eco.odb: $(SCAN_RESULTS)/5_3_routed.odb $(STAMPS)/eco.md5
	rm -f $@ $(SCAN_RESULTS)/5_4_eco_again.txt $(SCAN_RESULTS)/5_4_eco_round1.odb
	start=$<; \
	for round in 1 2; do \
	  for phase in repair route report; do \
	    ECO_ROUND=$$round ECO_ROUNDS=2 ECO_PHASE=$$phase ROUTED_DB=$$start ECO_DB=$@ \
	      FLOW_SDC=$(abspath $(SDC)) REPORTS=$(SCAN_REPORTS) \
	      RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules DONT_USE_CELLS='$(DONT_USE)' \
	      $(OPENROAD) -log $(SCAN_LOGS)/5_4_eco_$${round}_$$phase.log flow/eco.tcl || exit 1; \
	  done; \
	  [ -f $(SCAN_RESULTS)/5_4_eco_again.txt ] || break; \
	  mv $(SCAN_RESULTS)/5_4_eco_routed.odb $(SCAN_RESULTS)/5_4_eco_round1.odb; \
	  start=$(SCAN_RESULTS)/5_4_eco_round1.odb; \
	done; \
	test -f $@

# observation clock buffers to SLVT on the ECO stage's database
$(SCAN_RESULTS)/5_route.odb: $(SCAN_RESULTS)/5_4_eco.odb $(STAMPS)/observe_vt.md5
	ECO_DB=$< ROUTE_DB=$@ $(OPENROAD) -log $(SCAN_LOGS)/5_5_observe_vt.log flow/observe_vt.tcl

# fill, final report and GDS
$(SCAN_RESULTS)/6_final.odb: $(SCAN_RESULTS)/5_route.odb $(STAMPS)/final.md5
	$(ORFS_SCAN) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(SCAN_RESULTS)/6_final.gds: $(SCAN_RESULTS)/6_final.odb
	$(ORFS_SCAN) do-gds

$(BUILD)/final.odb: $(SCAN_RESULTS)/6_final.odb
	cp $< $@

$(BUILD)/final.gds: $(SCAN_RESULTS)/6_final.gds
	cp $< $@

# sign-off and the project's own checks of the final layout
# Every step runs even after an earlier one fails, so that one run shows every miss, and the target
# fails at the end if any step failed. The views and their checks follow sign-off, whose parasitics
# they carry. make release runs sign-off with its release bars.
SIGNOFF_OUT := $(CURDIR)/build/signoff/bonobo_idx
PARASITICS := $(SIGNOFF_OUT)/parasitics
VIEWS := $(BUILD)/views
FAILED := $(BUILD)/failed_steps
SIGNOFF_FLAGS ?=
step = || echo "$(1)" >> $(FAILED)

define own_checks
	CORNER=SS DATABASE=$(BUILD)/final.odb SPEF=$(PARASITICS)/SS.spef $(OPENROAD) scripts/tdo_delay.tcl \
	  $(call step,tdo_delay SS)
	CORNER=FF DATABASE=$(BUILD)/final.odb SPEF=$(PARASITICS)/FF.spef $(OPENROAD) scripts/tdo_delay.tcl \
	  $(call step,tdo_delay FF)
	DATABASE=$(BUILD)/final.odb SDC=$(abspath constraints/scan_shift.sdc) \
	  REPORT=$(BUILD)/scan_chains_final.txt $(OPENROAD) scripts/scan_report.tcl $(call step,scan_report)
	DATABASE=$(BUILD)/final.odb CHAINS=$(BUILD)/scan_chains.txt WORK=$(BUILD)/scan_sim \
	  sh scripts/scan_shift_sim.sh $(call step,scan_shift_sim)
	DATABASE=$(BUILD)/final.odb CHAINS=$(BUILD)/scan_chains.txt SIGNOFF=$(SIGNOFF_OUT) WORK=$(BUILD)/shift_power \
	  sh scripts/shift_power.sh $(call step,shift_power)
	DATABASE=$(BUILD)/final.odb $(OPENROAD) scripts/vt_share.tcl $(call step,vt_share)
	NETLIST=$(BUILD)/synth.v FLOORPLAN=$(RESULTS)/2_floorplan.odb $(OPENROAD) scripts/utilization.tcl \
	  $(call step,utilization)
	DESIGN=design.json WORK=$(BUILD)/xcheck sh scripts/reset_xcheck.sh $(call step,reset_xcheck)
	for mode in func bist scan_capture scan_shift; do \
	  DATABASE=$(BUILD)/final.odb SPEF=$(PARASITICS)/SS.spef SDC=$(CURDIR)/constraints/$$mode.sdc \
	    WORK=$(BUILD)/setup_margin $(OPENROAD) scripts/setup_margin.tcl $(call step,setup_margin $$mode); \
	done
	for mode in func scan_capture; do \
	  DATABASE=$(BUILD)/final.odb SPEF=$(PARASITICS)/SS.spef SDC=$(CURDIR)/constraints/$$mode.sdc \
	    WORK=$(BUILD)/path_classes $(OPENROAD) scripts/path_classes.tcl $(call step,path_classes $$mode); \
	done
endef

# hand-off views
# The SS session comes first, since TT and FF compare their models against it. The GDS and SPEF views
# are written with fixed dates, so that a rebuild gives the same bytes. The abstract must keep the
# outline and pins of release 1.1, because the cluster's row of slices is laid out with them.
ABSTRACT_REFERENCE := signoff/bonobo_idx_abstract.txt

define view_steps
	mkdir -p $(VIEWS)
	VIEW=layout DATABASE=$(BUILD)/final.odb VIEWS=$(VIEWS) $(OPENROAD) flow/views.tcl $(call step,layout)
	cp $(BUILD)/final.gds $(VIEWS)/bonobo_idx.gds $(call step,gds copy)
	for corner in SS TT FF; do \
	  cp $(PARASITICS)/$$corner.spef $(VIEWS)/bonobo_idx_$$corner.spef $(call step,spef $$corner); \
	done
	python3 scripts/view_dates.py $(VIEWS)/bonobo_idx.gds $(VIEWS)/bonobo_idx_SS.spef $(VIEWS)/bonobo_idx_TT.spef \
	  $(VIEWS)/bonobo_idx_FF.spef $(call step,view_dates)
	DATABASE=$(BUILD)/final.odb LEF=$(VIEWS)/bonobo_idx.lef $(OPENROAD) scripts/views_abstract.tcl \
	  $(call step,views_abstract)
	LEF=$(VIEWS)/bonobo_idx.lef REFERENCE=$(ABSTRACT_REFERENCE) tclsh scripts/abstract_compare.tcl \
	  $(call step,abstract_compare)
	DATABASE=$(BUILD)/final.odb GDS=$(VIEWS)/bonobo_idx.gds LEF=$(VIEWS)/bonobo_idx.lef WORK=$(BUILD) \
	  $(OPENROAD) scripts/views_gds.tcl $(call step,views_gds)
	for corner in SS TT FF; do \
	  CORNER=$$corner NETLIST=$(VIEWS)/bonobo_idx.v SPEF=$(VIEWS)/bonobo_idx_$$corner.spef \
	    $(STA) scripts/views_parasitics.tcl $(call step,views_parasitics $$corner); \
	done
	for mode in func bist scan_capture scan_shift; do \
	  VIEW=sdc MODE=$$mode DATABASE=$(BUILD)/final.odb SPEF=$(PARASITICS)/SS.spef VIEWS=$(VIEWS) \
	    $(OPENROAD) flow/views.tcl $(call step,sdc $$mode); \
	  MODE=$$mode NETLIST=$(VIEWS)/bonobo_idx.v SDC=$(VIEWS)/bonobo_idx_$$mode.sdc \
	    $(STA) scripts/views_constraints.tcl $(call step,views_constraints $$mode); \
	done
	for model in func/SS func/TT func/FF scan_shift/SS scan_shift/FF; do \
	  mode=$${model%/*}; corner=$${model#*/}; \
	  VIEW=model MODE=$$mode CORNER=$$corner DATABASE=$(BUILD)/final.odb SPEF=$(PARASITICS)/$$corner.spef \
	    VIEWS=$(VIEWS) $(OPENROAD) flow/views.tcl $(call step,model $$mode $$corner); \
	done
	for model in func/SS func/TT func/FF scan_shift/SS scan_shift/FF; do \
	  mode=$${model%/*}; corner=$${model#*/}; \
	  MODE=$$mode CORNER=$$corner DATABASE=$(BUILD)/final.odb VIEWS=$(VIEWS) \
	    $(OPENROAD) scripts/views_models.tcl $(call step,views_models $$mode $$corner); \
	done
	DATABASE=$(BUILD)/final.odb VIEWS=$(VIEWS) WORK=$(BUILD)/views_faults NUM_CORES=$(NUM_CORES) \
	  sh scripts/views_faults.sh $(call step,views_faults)
	DATABASE=$(BUILD)/final.odb PINS=$(VIEWS)/bonobo_idx.pins $(OPENROAD) scripts/pin_order_view.tcl \
	  $(call step,pin_order_view)
	DATABASE=$(BUILD)/final.odb CHAINS=$(BUILD)/scan_chains.txt SDC=$(abspath constraints/scan_shift.sdc) \
	  SCAN=$(VIEWS)/bonobo_idx.scan LOCKUP=$(VIEWS)/bonobo_idx_lockup.txt $(OPENROAD) scripts/scan_chain_view.tcl \
	  $(call step,scan_chain_view)
	DATABASE=$(BUILD)/final.odb CHAINS=$(BUILD)/scan_chains.txt WORK=$(BUILD)/handoff_faults \
	  THREADS=$(NUM_CORES) sh scripts/handoff_faults.sh $(call step,handoff_faults)
endef

# stuck-at ATPG on the netlist view, the STIL view, and the patterns replayed on the netlist with and
# without sampled faults
ATPG_THREADS := 4
ATPG := $(BUILD)/atpg

define atpg_steps
	NETLIST=$(VIEWS)/bonobo_idx.v SCAN=$(VIEWS)/bonobo_idx.scan WORK=$(ATPG) \
	  STIL=$(VIEWS)/bonobo_idx.stil THREADS=$(ATPG_THREADS) sh scripts/atpg.sh $(call step,atpg)
	NETLIST=$(VIEWS)/bonobo_idx.v SCAN=$(VIEWS)/bonobo_idx.scan PATTERNS=$(ATPG)/patterns.txt \
	  FAULTS=$(ATPG)/fault_sample.txt STIL=$(VIEWS)/bonobo_idx.stil WORK=$(BUILD)/pattern_sim \
	  THREADS=$(NUM_CORES) sh scripts/pattern_sim.sh $(call step,pattern_sim)
endef

signoff: $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/synth.v $(BUILD)/sources.toml
	$(MAKE) --no-print-directory signoff_steps

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# the sign-off steps on the layout as it stands, without rebuilding it
signoff_steps:
	rm -f $(FAILED)
	signoff run signoff/bonobo_idx.toml $(SIGNOFF_FLAGS) $(call step,signoff run bonobo_idx $(SIGNOFF_FLAGS))
	$(own_checks)
	$(view_steps)
	$(atpg_steps)
	cd $(BUILD) && sha256sum views/* > views.sha256 $(call step,view checksums)
	@if [ -s $(FAILED) ]; then echo "make signoff: failed steps"; cat $(FAILED); exit 1; fi
	@echo "make signoff: every step passed"

views:
	rm -f $(FAILED)
	$(view_steps)
	@if [ -s $(FAILED) ]; then echo "make views: failed steps"; cat $(FAILED); exit 1; fi

checks_final:
	rm -f $(FAILED)
	$(own_checks)
	@if [ -s $(FAILED) ]; then echo "make checks_final: failed steps"; cat $(FAILED); exit 1; fi

atpg:
	rm -f $(FAILED)
	$(atpg_steps)
	@if [ -s $(FAILED) ]; then echo "make atpg: failed steps"; cat $(FAILED); exit 1; fi

# project checks
# Each script fails on a miss. The global placement database is checked in CI,
# where its standard cells are not legal yet.
define run_checks
	DATABASE=$(1) PLACEMENT=$(2) SDC=$(abspath $(SDC)) $(OPENROAD) scripts/check_placed.tcl
	DATABASE=$(1) PLACEMENT=$(2) FLOORPLAN=$(RESULTS)/2_floorplan.odb NETLIST=$(BUILD)/synth.v \
	  $(OPENROAD) scripts/check_targets.tcl
	DATABASE=$(1) $(OPENROAD) scripts/vt_share.tcl
endef

check: $(BUILD)/placed.odb $(BUILD)/synth.v
	$(call run_checks,$(BUILD)/placed.odb,detailed)

check_global_place: $(RESULTS)/3_3_place_gp.odb $(BUILD)/synth.v
	$(call run_checks,$(RESULTS)/3_3_place_gp.odb,global)

utilization: $(RESULTS)/2_floorplan.odb $(BUILD)/synth.v
	NETLIST=$(BUILD)/synth.v FLOORPLAN=$(RESULTS)/2_floorplan.odb $(OPENROAD) scripts/utilization.tcl

vt_share: $(BUILD)/synth.v
	NETLIST=$(BUILD)/synth.v $(OPENROAD) scripts/vt_share.tcl

# pictures
picture: $(BUILD)/placed.png

$(BUILD)/placed.png: $(BUILD)/placed.odb flow/picture.py
	DATABASE=$< IMAGE=$@ openroad -python -no_init -no_splash flow/picture.py

clean:
	rm -rf $(BUILD)
