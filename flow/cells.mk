# CELLS BY CLASS
# The top's instances by the step that put them in, for every stage database
# that exists. Each call of the script counts the next stage not yet counted
# in CELL_CLASSES_DIR, so that it can tell what changed since the one before.
CELL_CLASSES_DIR ?= $(TOP_BUILD)/cell_classes
CELL_CLASSES_REPORT ?= $(TOP_BUILD)/reports/cell_classes.txt
CELL_STAGES = $(foreach stage,floorplan place cts groute route route_eco, \
  $(if $(wildcard $(TOP_BUILD)/pnr/$(stage).odb),$(stage)))

.PHONY: top-cell-classes

define count_stage
$(call layout,flow/top/cell_classes.tcl,$(CELL_CLASSES_DIR)/$(1).log)

endef

top-cell-classes: export FLOW_DIR = flow/top
top-cell-classes: export RESULTS_DIR = $(TOP_BUILD)/pnr
top-cell-classes: export CELL_CLASSES_DIR := $(CELL_CLASSES_DIR)
top-cell-classes: export CELL_CLASSES_REPORT := $(CELL_CLASSES_REPORT)
top-cell-classes:
	@test -n "$(strip $(CELL_STAGES))" || { echo "top-cell-classes: no stage database in $(TOP_BUILD)/pnr"; exit 1; }
	@rm -rf $(CELL_CLASSES_DIR)
	@mkdir -p $(CELL_CLASSES_DIR) $(dir $(CELL_CLASSES_REPORT))
	$(foreach stage,$(CELL_STAGES),$(call count_stage,$(stage)))
	@cat $(CELL_CLASSES_REPORT)

# The bank's instances by class at each stage DEF that exists.
BANK_CELL_STAGES = $(foreach stage,floorplan:2_floorplan place:3_place cts:4_cts groute:5_1_groute final:final/l1d_bank, \
  $(if $(wildcard $(BANK_BUILD)/$(word 2,$(subst :, ,$(stage))).def),$(word 1,$(subst :, ,$(stage)))=$(BANK_BUILD)/$(word 2,$(subst :, ,$(stage))).def))

.PHONY: bank-cell-classes

bank-cell-classes:
	@test -n "$(strip $(BANK_CELL_STAGES))" || { echo "bank-cell-classes: no stage DEF in $(BANK_BUILD)"; exit 1; }
	@mkdir -p $(BANK_BUILD)/reports
	@python3 flow/bank/cell_classes.py $(BANK_CELL_STAGES) | tee $(BANK_BUILD)/reports/cell_classes.txt
