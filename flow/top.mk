TOP_BUILD := $(BUILD)/l1d
TOP_RTL ?= $(addprefix rtl/,l1d_pkg.sv l1d_clock_gate.sv reset_stage.sv lsu_port.sv req_router.sv \
  rsp_gather.sv l2_port.sv fill_port.sv cfg_ctl.sv l1d_bank.sv l1d.sv)
TOP_SDC := constraints/l1d_func.sdc
TOP_SHIFT_SDC := constraints/l1d_shift.sdc
TOP_SYNTH_SDC := constraints/l1d_synth.sdc
TOP_SCRIPTS := flow/top/settings.tcl flow/top/libraries.tcl flow/extraction.tcl flow/extract_def.tcl

# The bank abstract of the bank flow; another LEF of the same outline and ports can stand in for it.
TOP_BANK_LEF ?= $(BANK_BUILD)/l1d_bank.lef
TOP_BANK_STAMP := $(if $(filter $(BANK_BUILD)/l1d_bank.lef,$(TOP_BANK_LEF)),$(BANK_BUILD)/abstract.stamp)

# The bank's timing views, one Liberty file a corner. Every stage reads the balancing views.
TOP_BANK_VIEWS ?= $(BANK_BUILD)/views
TOP_VIEWS_STAMP := $(if $(filter $(BANK_BUILD)/views,$(TOP_BANK_VIEWS)),$(BANK_BUILD)/views.stamp)
TOP_VIEW_FILES = $(foreach corner,SS FF,$(TOP_BANK_VIEWS)/l1d_bank_$(corner).lib $(TOP_BANK_VIEWS)/l1d_bank_$(corner)_balance.lib)

# The bank's layout, merged into the top's GDS.
TOP_BANK_GDS ?= $(BANK_BUILD)/final/l1d_bank.gds
TOP_GDS_STAMP := $(if $(filter $(BANK_BUILD)/final/l1d_bank.gds,$(TOP_BANK_GDS)),$(BANK_BUILD)/gds.stamp)

.PHONY: top-synth top-floorplan top-place top-cts top-groute top-route top-eco top-final top-gds top-check
.PHONY: ci-top-floorplan-check
.SECONDARY: $(TOP_BUILD)/place_image.hash $(TOP_BUILD)/cts_image.hash $(TOP_BUILD)/groute_image.hash \
  $(TOP_BUILD)/route_eco_image.hash

top-synth: $(TOP_BUILD)/synth.stamp
top-floorplan: $(TOP_BUILD)/pdn.stamp
top-place: $(TOP_BUILD)/place.stamp $(TOP_BUILD)/place_image.stamp
top-cts: $(TOP_BUILD)/cts.stamp $(TOP_BUILD)/cts_image.stamp
top-groute: $(TOP_BUILD)/groute.stamp $(TOP_BUILD)/groute_image.stamp $(TOP_BUILD)/check.stamp
top-route: $(TOP_BUILD)/route.stamp
top-eco: $(TOP_BUILD)/route_eco.stamp
top-final: $(TOP_BUILD)/final.stamp
top-gds: $(TOP_BUILD)/gds.stamp
top-check: $(TOP_BUILD)/check.stamp
ci-top-floorplan-check: top-check top-bumps-check

# STAGE ENVIRONMENT
$(TOP_BUILD)/%.stamp: export FLOW_DIR = flow/top
$(TOP_BUILD)/%.stamp: export PLATFORM_DIR = $(ASAP7)
$(TOP_BUILD)/%.stamp: export DESIGN_NAME = l1d
$(TOP_BUILD)/%.stamp: export TECH_LEF = $(firstword $(ASAP7_LEFS))
$(TOP_BUILD)/%.stamp: export SC_LEF = $(wordlist 2,$(words $(ASAP7_LEFS)),$(ASAP7_LEFS))
$(TOP_BUILD)/%.stamp: export ADDITIONAL_LEFS = $(TOP_BANK_LEF)
$(TOP_BUILD)/%.stamp: export LIB_FILES = $(ASAP7_SS_LIBS)
$(TOP_BUILD)/%.stamp: export ADDITIONAL_LIBS = $(ASAP7_SRAM_LIBS)
$(TOP_BUILD)/%.stamp: export BANK_VIEWS = $(TOP_BANK_VIEWS)
$(TOP_BUILD)/%.stamp: export NETLIST = $(TOP_BUILD)/synth/l1d.v
$(TOP_BUILD)/%.stamp: export SDC_FILE = $(TOP_SDC)
$(TOP_BUILD)/%.stamp: export SHIFT_SDC_FILE = $(TOP_SHIFT_SDC)
$(TOP_BUILD)/%.stamp: export RESULTS_DIR = $(TOP_BUILD)/pnr
$(TOP_BUILD)/%.stamp: export REPORTS_DIR = $(TOP_BUILD)/reports
$(TOP_BUILD)/%.stamp: export IMAGES_DIR = $(TOP_BUILD)/images

