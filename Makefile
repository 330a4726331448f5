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

# Revision
# REV=b builds revision B's layout from the patched RTL in a tree of its own
# beside revision A's, so that both can be built and signed off at once.
REV ?= a
$(if $(filter a b,$(REV)),,$(error REV is '$(REV)', not a or b))
REV_B_LAYOUT := $(BUILD)/rev_b_layout
LAYOUT_a := $(BUILD)
LAYOUT_b := $(REV_B_LAYOUT)
LAYOUT := $(LAYOUT_$(REV))
DESIGN_SUFFIX := $(if $(filter b,$(REV)),_b)
SIGNOFF_VARS := -D rev=$(REV) -D dir=$(LAYOUT) -D ref_dir=$(BUILD)

# Stages follow the content of their committed inputs, not their dates: each
# input has a checksum file that is rewritten only when the input changes.
SUMS := $(LAYOUT)/sums
sums = $(foreach file,$(1),$(if $(filter $(BUILD)/%,$(file)),$(file),$(SUMS)/$(file).md5))

define checksum
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@
endef

$(SUMS)/%.md5: % FORCE
	$(checksum)

.PHONY: FORCE
FORCE:

.PHONY: all
all: slice-check slice-report

# Model, bench and sign-off
# The targets model, bench and signoff are added in this section.
-include model/murphi/model.mk

# Revision B
# The patch is applied to a fresh copy of rtl/, and only files whose content
# changed are copied on, so later stages follow content as elsewhere. A patch
# that needs an offset or fuzz, or fails, leaves no copy behind.
REV_B := $(BUILD)/rev_b
REV_B_PATCH := eco/rev_b.patch

# The copy serves both revisions' trees, so its inputs keep their checksums
# in revision A's folder.
REV_B_SUMS := $(BUILD)/sums
ifneq ($(REV_B_SUMS),$(SUMS))
$(REV_B_SUMS)/%.md5: % FORCE
	$(checksum)
endif

