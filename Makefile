# Mazama-PXT builds

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES ?= 6
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON ?= python3
BUILD ?= build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: all
all: slice-check slice-report

# Model, bench and sign-off
# The targets model, bench and signoff are added in this section.
-include model/murphi/model.mk

# pxt_slice: ORFS synthesis
# The platform's own don't-use list is repeated here because the command line
# replaces it. DFFHQx4 has no scan twin, so it is left out.
SLICE := $(BUILD)/pxt_slice
SLICE_ORFS := $(SLICE)/orfs
SLICE_RESULTS := $(SLICE_ORFS)/results/asap7/pxt_slice/base
SLICE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/pxt_slice.json"))["files"]))')
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_RTL) designs/pxt_slice.json flow/pxt_slice/config.mk constraints/pxt_slice/func.sdc
	@mkdir -p $(SLICE)/logs $(SLICE)/reports
	/usr/bin/time -f '1_synth %e s' -a -o $(SLICE)/logs/times.txt \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/pxt_slice/config.mk WORK_HOME=$(SLICE_ORFS) \
	  DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	  clean_synth synth
	cp $(SLICE_ORFS)/reports/asap7/pxt_slice/base/synth_stat.txt $(SLICE)/reports/synth_stat.txt
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE)/synth.v

# pxt_slice: own stages
# Each stage reads the database of the one before and writes its own, so a
# run restarts from the first stage whose inputs changed.
SLICE_SETTINGS := flow/pxt_slice/settings.tcl
SLICE_INPUTS := flow/common/open.tcl flow/common/asap7.tcl $(SLICE_SETTINGS) \
  constraints/pxt_slice/func.sdc constraints/pxt_slice/flow.sdc

define slice_stage
$(SLICE)/$(1).odb: $(2) $(3) $(4) $(SLICE_INPUTS)
	@mkdir -p $(SLICE)/logs
	INPUT_DB=$$< OUTPUT_DB=$$@ SETTINGS=$(SLICE_SETTINGS) \
	  /usr/bin/time -f '$(1) %e s' -a -o $(SLICE)/logs/times.txt \
	  $(OPENROAD) -no_init -no_splash -exit $(3) 2>&1 | tee $(SLICE)/logs/$(1).log
endef

$(eval $(call slice_stage,2_1_floorplan,$(SLICE_RESULTS)/1_synth.odb,flow/pxt_slice/floorplan.tcl))
$(eval $(call slice_stage,2_2_pins,$(SLICE)/2_1_floorplan.odb,flow/pxt_slice/pins.tcl,flow/common/pin_order.tcl))
$(eval $(call slice_stage,2_3_tapcell,$(SLICE)/2_2_pins.odb,flow/common/tapcell.tcl))
$(eval $(call slice_stage,2_4_pdn,$(SLICE)/2_3_tapcell.odb,flow/pxt_slice/pdn.tcl))
$(eval $(call slice_stage,2_5_scan_swap,$(SLICE)/2_4_pdn.odb,flow/common/scan_swap.tcl))
$(eval $(call slice_stage,3_1_global_place,$(SLICE)/2_5_scan_swap.odb,flow/common/global_place.tcl))
$(eval $(call slice_stage,3_2_scan_stitch,$(SLICE)/3_1_global_place.odb,flow/pxt_slice/scan_stitch.tcl))
$(eval $(call slice_stage,3_3_repair_design,$(SLICE)/3_2_scan_stitch.odb,flow/common/repair_design.tcl))
$(eval $(call slice_stage,3_4_detail_place,$(SLICE)/3_3_repair_design.odb,flow/common/detail_place.tcl))

# pxt_slice: reports and floorplan rules
SLICE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef

$(SLICE)/reports/placed.txt: $(SLICE)/3_4_detail_place.odb flow/pxt_slice/report.tcl flow/common/layout_image.py $(SLICE_INPUTS)
	@mkdir -p $(SLICE)/reports
	INPUT_DB=$< REPORT_DIR=$(SLICE)/reports SETTINGS=$(SLICE_SETTINGS) \
	  /usr/bin/time -f 'report %e s' -a -o $(SLICE)/logs/times.txt \
	  $(OPENROAD) -no_init -no_splash -exit flow/pxt_slice/report.tcl 2>&1 | tee $@.log
	$(KLAYOUT) -zz -r flow/common/layout_image.py -rd layout=$(SLICE)/reports/placed.def \
	  -rd lefs='$(SLICE_LEFS)' -rd png=$(SLICE)/reports/placed.png
	mv $@.log $@

.PHONY: slice-synth slice-floorplan slice-pins slice-tapcell slice-pdn slice-scan-swap \
  slice-global-place slice-scan-stitch slice-repair-design slice-place slice-report slice-check slice-clean
