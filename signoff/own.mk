OWN_BUILD := $(BUILD)/own
SLVT_LIMIT := 32

# Each check reads what the flow last wrote and fails where that is missing.
SCAN_BANK_PLACED ?= $(BANK_BUILD)/3_place.v
SCAN_BANK_FINAL ?= $(BANK_BUILD)/final/l1d_bank.v
SCAN_TOP_DEF ?= $(TOP_BUILD)/final/l1d.def
VT_BANK ?= $(BANK_BUILD)/final/l1d_bank.def
VT_TOP ?= $(TOP_BUILD)/final/l1d.def

.PHONY: scan-shift-bank scan-shift-top scan-shift-faults vt-share

# SCAN SHIFT
# $(call scan_shift,WORK FOLDER,TOP,CHAINS,NETLISTS,DRIVER OPTIONS) traces the chains, then shifts through
# all of them at once in the simulator. One shell command, so that scan-shift-faults can invert it.
SCAN_MACRO_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_32x46.sv
SCAN_SIM_OPTIONS ?=
scan_chains = $(shell sed -n 's/^set scan_chains \([0-9]*\).*/\1/p' $(1))

BANK_CHAINS := $(call scan_chains,flow/bank/settings.tcl)
TOP_CHAINS := $(call scan_chains,flow/top/settings.tcl)

define scan_shift
python3 signoff/scan_shift.py --top $(2) --chains $(3) $(foreach netlist,$(4),--netlist $(netlist)) \
  --models $(ASAP7)/verilog/stdcell $(foreach model,$(SCAN_MACRO_MODELS),--macro-model $(model)) \
  --bench signoff/scan_shift.sv --out $(1) $(5) \
&& { $(SIM) -f $(1)/scan_shift.f --top scan_shift_tb $(SCAN_SIM_OPTIONS) > $(1)/sim.log 2>&1; status=$$?; \
  grep -h "^chain [0-9]*: \|SCAN SHIFT" $(1)/sim.log; \
  [ $$status -eq 0 ] && grep -q "^SCAN SHIFT PASS" $(1)/sim.log \
  || { echo "scan shift: FAIL, see $(1)/sim.log"; false; }; }
endef

scan-shift-bank:
	@echo "scan shift of $(SCAN_BANK_PLACED)"
	@$(call scan_shift,$(OWN_BUILD)/bank_place,l1d_bank,$(BANK_CHAINS),$(SCAN_BANK_PLACED))
	@echo "scan shift of $(SCAN_BANK_FINAL)"
	@$(call scan_shift,$(OWN_BUILD)/bank_final,l1d_bank,$(BANK_CHAINS),$(SCAN_BANK_FINAL))

# The top's chains run through the banks, so its netlist is simulated with the bank's final one.
scan-shift-top: export SCAN_LEFS = $(ASAP7_LEFS) $(TOP_BANK_LEF)
scan-shift-top: export SCAN_DEF = $(SCAN_TOP_DEF)
scan-shift-top: export SCAN_NETLIST = $(OWN_BUILD)/top/l1d.v
scan-shift-top:
	@test -f $(SCAN_TOP_DEF) || { echo "scan shift: FAIL no top DEF $(SCAN_TOP_DEF)"; exit 1; }
	$(call openroad,signoff/scan_shift.tcl,$(OWN_BUILD)/top/netlist.log)
	@echo "scan shift of $(SCAN_TOP_DEF) with $(SCAN_BANK_FINAL)"
	@$(call scan_shift,$(OWN_BUILD)/top,l1d,$(TOP_CHAINS),$(OWN_BUILD)/top/l1d.v $(SCAN_BANK_FINAL))

