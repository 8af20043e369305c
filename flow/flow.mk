BANK_BUILD := $(BUILD)/l1d_bank
BANK_RTL ?= $(addprefix rtl/,l1d_pkg.sv l1d_sram_data.sv l1d_sram_tag.sv l1d_clock_gate.sv \
  bank_in.sv tag_stage.sv data_stage.sv rdir.sv miss_queue.sv bank_ctl.sv l1d_bank.sv)
BANK_PARAMETERS ?=
BANK_SDC := constraints/l1d_bank_func.sdc
BANK_SHIFT_SDC := constraints/l1d_bank_shift.sdc
BANK_BUDGETS := constraints/l1d_bank_budgets.tcl

.PHONY: bank-synth bank-floorplan bank-place bank-abstract bank-equivalence bank-check bank-early bank-image
.PHONY: bank-cts bank-groute bank-route bank-final bank-gds bank-views bank-signoff
.PHONY: ci-flow ci-bank-equivalence ci-bank-floorplan-check ci-bank-early FORCE

bank-synth: $(BANK_BUILD)/synth.stamp
bank-floorplan: $(BANK_BUILD)/floorplan.stamp
bank-place: $(BANK_BUILD)/place.stamp
bank-abstract: $(BANK_BUILD)/abstract.stamp
bank-equivalence: $(BANK_BUILD)/equivalence.stamp
bank-check: $(BANK_BUILD)/check.stamp
bank-image: $(BANK_BUILD)/image.stamp
bank-cts: $(BANK_BUILD)/cts.stamp
bank-groute: $(BANK_BUILD)/groute.stamp
bank-route: $(BANK_BUILD)/route.stamp
bank-final: $(BANK_BUILD)/final.stamp
bank-gds: $(BANK_BUILD)/gds.stamp
bank-views: $(BANK_BUILD)/views.stamp

# CI
# Synthesis, floorplan and global placement stop on an unconstrained endpoint, a constraint query
# that matches nothing, an illegal or overlapping macro or an open supply pin. The placed netlist is
# then proved against the RTL, the placement is held to the floorplan and scan targets, and the
# placed DEF goes to the early sign-off run.
ci-flow: bank-place bank-equivalence bank-check
ci-bank-equivalence: bank-equivalence
ci-bank-floorplan-check: bank-check
ci-bank-early: bank-early

bank-early: $(BANK_BUILD)/place.stamp
	signoff run -j $(THREADS) signoff/l1d_bank.toml --early $(BANK_BUILD)/3_place.def --out $(BUILD)/signoff_early_bank

# INPUT HASHES
# A stage runs again only when the content of its inputs or settings changes. Each X.hash holds
# the hashes of the inputs and is rewritten only then, and X.stamp keeps a copy from the last good run.
# $(call input_hash,HASH FILE,INPUT FILES,SETTINGS)
define input_hash
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@echo '$(3)' >> $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

FORCE:

# The extractor of every routed layout's parasitics, as the sign-off's (flow/extraction.tcl).
export EXTRACT_TOOL := $(OPENROAD)

FLOW_SCRIPTS := flow/bank/setup.tcl flow/bank/settings.tcl $(LAYOUT_OPTIONS)
export BANK_BUILD
export BANK_NETLIST := $(BANK_BUILD)/synth/l1d_bank.v
export BANK_SDC
export BANK_SHIFT_SDC

# SYNTHESIS
$(BANK_BUILD)/synth.hash: FORCE
	$(call input_hash,$@,$(BANK_RTL) $(BANK_SDC) $(BANK_BUDGETS) $(SYNTH_INPUTS),$(SYNTH_SETTINGS) $(BANK_PARAMETERS))

$(BANK_BUILD)/synth.stamp: $(BANK_BUILD)/synth.hash
	$(call synthesize,l1d_bank,$(BANK_RTL),$(BANK_SDC),$(BANK_BUILD)/synth,,$(BANK_PARAMETERS))
	@cp $< $@