# SYNTHESIS
# The top's own cells; the banks stay black boxes. Synthesis reads the
# constraints together with the structure that it must keep.
$(TOP_BUILD)/synth.hash: FORCE
	$(call input_hash,$@,$(TOP_RTL) $(TOP_SDC) $(TOP_SYNTH_SDC) $(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(TOP_BUILD)/synth.stamp: $(TOP_BUILD)/synth.hash
	$(call synthesize,l1d,$(TOP_RTL),$(TOP_SYNTH_SDC),$(TOP_BUILD)/synth,l1d_bank,)
	cp $< $@

# FLOORPLAN
# Die, bank placement, taps, pins and the scan swap, then the power grid.
$(TOP_BUILD)/floorplan.hash: $(TOP_BUILD)/synth.stamp $(TOP_BANK_STAMP) $(TOP_VIEWS_STAMP) FORCE
	$(call input_hash,$@,$(TOP_BUILD)/synth/l1d.v $(TOP_SDC) $(TOP_BANK_LEF) $(TOP_VIEW_FILES) $(TOP_SCRIPTS) flow/top/floorplan.tcl \
	  flow/bank/scan_swap.tcl,$(PNR) $(THREADS))

$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/floorplan.hash
	@mkdir -p $(TOP_BUILD)/pnr $(TOP_BUILD)/reports
	$(call layout,flow/top/floorplan.tcl,$(TOP_BUILD)/logs/1_floorplan.log)
	@grep -h "^band\|^west\|^east\|^die\|pins:\|^SCAN" $(TOP_BUILD)/logs/1_floorplan.log
	cp $< $@

$(TOP_BUILD)/pdn.hash: $(TOP_BUILD)/floorplan.stamp FORCE
	$(call input_hash,$@,$(TOP_BUILD)/pnr/floorplan.odb $(TOP_SCRIPTS) flow/top/pdn.tcl,$(PNR) $(THREADS))

$(TOP_BUILD)/pdn.stamp: $(TOP_BUILD)/pdn.hash
	$(call layout,flow/top/pdn.tcl,$(TOP_BUILD)/logs/2_pdn.log)
	cp $< $@

# PLACEMENT
# Column taps on the broadcast buses, global placement, scan stitching, repair and legalization.
$(TOP_BUILD)/place.hash: $(TOP_BUILD)/pdn.stamp $(TOP_VIEWS_STAMP) FORCE
	$(call input_hash,$@,$(TOP_BUILD)/pnr/pdn.odb $(TOP_SDC) $(TOP_VIEW_FILES) $(TOP_SCRIPTS) flow/top/place.tcl \
	  flow/top/scan_stitch.tcl flow/top/shift_mode.tcl,$(PNR) $(THREADS))

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/place.hash
	$(call layout,flow/top/place.tcl,$(TOP_BUILD)/logs/3_place.log)
	@grep -h "strip:\|^west end\|^column taps\|^SCAN\|^PORTS\|^setup WNS" $(TOP_BUILD)/logs/3_place.log
	cp $< $@

# CLOCK TREE
# Sink groups, one balanced tree with the banks early by their own insertion delay, then the
# constraints again with the tree and repair at SS and FF.
$(TOP_BUILD)/cts.hash: $(TOP_BUILD)/place.stamp $(TOP_VIEWS_STAMP) FORCE
	$(call input_hash,$@,$(TOP_BUILD)/pnr/place.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_VIEW_FILES) $(TOP_SCRIPTS) flow/top/cts.tcl \
	  flow/top/clock_report.tcl flow/top/shift_mode.tcl,$(PNR) $(THREADS))

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/cts.hash
	$(call layout,flow/top/cts.tcl,$(TOP_BUILD)/logs/4_cts.log)
	@grep -h "^CLOCK\|^TIMING\|^SCAN\|^HOLD\|^SHIFT\|^REFERENCE" $(TOP_BUILD)/logs/4_cts.log
	cp $< $@

# GLOBAL ROUTE
$(TOP_BUILD)/groute.hash: $(TOP_BUILD)/cts.stamp FORCE
	$(call input_hash,$@,$(TOP_BUILD)/pnr/cts.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_VIEW_FILES) $(TOP_SCRIPTS) flow/top/groute.tcl \
	  flow/top/clock_report.tcl flow/top/shift_mode.tcl,$(PNR) $(THREADS))