# Outside CI and sign-off. Each run checks a copy of the placed bank netlist with one fault, and the
# target passes only when both runs fail: two scan inputs swapped (found by the trace), and one scan
# enable held low (found by the shift).
scan-shift-faults:
	@for fault in swap enable; do \
	  echo "scan shift of $(SCAN_BANK_PLACED) with the $$fault fault"; \
	  if $(call scan_shift,$(OWN_BUILD)/fault_$$fault,l1d_bank,$(BANK_CHAINS),$(SCAN_BANK_PLACED),--break $$fault); then \
	    echo "scan-shift-faults: the $$fault fault passed"; exit 1; \
	  fi; \
	done
	@echo "scan-shift-faults: both faults found"

# THRESHOLD SHARE
vt-share:
	@python3 signoff/vt_share.py --limit $(SLVT_LIMIT) --block l1d_bank=$(VT_BANK) $(VT_TOP)

# FLAT TIMING
# Both levels' final netlists and parasitics, timed flat under the top's mission and shift constraints. The four
# files are copied first, since a later run of either flow rewrites them while the sessions read.
STA ?= sta
FLAT_BUILD := $(OWN_BUILD)/flat
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/final/l1d.v
FLAT_TOP_SPEF ?= $(TOP_BUILD)/final/l1d.spef
FLAT_BANK_NETLIST ?= $(BANK_BUILD)/final/l1d_bank.v
FLAT_BANK_SPEF ?= $(BANK_BUILD)/final/l1d_bank.spef
FLAT_BANKS := $(foreach index,0 1 2 3 4 5 6 7,u_bank$(index))

# Drivers without parasitics, and names in a SPEF that its netlist lacks, each allowed at every level.
# The router's escaped names leave a few top drivers unannotated.
FLAT_UNANNOTATED_LIMIT := 10

# The bank's shift budget for scan_en in ps, latest and earliest, from its sign-off entry, to which
# sign-off holds the bank's shift constraints.
FLAT_SCAN_ENABLE_BUDGET := $(shell python3 -c 'import tomllib; \
  ports = tomllib.load(open("signoff/l1d_bank.toml", "rb"))["timing"]["port"]; \
  print(*[round(1000 * time) for port in ports if port["name"] == "scan_en" and "shift" in port.get("modes", []) \
  for time in reversed(port["input_ns"])])')

.PHONY: flat-timing flat-timing-faults

# $(call flat_timing,WORK FOLDER,TOP NETLIST,TOP SPEF,BANK NETLIST,BANK SPEF,BANKS WITH PARASITICS,RUNS,SCAN ENABLE BUDGET)
# One session a mode and corner, all at once: SS for setup and hold, FF for hold, the mission mode in SS
# and FF, the shift mode in shift_SS and shift_FF. RUNS picks some of them; all four by default.
define flat_timing
rm -rf $(1) && mkdir -p $(1)/inputs \
&& for file in $(2) $(3) $(4) $(5); do \
  if [ -f $$file ]; then cp $$file $(1)/inputs/; else echo "flat timing: no $$file"; fi; \
done \
&& export FLAT_LIBS="$(ASAP7_SS_LIBS) $(ASAP7_SRAM_LIBS)" FLAT_BUDGETS=$(BANK_BUDGETS) \
  FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) FLAT_SCAN_ENABLE_BUDGET="$(or $(8),$(FLAT_SCAN_ENABLE_BUDGET))" \
  FLAT_TOP_NETLIST=$(1)/inputs/$(notdir $(2)) FLAT_TOP_SPEF=$(1)/inputs/$(notdir $(3)) \
  FLAT_BANK_NETLIST=$(1)/inputs/$(notdir $(4)) \
  FLAT_BANK_SPEFS="$(foreach bank,$(6),$(bank) $(1)/inputs/$(notdir $(5)))" \
