# BANK PORT BUDGETS
# The top's share of every bank port at each of the eight positions, counted from the top's mean
# register arrival in the flat run, and the budgets that follow by port group. The inputs are copied first, as for the flat run.
BUDGET_BUILD := $(OWN_BUILD)/budgets
BUDGET_TOP_NETLIST ?= $(OWN_BUILD)/flat/inputs/l1d.v
BUDGET_TOP_SPEF ?= $(OWN_BUILD)/flat/inputs/l1d.spef
BUDGET_BANK_NETLIST ?= $(OWN_BUILD)/flat/inputs/l1d_bank.v
BUDGET_BANK_SPEF ?= $(OWN_BUILD)/flat/inputs/l1d_bank.spef
BUDGET_BANKS := $(foreach index,0 1 2 3 4 5 6 7,u_bank$(index))
BUDGET_SETUP_MARGIN := 20
BUDGET_HOLD_MARGIN := 10
BUDGET_UNANNOTATED_LIMIT := 10
# Flat tables of another layout of the same netlists (a bank-budgets folder), for the margins
BUDGET_COMPARE ?=

.PHONY: bank-budgets bank-budgets-faults

# $(call budget_pair,STAGE,WORK FOLDER) runs SS (setup and hold) and FF (hold) side by side.
define budget_pair
{ BUDGET_STAGE=$(1) BUDGET_CORNER=SS BUDGET_ALONE_TABLE=$(2)/alone.SS.tsv \
    $(STA) -no_init -no_splash -exit signoff/bank_budgets.tcl > $(2)/$(1).SS.log 2>&1 & slow=$$!; \
  BUDGET_STAGE=$(1) BUDGET_CORNER=FF BUDGET_ALONE_TABLE=$(2)/alone.FF.tsv \
    $(STA) -no_init -no_splash -exit signoff/bank_budgets.tcl > $(2)/$(1).FF.log 2>&1 & fast=$$!; \
  wait $$slow; slow_status=$$?; wait $$fast; fast_status=$$?; \
  grep -h "^BUDGET" $(2)/$(1).SS.log $(2)/$(1).FF.log; \
  [ $$slow_status -eq 0 ] && [ $$fast_status -eq 0 ] \
  && grep -q "^BUDGET $(1) SS verdict PASS" $(2)/$(1).SS.log && grep -q "^BUDGET $(1) FF verdict PASS" $(2)/$(1).FF.log \
  || { echo "bank budgets: $(1) FAIL (SS exit $$slow_status, FF exit $$fast_status), see $(2)"; false; }; }
endef

# $(call bank_budgets,WORK FOLDER,TOP NETLIST,TOP SPEF,BANK NETLIST,BANK SPEF,BANKS WITH PARASITICS)
define bank_budgets
rm -rf $(1) && mkdir -p $(1)/inputs \
&& for file in $(2) $(3) $(4) $(5); do \
  if [ -f $$file ]; then cp $$file $(1)/inputs/; else echo "bank budgets: no $$file"; fi; \
done \
&& export BUDGET_OUT=$(1) BUDGET_LIBS="$(ASAP7_SS_LIBS) $(ASAP7_SRAM_LIBS)" \
  BUDGET_TOP_SDC=$(TOP_SDC) BUDGET_BANK_SDC=$(BANK_SDC) BUDGET_UNANNOTATED_LIMIT=$(BUDGET_UNANNOTATED_LIMIT) \
  BUDGET_TOP_NETLIST=$(1)/inputs/$(notdir $(2)) BUDGET_TOP_SPEF=$(1)/inputs/$(notdir $(3)) \
  BUDGET_BANK_NETLIST=$(1)/inputs/$(notdir $(4)) BUDGET_BANK_SPEF=$(1)/inputs/$(notdir $(5)) \
  BUDGET_BANK_SPEFS="$(foreach bank,$(6),$(bank) $(1)/inputs/$(notdir $(5)))" \
  BUDGET_SETUP_MARGIN=$(BUDGET_SETUP_MARGIN) BUDGET_HOLD_MARGIN=$(BUDGET_HOLD_MARGIN) \