slice-synth: $(SLICE_RESULTS)/1_synth.odb
slice-floorplan: $(SLICE)/2_1_floorplan.odb
slice-pins: $(SLICE)/2_2_pins.odb
slice-tapcell: $(SLICE)/2_3_tapcell.odb
slice-pdn: $(SLICE)/2_4_pdn.odb
slice-scan-swap: $(SLICE)/2_5_scan_swap.odb
slice-global-place: $(SLICE)/3_1_global_place.odb
slice-scan-stitch: $(SLICE)/3_2_scan_stitch.odb
slice-repair-design: $(SLICE)/3_3_repair_design.odb
slice-place: $(SLICE)/3_4_detail_place.odb
slice-report: $(SLICE)/reports/placed.txt

slice-check: $(SLICE)/3_4_detail_place.odb scripts/check_floorplan.tcl
	CHECK_DB=$< SETTINGS=$(SLICE_SETTINGS) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

slice-clean:
	rm -rf $(SLICE)

# mazama_pxt: slice views
# The top reads the slice by its abstract and one timing model a corner,
# written from the newest stage database of the slice.
TOP := $(BUILD)/mazama_pxt
SLICE_VIEWS := $(SLICE)/views
SLICE_VIEW_SOURCE ?= $(or $(lastword $(sort $(wildcard $(SLICE)/[0-9]_*.odb))),$(SLICE)/3_4_detail_place.odb)
SLICE_VIEW_INPUTS := $(SLICE_VIEW_SOURCE) flow/mazama_pxt/slice_views.tcl flow/common/asap7.tcl \
  $(SLICE_SETTINGS) constraints/pxt_slice/func.sdc

$(SLICE_VIEWS)/pxt_slice_slow.lib $(SLICE_VIEWS)/pxt_slice.lef &: $(SLICE_VIEW_INPUTS)
	@mkdir -p $(SLICE_VIEWS) $(TOP)/logs
	INPUT_DB=$(SLICE_VIEW_SOURCE) VIEW_DIR=$(SLICE_VIEWS) VIEW_CORNER=slow \
	  /usr/bin/time -f 'slice_views_slow %e s' -a -o $(TOP)/logs/times.txt \
	  $(OPENROAD) -no_init -no_splash -exit flow/mazama_pxt/slice_views.tcl 2>&1 | tee $(TOP)/logs/slice_views_slow.log

# The typical model serves sign-off's typical corner and power.
$(SLICE_VIEWS)/pxt_slice_fast.lib $(SLICE_VIEWS)/pxt_slice_typical.lib: $(SLICE_VIEWS)/pxt_slice_%.lib: $(SLICE_VIEW_INPUTS)
	@mkdir -p $(SLICE_VIEWS) $(TOP)/logs
	INPUT_DB=$(SLICE_VIEW_SOURCE) VIEW_DIR=$(SLICE_VIEWS) VIEW_CORNER=$* \
	  /usr/bin/time -f 'slice_views_$* %e s' -a -o $(TOP)/logs/times.txt \
	  $(OPENROAD) -no_init -no_splash -exit flow/mazama_pxt/slice_views.tcl 2>&1 | tee $(TOP)/logs/slice_views_$*.log

TOP_SLICE_VIEWS := $(SLICE_VIEWS)/pxt_slice.lef $(SLICE_VIEWS)/pxt_slice_slow.lib \
  $(SLICE_VIEWS)/pxt_slice_fast.lib $(SLICE_VIEWS)/pxt_slice_typical.lib

# mazama_pxt: ORFS synthesis
# synth.v is the netlist that the early sign-off check reads.
TOP_ORFS := $(TOP)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/mazama_pxt/base
TOP_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/mazama_pxt.json"))["files"]))')

$(TOP_RESULTS)/1_synth.odb: $(TOP_RTL) designs/mazama_pxt.json flow/mazama_pxt/config.mk \
    constraints/mazama_pxt/func.sdc $(TOP_SLICE_VIEWS)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	/usr/bin/time -f '1_synth %e s' -a -o $(TOP)/logs/times.txt \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/mazama_pxt/config.mk WORK_HOME=$(TOP_ORFS) SLICE_VIEWS=$(SLICE_VIEWS) \
	  DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	  clean_synth synth
	cp $(TOP_ORFS)/reports/asap7/mazama_pxt/base/synth_stat.txt $(TOP)/reports/synth_stat.txt
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP)/synth.v

# mazama_pxt: own stages
TOP_SETTINGS := flow/mazama_pxt/settings.tcl
TOP_INPUTS := flow/common/open.tcl flow/common/asap7.tcl $(TOP_SETTINGS) \
  constraints/mazama_pxt/func.sdc constraints/mazama_pxt/flow.sdc $(TOP_SLICE_VIEWS)

