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
  check_global_place utilization vt_share picture views atpg clean eco1_sources eco1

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
$(SCAN_RESULTS)/5_route.odb: $(SCAN_RESULTS)/5_3_routed.odb $(STAMPS)/eco.md5
	for phase in repair route report; do \
	  ECO_PHASE=$$phase ROUTED_DB=$< ECO_DB=$@ FLOW_SDC=$(abspath $(SDC)) REPORTS=$(SCAN_REPORTS) \
	    RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules DONT_USE_CELLS='$(DONT_USE)' \
	    $(OPENROAD) -log $(SCAN_LOGS)/5_4_eco_$$phase.log flow/eco.tcl || exit 1; \
	done

# fill, final report and GDS
$(SCAN_RESULTS)/6_final.odb: $(SCAN_RESULTS)/5_route.odb $(STAMPS)/final.md5
	$(ORFS_SCAN) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(SCAN_RESULTS)/6_final.gds: $(SCAN_RESULTS)/6_final.odb
	$(ORFS_SCAN) do-gds

$(BUILD)/final.odb: $(SCAN_RESULTS)/6_final.odb
	cp $< $@

$(BUILD)/final.gds: $(SCAN_RESULTS)/6_final.gds
	cp $< $@

# revision 2
# The frozen sources stay as they are. Revision 2 is a patch in eco/, applied to a copy under build/,
# and its synthesis, bench and sign-off read that copy.
ECO1 := $(CURDIR)/build/eco1
ECO1_SOURCES := $(ECO1)/src
$(eval $(call stamp,eco1_sources,$(RTL) tb/bonobo_idx_tb.sv eco/revision2.patch))

$(eval $(call stamp,eco1_synth,$(SDC) flow/config.mk))
$(eval $(call stamp,eco1_layout,$(FLOW_COMMON) flow/eco1.tcl))
ECO1_RESULTS := $(BUILD)/results/asap7/bonobo_idx/eco1
ECO1_LOGS := $(ECO1)/logs

eco1_sources: $(ECO1_SOURCES)/patched
eco1: $(ECO1)/final.odb $(ECO1)/final.gds $(ECO1)/synth.v

$(ECO1_SOURCES)/patched: $(STAMPS)/eco1_sources.md5
	rm -rf $(ECO1_SOURCES)
	mkdir -p $(ECO1_SOURCES)
	cp -r rtl tb $(ECO1_SOURCES)/
	patch -d $(ECO1_SOURCES) -p1 --no-backup-if-mismatch < eco/revision2.patch
	touch $@

# The patched RTL is synthesized again as 1.0 was, for the equivalence check of the changed layout.
$(ECO1)/synth.v: $(ECO1_SOURCES)/patched $(STAMPS)/eco1_synth.md5
	+$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(ECO1)/synth SDC_FILE=$(abspath $(SDC)) NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS='$(SYNTH_DONT_USE)' VERILOG_FILES="$$(ls $(ECO1_SOURCES)/rtl/*.v | sort | tr '\n' ' ')" \
	  clean_synth synth
	cp $(ECO1)/synth/results/asap7/bonobo_idx/base/1_2_yosys.v $@

# The layout change runs on the 1.0 final database in sessions. A route that ends with status 3
# found a held wire on the pins of a new cell, and the change is placed and routed again without
# those sites. The check after the route runs the router's rule check around the new routes, and
# ends with status 4 when a new route's corner faces a held wire's, which the patch session mends.
ECO1_SESSION = START_DB=$(BUILD)/final.odb WORK=$(ECO1) FLOW_SDC=$(abspath $(SDC)) \
  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules DONT_USE_CELLS='$(DONT_USE)'

$(ECO1)/7_final.odb: $(BUILD)/final.odb $(STAMPS)/eco1_layout.md5
	mkdir -p $(ECO1_LOGS)
	rm -f $(ECO1)/7_avoid_sites.txt
	phase=change; attempt=1; \
	while [ $$attempt -le 6 ]; do \
	  ECO_PHASE=$$phase $(ECO1_SESSION) $(OPENROAD) -log $(ECO1_LOGS)/7_$${phase}_$$attempt.log flow/eco1.tcl; \
	  status=$$?; \
	  case $$phase:$$status in \
	    change:0) phase=route ;; \
	    route:0) phase=check ;; \
	    route:3) phase=change; attempt=$$((attempt + 1)) ;; \
	    check:0) phase=report; break ;; \
	    check:4) phase=patch ;; \
	    patch:0) phase=check; attempt=$$((attempt + 1)) ;; \
	    *) break ;; \
	  esac; \
	done; \
	[ $$phase = report ] || exit 1
	ECO_PHASE=report $(ECO1_SESSION) $(OPENROAD) -log $(ECO1_LOGS)/7_report.log flow/eco1.tcl

$(ECO1)/final.odb: $(ECO1)/7_final.odb
	cp $< $@