# FLOORPLAN
# Core, macros, pins, taps, power grid and the scan swap.
FLOORPLAN_SCRIPTS := $(FLOW_SCRIPTS) $(addprefix flow/bank/,floorplan.tcl macros.tcl pins.tcl pdn.tcl scan_swap.tcl)

$(BANK_BUILD)/floorplan.hash: $(BANK_BUILD)/synth.stamp FORCE
	$(call input_hash,$@,$(BANK_BUILD)/synth/l1d_bank.v $(BANK_SDC) $(BANK_BUDGETS) $(FLOORPLAN_SCRIPTS),$(PNR) $(THREADS))

$(BANK_BUILD)/floorplan.stamp: $(BANK_BUILD)/floorplan.hash
	$(call layout,flow/bank/floorplan.tcl,$(BANK_BUILD)/logs/2_floorplan.log)
	@grep -h "^OUTLINE\|^MACROS\|^PINS\|^SCAN" $(BANK_BUILD)/logs/2_floorplan.log
	@cp $< $@

# PLACEMENT
# Global placement, scan stitching, port buffers, repair, legalization and the stage's checks.
PLACE_SCRIPTS := $(FLOW_SCRIPTS) $(addprefix flow/bank/,place.tcl scan_stitch.tcl checks.tcl)

$(BANK_BUILD)/place.hash: $(BANK_BUILD)/floorplan.stamp FORCE
	$(call input_hash,$@,$(BANK_BUILD)/2_floorplan.odb $(BANK_SDC) $(BANK_BUDGETS) $(PLACE_SCRIPTS),$(PNR) $(THREADS))

$(BANK_BUILD)/place.stamp: $(BANK_BUILD)/place.hash
	$(call layout,flow/bank/place.tcl,$(BANK_BUILD)/logs/3_place.log)
	@grep -h "^SCAN\|^CHECKS\|^TIMING" $(BANK_BUILD)/logs/3_place.log
	@cp $< $@

# CLOCK TREE
# The scan enable's buffer, the tree with the SRAMs hung on it, the constraints again with its latency,
# and repair at SS and FF, for hold in shift mode too.
CTS_SCRIPTS := $(FLOW_SCRIPTS) flow/bank/cts.tcl flow/bank/clock_report.tcl

$(BANK_BUILD)/cts.hash: $(BANK_BUILD)/place.stamp FORCE
	$(call input_hash,$@,$(BANK_BUILD)/3_place.odb $(BANK_SDC) $(BANK_BUDGETS) $(BANK_SHIFT_SDC) $(CTS_SCRIPTS),$(PNR) $(THREADS))

$(BANK_BUILD)/cts.stamp: $(BANK_BUILD)/cts.hash
	$(call layout,flow/bank/cts.tcl,$(BANK_BUILD)/logs/4_cts.log)
	@grep -h "^CLOCK [A-Z][A-Z] \|^TIMING" $(BANK_BUILD)/logs/4_cts.log
	@cp $< $@

# GLOBAL ROUTE
# Overflow is counted from the congestion reports. Repair on the routed estimates follows, then the
# antenna check.
GROUTE_SCRIPTS := $(FLOW_SCRIPTS) flow/bank/groute.tcl flow/bank/clock_report.tcl

$(BANK_BUILD)/groute.hash: $(BANK_BUILD)/cts.stamp FORCE
	$(call input_hash,$@,$(BANK_BUILD)/4_cts.odb $(BANK_SDC) $(BANK_BUDGETS) $(BANK_SHIFT_SDC) $(GROUTE_SCRIPTS),$(PNR) $(THREADS))

$(BANK_BUILD)/groute.stamp: $(BANK_BUILD)/groute.hash
	$(call layout,flow/bank/groute.tcl,$(BANK_BUILD)/logs/5_1_groute.log)
	@grep -h "^CLOCK [A-Z][A-Z] \|^TIMING\|^ANTENNAS\|^OVERFLOW" $(BANK_BUILD)/logs/5_1_groute.log
	@cp $< $@

# DETAILED ROUTE AND FILL
ROUTE_SCRIPTS := $(FLOW_SCRIPTS) flow/bank/route.tcl