$(REV_B)/rtl.applied: $(patsubst %,$(REV_B_SUMS)/%.md5,$(wildcard rtl/*.sv) $(REV_B_PATCH))
	rm -rf $@ $(REV_B)/stage
	mkdir -p $(REV_B)/stage
	cp -r rtl $(REV_B)/stage/rtl
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -r - -d $(REV_B)/stage < $(REV_B_PATCH) > $(REV_B)/patch.log \
	  && ! grep -Eq 'offset|fuzz|FAILED|Reversed' $(REV_B)/patch.log \
	  || { cat $(REV_B)/patch.log; rm -rf $(REV_B)/stage $(REV_B)/rtl; exit 1; }
	mkdir -p $(REV_B)/rtl
	rsync -rc --delete $(REV_B)/stage/rtl/ $(REV_B)/rtl/
	rm -rf $(REV_B)/stage
	touch $@

.PHONY: rev-b-rtl
rev-b-rtl: $(REV_B)/rtl.applied

# Revision B's stages take the patched files by date. A file that the patch
# leaves as it was keeps its date, because rsync skips it.
$(REV_B)/rtl/%: $(REV_B)/rtl.applied ;

# pxt_slice: ORFS synthesis
# The platform's own don't-use list is repeated here because the command line
# replaces it. DFFHQx4 has no scan twin, so it is left out.
SLICE := $(LAYOUT)/pxt_slice
SLICE_ORFS := $(SLICE)/orfs
SLICE_RESULTS := $(SLICE_ORFS)/results/asap7/pxt_slice/base
SLICE_DESIGN := designs/pxt_slice$(DESIGN_SUFFIX).json
SLICE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SLICE_DESIGN)"))["files"]))')
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# config.mk lists revision A's files, so revision B's are given here.
SLICE_SYNTH_FILES := $(if $(DESIGN_SUFFIX),VERILOG_FILES='$(SLICE_RTL)')

$(SLICE_RESULTS)/1_synth.odb: $(call sums,$(SLICE_RTL) $(SLICE_DESIGN) flow/pxt_slice/config.mk \
    constraints/pxt_slice/func.sdc)
	@mkdir -p $(SLICE)/logs $(SLICE)/reports
	/usr/bin/time -f '1_synth %e s' -a -o $(SLICE)/logs/times.txt \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/pxt_slice/config.mk WORK_HOME=$(SLICE_ORFS) $(SLICE_SYNTH_FILES) \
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

# ECO_REPAIR=0 passes the routed database through the ECO stage unchanged.
ECO_REPAIR ?= 1
SLICE_ROUTE_INPUTS := flow/pxt_slice/route_settings.tcl flow/common/route_defaults.tcl flow/common/slack.tcl

define slice_stage
$(SLICE)/$(1).odb: $(2) $(call sums,$(3) $(4) $(SLICE_INPUTS))
	@mkdir -p $(SLICE)/logs
	INPUT_DB=$$< OUTPUT_DB=$$@ SETTINGS=$(SLICE_SETTINGS) ECO_REPAIR=$(ECO_REPAIR) REV=$(REV) \
	  /usr/bin/time -f '$(1) %e s' -a -o $(SLICE)/logs/times.txt \
	  $(5) $(OPENROAD) -no_init -no_splash -exit $(3) 2>&1 | tee $(SLICE)/logs/$(1).log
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
# cts.tcl reads flow/common/clock_trunk.tcl only where a level sets
# clock_region_trees or trunk_clock_macros, which the slice does not.
$(eval $(call slice_stage,4_1_cts,$(SLICE)/3_4_detail_place.odb,flow/common/cts.tcl,flow/common/clock_leaves.tcl flow/common/clock_gates.tcl $(SLICE_ROUTE_INPUTS)))
$(eval $(call slice_stage,5_1_global_route,$(SLICE)/4_1_cts.odb,flow/common/global_route.tcl,$(SLICE_ROUTE_INPUTS)))
$(eval $(call slice_stage,5_2_detail_route,$(SLICE)/5_1_global_route.odb,flow/common/detail_route.tcl,$(SLICE_ROUTE_INPUTS)))
$(eval $(call slice_stage,5_3_eco,$(SLICE)/5_2_detail_route.odb,flow/common/eco.tcl,flow/common/extract.tcl flow/common/hold_plan.tcl flow/common/eco_attempts.sh flow/common/port_clock_trim.tcl $(SLICE_ROUTE_INPUTS),bash flow/common/eco_attempts.sh))
$(eval $(call slice_stage,5_4_fill,$(SLICE)/5_3_eco.odb,flow/common/fill.tcl,$(SLICE_ROUTE_INPUTS)))

# pxt_slice: reports and floorplan rules
SLICE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef

$(SLICE)/reports/placed.txt: $(SLICE)/3_4_detail_place.odb $(call sums,flow/pxt_slice/report.tcl \
    flow/pxt_slice/secded_slack.tcl flow/common/cell_counts.tcl flow/common/layout_image.py $(SLICE_INPUTS))
	@mkdir -p $(SLICE)/reports
	INPUT_DB=$< REPORT_DIR=$(SLICE)/reports SETTINGS=$(SLICE_SETTINGS) \
	  /usr/bin/time -f 'report %e s' -a -o $(SLICE)/logs/times.txt \
	  $(OPENROAD) -no_init -no_splash -exit flow/pxt_slice/report.tcl 2>&1 | tee $@.log
	$(KLAYOUT) -zz -r flow/common/layout_image.py -rd layout=$(SLICE)/reports/placed.def \
	  -rd lefs='$(SLICE_LEFS)' -rd png=$(SLICE)/reports/placed.png
	mv $@.log $@

.PHONY: slice-synth slice-floorplan slice-pins slice-tapcell slice-pdn slice-scan-swap \
  slice-global-place slice-scan-stitch slice-repair-design slice-place slice-cts \
  slice-global-route slice-detail-route slice-eco slice-fill slice-report slice-check slice-clean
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
slice-cts: $(SLICE)/4_1_cts.odb
slice-global-route: $(SLICE)/5_1_global_route.odb
slice-detail-route: $(SLICE)/5_2_detail_route.odb
slice-eco: $(SLICE)/5_3_eco.odb
slice-fill: $(SLICE)/5_4_fill.odb
slice-report: $(SLICE)/reports/placed.txt

slice-check: $(SLICE)/3_4_detail_place.odb scripts/check_floorplan.tcl
	CHECK_DB=$< SETTINGS=$(SLICE_SETTINGS) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

slice-clean:
	rm -rf $(SLICE)

# Final database, GDS, netlist and SPEF
# The GDS is streamed from the DEF by the flow's own def2stream script. The
# kit has no layout for its SRAMs, so their cells stay empty.
PYTHON_EXE ?= python3
STD_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define stream_gds
	@mkdir -p $(1)/gds $(1)/logs
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(1)/gds/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/gds/klayout.lyt --lef-files $(abspath $(1))/gds/klayout_tech.lef $(3) \
	  --reference-dir $(abspath $(1))
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(2) -rd in_def=$(abspath $(1))/final.def \
	  -rd in_files="$(STD_GDS) $(4)" -rd seal_file="" -rd out_file=$(abspath $(1))/final.gds \
	  -rd tech_file=$(abspath $(1))/gds/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/logs/gds.log
endef

# Routed-design report, one session for each mode and corner
FINAL_REPORT_INPUTS := flow/common/final_report.tcl flow/common/cell_counts.tcl flow/common/layout_image.py

define final_report
	@mkdir -p $(1)/reports
	rm -f $@.log
	for run in func:slow func:fast shift:slow shift:fast; do \
	  INPUT_DB=$< SETTINGS=$(2) SLICE_VIEWS=$(SLICE_VIEWS) SPEF=$(1)/final.spef \
	    REPORT_MODE=$${run%:*} REPORT_CORNER=$${run#*:} \
	    $(OPENROAD) -no_init -no_splash -exit flow/common/final_report.tcl 2>&1 | tee -a $@.log; \
	done
	$(KLAYOUT) -zz -r flow/common/layout_image.py -rd layout=$(abspath $(1))/final.def \
	  -rd lefs='$(3)' -rd png=$(1)/reports/routed.png
	mv $@.log $@
endef

$(SLICE)/final.odb: $(SLICE)/5_4_fill.odb $(call sums,flow/common/final.tcl $(SLICE_INPUTS) $(SLICE_ROUTE_INPUTS))
	INPUT_DB=$< OUTPUT_DB=$@ SETTINGS=$(SLICE_SETTINGS) \
	  /usr/bin/time -f 'final %e s' -a -o $(SLICE)/logs/times.txt \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/final.tcl 2>&1 | tee $(SLICE)/logs/final.log

$(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.spef: $(SLICE)/final.odb ;

$(SLICE)/final.gds: $(SLICE)/final.odb
	$(call stream_gds,$(SLICE),pxt_slice,$(filter-out %tech_1x_201209.lef,$(SLICE_LEFS)),)

$(SLICE)/reports/final.txt: $(SLICE)/final.odb $(call sums,$(FINAL_REPORT_INPUTS) flow/pxt_slice/secded_slack.tcl \
    $(SLICE_INPUTS) $(SLICE_ROUTE_INPUTS) constraints/pxt_slice/shift.sdc)
	$(call final_report,$(SLICE),$(SLICE_SETTINGS),$(SLICE_LEFS))

.PHONY: slice-final slice-gds slice-final-report
slice-final: $(SLICE)/final.odb
slice-gds: $(SLICE)/final.gds
slice-final-report: $(SLICE)/reports/final.txt

# mazama_pxt: slice views
# The top reads the slice by its abstract and one timing model a corner.
TOP := $(LAYOUT)/mazama_pxt
SLICE_VIEWS := $(SLICE)/views
# The hand-off views come from the routed slice and its SPEF. An early
# check of the top may name a placed database instead.
SLICE_VIEW_SOURCE ?= $(SLICE)/final.odb
SLICE_VIEW_SPEF := $(if $(filter %/final.odb,$(SLICE_VIEW_SOURCE)),$(SLICE)/final.spef)
SLICE_VIEW_INPUTS := $(SLICE_VIEW_SOURCE) $(SLICE_VIEW_SPEF) flow/common/views.tcl flow/common/asap7.tcl \
  $(SLICE_SETTINGS) constraints/pxt_slice/func.sdc

$(SLICE_VIEWS)/pxt_slice_slow.lib $(SLICE_VIEWS)/pxt_slice.lef $(SLICE_VIEWS)/pxt_slice_latency.tcl &: $(call sums,$(SLICE_VIEW_INPUTS))
	@mkdir -p $(SLICE_VIEWS) $(TOP)/logs
	INPUT_DB=$(SLICE_VIEW_SOURCE) VIEW_SPEF=$(SLICE_VIEW_SPEF) VIEW_DIR=$(SLICE_VIEWS) VIEW_CORNER=slow \
	  SETTINGS=$(SLICE_SETTINGS) \
	  /usr/bin/time -f 'slice_views_slow %e s' -a -o $(TOP)/logs/times.txt \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/views.tcl 2>&1 | tee $(TOP)/logs/slice_views_slow.log

# The typical model serves sign-off's typical corner and power.
$(SLICE_VIEWS)/pxt_slice_fast.lib $(SLICE_VIEWS)/pxt_slice_typical.lib: $(SLICE_VIEWS)/pxt_slice_%.lib: $(call sums,$(SLICE_VIEW_INPUTS))
	@mkdir -p $(SLICE_VIEWS) $(TOP)/logs
	INPUT_DB=$(SLICE_VIEW_SOURCE) VIEW_SPEF=$(SLICE_VIEW_SPEF) VIEW_DIR=$(SLICE_VIEWS) VIEW_CORNER=$* \
	  SETTINGS=$(SLICE_SETTINGS) \
	  /usr/bin/time -f 'slice_views_$* %e s' -a -o $(TOP)/logs/times.txt \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/views.tcl 2>&1 | tee $(TOP)/logs/slice_views_$*.log

TOP_SLICE_VIEWS := $(SLICE_VIEWS)/pxt_slice.lef $(SLICE_VIEWS)/pxt_slice_slow.lib $(SLICE_VIEWS)/pxt_slice_latency.tcl \
  $(SLICE_VIEWS)/pxt_slice_fast.lib $(SLICE_VIEWS)/pxt_slice_typical.lib

# mazama_pxt: ORFS synthesis
# synth.v is the netlist that the early sign-off check reads.
TOP_ORFS := $(TOP)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/mazama_pxt/base
TOP_DESIGN := designs/mazama_pxt$(DESIGN_SUFFIX).json
TOP_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))')
TOP_SYNTH_FILES := $(if $(DESIGN_SUFFIX),VERILOG_FILES='$(filter-out %/pxt_slice.sv,$(TOP_RTL))')

$(TOP_RESULTS)/1_synth.odb: $(call sums,$(TOP_RTL) $(TOP_DESIGN) flow/mazama_pxt/config.mk \
    constraints/mazama_pxt/func.sdc) $(TOP_SLICE_VIEWS)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	/usr/bin/time -f '1_synth %e s' -a -o $(TOP)/logs/times.txt \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/mazama_pxt/config.mk WORK_HOME=$(TOP_ORFS) SLICE_VIEWS=$(SLICE_VIEWS) $(TOP_SYNTH_FILES) \
	  DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	  clean_synth synth
	cp $(TOP_ORFS)/reports/asap7/mazama_pxt/base/synth_stat.txt $(TOP)/reports/synth_stat.txt
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP)/synth.v

# mazama_pxt: own stages
TOP_SETTINGS := flow/mazama_pxt/settings.tcl
TOP_INPUTS := flow/common/open.tcl flow/common/asap7.tcl $(TOP_SETTINGS) \
  constraints/mazama_pxt/func.sdc constraints/mazama_pxt/flow.sdc $(TOP_SLICE_VIEWS)

# Revision B's top reads its own routing settings after the shared ones.
TOP_REV_ROUTE_SETTINGS := $(if $(filter b,$(REV)),flow/mazama_pxt/route_settings_b.tcl)
TOP_ROUTE_INPUTS := flow/mazama_pxt/route_settings.tcl $(TOP_REV_ROUTE_SETTINGS) flow/common/route_defaults.tcl flow/common/slack.tcl

define top_stage
$(TOP)/$(1).odb: $(2) $(call sums,$(3) $(4) $(TOP_INPUTS))
	@mkdir -p $(TOP)/logs
	INPUT_DB=$$< OUTPUT_DB=$$@ SETTINGS=$(TOP_SETTINGS) SLICE_VIEWS=$(SLICE_VIEWS) ECO_REPAIR=$(ECO_REPAIR) REV=$(REV) \
	  /usr/bin/time -f '$(1) %e s' -a -o $(TOP)/logs/times.txt \
	  $(5) $(OPENROAD) -no_init -no_splash -exit $(3) 2>&1 | tee $(TOP)/logs/$(1).log
endef

$(eval $(call top_stage,2_1_floorplan,$(TOP_RESULTS)/1_synth.odb,flow/mazama_pxt/floorplan.tcl))
$(eval $(call top_stage,2_2_pins,$(TOP)/2_1_floorplan.odb,scripts/pins_top.tcl,flow/common/pin_order.tcl))
$(eval $(call top_stage,2_3_tables,$(TOP)/2_2_pins.odb,flow/mazama_pxt/tables.tcl))
$(eval $(call top_stage,2_4_tapcell,$(TOP)/2_3_tables.odb,flow/common/tapcell.tcl))
# Revision B's top takes revision A's power grid from A's database of this
# stage (flow/common/grid_copy.tcl); the grid is never changed after it. A
# plain make REV=b builds A's top up to here first, and make signoff does
# so before either revision's top starts.
GRID_REFERENCE_b := $(BUILD)/mazama_pxt/2_5_pdn.odb
GRID_REFERENCE := $(GRID_REFERENCE_$(REV))
$(eval $(call top_stage,2_5_pdn,$(TOP)/2_4_tapcell.odb,flow/mazama_pxt/pdn.tcl,$(if $(GRID_REFERENCE),flow/common/grid_copy.tcl),$(if $(GRID_REFERENCE),env GRID_REFERENCE=$(GRID_REFERENCE))))
ifneq ($(GRID_REFERENCE),)
$(TOP)/2_5_pdn.odb: $(SUMS)/$(GRID_REFERENCE).md5
$(GRID_REFERENCE): FORCE
	$(MAKE) --no-print-directory REV=a $@
endif
$(eval $(call top_stage,2_6_scan_swap,$(TOP)/2_5_pdn.odb,flow/common/scan_swap.tcl))
$(eval $(call top_stage,3_1_global_place,$(TOP)/2_6_scan_swap.odb,flow/common/global_place.tcl,flow/common/placement_gate.tcl))
$(eval $(call top_stage,3_2_scan_stitch,$(TOP)/3_1_global_place.odb,flow/mazama_pxt/scan_stitch.tcl))
$(eval $(call top_stage,3_3_repair_design,$(TOP)/3_2_scan_stitch.odb,flow/common/repair_design.tcl))
$(eval $(call top_stage,3_4_detail_place,$(TOP)/3_3_repair_design.odb,flow/common/detail_place.tcl))
$(eval $(call top_stage,4_1_cts,$(TOP)/3_4_detail_place.odb,flow/common/cts.tcl,flow/common/clock_leaves.tcl flow/common/clock_trunk.tcl flow/common/clock_gates.tcl $(TOP_ROUTE_INPUTS)))
$(eval $(call top_stage,5_1_global_route,$(TOP)/4_1_cts.odb,flow/common/global_route.tcl,$(TOP_ROUTE_INPUTS)))
$(eval $(call top_stage,5_2_detail_route,$(TOP)/5_1_global_route.odb,flow/common/detail_route.tcl,$(TOP_ROUTE_INPUTS)))
$(eval $(call top_stage,5_3_eco,$(TOP)/5_2_detail_route.odb,flow/common/eco.tcl,flow/common/extract.tcl flow/common/hold_plan.tcl flow/common/eco_attempts.sh flow/common/port_clock_trim.tcl $(TOP_ROUTE_INPUTS),bash flow/common/eco_attempts.sh))
# The port clock stage times the ECO's layout as sign-off does, trims late
# port registers' clock, and writes the constraints for a second ECO pass.
$(eval $(call top_stage,5_3_1_port_clock,$(TOP)/5_3_eco.odb,flow/common/port_clock_stage.tcl,flow/common/extract.tcl flow/common/port_clock_trim.tcl $(TOP_ROUTE_INPUTS)))
$(eval $(call top_stage,5_3_2_eco,$(TOP)/5_3_1_port_clock.odb,flow/common/eco.tcl,flow/common/extract.tcl flow/common/hold_plan.tcl flow/common/eco_attempts.sh flow/common/port_clock_trim.tcl flow/mazama_pxt/eco_pass_settings.tcl $(TOP_ROUTE_INPUTS),env SETTINGS=flow/mazama_pxt/eco_pass_settings.tcl STAGE_SDC=$(TOP)/5_3_1_port_clock.sdc bash flow/common/eco_attempts.sh))
$(eval $(call top_stage,5_4_fill,$(TOP)/5_3_2_eco.odb,flow/common/fill.tcl,$(TOP_ROUTE_INPUTS)))
$(eval $(call top_stage,final,$(TOP)/5_4_fill.odb,flow/common/final.tcl,$(TOP_ROUTE_INPUTS)))

# mazama_pxt: reports and the early check
# KLayout finds LEFs relative to the DEF's folder, so every path is absolute.
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(abspath $(SLICE_VIEWS))/pxt_slice.lef

$(TOP)/reports/placed.txt: $(TOP)/3_4_detail_place.odb $(call sums,flow/mazama_pxt/report.tcl flow/common/cell_counts.tcl flow/common/layout_image.py \
    $(TOP_INPUTS))
	@mkdir -p $(TOP)/reports
	INPUT_DB=$< REPORT_DIR=$(TOP)/reports SETTINGS=$(TOP_SETTINGS) SLICE_VIEWS=$(SLICE_VIEWS) \
	  /usr/bin/time -f 'report %e s' -a -o $(TOP)/logs/times.txt \
	  $(OPENROAD) -no_init -no_splash -exit flow/mazama_pxt/report.tcl 2>&1 | tee $@.log
	$(KLAYOUT) -zz -r flow/common/layout_image.py -rd layout=$(TOP)/reports/placed.def \
	  -rd lefs='$(TOP_LEFS)' -rd png=$(TOP)/reports/placed.png
	mv $@.log $@

$(TOP)/reports/early.txt: $(TOP)/synth.v $(TOP_SLICE_VIEWS) $(call sums,constraints/mazama_pxt/func.sdc \
    constraints/mazama_pxt/shift.sdc)
	@mkdir -p $(TOP)/reports
	signoff run signoff/mazama_pxt.toml $(SIGNOFF_VARS) --early $(TOP)/synth.v --out $(TOP)/early 2>&1 | tee $@.log
	mv $@.log $@

$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb ;

$(TOP)/final.gds: $(TOP)/final.odb $(SLICE)/final.gds
	$(call stream_gds,$(TOP),mazama_pxt,$(filter-out %tech_1x_201209.lef,$(TOP_LEFS)),$(abspath $(SLICE))/final.gds)

$(TOP)/reports/final.txt: $(TOP)/final.odb $(call sums,$(FINAL_REPORT_INPUTS) $(TOP_INPUTS) $(TOP_ROUTE_INPUTS) \
    constraints/mazama_pxt/shift.sdc)
	$(call final_report,$(TOP),$(TOP_SETTINGS),$(TOP_LEFS))

# Hand-off views of both levels
# Each level hands on its GDS, abstract, a timing model a corner, netlist,
# SPEF and functional SDC. The slice's abstract and models are the ones
# that the top is built on.
TOP_VIEWS := $(TOP)/views
TOP_VIEW_INPUTS := $(TOP)/final.odb $(TOP)/final.spef flow/common/views.tcl flow/common/asap7.tcl \
  $(TOP_SETTINGS) constraints/mazama_pxt/func.sdc $(TOP_SLICE_VIEWS)

$(TOP_VIEWS)/mazama_pxt_slow.lib $(TOP_VIEWS)/mazama_pxt.lef &: $(call sums,$(TOP_VIEW_INPUTS))
	@mkdir -p $(TOP_VIEWS)
	INPUT_DB=$(TOP)/final.odb VIEW_SPEF=$(TOP)/final.spef VIEW_DIR=$(TOP_VIEWS) VIEW_CORNER=slow \
	  SETTINGS=$(TOP_SETTINGS) SLICE_VIEWS=$(SLICE_VIEWS) \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/views.tcl 2>&1 | tee $(TOP)/logs/views_slow.log

$(TOP_VIEWS)/mazama_pxt_fast.lib $(TOP_VIEWS)/mazama_pxt_typical.lib: $(TOP_VIEWS)/mazama_pxt_%.lib: $(call sums,$(TOP_VIEW_INPUTS))
	@mkdir -p $(TOP_VIEWS)
	INPUT_DB=$(TOP)/final.odb VIEW_SPEF=$(TOP)/final.spef VIEW_DIR=$(TOP_VIEWS) VIEW_CORNER=$* \
	  SETTINGS=$(TOP_SETTINGS) SLICE_VIEWS=$(SLICE_VIEWS) \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/views.tcl 2>&1 | tee $(TOP)/logs/views_$*.log

$(SLICE_VIEWS)/pxt_slice.%: $(SLICE)/final.%
	cp $< $@
$(SLICE_VIEWS)/pxt_slice.sdc: $(call sums,constraints/pxt_slice/func.sdc)
	cp constraints/pxt_slice/func.sdc $@
$(TOP_VIEWS)/mazama_pxt.%: $(TOP)/final.%
	@mkdir -p $(TOP_VIEWS)
	cp $< $@
$(TOP_VIEWS)/mazama_pxt.sdc: $(call sums,constraints/mazama_pxt/func.sdc)
	@mkdir -p $(TOP_VIEWS)
	cp constraints/mazama_pxt/func.sdc $@
# The shift mode's constraints beside the functional ones. One SPEF serves
# every corner, since the kit has one set of extraction rules for all.
$(SLICE_VIEWS)/pxt_slice_shift.sdc: $(call sums,constraints/pxt_slice/shift.sdc)
	cp constraints/pxt_slice/shift.sdc $@
$(TOP_VIEWS)/mazama_pxt_shift.sdc: $(call sums,constraints/mazama_pxt/shift.sdc)
	@mkdir -p $(TOP_VIEWS)
	cp constraints/mazama_pxt/shift.sdc $@

HANDOFF := $(TOP_SLICE_VIEWS) $(foreach kind,gds v spef sdc,$(SLICE_VIEWS)/pxt_slice.$(kind)) \
  $(SLICE_VIEWS)/pxt_slice_shift.sdc \
  $(foreach corner,slow fast typical,$(TOP_VIEWS)/mazama_pxt_$(corner).lib) $(TOP_VIEWS)/mazama_pxt.lef \
  $(foreach kind,gds v spef sdc,$(TOP_VIEWS)/mazama_pxt.$(kind)) $(TOP_VIEWS)/mazama_pxt_shift.sdc

.PHONY: handoff
handoff: $(HANDOFF)

.PHONY: top-views top-synth top-floorplan top-pins top-tables top-tapcell top-pdn top-scan-swap \
  top-global-place top-scan-stitch top-repair-design top-place top-cts top-global-route top-detail-route \
  top-eco top-port-clock top-eco-pass top-fill top-final top-gds top-final-report top-report top-early top-clean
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
top-cts: $(TOP)/4_1_cts.odb
top-global-route: $(TOP)/5_1_global_route.odb
top-detail-route: $(TOP)/5_2_detail_route.odb
top-eco: $(TOP)/5_3_eco.odb
top-port-clock: $(TOP)/5_3_1_port_clock.odb
top-eco-pass: $(TOP)/5_3_2_eco.odb
top-fill: $(TOP)/5_4_fill.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
top-final-report: $(TOP)/reports/final.txt
top-report: $(TOP)/reports/placed.txt
top-early: $(TOP)/reports/early.txt

top-clean:
	rm -rf $(TOP) $(SLICE_VIEWS)

# Own checks: scan shift and four-state simulation
# Each chain is walked in the database for its expected flop order, then a
# pattern is shifted through the netlist and every flop is read back.
SCANSIM := $(LAYOUT)/scansim
SLICE_SCAN_DB ?= $(SLICE)/final.odb
TOP_SCAN_DB ?= $(TOP)/final.odb
SLICE_SCAN_NETLIST ?= $(SCANSIM)/pxt_slice/netlist.v
TOP_SCAN_NETLIST ?= $(SCANSIM)/mazama_pxt/netlist.v
TOP_SCAN_PORTS := $(foreach chain,0 1 2 3 4 5 6 7,scan_in[$(chain)] scan_out[$(chain)])
SCAN_INPUTS := $(call sums,scripts/scan_chains.tcl scripts/scan_shift.py)
XPROP_INPUTS := $(call sums,$(TOP_RTL) $(TOP_DESIGN) tb/mazama_pxt_xprop_tb.sv tb/pxt_fakeram_xprop.sv scripts/xprop_sim.sh)

# Each level's chain order and netlist are written once, as files, so that
# the checks below can run side by side under make -j: as phony steps of
# each check, two writers of the slice's chains under make -j2 left
# scan_shift.py an order file cut short (IndexError in read_order).
define scan_chains
	@mkdir -p $(SCANSIM)/$(1)
	INPUT_DB=$(2) SETTINGS=$(3) SLICE_VIEWS=$(SLICE_VIEWS) CHAINS='$(4)' \
	  ORDER_FILE=$(SCANSIM)/$(1)/chains.txt NETLIST=$(SCANSIM)/$(1)/netlist.v \
	  $(OPENROAD) -no_init -no_splash -exit scripts/scan_chains.tcl > $(SCANSIM)/$(1)/chains.log 2>&1
endef

$(SCANSIM)/pxt_slice/chains.txt $(SCANSIM)/pxt_slice/netlist.v &: $(SLICE_SCAN_DB) $(SCAN_INPUTS)
	$(call scan_chains,pxt_slice,$(SLICE_SCAN_DB),$(SLICE_SETTINGS))

$(SCANSIM)/mazama_pxt/chains.txt $(SCANSIM)/mazama_pxt/netlist.v &: $(TOP_SCAN_DB) $(SCAN_INPUTS)
	$(call scan_chains,mazama_pxt,$(TOP_SCAN_DB),$(TOP_SETTINGS),$(TOP_SCAN_PORTS))

.PHONY: scan-sim-slice scan-sim-top scan-sim-faults xprop xprop-faults
scan-sim-slice: $(SCANSIM)/pxt_slice/chains.txt
	$(PYTHON) scripts/scan_shift.py --netlist $(SLICE_SCAN_NETLIST) --order $(SCANSIM)/pxt_slice/chains.txt \
	  --chain scan_in scan_out --work $(SCANSIM)/pxt_slice/run

scan-sim-top: $(SCANSIM)/pxt_slice/chains.txt $(SCANSIM)/mazama_pxt/chains.txt
	$(PYTHON) scripts/scan_shift.py --netlist $(TOP_SCAN_NETLIST) --order $(SCANSIM)/mazama_pxt/chains.txt \
	  --block pxt_slice:$(SLICE_SCAN_NETLIST):$(SCANSIM)/pxt_slice/chains.txt \
	  $(foreach chain,0 1 2 3 4 5 6 7,--chain 'scan_in[$(chain)]' 'scan_out[$(chain)]') \
	  --work $(SCANSIM)/mazama_pxt/run

# A broken and a reordered chain must each fail.
scan-sim-faults: $(SCANSIM)/pxt_slice/chains.txt
	for fault in break reorder; do \
	  status=0; \
	  $(PYTHON) scripts/scan_shift.py --netlist $(SLICE_SCAN_NETLIST) --order $(SCANSIM)/pxt_slice/chains.txt \
	    --work $(SCANSIM)/pxt_slice/$$fault --$$fault || status=$$?; \
	  test $$status -eq 1; \
	done

xprop: $(XPROP_INPUTS)
	DESIGN_TOP=$(TOP_DESIGN) scripts/xprop_sim.sh $(SCANSIM)/xprop

# A run without the AXI reset must fail.
xprop-faults: $(XPROP_INPUTS)
	@mkdir -p $(SCANSIM)
	! DESIGN_TOP=$(TOP_DESIGN) scripts/xprop_sim.sh $(SCANSIM)/xprop-faults +axi_reset_edges=0 > $(SCANSIM)/xprop-faults.log
	grep -q '^XPROP FAIL' $(SCANSIM)/xprop-faults.log

# Flat timing, static IR drop and targets
STA ?= sta
CHECK_INPUTS := flow/common/asap7.tcl signoff/pxt_slice.limits.toml signoff/mazama_pxt.limits.toml
$(TOP)/reports/flat_timing.txt: $(TOP)/final.odb $(SLICE)/final.odb $(call sums,scripts/flat_timing.tcl constraints/mazama_pxt/func.sdc constraints/mazama_pxt/shift.sdc $(CHECK_INPUTS))
	@mkdir -p $(@D) && rm -f $@.log
	status=0; for run in func:slow func:fast shift:slow shift:fast; do \
	  TOP_DIR=$(TOP) SLICE_DIR=$(SLICE) FLAT_MODE=$${run%:*} FLAT_CORNER=$${run#*:} \
	    $(STA) -no_splash -exit scripts/flat_timing.tcl 2>&1 | tee -a $@.log || status=1; done; \
	echo "flat_timing.tcl exit status $$status" >> $@.log
	mv $@.log $@
# The IR report is kept whatever its verdict, with the script's exit status
# as its last line, because the top's run reads the slice's power from it;
# ir-slice and ir-top fail unless that status is 0.
# The slice is judged at the activity of the bench's workload run on its
# final netlist, with the default activity reported beside it. An empty
# SLICE_IR_ACTIVITY leaves the default alone.
SLICE_BENCH := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SLICE_DESIGN)"))["bench"]["files"]))')
SLICE_IR_ACTIVITY ?= $(SLICE)/activity/workload.saif
$(SLICE)/activity/workload.saif: $(SLICE)/final.v $(call sums,scripts/workload_activity.sh $(SLICE_DESIGN) \
    $(SLICE_RTL) $(SLICE_BENCH))
	DESIGN_SLICE=$(SLICE_DESIGN) scripts/workload_activity.sh $< $(@D)
$(SLICE)/reports/ir_drop.txt: $(SLICE)/final.odb $(SLICE_IR_ACTIVITY) $(call sums,scripts/ir_drop.tcl constraints/pxt_slice/func.sdc $(CHECK_INPUTS))
	@mkdir -p $(@D)
	status=0; IR_LEVEL=pxt_slice IR_DB=$< IR_SPEF=$(SLICE)/final.spef IR_DIR=$(SLICE)/reports/ir \
	  IR_ACTIVITY=$(SLICE_IR_ACTIVITY) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/ir_drop.tcl > $@.log 2>&1 || status=$$?; \
	echo "ir_drop.tcl exit status $$status" >> $@.log; cat $@.log; mv $@.log $@
$(TOP)/reports/ir_drop.txt: $(TOP)/final.odb $(SLICE)/reports/ir_drop.txt $(TOP_SLICE_VIEWS) $(call sums,scripts/ir_drop.tcl constraints/mazama_pxt/func.sdc $(CHECK_INPUTS))
	@mkdir -p $(@D)
	status=0; IR_LEVEL=mazama_pxt IR_DB=$< IR_SPEF=$(TOP)/final.spef IR_DIR=$(TOP)/reports/ir \
	  SLICE_POWER=$(SLICE)/reports/ir/pxt_slice_power.txt SLICE_VIEWS=$(SLICE_VIEWS) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/ir_drop.tcl > $@.log 2>&1 || status=$$?; \
	echo "ir_drop.tcl exit status $$status" >> $@.log; cat $@.log; mv $@.log $@
$(SLICE)/reports/targets.txt: $(SLICE)/final.odb $(call sums,scripts/check_targets.tcl rtl/pxt_pkg.sv flow/pxt_slice/route_settings.tcl $(SLICE_SETTINGS) $(CHECK_INPUTS))
	@mkdir -p $(@D)
	CHECK_DB=$< SETTINGS=$(SLICE_SETTINGS) $(OPENROAD) -no_init -no_splash -exit scripts/check_targets.tcl 2>&1 | tee $@.log
	mv $@.log $@
$(TOP)/reports/targets.txt: $(TOP)/final.odb $(call sums,scripts/check_targets.tcl flow/mazama_pxt/route_settings.tcl $(TOP_REV_ROUTE_SETTINGS) $(TOP_SETTINGS) $(CHECK_INPUTS))
	@mkdir -p $(@D)
	CHECK_DB=$< SETTINGS=$(TOP_SETTINGS) SLICE_VIEWS=$(SLICE_VIEWS) $(OPENROAD) -no_init -no_splash -exit scripts/check_targets.tcl 2>&1 | tee $@.log
	mv $@.log $@
.PHONY: flat-timing flat-timing-faults ir-slice ir-top targets-slice targets-top
# The flat timing report is kept whatever its verdict, with the exit
# status of its four runs as its last line; flat-timing fails unless every
# run passed. A setup uncertainty of 300 ps on every clock must fail it.
flat-timing: $(TOP)/reports/flat_timing.txt
	tail -n 1 $< | grep -qx 'flat_timing.tcl exit status 0'
flat-timing-faults: $(TOP)/final.odb $(SLICE)/final.odb $(call sums,scripts/flat_timing.tcl constraints/mazama_pxt/func.sdc $(CHECK_INPUTS))
	@mkdir -p $(TOP)/reports
	status=0; TOP_DIR=$(TOP) SLICE_DIR=$(SLICE) FLAT_MODE=func FLAT_CORNER=slow FLAT_SETUP_UNCERTAINTY_PS=300 \
	  $(STA) -no_splash -exit scripts/flat_timing.tcl > $(TOP)/reports/flat_timing_fault.txt 2>&1 || status=$$?; \
	test $$status -eq 1
	grep -q '^FLAT FAIL: func slow: setup ' $(TOP)/reports/flat_timing_fault.txt
	! grep -q '^Error' $(TOP)/reports/flat_timing_fault.txt
ir-slice: $(SLICE)/reports/ir_drop.txt
	tail -n 1 $< | grep -qx 'ir_drop.tcl exit status 0'
ir-top: $(TOP)/reports/ir_drop.txt
	tail -n 1 $< | grep -qx 'ir_drop.tcl exit status 0'
targets-slice: $(SLICE)/reports/targets.txt
targets-top: $(TOP)/reports/targets.txt

# Clock insertion delay and skew
# The targets are the specification's (Clock tree): skew over each level's
# registers at SS, and each slice's registers against the top registers
# that they exchange paths with, flat.
CLOCK_RUNS := func:slow func:typical func:fast shift:slow shift:typical shift:fast
CLOCK_INPUTS := scripts/clock_report.tcl flow/common/asap7.tcl
define clock_report
	@mkdir -p $(@D) && rm -f $@.log
	status=0; for run in $(CLOCK_RUNS); do \
	  $(1) CLOCK_MODE=$${run%:*} CLOCK_CORNER=$${run#*:} $(2) -exit scripts/clock_report.tcl >> $@.log 2>&1 || status=1; done; \
	echo "clock_report.tcl exit status $$status" >> $@.log; cat $@.log; mv $@.log $@
endef
$(SLICE)/reports/clock_report.txt: $(SLICE)/final.odb $(call sums,$(CLOCK_INPUTS) $(SLICE_SETTINGS) constraints/pxt_slice/func.sdc constraints/pxt_slice/shift.sdc)
	$(call clock_report,CLOCK_LEVEL=pxt_slice CLOCK_DB=$< CLOCK_SPEF=$(SLICE)/final.spef CLOCK_SKEW_MAX_PS=50,$(OPENROAD) -no_init -no_splash)
$(TOP)/reports/clock_report.txt: $(TOP)/final.odb $(TOP_SLICE_VIEWS) $(call sums,$(CLOCK_INPUTS) $(TOP_SETTINGS) constraints/mazama_pxt/func.sdc constraints/mazama_pxt/shift.sdc)
	$(call clock_report,CLOCK_LEVEL=mazama_pxt CLOCK_DB=$< CLOCK_SPEF=$(TOP)/final.spef CLOCK_SKEW_MAX_PS=80 SLICE_VIEWS=$(SLICE_VIEWS),$(OPENROAD) -no_init -no_splash)
$(TOP)/reports/clock_report_flat.txt: $(TOP)/final.odb $(SLICE)/final.odb $(call sums,$(CLOCK_INPUTS) constraints/mazama_pxt/func.sdc constraints/mazama_pxt/shift.sdc)
	$(call clock_report,CLOCK_LEVEL=mazama_pxt CLOCK_FLAT=1 CLOCK_SKEW_MAX_PS=80 CLOCK_SLICE_OFFSET_MAX_PS=25 TOP_DIR=$(TOP) SLICE_DIR=$(SLICE),$(STA) -no_splash)
.PHONY: clock-report-slice clock-report-top clock-report-flat
clock-report-slice: $(SLICE)/reports/clock_report.txt
	tail -n 1 $< | grep -qx 'clock_report.tcl exit status 0'
clock-report-top: $(TOP)/reports/clock_report.txt
	tail -n 1 $< | grep -qx 'clock_report.tcl exit status 0'
clock-report-flat: $(TOP)/reports/clock_report_flat.txt
	tail -n 1 $< | grep -qx 'clock_report.tcl exit status 0'

# Scan enable held by case analysis
# Every SE pin must be 0 in functional mode and 1 in shift mode.
SCAN_ENABLE ?= $(LAYOUT)/scan_enable
SCAN_ENABLE_INPUTS := $(call sums,scripts/check_scan_enable.tcl flow/common/asap7.tcl)

$(SCAN_ENABLE)/pxt_slice.txt: $(SLICE)/final.odb $(SCAN_ENABLE_INPUTS) \
    $(call sums,constraints/pxt_slice/func.sdc constraints/pxt_slice/shift.sdc)
	@mkdir -p $(@D) && rm -f $@.log
	for mode in func shift; do \
	  SCAN_LEVEL=pxt_slice SCAN_MODE=$$mode SLICE_DIR=$(SLICE) \
	    $(STA) -no_splash -exit scripts/check_scan_enable.tcl 2>&1 | tee -a $@.log; done
	mv $@.log $@
$(SCAN_ENABLE)/mazama_pxt.txt: $(TOP)/final.odb $(SLICE)/final.odb $(SCAN_ENABLE_INPUTS) \
    $(call sums,constraints/mazama_pxt/func.sdc constraints/mazama_pxt/shift.sdc)
	@mkdir -p $(@D) && rm -f $@.log
	for mode in func shift; do \
	  SCAN_LEVEL=mazama_pxt SCAN_MODE=$$mode SLICE_DIR=$(SLICE) TOP_DIR=$(TOP) \
	    $(STA) -no_splash -exit scripts/check_scan_enable.tcl 2>&1 | tee -a $@.log; done
	mv $@.log $@

# The first scan flop's SE is moved onto rst_n, and the check must fail on that pin.
.PHONY: scan-enable-slice scan-enable-top scan-enable-faults
scan-enable-slice: $(SCAN_ENABLE)/pxt_slice.txt
scan-enable-top: $(SCAN_ENABLE)/mazama_pxt.txt
scan-enable-faults: $(SLICE)/final.odb $(SCAN_ENABLE_INPUTS) $(call sums,constraints/pxt_slice/func.sdc)
	@mkdir -p $(SCAN_ENABLE)/faults
	awk '!done && /^ [A-Za-z]/ {cell = ($$1 ~ /^SDFH/) ? $$2 : ""} \
	  !done && cell != "" && sub(/\.SE\([^)]*\)/, ".SE(rst_n)") \
	  {done = 1; sub(/^\\/, "", cell); print cell > "$(SCAN_ENABLE)/faults/pin.txt"} {print}' \
	  $(SLICE)/final.v > $(SCAN_ENABLE)/faults/final.v
	status=0; SCAN_LEVEL=pxt_slice SLICE_DIR=$(SCAN_ENABLE)/faults \
	  $(STA) -no_splash -exit scripts/check_scan_enable.tcl > $(SCAN_ENABLE)/faults/check.log 2>&1 || status=$$?; \
	test $$status -eq 1
	grep -q '^SCAN ENABLE FAIL: 1 of ' $(SCAN_ENABLE)/faults/check.log
	grep -qF "$$(cat $(SCAN_ENABLE)/faults/pin.txt)/SE (" $(SCAN_ENABLE)/faults/check.log

# Own checks: floorplan comparison
# REF_DB and NEW_DB name two databases of one level. The candidate must keep
# the reference's outline, rows, macros, power grid, blockages and pins.
FLOORPLAN_COMPARE ?= $(LAYOUT)/floorplan_compare
FLOORPLAN_FAULT_DB ?= $(SLICE)/final.odb
compare_floorplan = REF_DB=$(2) NEW_DB=$(3) LEVEL=$(1) REPORT=$(4) \
  $(OPENROAD) -no_init -no_splash -exit scripts/compare_floorplan.tcl

.PHONY: floorplan-compare-slice floorplan-compare-top floorplan-compare-faults
floorplan-compare-slice floorplan-compare-top: scripts/compare_floorplan.tcl
	$(if $(and $(REF_DB),$(NEW_DB)),,$(error REF_DB and NEW_DB must name the two databases))
	$(call compare_floorplan,$(if $(filter %-slice,$@),pxt_slice,mazama_pxt),$(REF_DB),$(NEW_DB),$(FLOORPLAN_COMPARE)/$@.txt)

# A moved SRAM and a deleted strap must each fail and name their item.
floorplan-compare-faults: $(FLOORPLAN_FAULT_DB) scripts/compare_floorplan.tcl scripts/floorplan_faults.tcl
	for fault in move strap; do \
	  INPUT_DB=$< FAULT=$$fault OUTPUT_DB=$(FLOORPLAN_COMPARE)/faults/$$fault.odb \
	    $(OPENROAD) -no_init -no_splash -exit scripts/floorplan_faults.tcl; \
	  status=0; \
	  $(call compare_floorplan,pxt_slice,$<,$(FLOORPLAN_COMPARE)/faults/$$fault.odb,$(FLOORPLAN_COMPARE)/faults/$$fault.txt) \
	    || status=$$?; \
	  test $$status -eq 1; \
	done
	grep '^differ  macro ' $(FLOORPLAN_COMPARE)/faults/move.txt
	grep '^differ  grid VDD ' $(FLOORPLAN_COMPARE)/faults/strap.txt

# Revision B against revision A at both levels, final database to final
# database. Revision A's are read as they stand and never rebuilt here.
.PHONY: floorplan-compare-rev-b
floorplan-compare-rev-b: $(foreach level,pxt_slice mazama_pxt,$(REV_B_LAYOUT)/$(level)/final.odb) scripts/compare_floorplan.tcl
	status=0; \
	for level in pxt_slice mazama_pxt; do \
	  $(call compare_floorplan,$$level,$(BUILD)/$$level/final.odb,$(REV_B_LAYOUT)/$$level/final.odb,$(REV_B_LAYOUT)/floorplan_compare/rev_a_$$level.txt) \
	    || status=1; \
	done; \
	exit $$status

# Sign-off
# make signoff-a and signoff-b each build one revision's two levels to GDS
# and their hand-off views, run the sign-off command on the slice and then
# the top, and the project's own checks. The slice's run needs only the
# slice's views, so under make -j it runs beside the top's layout. Every
# part runs even when one before it fails, and the target fails at the end
# if any did. make signoff runs both revisions side by side: make -j 4
# signoff gives each revision a slot for its layout and one for its slice's
# sign-off run; once the layout is built, the slots serve the top's run and
# the own checks.
# With RELEASE=1 (the default) each level runs once, with the release bars
# (--release), which compare the figures with runs/signoff.csv and leave
# nothing open; the top's levels check reads the slice's release run in
# the same folder. With RELEASE=0 each level runs with SIGNOFF_FLAGS, so
# that SIGNOFF_FLAGS=--record renews runs/signoff.csv (a release run can't
# record).
SIGNOFF_CORES ?= 8
SLICE_SIGNOFF_CORES ?= 4
SIGNOFF_FLAGS ?=
RELEASE ?= 1
SIGNOFF_RUN_FLAGS := $(if $(filter 1,$(RELEASE)),--release,$(SIGNOFF_FLAGS))
OWN_CHECKS := scan-sim-slice scan-sim-top scan-sim-faults xprop xprop-faults flat-timing flat-timing-faults ir-slice ir-top \
  targets-slice targets-top scan-enable-slice scan-enable-top scan-enable-faults floorplan-compare-faults \
  clock-report-slice clock-report-top clock-report-flat
OWN_CHECKS_b := floorplan-compare-rev-b
SLICE_HANDOFF := $(TOP_SLICE_VIEWS) $(foreach kind,gds v spef sdc,$(SLICE_VIEWS)/pxt_slice.$(kind)) \
  $(SLICE_VIEWS)/pxt_slice_shift.sdc

# Each run writes its exit status beside its folder and never stops make;
# signoff-rev reads both at the end.
.PHONY: signoff signoff-a signoff-b signoff-rev signoff-slice-run signoff-top-run own-checks
signoff:
	-$(MAKE) -k signoff-prelude-a signoff-prelude-b
	$(MAKE) -k signoff-a signoff-b

# Before the tops: revision A's top up to its grid, which revision B's top
# copies, beside revision B's slice and its views.
.PHONY: signoff-prelude-a signoff-prelude-b slice-handoff
signoff-prelude-a:
	$(MAKE) REV=a $(GRID_REFERENCE_b)
signoff-prelude-b:
	$(MAKE) REV=b slice-handoff
slice-handoff: $(SLICE_HANDOFF)

signoff-a signoff-b:
	$(MAKE) -k REV=$(subst signoff-,,$@) signoff-rev

signoff-slice-run: $(SLICE_HANDOFF)
	@mkdir -p $(LAYOUT)/signoff
	@rm -f $(LAYOUT)/signoff/pxt_slice.status
	status=0; \
	signoff run signoff/pxt_slice.toml $(SIGNOFF_VARS) $(SIGNOFF_RUN_FLAGS) --out $(LAYOUT)/signoff/pxt_slice \
	  -j $(SLICE_SIGNOFF_CORES) || status=$$?; \
	echo $$status > $(LAYOUT)/signoff/pxt_slice.status

signoff-top-run: $(HANDOFF) signoff-slice-run
	@rm -f $(LAYOUT)/signoff/mazama_pxt.status
	status=0; \
	signoff run signoff/mazama_pxt.toml $(SIGNOFF_VARS) $(SIGNOFF_RUN_FLAGS) --out $(LAYOUT)/signoff/mazama_pxt \
	  -j $(SIGNOFF_CORES) || status=$$?; \
	echo $$status > $(LAYOUT)/signoff/mazama_pxt.status

signoff-rev: signoff-top-run own-checks
	status=0; \
	for level in pxt_slice mazama_pxt; do \
	  code=$$(cat $(LAYOUT)/signoff/$$level.status 2>/dev/null || echo missing); \
	  echo "signoff-rev: revision $(REV), $$level: sign-off exit status $$code"; \
	  test "$$code" = 0 || status=1; \
	done; \
	exit $$status

# The own checks start once the revision's layout and views are built, so
# that under make -j they never hold the slot of a layout stage: in build
# rc2 (make -j4) both revisions' slice checks took a slot while revision
# B's top waited after its synthesis and revision A's slice sign-off after
# its views.
own-checks: $(HANDOFF)
	$(MAKE) -k own-checks-run

.PHONY: own-checks-run
own-checks-run: $(OWN_CHECKS) $(OWN_CHECKS_$(REV))