# GDS of revision 2, streamed as the flow streams 1.0
$(ECO1)/final.gds: $(ECO1)/7_final.odb
	mkdir -p $(ECO1_RESULTS) $(BUILD)/logs/asap7/bonobo_idx/eco1
	cp $(ECO1)/7_final.def $(ECO1_RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=eco1 do-gds
	cp $(ECO1_RESULTS)/6_final.gds $@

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

# $(1) database, $(2) sign-off folder, $(3) work folder, $(4) synthesized netlist, $(5) design file
define own_checks
	CORNER=SS DATABASE=$(1) SPEF=$(2)/parasitics/SS.spef $(OPENROAD) scripts/tdo_delay.tcl \
	  $(call step,$(3) tdo_delay SS)
	CORNER=FF DATABASE=$(1) SPEF=$(2)/parasitics/FF.spef $(OPENROAD) scripts/tdo_delay.tcl \
	  $(call step,$(3) tdo_delay FF)
	DATABASE=$(1) SDC=$(abspath constraints/scan_shift.sdc) \
	  REPORT=$(3)/scan_chains_final.txt $(OPENROAD) scripts/scan_report.tcl $(call step,$(3) scan_report)
	DATABASE=$(1) CHAINS=$(BUILD)/scan_chains.txt WORK=$(3)/scan_sim \
	  sh scripts/scan_shift_sim.sh $(call step,$(3) scan_shift_sim)
	DATABASE=$(1) CHAINS=$(BUILD)/scan_chains.txt SIGNOFF=$(2) WORK=$(3)/shift_power \
	  sh scripts/shift_power.sh $(call step,$(3) shift_power)
	DATABASE=$(1) $(OPENROAD) scripts/vt_share.tcl $(call step,$(3) vt_share)
	NETLIST=$(4) FLOORPLAN=$(RESULTS)/2_floorplan.odb $(OPENROAD) scripts/utilization.tcl \
	  $(call step,$(3) utilization)
	DESIGN=$(5) WORK=$(3)/xcheck sh scripts/reset_xcheck.sh $(call step,$(3) reset_xcheck)
	for mode in func bist scan_capture scan_shift; do \
	  DATABASE=$(1) SPEF=$(2)/parasitics/SS.spef SDC=$(CURDIR)/constraints/$$mode.sdc \
	    WORK=$(3)/setup_margin $(OPENROAD) scripts/setup_margin.tcl $(call step,$(3) setup_margin $$mode); \
	done
endef

# hand-off views
# $(1) database, $(2) GDS, $(3) parasitics, $(4) views folder, $(5) work folder
# The SS session comes first, since TT and FF compare their models against it. The GDS and SPEF views
# are written with fixed dates, so that a rebuild gives the same bytes.
define view_steps
	mkdir -p $(4)
	VIEW=layout DATABASE=$(1) VIEWS=$(4) $(OPENROAD) flow/views.tcl $(call step,$(4) layout)
	cp $(2) $(4)/bonobo_idx.gds $(call step,$(4) gds copy)
	for corner in SS TT FF; do \
	  cp $(3)/$$corner.spef $(4)/bonobo_idx_$$corner.spef $(call step,$(4) spef $$corner); \
	done
	python3 scripts/view_dates.py $(4)/bonobo_idx.gds $(4)/bonobo_idx_SS.spef $(4)/bonobo_idx_TT.spef \
	  $(4)/bonobo_idx_FF.spef $(call step,$(4) view_dates)
	DATABASE=$(1) LEF=$(4)/bonobo_idx.lef $(OPENROAD) scripts/views_abstract.tcl \
	  $(call step,$(4) views_abstract)
	DATABASE=$(1) GDS=$(4)/bonobo_idx.gds LEF=$(4)/bonobo_idx.lef WORK=$(5) \
	  $(OPENROAD) scripts/views_gds.tcl $(call step,$(4) views_gds)
	for corner in SS TT FF; do \
	  CORNER=$$corner NETLIST=$(4)/bonobo_idx.v SPEF=$(4)/bonobo_idx_$$corner.spef \
	    $(STA) scripts/views_parasitics.tcl $(call step,$(4) views_parasitics $$corner); \
	done
	for mode in func bist scan_capture scan_shift; do \
	  VIEW=sdc MODE=$$mode DATABASE=$(1) SPEF=$(3)/SS.spef VIEWS=$(4) \
	    $(OPENROAD) flow/views.tcl $(call step,$(4) sdc $$mode); \
	  MODE=$$mode NETLIST=$(4)/bonobo_idx.v SDC=$(4)/bonobo_idx_$$mode.sdc \
	    $(STA) scripts/views_constraints.tcl $(call step,$(4) views_constraints $$mode); \
	done
	for model in func/SS func/TT func/FF scan_shift/SS scan_shift/FF; do \
	  mode=$${model%/*}; corner=$${model#*/}; \
	  VIEW=model MODE=$$mode CORNER=$$corner DATABASE=$(1) SPEF=$(3)/$$corner.spef \
	    VIEWS=$(4) $(OPENROAD) flow/views.tcl $(call step,$(4) model $$mode $$corner); \
	done
	for model in func/SS func/TT func/FF scan_shift/SS scan_shift/FF; do \
	  mode=$${model%/*}; corner=$${model#*/}; \
	  MODE=$$mode CORNER=$$corner DATABASE=$(1) VIEWS=$(4) \
	    $(OPENROAD) scripts/views_models.tcl $(call step,$(4) views_models $$mode $$corner); \
	done
	DATABASE=$(1) VIEWS=$(4) WORK=$(5)/views_faults NUM_CORES=$(NUM_CORES) \
	  sh scripts/views_faults.sh $(call step,$(4) views_faults)
	DATABASE=$(1) PINS=$(4)/bonobo_idx.pins $(OPENROAD) scripts/pin_order_view.tcl \
	  $(call step,$(4) pin_order_view)
	DATABASE=$(1) CHAINS=$(BUILD)/scan_chains.txt SDC=$(abspath constraints/scan_shift.sdc) \
	  SCAN=$(4)/bonobo_idx.scan LOCKUP=$(4)/bonobo_idx_lockup.txt $(OPENROAD) scripts/scan_chain_view.tcl \
	  $(call step,$(4) scan_chain_view)
	DATABASE=$(1) CHAINS=$(BUILD)/scan_chains.txt WORK=$(5)/handoff_faults \
	  THREADS=$(NUM_CORES) sh scripts/handoff_faults.sh $(call step,$(4) handoff_faults)
endef

# stuck-at ATPG of revision 2 on its netlist view, the STIL view, and the patterns replayed on the
# netlist with and without sampled faults
ATPG_THREADS := 4
ATPG := $(ECO1)/atpg

define atpg_steps
	NETLIST=$(ECO1_VIEWS)/bonobo_idx.v SCAN=$(ECO1_VIEWS)/bonobo_idx.scan WORK=$(ATPG) \
	  STIL=$(ECO1_VIEWS)/bonobo_idx.stil THREADS=$(ATPG_THREADS) sh scripts/atpg.sh $(call step,atpg revision 2)
	NETLIST=$(ECO1_VIEWS)/bonobo_idx.v SCAN=$(ECO1_VIEWS)/bonobo_idx.scan PATTERNS=$(ATPG)/patterns.txt \
	  FAULTS=$(ATPG)/fault_sample.txt STIL=$(ECO1_VIEWS)/bonobo_idx.stil WORK=$(ECO1)/pattern_sim \
	  THREADS=$(NUM_CORES) sh scripts/pattern_sim.sh $(call step,pattern simulation revision 2)
endef

ECO1_SIGNOFF_OUT := $(CURDIR)/build/signoff/bonobo_idx-eco1
ECO1_PARASITICS := $(ECO1_SIGNOFF_OUT)/parasitics
ECO1_VIEWS := $(ECO1)/views

signoff: $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/synth.v $(BUILD)/sources.toml \
  $(ECO1)/final.odb $(ECO1)/final.gds $(ECO1)/synth.v
	$(MAKE) --no-print-directory signoff_steps

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# the sign-off steps on the layouts as they stand, without rebuilding them
# Revision 2 must keep the abstract of 1.0, so that integration needs no new floorplan.
signoff_steps:
	rm -f $(FAILED)
	signoff run signoff/bonobo_idx.toml $(SIGNOFF_FLAGS) $(call step,signoff run bonobo_idx $(SIGNOFF_FLAGS))
	signoff run signoff/bonobo_idx_eco1.toml $(SIGNOFF_FLAGS) \
	  $(call step,signoff run bonobo_idx_eco1 $(SIGNOFF_FLAGS))
	$(call own_checks,$(BUILD)/final.odb,$(SIGNOFF_OUT),$(BUILD),$(BUILD)/synth.v,design.json)
	$(call own_checks,$(ECO1)/final.odb,$(ECO1_SIGNOFF_OUT),$(ECO1),$(ECO1)/synth.v,eco/design.json)
	$(call view_steps,$(BUILD)/final.odb,$(BUILD)/final.gds,$(PARASITICS),$(VIEWS),$(BUILD))
	$(call view_steps,$(ECO1)/final.odb,$(ECO1)/final.gds,$(ECO1_PARASITICS),$(ECO1_VIEWS),$(ECO1))
	$(atpg_steps)
	diff $(VIEWS)/bonobo_idx.lef $(ECO1_VIEWS)/bonobo_idx.lef $(call step,abstract of revision 2 equal to 1.0)
	cd $(BUILD) && sha256sum views/* > views.sha256 $(call step,view checksums 1.0)
	cd $(ECO1) && sha256sum views/* > views.sha256 $(call step,view checksums revision 2)
	@if [ -s $(FAILED) ]; then echo "make signoff: failed steps"; cat $(FAILED); exit 1; fi
	@echo "make signoff: every step passed"

views:
	rm -f $(FAILED)
	$(call view_steps,$(BUILD)/final.odb,$(BUILD)/final.gds,$(PARASITICS),$(VIEWS),$(BUILD))
	$(call view_steps,$(ECO1)/final.odb,$(ECO1)/final.gds,$(ECO1_PARASITICS),$(ECO1_VIEWS),$(ECO1))
	@if [ -s $(FAILED) ]; then echo "make views: failed steps"; cat $(FAILED); exit 1; fi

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