&& { runs="$(or $(7),SS FF shift_SS shift_FF)"; \
  for run in $$runs; do \
    case $$run in shift_*) mode=shift sdc=$(TOP_SHIFT_SDC);; *) mode=func sdc=$(TOP_SDC);; esac; \
    corner=$${run#shift_}; \
    if [ $$corner = SS ]; then sides="max min"; else sides=min; fi; \
    FLAT_MODE=$$mode FLAT_SDC=$$sdc FLAT_CORNER=$$corner FLAT_SIDES="$$sides" FLAT_OUT=$(1)/$$run \
      $(STA) -no_init -no_splash -exit signoff/flat_timing.tcl > $(1)/$$run.log 2>&1 & \
    eval pid_$$run=$$!; \
  done; \
  failed=""; \
  for run in $$runs; do \
    eval wait \$$pid_$$run; status=$$?; \
    grep -q "^FLAT $$(echo $$run | tr _ ' ') verdict PASS" $(1)/$$run.log && [ $$status -eq 0 ] \
    || failed="$$failed $$run (exit $$status)"; \
  done; \
  for run in $$runs; do grep -h "^FLAT" $(1)/$$run.log; done; \
  [ -z "$$failed" ] && echo "flat timing: PASS" \
  || { echo "flat timing: FAIL in$$failed, see $(1)"; false; }; }
endef

flat-timing:
	@$(call flat_timing,$(FLAT_BUILD),$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_BANK_NETLIST),$(FLAT_BANK_SPEF),$(FLAT_BANKS))

# Outside CI and sign-off. The target passes only when every run fails for its own cause: the
# parasitics of u_bank5 left out, the bank's placed netlist in place of its final one, and in the
# shift mode a scan_en budget of 4500 ps late and 2000 ps early, which the arrivals miss on both
# sides, and the scan_en pin of u_bank3 cut from the top's tree in a copy of the top netlist.
FLAT_FAULT_BUILD := $(OWN_BUILD)/faults

flat-timing-faults:
	@echo "flat timing without the parasitics of u_bank5"
	@if $(call flat_timing,$(FLAT_FAULT_BUILD)/flat_spef,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_BANK_NETLIST),$(FLAT_BANK_SPEF),$(filter-out u_bank5,$(FLAT_BANKS)),SS FF); then \
	  echo "flat-timing-faults: the missing parasitics passed"; exit 1; \
	fi
	@grep -q "^FLAT SS FAIL .* drivers without parasitics in u_bank5" $(FLAT_FAULT_BUILD)/flat_spef/SS.log \
	  || { echo "flat-timing-faults: the missing parasitics failed for another cause"; exit 1; }
	@echo "flat timing with the placed bank netlist"
	@if $(call flat_timing,$(FLAT_FAULT_BUILD)/flat_netlist,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(BANK_BUILD)/3_place.v,$(FLAT_BANK_SPEF),$(FLAT_BANKS),SS FF); then \
	  echo "flat-timing-faults: the placed bank netlist passed"; exit 1; \
	fi
	@grep -q "^FLAT SS FAIL .* not found in u_bank\|^FLAT SS FAIL cell .* has no library view" $(FLAT_FAULT_BUILD)/flat_netlist/SS.log \
	  || { echo "flat-timing-faults: the placed bank netlist failed for another cause"; exit 1; }
	@echo "flat timing in the shift mode with a scan_en budget of 4500 ps late and 2000 ps early"
	@if $(call flat_timing,$(FLAT_FAULT_BUILD)/flat_scan_budget,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_BANK_NETLIST),$(FLAT_BANK_SPEF),$(FLAT_BANKS),shift_SS shift_FF,4500 2000); then \
	  echo "flat-timing-faults: the scan_en budget passed"; exit 1; \
	fi
	@grep -q "^FLAT shift SS FAIL scan_en of u_bank[0-7] arrives .* late, over the budget of 4500 ps" $(FLAT_FAULT_BUILD)/flat_scan_budget/shift_SS.log \
	  && grep -q "^FLAT shift FF FAIL scan_en of u_bank[0-7] arrives .* early, under the budget of 2000 ps" $(FLAT_FAULT_BUILD)/flat_scan_budget/shift_FF.log \
	  || { echo "flat-timing-faults: the scan_en budget failed for another cause"; exit 1; }
	@echo "flat timing in the shift mode with scan_en of u_bank3 cut from the top's tree"
	@mkdir -p $(FLAT_FAULT_BUILD)/scan_cut
	@sed '/^ *l1d_bank u_bank3 (/,/);/s/\.scan_en([^)]*)/.scan_en()/' $(FLAT_TOP_NETLIST) > $(FLAT_FAULT_BUILD)/scan_cut/l1d.v
	@test $$(diff $(FLAT_TOP_NETLIST) $(FLAT_FAULT_BUILD)/scan_cut/l1d.v | grep -c '^<') -eq 1 \
	  || { echo "flat-timing-faults: the scan_en pin of u_bank3 was not found"; exit 1; }
	@if $(call flat_timing,$(FLAT_FAULT_BUILD)/flat_scan_cut,$(FLAT_FAULT_BUILD)/scan_cut/l1d.v,$(FLAT_TOP_SPEF),$(FLAT_BANK_NETLIST),$(FLAT_BANK_SPEF),$(FLAT_BANKS),shift_SS shift_FF); then \
	  echo "flat-timing-faults: the cut scan_en passed"; exit 1; \
	fi
	@grep -q "^FLAT shift SS FAIL scan_en of u_bank3 has no late arrival" $(FLAT_FAULT_BUILD)/flat_scan_cut/shift_SS.log \
	  && grep -q "^FLAT shift FF FAIL scan_en of u_bank3 has no early arrival" $(FLAT_FAULT_BUILD)/flat_scan_cut/shift_FF.log \
	  || { echo "flat-timing-faults: the cut scan_en failed for another cause"; exit 1; }
	@echo "flat-timing-faults: all four faults found"

