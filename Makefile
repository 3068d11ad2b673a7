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
ORFS_SCAN = $(ORFS) FLOW_VARIANT=scan
ORFS_SYNTH = $(MAKE) $(ORFS_ARGS) DONT_USE_CELLS='$(SYNTH_DONT_USE)'

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: synth floorplan global_place place stitch cts global_route route final signoff check \
  check_global_place utilization vt_share picture views clean

synth: $(BUILD)/synth.v
floorplan: $(RESULTS)/2_floorplan.odb $(BUILD)/sources.toml
global_place: $(RESULTS)/3_3_place_gp.odb
place: $(BUILD)/placed.odb $(BUILD)/sources.toml
stitch: $(SCAN_RESULTS)/3_place.odb
cts: $(SCAN_RESULTS)/4_cts.odb
global_route: $(SCAN_RESULTS)/5_1_grt.odb
route: $(SCAN_RESULTS)/5_route.odb
final: $(BUILD)/final.odb $(BUILD)/final.gds

# synthesis
$(RESULTS)/1_synth.odb: $(RTL) $(SDC) flow/config.mk
	$(ORFS_SYNTH) clean_synth
	$(ORFS_SYNTH) synth
	cp $(RESULTS)/1_2_yosys.v $(BUILD)/synth.v

$(BUILD)/synth.v: $(RESULTS)/1_synth.odb

# floorplan
$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(CONSTRAINTS) flow/setup.tcl flow/floorplan.tcl \
    flow/scan_swap.tcl flow/pins.tcl flow/pin_order.tcl
	$(ORFS) do-2_1_floorplan

$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb flow/macro_place.tcl
	$(ORFS) do-2_2_floorplan_macro

$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb flow/tapcell.tcl
	$(ORFS) do-2_3_floorplan_tapcell

