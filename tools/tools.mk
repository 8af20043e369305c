# TOOLS
export FLOW_HOME ?= /opt/orfs/flow
SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck
SIMULATOR ?= poppy
SIM ?= $(SIMULATOR) sim --threads $(THREADS) --build-threads $(THREADS)
OPENROAD ?= openroad
THREADS := 4

.PHONY: tools-check

tools-check:
	@for tool in $(SYNTH) $(PNR) $(EQUIV) $(SIMULATOR) $(OPENROAD); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@$(SYNTH) --version | head -1
	@$(PNR) -version | head -1
	@$(EQUIV) --version | head -1

# LIBRARIES
# Slow corner of the three thresholds, then the SRAM views, whose units (ns, pF) must not come first.
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_SS_LIBS := $(foreach flavour,LVT RVT SLVT, \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)
ASAP7_SRAM_LIBS := $(ASAP7)/lib/NLDM/fakeram_256x128.lib $(ASAP7)/lib/NLDM/fakeram_32x46.lib
ASAP7_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram_32x46.lef

# Files and settings that every synthesis reads, for the input hashes of flow.mk.
SYNTH_INPUTS := tools/synth.tcl tools/tools.mk
SYNTH_SETTINGS := $(SYNTH) $(THREADS) $(ASAP7_SS_LIBS) $(ASAP7_SRAM_LIBS)

# SYNTHESIS
# $(call synthesize,TOP,RTL FILES,SDC,OUTPUT FOLDER,BLACK BOXES,PARAMETERS)
# Writes OUTPUT/TOP.v, the reports and the stages that guide the equivalence check.
define synthesize
	@mkdir -p $(4)
	@echo "synthesis of $(1) into $(4)"
	@SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_BLACKBOX="$(5)" SYNTH_PARAMETERS="$(6)" \
	  SYNTH_CELL_LIBS="$(ASAP7_SS_LIBS)" SYNTH_MACRO_LIBS="$(ASAP7_SRAM_LIBS)" SYNTH_LEFS="$(ASAP7_LEFS)" \
	  SYNTH_THREADS=$(THREADS) $(SYNTH) tools/synth.tcl > $(4)/synth.log 2>&1 \
	  || { tail -30 $(4)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(4)/synth.log || true
endef

# LAYOUT
# Options of the place-and-route tool's own, which the layout stages add by command.
export LAYOUT_OPTIONS := tools/layout_options.tcl

# $(call layout,SCRIPT,LOG): one stage of OpenROAD Tcl; the script's environment comes from the caller.
define layout
	@mkdir -p $(dir $(2))
	@echo "layout stage $(1), log $(2)"
	@FLOW_THREADS=$(THREADS) $(PNR) -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# $(call openroad,SCRIPT,LOG): scripts that read DEF with the open tools (pictures, checks).
define openroad
	@mkdir -p $(dir $(2))
	@echo "openroad $(1), log $(2)"
	@QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# EQUIVALENCE
# $(call prove,TOP,WORK FOLDER,NETLIST,STAGES,RTL FILES)
# scan_en is held low and the scan outputs are left out, so the swapped and stitched scan cells act as
# the plain flip-flops of the RTL.
EQUIV_INPUTS := tools/eqcheck.sh tools/strip_ports.py tools/tools.mk

define prove
	@echo "equivalence of $(3) and the RTL in $(2)"
	@EQCHECK_THREADS=$(THREADS) tools/eqcheck.sh $(1) $(2) $(3) $(4) "$(ASAP7_SS_LIBS) $(ASAP7_SRAM_LIBS)" $(5) \
	  || { tail -20 $(2)/eqcheck.log; exit 1; }
	@grep -h "Verdict" $(2)/eqcheck.log
endef