$(TOP_BUILD)/groute.stamp: $(TOP_BUILD)/groute.hash
	$(call layout,flow/top/groute.tcl,$(TOP_BUILD)/logs/5_groute.log)
	@grep -h "^OVERFLOW\|^CLOCK\|^TIMING\|^SHIFT\|^REFERENCE" $(TOP_BUILD)/logs/5_groute.log
	cp $< $@

# DETAILED ROUTE AND FILL
$(TOP_BUILD)/route.hash: $(TOP_BUILD)/groute.stamp FORCE
	$(call input_hash,$@,$(TOP_BUILD)/pnr/groute.odb $(TOP_SDC) $(TOP_SCRIPTS) flow/top/route.tcl,$(PNR) $(THREADS))

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/route.hash
	$(call layout,flow/top/route.tcl,$(TOP_BUILD)/logs/6_route.log)
	@grep -h "^ROUTE" $(TOP_BUILD)/logs/6_route.log
	cp $< $@

# ECO
# The last setup and hold misses of the routed layout, repaired on extracted
# parasitics, with only new and resized cells moved and their nets routed again.
$(TOP_BUILD)/route_eco.hash: $(TOP_BUILD)/route.stamp FORCE
	$(call input_hash,$@,$(TOP_BUILD)/pnr/route.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_VIEW_FILES) $(TOP_SCRIPTS) flow/top/eco.tcl \
	  flow/top/shift_mode.tcl,$(PNR) $(THREADS))

$(TOP_BUILD)/route_eco.stamp: $(TOP_BUILD)/route_eco.hash
	$(call layout,flow/top/eco.tcl,$(TOP_BUILD)/logs/6_eco.log)
	@grep -h "^TIMING\|^ECO\|^ROUTE\|^PLACE\|^SHIFT\|^PORTS\|^REFERENCE" $(TOP_BUILD)/logs/6_eco.log
	cp $< $@

# FINAL DEF, NETLIST AND PARASITICS
$(TOP_BUILD)/final.hash: $(TOP_BUILD)/route_eco.stamp FORCE
	$(call input_hash,$@,$(TOP_BUILD)/pnr/route_eco.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_VIEW_FILES) $(TOP_SCRIPTS) flow/top/final.tcl \
	  flow/top/clock_report.tcl flow/top/shift_mode.tcl,$(PNR))

$(TOP_BUILD)/final.stamp: export FINAL_DIR = $(TOP_BUILD)/final
$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/final.hash
	$(call layout,flow/top/final.tcl,$(TOP_BUILD)/logs/7_final.log)
	@grep -h "^CLOCK\|^TIMING\|^SHIFT\|^REFERENCE" $(TOP_BUILD)/logs/7_final.log
	cp $< $@

# GDS
# The cells and the bank stay instances of their own layouts; the bank's SRAMs stay black boxes.
# The reader takes relative LEF paths from the DEF's folder, so the bank's views go in as absolute paths.
KLAYOUT ?= klayout
TOP_GDS_CELLS := $(foreach flavour,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(TOP_BUILD)/gds.hash: $(TOP_BUILD)/final.stamp $(TOP_GDS_STAMP) FORCE
	$(call input_hash,$@,$(TOP_BUILD)/final/l1d.def $(TOP_BANK_LEF) $(TOP_BANK_GDS) flow/top/stream.py flow/top.mk,$(KLAYOUT) $(TOP_GDS_CELLS))

$(TOP_BUILD)/gds.stamp: $(TOP_BUILD)/gds.hash
	@echo "stream $(TOP_BUILD)/final/l1d.gds, log $(TOP_BUILD)/logs/8_gds.log"
	@$(KLAYOUT) -zz -rd tech=$(ASAP7)/KLayout/asap7.lyt -rd lefs="$(ASAP7_LEFS) $(abspath $(TOP_BANK_LEF))" \
	  -rd def_file=$(TOP_BUILD)/final/l1d.def -rd gds_files="$(TOP_GDS_CELLS) $(abspath $(TOP_BANK_GDS))" -rd top=l1d \
	  -rd black_boxes='fakeram_.*' -rd out=$(TOP_BUILD)/final/l1d.gds -r flow/top/stream.py \
	  > $(TOP_BUILD)/logs/8_gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/8_gds.log; exit 1; }
	@! grep "Macro not found" $(TOP_BUILD)/logs/8_gds.log \
	  || { echo "GDS: a macro of the DEF has no LEF view, so its instances would be misplaced"; exit 1; }
	@tail -1 $(TOP_BUILD)/logs/8_gds.log
	cp $< $@