# FOUR-STATE RESET CHECK FAULT
# Outside CI and sign-off. The reset check runs on a copy of the L2 port whose l2_req_valid has no
# reset, and passes only when the bench reports that output unknown.
XCHECK_FAULT_BUILD := $(OWN_BUILD)/faults/xcheck

.PHONY: xcheck-faults

xcheck-faults:
	@rm -rf $(XCHECK_FAULT_BUILD) && mkdir -p $(XCHECK_FAULT_BUILD)
	@sed "/l2_req_valid <= 1'b0;/d" rtl/l2_port.sv > $(XCHECK_FAULT_BUILD)/l2_port.sv
	@test $$(diff rtl/l2_port.sv $(XCHECK_FAULT_BUILD)/l2_port.sv | grep -c '^<') -eq 1 \
	  || { echo "xcheck-faults: the reset of l2_req_valid was not found"; exit 1; }
	@printf '%s\n' $(patsubst rtl/l2_port.sv,$(XCHECK_FAULT_BUILD)/l2_port.sv,$(TB_RTL)) $(TB_CELLS) $(TB_XFILES) \
	  > $(XCHECK_FAULT_BUILD)/xcheck.f
	@echo "reset check with l2_req_valid left out of reset"
	@if $(SIM) -f $(XCHECK_FAULT_BUILD)/xcheck.f --timescale 1ns/1ps --top l1d_xcheck_tb \
	    > $(XCHECK_FAULT_BUILD)/sim.log 2>&1; then \
	  tail -3 $(XCHECK_FAULT_BUILD)/sim.log; echo "xcheck-faults: the missing reset passed"; exit 1; \
	fi
	@grep -h "^XCHECK FAIL" $(XCHECK_FAULT_BUILD)/sim.log | head -2
	@grep -h "^BENCH" $(XCHECK_FAULT_BUILD)/sim.log
	@grep -q "^XCHECK FAIL" $(XCHECK_FAULT_BUILD)/sim.log \
	  || { echo "xcheck-faults: the run failed without an unknown output, see $(XCHECK_FAULT_BUILD)/sim.log"; exit 1; }
	@echo "xcheck-faults: the missing reset found"

# FLOORPLAN CHECK FAULTS
# Outside CI and sign-off. Each floorplan check reads a copy of its placed DEF with one fault, and the
# target passes only when the checks report all three: the first data SRAM of the bank in S, u_bank0
# of the top in FN, and the top's scan_out[0] cut from the port buffer that ends chain 0.
FLOORPLAN_FAULT_BUILD := $(OWN_BUILD)/faults/floorplan

