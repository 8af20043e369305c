# CONTINUOUS INTEGRATION
# Each target is one step of .ci/run. The sign-off runs write to folders of their own.
CI_BUILD := $(BUILD)/ci
CI_JOBS ?= 12

.PHONY: ci-bank-function ci-top-function ci-top-early

ci-bank-function:
	signoff run signoff/l1d_bank.toml --only lock,design,bench -j 4 --out $(CI_BUILD)/bank_function

ci-top-function:
	signoff run signoff/l1d.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_BUILD)/top_function

ci-top-early: top-synth
	signoff run signoff/l1d.toml --early $(BUILD)/l1d/synth/l1d.v -j 4 --out $(CI_BUILD)/top_early

# FULL SIGN-OFF
# Rebuilds every level to GDS and runs the sign-off command on each level, then the
# project's own checks. Every part runs; the target fails at the end if any failed.
# The bank's run comes first: the top's run takes the bank's power and its levels check from
# the bank's own report, which must already say PASS for the same GDS. The top's run (most
# of the time, most of it drc) then goes in the background on 10 cores, and the own checks
# that read only the layouts use the other four. Flat timing (about 8 GB a session) waits
# for the top's run. The sign-off command judges the static drop of each level; the grid
# analysis make ir-spread is not part of the verdict.
# SIGNOFF_FLAGS passes --record or --release to both.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: bank-gds bank-views bank-abstract top-gds
	@failed=0; mkdir -p $(BUILD)/signoff; \
	signoff run signoff/l1d_bank.toml -j 12 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/l1d_bank || failed=1; \
	signoff run signoff/l1d.toml -j 10 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/l1d \
	  > $(BUILD)/signoff/l1d.log 2>&1 & top=$$!; \
	$(MAKE) bank-check && grep -h "^floorplan check" $(BANK_BUILD)/logs/check_floorplan.log || failed=1; \
	$(MAKE) top-check && grep -h "^check_floorplan_top" $(TOP_BUILD)/logs/check_floorplan.log || failed=1; \
	$(MAKE) xcheck || failed=1; \
	$(MAKE) scan-shift-bank || failed=1; \
	$(MAKE) scan-shift-top || failed=1; \
	$(MAKE) vt-share || failed=1; \
	wait $$top || failed=1; cat $(BUILD)/signoff/l1d.log; \
	$(MAKE) flat-timing || failed=1; \
	exit $$failed
