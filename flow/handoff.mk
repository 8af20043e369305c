HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= $(THREADS)

# The top's final stage writes no database of its own, so the ECO stage's is the final one.
TOP_FINAL_DB := $(TOP_BUILD)/pnr/route_eco.odb
BANK_FINAL_DB := $(BANK_BUILD)/6_final.odb
EXTRACT_RULES := $(ASAP7)/rcx_patterns.rules

.PHONY: handoff handoff-sdc-faults

# VIEWS AND THEIR SOURCES
# Each entry is VIEW=SOURCE for the manifest: the flow's file for a copy, the database for a view
# written here, and the constraints with their layout for the SDC.
HANDOFF_SOURCES := \
  gds/l1d_bank.gds=$(BANK_BUILD)/final/l1d_bank.gds \
  gds/l1d.gds=$(TOP_BUILD)/final/l1d.gds \
  lef/l1d_bank.lef=$(BANK_BUILD)/l1d_bank.lef \
  lef/l1d.lef=$(TOP_FINAL_DB) \
  $(foreach corner,$(HANDOFF_CORNERS),lib/l1d_bank_$(corner).lib=$(BANK_BUILD)/views/l1d_bank_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),lib/l1d_$(corner).lib=$(TOP_FINAL_DB)) \
  verilog/l1d_bank.v=$(BANK_FINAL_DB) \
  verilog/l1d_bank_physical.v=$(BANK_FINAL_DB) \
  verilog/l1d.v=$(TOP_FINAL_DB) \
  verilog/l1d_physical.v=$(TOP_FINAL_DB) \
  $(foreach corner,$(HANDOFF_CORNERS),spef/l1d_bank_$(corner).spef=$(BANK_FINAL_DB)) \
  $(foreach corner,$(HANDOFF_CORNERS),spef/l1d_$(corner).spef=$(TOP_FINAL_DB)) \
  $(foreach mode,$(HANDOFF_MODES),sdc/l1d_bank_$(mode).sdc=$(BANK_SDC:_func.sdc=_$(mode).sdc)+$(BANK_FINAL_DB)) \
  $(foreach mode,$(HANDOFF_MODES),sdc/l1d_$(mode).sdc=$(TOP_SDC:_func.sdc=_$(mode).sdc)+$(TOP_FINAL_DB)) \
  $(foreach run,SS FF shift_SS shift_FF,timing/flat_$(run).txt=$(FLAT_BUILD)/$(run)/summary.txt)
HANDOFF_VIEWS := $(foreach entry,$(HANDOFF_SOURCES),$(firstword $(subst =, ,$(entry))))

BANK_HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/l1d_bank_$(corner).lib)
TOP_HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/l1d_$(corner).lib)
BANK_HANDOFF_NETLISTS := $(HANDOFF)/verilog/l1d_bank.v $(HANDOFF)/verilog/l1d_bank_physical.v
TOP_HANDOFF_NETLISTS := $(HANDOFF)/verilog/l1d.v $(HANDOFF)/verilog/l1d_physical.v
BANK_HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/l1d_bank_$(corner).spef)
TOP_HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/l1d_$(corner).spef)
BANK_HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/l1d_bank_$(mode).sdc)
TOP_HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/l1d_$(mode).sdc)
HANDOFF_TIMING := $(foreach run,SS FF shift_SS shift_FF,$(HANDOFF)/timing/flat_$(run).txt)

handoff: bank-gds bank-views bank-abstract top-gds $(HANDOFF)/MANIFEST

# $(call handoff_copy,SOURCE,VIEW) and $(call handoff_move,SOURCE,VIEW): a view appears whole or not at all.
define handoff_copy
	@test -s $(1) || { echo "handoff: no $(1)"; exit 1; }
	@mkdir -p $(dir $(2))
	cp $(1) $(2).part
	@mv $(2).part $(2)
endef

define handoff_move
	@test -s $(1) || { echo "handoff: no $(1)"; exit 1; }
	@mkdir -p $(dir $(2))
	@mv $(1) $(2)
endef

# SESSIONS
# The layout sessions of the hand-off run on their own thread count. The setting is private, so
# the flow stages that they depend on keep theirs and their input hashes.
HANDOFF_SESSIONS := $(HANDOFF)/lef/l1d.lef $(TOP_HANDOFF_LIBS) $(BANK_HANDOFF_NETLISTS) $(TOP_HANDOFF_NETLISTS) \
  $(BANK_HANDOFF_SPEFS) $(TOP_HANDOFF_SPEFS) $(BANK_HANDOFF_SDCS) $(TOP_HANDOFF_SDCS)