$(RESULTS)/2_4_floorplan_pdn.odb: $(RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl flow/setrc.tcl
	$(ORFS) do-2_4_floorplan_pdn

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_4_floorplan_pdn.odb
	$(ORFS) do-2_floorplan do-2_floorplan.sdc

# bump points on the M9 straps, for the IR drop sign-off
$(BUILD)/sources.toml: $(RESULTS)/2_floorplan.odb signoff/bump_sources.tcl
	SOURCES_DB=$< SOURCES_TOML=$@ $(OPENROAD) signoff/bump_sources.tcl

# placement
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb flow/supplies.tcl
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_4_place_resized.odb: $(RESULTS)/3_3_place_gp.odb flow/place_scan_nets.tcl \
    flow/free_bist_select.tcl flow/place_repair.tcl
	$(ORFS) do-3_4_place_resized

$(RESULTS)/3_place.odb: $(RESULTS)/3_4_place_resized.odb flow/place_report.tcl
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

$(BUILD)/placed.odb: $(RESULTS)/3_place.odb
	cp $(RESULTS)/3_place.odb $@

# scan stitching
$(SCAN_RESULTS)/3_place.odb: $(RESULTS)/3_place.odb flow/scan_place.tcl flow/scan_stitch.tcl
	mkdir -p $(SCAN_RESULTS) $(SCAN_LOGS)
	cp $(RESULTS)/3_place.sdc $(SCAN_RESULTS)/3_place.sdc
	PLACED_DB=$< PLACED_SDC=$(RESULTS)/3_place.sdc STITCHED_DB=$(SCAN_RESULTS)/3_6_scan.odb \
	  SCAN_CHAINS=$(BUILD)/scan_chains.txt \
	  $(OPENROAD) -log $(SCAN_LOGS)/3_6_scan.log flow/scan_place.tcl
	mv $(SCAN_RESULTS)/3_6_scan.odb $@

# clock tree
$(SCAN_RESULTS)/4_cts.odb: $(SCAN_RESULTS)/3_place.odb $(CONSTRAINTS) flow/cts_setup.tcl \
    flow/cts_repair.tcl flow/free_bist_select.tcl
	$(ORFS_SCAN) do-4_1_cts do-4_cts

# routing
$(SCAN_RESULTS)/5_1_grt.odb: $(SCAN_RESULTS)/4_cts.odb flow/grt_setup.tcl flow/grt_report.tcl \
    flow/free_bist_select.tcl
	$(ORFS_SCAN) do-5_1_grt

$(SCAN_RESULTS)/5_route.odb: $(SCAN_RESULTS)/5_1_grt.odb
	$(ORFS_SCAN) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# fill, final report and GDS
$(SCAN_RESULTS)/6_final.odb: $(SCAN_RESULTS)/5_route.odb flow/final_timing.tcl
	$(ORFS_SCAN) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(SCAN_RESULTS)/6_final.gds: $(SCAN_RESULTS)/6_final.odb
	$(ORFS_SCAN) do-gds

$(BUILD)/final.odb: $(SCAN_RESULTS)/6_final.odb
	cp $< $@

$(BUILD)/final.gds: $(SCAN_RESULTS)/6_final.gds
	cp $< $@

# sign-off and the project's own checks of the final layout
PARASITICS := $(CURDIR)/build/signoff/bonobo_idx/parasitics

signoff: $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/synth.v $(BUILD)/sources.toml
	signoff run signoff/bonobo_idx.toml
	CORNER=SS DATABASE=$(BUILD)/final.odb SPEF=$(PARASITICS)/SS.spef $(OPENROAD) scripts/tdo_delay.tcl
	CORNER=FF DATABASE=$(BUILD)/final.odb SPEF=$(PARASITICS)/FF.spef $(OPENROAD) scripts/tdo_delay.tcl
	DATABASE=$(BUILD)/final.odb SDC=$(abspath constraints/scan_shift.sdc) \
	  REPORT=$(BUILD)/scan_chains_final.txt $(OPENROAD) scripts/scan_report.tcl
	DATABASE=$(BUILD)/final.odb CHAINS=$(BUILD)/scan_chains.txt WORK=$(BUILD)/scan_sim \
	  sh scripts/scan_shift_sim.sh
	DATABASE=$(BUILD)/final.odb CHAINS=$(BUILD)/scan_chains.txt WORK=$(BUILD)/shift_power \
	  sh scripts/shift_power.sh
	DATABASE=$(BUILD)/final.odb $(OPENROAD) scripts/vt_share.tcl
	NETLIST=$(BUILD)/synth.v FLOORPLAN=$(RESULTS)/2_floorplan.odb $(OPENROAD) scripts/utilization.tcl
	sh scripts/reset_xcheck.sh

# hand-off views, from the final layout and the parasitics of the last sign-off run
# The SS session comes first, since TT and FF compare their models against it.
VIEWS := $(BUILD)/views

views: $(BUILD)/final.odb $(BUILD)/final.gds flow/views.tcl constraints/views.sdc
	mkdir -p $(VIEWS)
	CORNER=SS DATABASE=$(BUILD)/final.odb SPEF=$(PARASITICS)/SS.spef VIEWS=$(VIEWS) $(OPENROAD) flow/views.tcl
	CORNER=TT DATABASE=$(BUILD)/final.odb SPEF=$(PARASITICS)/TT.spef VIEWS=$(VIEWS) $(OPENROAD) flow/views.tcl
	CORNER=FF DATABASE=$(BUILD)/final.odb SPEF=$(PARASITICS)/FF.spef VIEWS=$(VIEWS) $(OPENROAD) flow/views.tcl
	cp $(BUILD)/final.gds $(VIEWS)/bonobo_idx.gds
	cp $(PARASITICS)/SS.spef $(VIEWS)/bonobo_idx_SS.spef
	cp $(PARASITICS)/TT.spef $(VIEWS)/bonobo_idx_TT.spef
	cp $(PARASITICS)/FF.spef $(VIEWS)/bonobo_idx_FF.spef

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