$(BANK_BUILD)/route.hash: $(BANK_BUILD)/groute.stamp FORCE
	$(call input_hash,$@,$(BANK_BUILD)/5_1_groute.odb $(BANK_SDC) $(BANK_BUDGETS) $(ROUTE_SCRIPTS),$(PNR) $(THREADS))

$(BANK_BUILD)/route.stamp: $(BANK_BUILD)/route.hash
	$(call layout,flow/bank/route.tcl,$(BANK_BUILD)/logs/5_2_route.log)
	@grep -h "^ROUTE" $(BANK_BUILD)/logs/5_2_route.log
	@cp $< $@

# FINAL DATABASE, DEF, NETLIST AND PARASITICS
FINAL_SCRIPTS := $(FLOW_SCRIPTS) flow/bank/final.tcl flow/bank/clock_report.tcl flow/extraction.tcl flow/extract_def.tcl

$(BANK_BUILD)/final.hash: $(BANK_BUILD)/route.stamp FORCE
	$(call input_hash,$@,$(BANK_BUILD)/5_2_route.odb $(BANK_SDC) $(BANK_BUDGETS) $(FINAL_SCRIPTS),$(PNR))

$(BANK_BUILD)/final.stamp: $(BANK_BUILD)/final.hash
	$(call layout,flow/bank/final.tcl,$(BANK_BUILD)/logs/6_final.log)
	@grep -h "^CLOCK [A-Z][A-Z] \|^TIMING\|^ANTENNAS" $(BANK_BUILD)/logs/6_final.log
	@cp $< $@