.PHONY: floorplan-check-faults

floorplan-check-faults:
	@rm -rf $(FLOORPLAN_FAULT_BUILD) && mkdir -p $(FLOORPLAN_FAULT_BUILD)
	@sed 's/^\(    - u_data\/g_data\\\[0\\\]\.u_data\/u_macro fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) [A-Z]* ;/\1 S ;/' \
	  $(BANK_BUILD)/3_place.def > $(FLOORPLAN_FAULT_BUILD)/l1d_bank.def
	@sed 's/^\(    - u_bank0 l1d_bank + FIXED ( [0-9]* [0-9]* )\) [A-Z]* ;/\1 FN ;/' \
	  $(TOP_BUILD)/pnr/place.def > $(FLOORPLAN_FAULT_BUILD)/l1d.def
	@test $$(diff $(BANK_BUILD)/3_place.def $(FLOORPLAN_FAULT_BUILD)/l1d_bank.def | grep -c '^<') -eq 1 \
	  && test $$(diff $(TOP_BUILD)/pnr/place.def $(FLOORPLAN_FAULT_BUILD)/l1d.def | grep -c '^<') -eq 1 \
	  || { echo "floorplan-check-faults: a macro to turn was not found"; exit 1; }
	@echo "bank floorplan check with the first data SRAM turned to S"
	@if CHECK_FLOORPLAN_DEF=$(BANK_BUILD)/2_floorplan.def CHECK_PLACED_DEF=$(FLOORPLAN_FAULT_BUILD)/l1d_bank.def \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/check_floorplan.tcl > $(FLOORPLAN_FAULT_BUILD)/bank.log 2>&1; then \
	  echo "floorplan-check-faults: the turned SRAM passed"; exit 1; \
	fi
	@grep -h "^FAULT\|^floorplan check" $(FLOORPLAN_FAULT_BUILD)/bank.log
	@grep -q "^FAULT macro u_data/g_data.*u_macro stands in R180" $(FLOORPLAN_FAULT_BUILD)/bank.log \
	  || { echo "floorplan-check-faults: the bank check failed for another cause"; exit 1; }
	@echo "top floorplan check with u_bank0 turned to FN"
	@if TOP_DEF=$(FLOORPLAN_FAULT_BUILD)/l1d.def BANK_LEF=$(TOP_BANK_LEF) \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/check_floorplan_top.tcl > $(FLOORPLAN_FAULT_BUILD)/top.log 2>&1; then \
	  echo "floorplan-check-faults: the turned bank passed"; exit 1; \
	fi
	@grep -h "^FAULT\|^check_floorplan_top" $(FLOORPLAN_FAULT_BUILD)/top.log
	@grep -q "^FAULT banks: u_bank0 is MY" $(FLOORPLAN_FAULT_BUILD)/top.log \
	  || { echo "floorplan-check-faults: the top check failed for another cause"; exit 1; }
	@echo "top floorplan check with scan_out[0] cut from its chain"
	@sed 's/^\(    - scan_out\[0\] ( PIN scan_out\[0\] ) \)( [^ ]* Y ) /\1/' $(TOP_BUILD)/pnr/place.def > $(FLOORPLAN_FAULT_BUILD)/l1d_scan.def
	@test $$(diff $(TOP_BUILD)/pnr/place.def $(FLOORPLAN_FAULT_BUILD)/l1d_scan.def | grep -c '^<') -eq 1 \
	  || { echo "floorplan-check-faults: the scan_out[0] net was not found"; exit 1; }
	@if TOP_DEF=$(FLOORPLAN_FAULT_BUILD)/l1d_scan.def BANK_LEF=$(TOP_BANK_LEF) \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/check_floorplan_top.tcl > $(FLOORPLAN_FAULT_BUILD)/top_scan.log 2>&1; then \
	  echo "floorplan-check-faults: the cut chain passed"; exit 1; \
	fi
	@grep -h "^FAULT\|^check_floorplan_top" $(FLOORPLAN_FAULT_BUILD)/top_scan.log
	@grep -q "^FAULT scan: scan_out\[0\] of u_bank0 does not reach scan_out\[0\]" $(FLOORPLAN_FAULT_BUILD)/top_scan.log \
	  || { echo "floorplan-check-faults: the top check failed for another cause"; exit 1; }
	@echo "floorplan-check-faults: all three faults found"