define top_stage
$(TOP)/$(1).odb: $(2) $(3) $(4) $(TOP_INPUTS)
	@mkdir -p $(TOP)/logs
	INPUT_DB=$$< OUTPUT_DB=$$@ SETTINGS=$(TOP_SETTINGS) SLICE_VIEWS=$(SLICE_VIEWS) \
	  /usr/bin/time -f '$(1) %e s' -a -o $(TOP)/logs/times.txt \
	  $(OPENROAD) -no_init -no_splash -exit $(3) 2>&1 | tee $(TOP)/logs/$(1).log
endef

$(eval $(call top_stage,2_1_floorplan,$(TOP_RESULTS)/1_synth.odb,flow/mazama_pxt/floorplan.tcl))
$(eval $(call top_stage,2_2_pins,$(TOP)/2_1_floorplan.odb,scripts/pins_top.tcl,flow/common/pin_order.tcl))
$(eval $(call top_stage,2_3_tables,$(TOP)/2_2_pins.odb,flow/mazama_pxt/tables.tcl))
$(eval $(call top_stage,2_4_tapcell,$(TOP)/2_3_tables.odb,flow/common/tapcell.tcl))
$(eval $(call top_stage,2_5_pdn,$(TOP)/2_4_tapcell.odb,flow/mazama_pxt/pdn.tcl))
$(eval $(call top_stage,2_6_scan_swap,$(TOP)/2_5_pdn.odb,flow/common/scan_swap.tcl))
$(eval $(call top_stage,3_1_global_place,$(TOP)/2_6_scan_swap.odb,flow/common/global_place.tcl,flow/common/placement_gate.tcl))
$(eval $(call top_stage,3_2_scan_stitch,$(TOP)/3_1_global_place.odb,flow/mazama_pxt/scan_stitch.tcl))
$(eval $(call top_stage,3_3_repair_design,$(TOP)/3_2_scan_stitch.odb,flow/common/repair_design.tcl))
$(eval $(call top_stage,3_4_detail_place,$(TOP)/3_3_repair_design.odb,flow/common/detail_place.tcl))

# mazama_pxt: reports and the early check
# KLayout finds LEFs relative to the DEF's folder, so every path is absolute.
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(abspath $(SLICE_VIEWS))/pxt_slice.lef

$(TOP)/reports/placed.txt: $(TOP)/3_4_detail_place.odb flow/mazama_pxt/report.tcl flow/common/layout_image.py $(TOP_INPUTS)
	@mkdir -p $(TOP)/reports
	INPUT_DB=$< REPORT_DIR=$(TOP)/reports SETTINGS=$(TOP_SETTINGS) SLICE_VIEWS=$(SLICE_VIEWS) \
	  /usr/bin/time -f 'report %e s' -a -o $(TOP)/logs/times.txt \
	  $(OPENROAD) -no_init -no_splash -exit flow/mazama_pxt/report.tcl 2>&1 | tee $@.log
	$(KLAYOUT) -zz -r flow/common/layout_image.py -rd layout=$(TOP)/reports/placed.def \
	  -rd lefs='$(TOP_LEFS)' -rd png=$(TOP)/reports/placed.png
	mv $@.log $@

$(TOP)/reports/early.txt: $(TOP)/synth.v $(TOP_SLICE_VIEWS) constraints/mazama_pxt/func.sdc constraints/mazama_pxt/shift.sdc
	@mkdir -p $(TOP)/reports
	signoff run signoff/mazama_pxt.toml --early $(TOP)/synth.v --out $(TOP)/early 2>&1 | tee $@.log
	mv $@.log $@

.PHONY: top-views top-synth top-floorplan top-pins top-tables top-tapcell top-pdn top-scan-swap \
  top-global-place top-scan-stitch top-repair-design top-place top-report top-early top-clean
top-views: $(TOP_SLICE_VIEWS)
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP)/2_1_floorplan.odb
top-pins: $(TOP)/2_2_pins.odb
top-tables: $(TOP)/2_3_tables.odb
top-tapcell: $(TOP)/2_4_tapcell.odb
top-pdn: $(TOP)/2_5_pdn.odb
top-scan-swap: $(TOP)/2_6_scan_swap.odb
top-global-place: $(TOP)/3_1_global_place.odb
top-scan-stitch: $(TOP)/3_2_scan_stitch.odb
top-repair-design: $(TOP)/3_3_repair_design.odb
top-place: $(TOP)/3_4_detail_place.odb
top-report: $(TOP)/reports/placed.txt
top-early: $(TOP)/reports/early.txt

top-clean:
	rm -rf $(TOP) $(SLICE_VIEWS)