# GDS
# The cells stay instances of the library's layouts, and the SRAMs, which have none, stay black boxes.
KLAYOUT ?= klayout
BANK_GDS_CELLS := $(foreach flavour,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(BANK_BUILD)/gds.hash: $(BANK_BUILD)/final.stamp FORCE
	$(call input_hash,$@,$(BANK_BUILD)/final/l1d_bank.def flow/bank/stream.py,$(KLAYOUT) $(BANK_GDS_CELLS))

$(BANK_BUILD)/gds.stamp: $(BANK_BUILD)/gds.hash
	@echo "stream $(BANK_BUILD)/final/l1d_bank.gds, log $(BANK_BUILD)/logs/6_gds.log"
	@$(KLAYOUT) -zz -rd tech=$(ASAP7)/KLayout/asap7.lyt -rd lefs="$(ASAP7_LEFS)" \
	  -rd def_file=$(BANK_BUILD)/final/l1d_bank.def -rd gds_files="$(BANK_GDS_CELLS)" -rd top=l1d_bank \
	  -rd black_boxes='fakeram_.*' -rd out=$(BANK_BUILD)/final/l1d_bank.gds -r flow/bank/stream.py \
	  > $(BANK_BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(BANK_BUILD)/logs/6_gds.log; exit 1; }
	@tail -1 $(BANK_BUILD)/logs/6_gds.log
	@cp $< $@

# TIMING VIEWS
# One session a corner, since a view written with several corners loaded takes the slow one's delays.
VIEW_CORNERS := SS TT FF

$(BANK_BUILD)/views.hash: $(BANK_BUILD)/final.stamp FORCE
	$(call input_hash,$@,$(BANK_BUILD)/6_final.odb $(BANK_BUILD)/final/l1d_bank.spef $(BANK_SDC) $(BANK_BUDGETS) $(FLOW_SCRIPTS) flow/bank/views.tcl,$(PNR) $(VIEW_CORNERS))

$(BANK_BUILD)/views.stamp: $(BANK_BUILD)/views.hash $(foreach corner,$(VIEW_CORNERS),$(BANK_BUILD)/views/view_$(corner).done)
	@cp $< $@

$(BANK_BUILD)/views/view_%.done: export VIEW_CORNER = $*
$(BANK_BUILD)/views/view_%.done: $(BANK_BUILD)/views.hash
	$(call layout,flow/bank/views.tcl,$(BANK_BUILD)/logs/7_views_$*.log)
	@grep -h "^VIEW" $(BANK_BUILD)/logs/7_views_$*.log
	@touch $@

# ABSTRACT
# Written from the routed bank, so the top places and routes against its final pins and obstructions.
$(BANK_BUILD)/abstract.hash: $(BANK_BUILD)/final.stamp FORCE
	$(call input_hash,$@,$(BANK_BUILD)/6_final.odb $(FLOW_SCRIPTS) flow/bank/abstract.tcl,$(PNR))

$(BANK_BUILD)/abstract.stamp: $(BANK_BUILD)/abstract.hash
	$(call layout,flow/bank/abstract.tcl,$(BANK_BUILD)/logs/7_abstract.log)
	@cp $< $@

# SIGN-OFF
bank-signoff: bank-gds bank-views bank-abstract
	signoff run signoff/l1d_bank.toml --out $(BUILD)/signoff_bank_full -j $(THREADS)

# EQUIVALENCE OF THE PLACED NETLIST
$(BANK_BUILD)/equivalence.hash: $(BANK_BUILD)/place.stamp FORCE
	$(call input_hash,$@,$(BANK_BUILD)/3_place.v $(BANK_RTL) $(BANK_BUILD)/synth/stages/* $(EQUIV_INPUTS),$(EQUIV))

$(BANK_BUILD)/equivalence.stamp: $(BANK_BUILD)/equivalence.hash
	$(call prove,l1d_bank,$(BANK_BUILD)/equivalence,$(BANK_BUILD)/3_place.v,$(BANK_BUILD)/synth/stages,$(BANK_RTL))
	@cp $< $@

# FLOORPLAN AND SCAN TARGETS
$(BANK_BUILD)/check.hash: $(BANK_BUILD)/place.stamp FORCE
	$(call input_hash,$@,$(BANK_BUILD)/2_floorplan.def $(BANK_BUILD)/3_place.def flow/check_floorplan.tcl flow/bank/settings.tcl,$(OPENROAD))

$(BANK_BUILD)/check.stamp: export CHECK_FLOORPLAN_DEF = $(BANK_BUILD)/2_floorplan.def
$(BANK_BUILD)/check.stamp: export CHECK_PLACED_DEF = $(BANK_BUILD)/3_place.def
$(BANK_BUILD)/check.stamp: $(BANK_BUILD)/check.hash
	$(call openroad,flow/check_floorplan.tcl,$(BANK_BUILD)/logs/check_floorplan.log)
	@grep -h "^utilization\|^scan\|^floorplan check" $(BANK_BUILD)/logs/check_floorplan.log
	@cp $< $@

# PICTURE
$(BANK_BUILD)/image.hash: $(BANK_BUILD)/place.stamp FORCE
	$(call input_hash,$@,$(BANK_BUILD)/3_place.def flow/bank/image.tcl,$(OPENROAD))

$(BANK_BUILD)/image.stamp: export IMAGE_DEF = $(BANK_BUILD)/3_place.def
$(BANK_BUILD)/image.stamp: export IMAGE_PNG = $(BANK_BUILD)/l1d_bank_placed.png
$(BANK_BUILD)/image.stamp: $(BANK_BUILD)/image.hash
	$(call openroad,flow/bank/image.tcl,$(BANK_BUILD)/logs/image.log)
	@cp $< $@

# The routed bank for the documents: doc/images/l1d_bank_routed.png is a copy of this one.
.PHONY: bank-pictures
bank-pictures: export IMAGE_DEF = $(BANK_BUILD)/final/l1d_bank.def
bank-pictures: export IMAGE_PNG = $(BANK_BUILD)/l1d_bank_final.png
bank-pictures: $(BANK_BUILD)/final.stamp
	$(call openroad,flow/bank/image.tcl,$(BANK_BUILD)/logs/image_final.log)
	convert $(BANK_BUILD)/l1d_bank_final.png -resize 300x $(BANK_BUILD)/l1d_bank_routed.png

-include flow/top.mk