# PICTURES
$(TOP_BUILD)/%_image.hash: $(TOP_BUILD)/%.stamp FORCE
	$(call input_hash,$@,$(TOP_BUILD)/pnr/$*.def $(wildcard $(TOP_BUILD)/reports/$*_congestion.rpt) flow/top/images.tcl,$(OPENROAD))

$(TOP_BUILD)/%_image.stamp: export IMAGE_STAGE = $*
$(TOP_BUILD)/%_image.stamp: $(TOP_BUILD)/%_image.hash
	@mkdir -p $(TOP_BUILD)/images
	$(call openroad,flow/top/images.tcl,$(TOP_BUILD)/logs/image_$*.log)
	cp $< $@

# FLOORPLAN TARGETS
$(TOP_BUILD)/check.hash: $(TOP_BUILD)/place.stamp FORCE
	$(call input_hash,$@,$(TOP_BUILD)/pnr/place.def $(TOP_BANK_LEF) flow/check_floorplan_top.tcl flow/top/settings.tcl,$(OPENROAD))

$(TOP_BUILD)/check.stamp: export TOP_DEF = $(TOP_BUILD)/pnr/place.def
$(TOP_BUILD)/check.stamp: export BANK_LEF = $(TOP_BANK_LEF)
$(TOP_BUILD)/check.stamp: $(TOP_BUILD)/check.hash
	$(call openroad,flow/check_floorplan_top.tcl,$(TOP_BUILD)/logs/check_floorplan.log)
	@grep -h "^FAULT\|^check_floorplan_top" $(TOP_BUILD)/logs/check_floorplan.log
	cp $< $@

# SUPPLY FEED POINTS
# The sign-off configuration's bump positions come from the M9 straps of the power grid.
# top-bumps rewrites them; top-bumps-check fails when the committed ones no longer match.
.PHONY: top-bumps top-bumps-check
BUMP_COLUMNS := $(shell sed -n 's/^set bump_columns {VSS \([0-9.]*\) VDD \([0-9.]*\)}.*/VSS=\1,VDD=\2/p' flow/top/settings.tcl)
top-bumps: $(TOP_BUILD)/pdn.stamp
	python3 flow/top/bump_sources.py $(TOP_BUILD)/pnr/pdn.def --columns $(BUMP_COLUMNS) --out signoff/l1d_bumps.toml

top-bumps-check: $(TOP_BUILD)/pdn.stamp
	python3 flow/top/bump_sources.py $(TOP_BUILD)/pnr/pdn.def --columns $(BUMP_COLUMNS) --out $(TOP_BUILD)/l1d_bumps.toml
	@cmp -s $(TOP_BUILD)/l1d_bumps.toml signoff/l1d_bumps.toml \
	  || { echo "top-bumps-check: FAIL, signoff/l1d_bumps.toml differs from the grid (make top-bumps)"; exit 1; }
	@echo "top-bumps-check: pass"

# PICTURES FOR THE DOCUMENTS
# doc/images/l1d_routed.png and l1d_groute_congestion.svg are copies of these.
.PHONY: top-pictures
top-pictures: $(TOP_BUILD)/route_eco_image.stamp $(TOP_BUILD)/groute.stamp
	convert $(TOP_BUILD)/images/l1d_route_eco.png -resize 1400x $(TOP_BUILD)/images/l1d_routed.png
	python3 flow/top/congestion_map.py $(TOP_BUILD)/pnr/groute.def $(TOP_BUILD)/reports/groute_congestion.rpt \
	  --bank-lef $(TOP_BANK_LEF) --out $(TOP_BUILD)/images/l1d_groute_congestion.svg \
	  --title "global route after repair:"
