export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

BUILD   := $(CURDIR)/build/bonobo_idx
RESULTS := $(BUILD)/results/asap7/bonobo_idx/base
REPORTS := $(BUILD)/reports/asap7/bonobo_idx/base
LOGS    := $(BUILD)/logs/asap7/bonobo_idx/base

RTL := $(sort $(wildcard rtl/*.v))
SDC ?= constraints/func.sdc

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
ORFS_SYNTH = $(MAKE) $(ORFS_ARGS) DONT_USE_CELLS='$(SYNTH_DONT_USE)'

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: synth floorplan global_place place check check_global_place utilization vt_share picture clean

synth: $(BUILD)/synth.v
floorplan: $(RESULTS)/2_floorplan.odb $(BUILD)/sources.toml
global_place: $(RESULTS)/3_3_place_gp.odb
place: $(BUILD)/placed.odb $(BUILD)/sources.toml

# synthesis
$(RESULTS)/1_synth.odb: $(RTL) $(SDC) flow/config.mk
	$(ORFS_SYNTH) clean_synth
	$(ORFS_SYNTH) synth
	cp $(RESULTS)/1_2_yosys.v $(BUILD)/synth.v

$(BUILD)/synth.v: $(RESULTS)/1_synth.odb

# floorplan
$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb flow/setup.tcl flow/floorplan.tcl \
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
    flow/place_repair.tcl
	$(ORFS) do-3_4_place_resized

$(RESULTS)/3_place.odb: $(RESULTS)/3_4_place_resized.odb flow/place_report.tcl
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

$(BUILD)/placed.odb: $(RESULTS)/3_place.odb
	cp $(RESULTS)/3_place.odb $@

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