# STATIC DROP WITH THE BANKS' CURRENT SPREAD
# The sign-off's drop run draws each bank's current from the middle of its strap pins. This check
# places it where the bank's own drop run puts it, on every via from its M5 straps, and adds the
# bank's own drop at each position. It reads both sign-off runs' power and drop results.
IR_BUILD := $(OWN_BUILD)/ir
IR_DEF ?= $(TOP_BUILD)/final/l1d.def
IR_TOP_POWER ?= $(BUILD)/signoff/l1d/power/instances.tsv
IR_BANK_RUN ?= $(BUILD)/signoff/l1d_bank
IR_TOP_SHARE := 2.55
IR_TOTAL_LIMIT := 3.0
IR_FAULT ?=

.PHONY: ir-spread ir-spread-faults

# $(call ir_spread,WORK FOLDER,FAULT)
define ir_spread
rm -rf $(1) && mkdir -p $(1) \
&& for rail in VDD VSS; do \
  drop=$$(python3 -c "import json,sys; r=json.load(open('$(IR_BANK_RUN)/report.json')); \
items=[i for i in r['checks']['ir']['items'] if i['name']=='drop/'+sys.argv[1]]; \
print(items[0]['text'].split()[0])" $$rail) || { echo "ir spread: no bank drop for $$rail"; exit 1; }; \
  IR_NET=$$rail IR_OUT=$(1)/$$rail IR_VOLTS=0.7 IR_TOP_SHARE=$(IR_TOP_SHARE) IR_TOTAL_LIMIT=$(IR_TOTAL_LIMIT) \
  IR_BANK_DROP=$$drop IR_LEFS="$(ASAP7_LEFS) $(TOP_BANK_LEF)" IR_DEF=$(IR_DEF) \
  IR_RC_FILE=$(ASAP7)/setRC.tcl IR_TOP_POWER=$(IR_TOP_POWER) \
  IR_BANK_CURRENTS=$(IR_BANK_RUN)/ir/$$rail.current.csv IR_BUMPS=signoff/l1d_bumps.toml IR_FAULT="$(2)" \
  $(OPENROAD) -no_init -no_splash -threads 1 -exit signoff/ir_spread.tcl > $(1)/$$rail.log 2>&1 & \
  eval pid_$$rail=$$!; \
done; \
wait $$pid_VDD; vdd=$$?; wait $$pid_VSS; vss=$$?; \
grep -h "^IR " $(1)/VDD.log $(1)/VSS.log | grep -v "resistance"; \
[ $$vdd -eq 0 ] && [ $$vss -eq 0 ] && grep -q "^IR VDD verdict PASS" $(1)/VDD.log && grep -q "^IR VSS verdict PASS" $(1)/VSS.log \
&& echo "ir spread: PASS" || { echo "ir spread: FAIL (VDD exit $$vdd, VSS exit $$vss), see $(1)"; false; }
endef

ir-spread:
	@$(call ir_spread,$(IR_BUILD),$(IR_FAULT))

# Outside CI and sign-off. Passes only when the check fails with the M8 straps over u_bank2 taken out.
ir-spread-faults:
	@if $(call ir_spread,$(OWN_BUILD)/faults/ir,M8 181 2 305 193); then \
	  echo "ir-spread-faults: the grid without M8 over u_bank2 passed"; exit 1; \
	fi
	@grep -q "^IR VDD FAIL u_bank2" $(OWN_BUILD)/faults/ir/VDD.log \
	  || { echo "ir-spread-faults: the check failed for another cause"; exit 1; }
	@echo "ir-spread-faults: the missing straps were found"