$(HANDOFF_SESSIONS): private THREADS := $(HANDOFF_THREADS)

HANDOFF_TOP_SESSIONS := $(HANDOFF)/lef/l1d.lef $(TOP_HANDOFF_LIBS) $(TOP_HANDOFF_NETLISTS) $(TOP_HANDOFF_SPEFS) $(TOP_HANDOFF_SDCS)
$(HANDOFF_TOP_SESSIONS): private export FLOW_DIR = flow/top
$(HANDOFF_TOP_SESSIONS): private export PLATFORM_DIR = $(ASAP7)
$(HANDOFF_TOP_SESSIONS): private export LIB_FILES = $(ASAP7_SS_LIBS)
$(HANDOFF_TOP_SESSIONS): private export ADDITIONAL_LIBS = $(ASAP7_SRAM_LIBS)
$(HANDOFF_TOP_SESSIONS): private export BANK_VIEWS = $(TOP_BANK_VIEWS)
$(HANDOFF_TOP_SESSIONS): private export SDC_FILE = $(TOP_SDC)
$(HANDOFF_TOP_SESSIONS): private export RESULTS_DIR = $(TOP_BUILD)/pnr
$(HANDOFF_TOP_SESSIONS): private export FINAL_DIR = $(TOP_BUILD)/final

# FINAL DATABASES
# Hashed once here; every view written from a database hashes this file in its place.
$(HANDOFF_WORK)/bank_db.hash: $(BANK_BUILD)/final.stamp FORCE
	$(call input_hash,$@,$(BANK_FINAL_DB) $(BANK_BUILD)/final/l1d_bank.spef,)

$(HANDOFF_WORK)/top_db.hash: $(TOP_BUILD)/final.stamp FORCE
	$(call input_hash,$@,$(TOP_FINAL_DB) $(TOP_BUILD)/final/l1d.spef,)

# GDS
# Copies of the flows' streams; the top's has the eight banks' layouts merged.
$(HANDOFF)/gds/l1d_bank.gds: $(BANK_BUILD)/gds.stamp
	$(call handoff_copy,$(BANK_BUILD)/final/l1d_bank.gds,$@)

$(HANDOFF)/gds/l1d.gds: $(TOP_BUILD)/gds.stamp
	$(call handoff_copy,$(TOP_BUILD)/final/l1d.gds,$@)

# LEF
$(HANDOFF)/lef/l1d_bank.lef: $(BANK_BUILD)/abstract.stamp
	$(call handoff_copy,$(BANK_BUILD)/l1d_bank.lef,$@)

$(HANDOFF_WORK)/abstract_l1d.hash: $(HANDOFF_WORK)/top_db.hash FORCE
	$(call input_hash,$@,$< flow/top/abstract.tcl,$(PNR))

$(HANDOFF)/lef/l1d.lef: private export ABSTRACT_LEF = $(HANDOFF_WORK)/l1d.lef
$(HANDOFF)/lef/l1d.lef: $(HANDOFF_WORK)/abstract_l1d.hash
	$(call layout,flow/top/abstract.tcl,$(HANDOFF_WORK)/logs/abstract_l1d.log)
	$(call handoff_move,$(HANDOFF_WORK)/l1d.lef,$@)

# LIBERTY
# The bank's views come from its flow. The top's are written one corner a session, from the
# bank's view of the same corner.
$(BANK_HANDOFF_LIBS): $(HANDOFF)/lib/l1d_bank_%.lib: $(BANK_BUILD)/views.stamp
	$(call handoff_copy,$(BANK_BUILD)/views/l1d_bank_$*.lib,$@)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/view_l1d_$(corner).hash): \
  $(HANDOFF_WORK)/view_l1d_%.hash: $(HANDOFF_WORK)/top_db.hash $(TOP_VIEWS_STAMP) FORCE
	$(call input_hash,$@,$< $(TOP_BANK_VIEWS)/l1d_bank_$*.lib $(TOP_SDC) $(TOP_SCRIPTS) flow/top/views.tcl,$(PNR))

$(TOP_HANDOFF_LIBS): private export VIEW_CORNER = $*
$(TOP_HANDOFF_LIBS): private export VIEW_DIR = $(HANDOFF_WORK)/views
$(TOP_HANDOFF_LIBS): $(HANDOFF)/lib/l1d_%.lib: $(HANDOFF_WORK)/view_l1d_%.hash
	$(call layout,flow/top/views.tcl,$(HANDOFF_WORK)/logs/view_l1d_$*.log)
	@grep -h "^VIEW" $(HANDOFF_WORK)/logs/view_l1d_$*.log
	$(call handoff_move,$(HANDOFF_WORK)/views/l1d_$*.lib,$@)