&& export BUDGET_FILES="$(1)/inputs/$(notdir $(4)) $(1)/inputs/$(notdir $(5)) $(BANK_SDC)" \
&& $(call budget_pair,alone,$(1)) \
&& export BUDGET_FILES="$(foreach file,$(2) $(3) $(4) $(5),$(1)/inputs/$(notdir $(file))) $(TOP_SDC) $(1)/alone.SS.tsv $(1)/alone.FF.tsv" \
&& $(call budget_pair,flat,$(1)) \
&& { BUDGET_STAGE=table BUDGET_CORNER=all BUDGET_COMPARE=$(BUDGET_COMPARE) BUDGET_FILES="$(foreach table,alone.SS alone.FF flat.SS flat.FF offsets.SS offsets.FF,$(1)/$(table).tsv)" \
  $(STA) -no_init -no_splash -exit signoff/bank_budgets.tcl > $(1)/table.log 2>&1; status=$$?; \
  grep -h "^BUDGET" $(1)/table.log; \
  [ $$status -eq 0 ] && grep -q "^BUDGET table all verdict PASS" $(1)/table.log \
  && echo "bank budgets: PASS, see $(1)/budgets.tsv and $(1)/positions.txt" \
  || { echo "bank budgets: table FAIL, see $(1)/table.log"; false; }; }
endef

bank-budgets:
	@$(call bank_budgets,$(BUDGET_BUILD)/run,$(BUDGET_TOP_NETLIST),$(BUDGET_TOP_SPEF),$(BUDGET_BANK_NETLIST),$(BUDGET_BANK_SPEF),$(BUDGET_BANKS))

# Outside CI and sign-off. The target passes only when both runs fail for their own cause: the
# parasitics of u_bank5 left out, and a bank netlist whose mreq_ready port is renamed.
BUDGET_FAULT_BUILD := $(OWN_BUILD)/faults/budgets

bank-budgets-faults:
	@echo "bank budgets without the parasitics of u_bank5"
	@if $(call bank_budgets,$(BUDGET_FAULT_BUILD)/spef,$(BUDGET_TOP_NETLIST),$(BUDGET_TOP_SPEF),$(BUDGET_BANK_NETLIST),$(BUDGET_BANK_SPEF),$(filter-out u_bank5,$(BUDGET_BANKS))); then \
	  echo "bank-budgets-faults: the missing parasitics passed"; exit 1; \
	fi
	@grep -q "^BUDGET flat SS FAIL position u_bank5 has no parasitics" $(BUDGET_FAULT_BUILD)/spef/flat.SS.log \
	  || { echo "bank-budgets-faults: the missing parasitics failed for another cause"; exit 1; }
	@echo "bank budgets with mreq_ready renamed in the bank netlist"
	@mkdir -p $(BUDGET_FAULT_BUILD)/renamed
	@sed 's/\bmreq_ready\b/mreq_grant/g' $(BUDGET_BANK_NETLIST) > $(BUDGET_FAULT_BUILD)/renamed/l1d_bank.v
	@test $$(grep -c '\bmreq_ready\b' $(BUDGET_BANK_NETLIST)) -gt 0 \
	  && ! grep -q '\bmreq_ready\b' $(BUDGET_FAULT_BUILD)/renamed/l1d_bank.v \
	  || { echo "bank-budgets-faults: mreq_ready was not found in the bank netlist"; exit 1; }
	@if $(call bank_budgets,$(BUDGET_FAULT_BUILD)/port,$(BUDGET_TOP_NETLIST),$(BUDGET_TOP_SPEF),$(BUDGET_FAULT_BUILD)/renamed/l1d_bank.v,$(BUDGET_BANK_SPEF),$(BUDGET_BANKS)); then \
	  echo "bank-budgets-faults: the renamed port passed"; exit 1; \
	fi
	@grep -q "^BUDGET alone SS FAIL group mreq_ready matches no bank port" $(BUDGET_FAULT_BUILD)/port/alone.SS.log \
	  && grep -q "^BUDGET alone SS FAIL port mreq_grant is in no group" $(BUDGET_FAULT_BUILD)/port/alone.SS.log \
	  || { echo "bank-budgets-faults: the renamed port failed for another cause"; exit 1; }
	@echo "bank-budgets-faults: both faults found"