# NETLISTS
# With the physical-only cells (fill, tap, decap) for layout tools, and without them for simulation
# and equivalence.
$(HANDOFF_WORK)/netlist_l1d_bank.hash: $(HANDOFF_WORK)/bank_db.hash FORCE
	$(call input_hash,$@,$< flow/handoff_netlist.tcl,$(PNR))

$(BANK_HANDOFF_NETLISTS): private export NETLIST_DB = $(BANK_FINAL_DB)
$(BANK_HANDOFF_NETLISTS): private export NETLIST_LOGICAL = $(HANDOFF_WORK)/l1d_bank.v
$(BANK_HANDOFF_NETLISTS): private export NETLIST_PHYSICAL = $(HANDOFF_WORK)/l1d_bank_physical.v
$(BANK_HANDOFF_NETLISTS) &: $(HANDOFF_WORK)/netlist_l1d_bank.hash
	$(call layout,flow/handoff_netlist.tcl,$(HANDOFF_WORK)/logs/netlist_l1d_bank.log)
	@grep -h "^NETLIST" $(HANDOFF_WORK)/logs/netlist_l1d_bank.log
	$(call handoff_move,$(HANDOFF_WORK)/l1d_bank_physical.v,$(HANDOFF)/verilog/l1d_bank_physical.v)
	$(call handoff_move,$(HANDOFF_WORK)/l1d_bank.v,$(HANDOFF)/verilog/l1d_bank.v)

$(HANDOFF_WORK)/netlist_l1d.hash: $(HANDOFF_WORK)/top_db.hash FORCE
	$(call input_hash,$@,$< flow/handoff_netlist.tcl,$(PNR))

$(TOP_HANDOFF_NETLISTS): private export NETLIST_DB = $(TOP_FINAL_DB)
$(TOP_HANDOFF_NETLISTS): private export NETLIST_LOGICAL = $(HANDOFF_WORK)/l1d.v
$(TOP_HANDOFF_NETLISTS): private export NETLIST_PHYSICAL = $(HANDOFF_WORK)/l1d_physical.v
$(TOP_HANDOFF_NETLISTS) &: $(HANDOFF_WORK)/netlist_l1d.hash
	$(call layout,flow/handoff_netlist.tcl,$(HANDOFF_WORK)/logs/netlist_l1d.log)
	@grep -h "^NETLIST" $(HANDOFF_WORK)/logs/netlist_l1d.log
	$(call handoff_move,$(HANDOFF_WORK)/l1d_physical.v,$(HANDOFF)/verilog/l1d_physical.v)
	$(call handoff_move,$(HANDOFF_WORK)/l1d.v,$(HANDOFF)/verilog/l1d.v)

# PARASITICS
# One extraction a corner from the final database, with the platform's rules and via resistance.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/spef_l1d_bank_$(corner).hash): \
  $(HANDOFF_WORK)/spef_l1d_bank_%.hash: $(HANDOFF_WORK)/bank_db.hash FORCE
	$(call input_hash,$@,$< flow/handoff_extract.tcl flow/extraction.tcl flow/extract_def.tcl $(EXTRACT_RULES),$(PNR) $*)

$(BANK_HANDOFF_SPEFS): private export EXTRACT_DB = $(BANK_FINAL_DB)
$(BANK_HANDOFF_SPEFS): private export EXTRACT_PLATFORM := $(ASAP7)
$(BANK_HANDOFF_SPEFS): private export EXTRACT_LEFS := $(ASAP7_LEFS)
$(BANK_HANDOFF_SPEFS): private export EXTRACT_CORNER = $*
$(BANK_HANDOFF_SPEFS): private export EXTRACT_SPEF = $(HANDOFF_WORK)/l1d_bank_$*.spef
$(BANK_HANDOFF_SPEFS): $(HANDOFF)/spef/l1d_bank_%.spef: $(HANDOFF_WORK)/spef_l1d_bank_%.hash
	$(call layout,flow/handoff_extract.tcl,$(HANDOFF_WORK)/logs/spef_l1d_bank_$*.log)
	$(call handoff_move,$(HANDOFF_WORK)/l1d_bank_$*.spef,$@)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/spef_l1d_$(corner).hash): \
  $(HANDOFF_WORK)/spef_l1d_%.hash: $(HANDOFF_WORK)/top_db.hash FORCE
	$(call input_hash,$@,$< flow/handoff_extract.tcl flow/extraction.tcl flow/extract_def.tcl $(EXTRACT_RULES),$(PNR) $*)

$(TOP_HANDOFF_SPEFS): private export EXTRACT_DB = $(TOP_FINAL_DB)
$(TOP_HANDOFF_SPEFS): private export EXTRACT_PLATFORM := $(ASAP7)
$(TOP_HANDOFF_SPEFS): private export EXTRACT_LEFS := $(ASAP7_LEFS) $(TOP_BANK_LEF)
$(TOP_HANDOFF_SPEFS): private export EXTRACT_CORNER = $*
$(TOP_HANDOFF_SPEFS): private export EXTRACT_SPEF = $(HANDOFF_WORK)/l1d_$*.spef
$(TOP_HANDOFF_SPEFS): $(HANDOFF)/spef/l1d_%.spef: $(HANDOFF_WORK)/spef_l1d_%.hash
	$(call layout,flow/handoff_extract.tcl,$(HANDOFF_WORK)/logs/spef_l1d_$*.log)
	$(call handoff_move,$(HANDOFF_WORK)/l1d_$*.spef,$@)

# CONSTRAINTS
# Each mode's constraints with the port budgets' reference pin written out, then read back in a
# session of their own and compared with the committed file as read on the same layout.
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc_l1d_bank_$(mode).hash): \
  $(HANDOFF_WORK)/sdc_l1d_bank_%.hash: $(HANDOFF_WORK)/bank_db.hash FORCE
	$(call input_hash,$@,$< $(BANK_SDC:_func.sdc=_$*.sdc) $(BANK_BUDGETS) $(FLOW_SCRIPTS) flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl,$(PNR))

$(BANK_HANDOFF_SDCS): private export SDC_SETUP = flow/bank/setup.tcl
$(BANK_HANDOFF_SDCS): private export SDC_DB = $(BANK_FINAL_DB)
$(BANK_HANDOFF_SDCS): private export SDC_SPEF = $(BANK_BUILD)/final/l1d_bank.spef
$(BANK_HANDOFF_SDCS): private export SDC_SOURCE = $(BANK_SDC:_func.sdc=_$*.sdc)
$(BANK_HANDOFF_SDCS): private export SDC_LITERAL = $(HANDOFF_WORK)/sdc/l1d_bank_$*.sdc
$(BANK_HANDOFF_SDCS): private export SDC_COMMITTED_READ = $(HANDOFF_WORK)/sdc/l1d_bank_$*_committed.sdc
$(BANK_HANDOFF_SDCS): $(HANDOFF)/sdc/l1d_bank_%.sdc: $(HANDOFF_WORK)/sdc_l1d_bank_%.hash
	$(call layout,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/logs/sdc_l1d_bank_$*.log)
	@grep -h "^SDC" $(HANDOFF_WORK)/logs/sdc_l1d_bank_$*.log
	$(call layout,flow/handoff_sdc_check.tcl,$(HANDOFF_WORK)/logs/sdc_check_l1d_bank_$*.log)
	@grep -h "^SDC CHECK" $(HANDOFF_WORK)/logs/sdc_check_l1d_bank_$*.log
	$(call handoff_move,$(HANDOFF_WORK)/sdc/l1d_bank_$*.sdc,$@)

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc_l1d_$(mode).hash): \
  $(HANDOFF_WORK)/sdc_l1d_%.hash: $(HANDOFF_WORK)/top_db.hash $(TOP_VIEWS_STAMP) FORCE
	$(call input_hash,$@,$< $(TOP_SDC:_func.sdc=_$*.sdc) $(foreach corner,$(HANDOFF_CORNERS),$(TOP_BANK_VIEWS)/l1d_bank_$(corner).lib) $(TOP_SCRIPTS) flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl,$(PNR))

$(TOP_HANDOFF_SDCS): private export SDC_SETUP = flow/top/settings.tcl flow/top/libraries.tcl
$(TOP_HANDOFF_SDCS): private export SDC_DB = $(TOP_FINAL_DB)
$(TOP_HANDOFF_SDCS): private export SDC_SPEF = $(TOP_BUILD)/final/l1d.spef
$(TOP_HANDOFF_SDCS): private export SDC_SOURCE = $(TOP_SDC:_func.sdc=_$*.sdc)
$(TOP_HANDOFF_SDCS): private export SDC_LITERAL = $(HANDOFF_WORK)/sdc/l1d_$*.sdc
$(TOP_HANDOFF_SDCS): private export SDC_COMMITTED_READ = $(HANDOFF_WORK)/sdc/l1d_$*_committed.sdc
$(TOP_HANDOFF_SDCS): $(HANDOFF)/sdc/l1d_%.sdc: $(HANDOFF_WORK)/sdc_l1d_%.hash
	$(call layout,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/logs/sdc_l1d_$*.log)
	@grep -h "^SDC" $(HANDOFF_WORK)/logs/sdc_l1d_$*.log
	$(call layout,flow/handoff_sdc_check.tcl,$(HANDOFF_WORK)/logs/sdc_check_l1d_$*.log)
	@grep -h "^SDC CHECK" $(HANDOFF_WORK)/logs/sdc_check_l1d_$*.log
	$(call handoff_move,$(HANDOFF_WORK)/sdc/l1d_$*.sdc,$@)

# Outside CI. The check passes only when it fails on a copy of the bank's literal constraints from
# which the reference pin has been taken out.
handoff-sdc-faults: export SDC_SETUP = flow/bank/setup.tcl
handoff-sdc-faults: export SDC_DB = $(BANK_FINAL_DB)
handoff-sdc-faults: export SDC_LITERAL = $(HANDOFF_WORK)/faults/l1d_bank_func.sdc
handoff-sdc-faults: export SDC_COMMITTED_READ = $(HANDOFF_WORK)/sdc/l1d_bank_func_committed.sdc
handoff-sdc-faults: $(HANDOFF)/sdc/l1d_bank_func.sdc
	@mkdir -p $(HANDOFF_WORK)/faults
	@sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $< > $(HANDOFF_WORK)/faults/l1d_bank_func.sdc
	@if FLOW_THREADS=$(HANDOFF_THREADS) $(PNR) -exit flow/handoff_sdc_check.tcl > $(HANDOFF_WORK)/faults/check.log 2>&1; then \
	  echo "handoff-sdc-faults: the constraints without a reference pin passed"; exit 1; \
	fi
	@grep -h "^SDC CHECK FAIL" -A 2 $(HANDOFF_WORK)/faults/check.log \
	  || { echo "handoff-sdc-faults: the check failed for another cause, see $(HANDOFF_WORK)/faults/check.log"; exit 1; }
	@echo "handoff-sdc-faults: the missing reference pin was found"

# FLAT TIMING REPORTS
# Copied only while the flat run's inputs are the final netlists and parasitics of both levels.
$(FLAT_BUILD)/%/summary.txt:
	@echo "handoff: no $@, which make flat-timing writes"; exit 1

$(HANDOFF_TIMING): $(HANDOFF)/timing/flat_%.txt: $(FLAT_BUILD)/%/summary.txt $(TOP_BUILD)/final.stamp $(BANK_BUILD)/final.stamp
	@for file in $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_BANK_NETLIST) $(FLAT_BANK_SPEF); do \
	  cmp -s $$file $(FLAT_BUILD)/inputs/$$(basename $$file) \
	  || { echo "handoff: the flat timing in $(FLAT_BUILD) read another $$file (make flat-timing)"; exit 1; }; \
	done
	@grep -q "^verdict " $< || { echo "handoff: $< has no verdict"; exit 1; }
	$(call handoff_copy,$<,$@)

# MANIFEST
# Rewritten on every call, with the commit of the tree that the views were checked against.
$(HANDOFF)/MANIFEST: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)) FORCE
	@commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain) || exit 1; \
	{ echo "Manacor-L1 hand-off views"; \
	  echo "commit $$commit, working tree $$(if [ -z "$$changes" ]; then echo clean; else echo dirty; fi)"; \
	  echo "written $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo "Copies name the flow's file, written views the database they come from. The SPEF files of"; \
	  echo "the three corners carry the same values, since the platform's extraction rules hold one model."; \
	  echo; \
	  printf '%-30s %s\n' view source; \
	  $(foreach entry,$(HANDOFF_SOURCES),printf '%-30s %s\n' $(firstword $(subst =, ,$(entry))) '$(subst +, on ,$(lastword $(subst =, ,$(entry))))';) \
	} > $@.part
	@cd $(HANDOFF) && sha256sum $(HANDOFF_VIEWS) > SHA256SUMS
	@mv $@.part $@
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF), see MANIFEST"
