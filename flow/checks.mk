# Own checks that sign-off does not make: scan shift, four-state reset and SLVT share

PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys

# Database stage that the layout checks read: place now, final once routing exists
CHECK_STAGE ?= place
CHECKS := build/checks

.PHONY: own-checks own-checks-cases
.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-case
.PHONY: reset-x reset-x-slice reset-x-top reset-x-case
.PHONY: slvt-share slvt-share-slice slvt-share-top slvt-share-case

own-checks: scan-shift reset-x slvt-share
own-checks-cases: scan-shift-case reset-x-case slvt-share-case

# A check's output, kept beside its scratch folder: $(1) level, $(2) check, $(3) command
define own_check
	@mkdir -p $(CHECKS)/$(1)
	@set -o pipefail; $(3) 2>&1 | tee $(CHECKS)/$(1)/$(2).txt
endef

# A faulted case must fail, with every item that its '# fails:' lines name:
# $(1) command, $(2) output, $(3) case file
define expect_failure
	@mkdir -p $(CHECKS)/cases
	@$(1) > $(2) 2>&1; status=$$?; cat $(2); \
	  if [ $$status -eq 0 ]; then echo "the check passed the faulted case $(3)"; exit 1; fi; \
	  sed -n 's/^# fails: //p' $(3) | { missed=0; while read -r item; do \
	    grep -q "^FAIL $$item[: ]" $(2) || { echo "the check missed $$item in $(3)"; missed=1; }; \
	  done; exit $$missed; } || exit 1; \
	  echo "the check failed the faulted case $(3) as expected"
endef

# Scan shift, on the netlist written from each database; the top runs through the slices' chains
scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: build/raq_slice/$(CHECK_STAGE).odb
	$(call own_check,raq_slice,scan_shift,$(PYTHON) scripts/scan_shift.py --level raq_slice --db $< \
	  --out $(CHECKS)/raq_slice/scan_shift)

scan-shift-top: build/raq_top/$(CHECK_STAGE).odb build/raq_slice/$(CHECK_STAGE).odb
	$(call own_check,raq_top,scan_shift,$(PYTHON) scripts/scan_shift.py --level raq_top --db $< \
	  --block raq_slice=build/raq_slice/$(CHECK_STAGE).odb --out $(CHECKS)/raq_top/scan_shift)

SCAN_CASE := tests/cases/own_scan_shift_faults.tcl
scan-shift-case: build/raq_slice/$(CHECK_STAGE).odb
	@mkdir -p $(CHECKS)/cases
	@DB=$< OUT=$(CHECKS)/cases/scan_shift_faults.odb $(OPENROAD) -exit -no_init -threads 1 \
	  -log $(CHECKS)/cases/scan_shift_faults.log $(SCAN_CASE) > /dev/null \
	  || { tail -n 5 $(CHECKS)/cases/scan_shift_faults.log; echo "$(SCAN_CASE) could not be applied"; exit 1; }
	$(call expect_failure,$(PYTHON) scripts/scan_shift.py --level raq_slice \
	  --db $(CHECKS)/cases/scan_shift_faults.odb --out $(CHECKS)/cases/scan_shift,$(CHECKS)/cases/scan_shift.txt,$(SCAN_CASE))

# Four-state reset, on the synthesized netlists; the top runs with the slice's netlist in place
reset-x: reset-x-slice reset-x-top

reset-x-slice: build/raq_slice/synth.v
	$(call own_check,raq_slice,reset_x,$(PYTHON) scripts/reset_x.py --level raq_slice --netlist $< \
	  --out $(CHECKS)/raq_slice/reset_x)

reset-x-top: build/raq_top/synth.v build/raq_slice/synth.v
	$(call own_check,raq_top,reset_x,$(PYTHON) scripts/reset_x.py --level raq_top --netlist $< \
	  --block raq_slice=build/raq_slice/synth.v --out $(CHECKS)/raq_top/reset_x)

RESET_CASE := tests/cases/own_reset_x_root_gate.tcl
reset-x-case: build/raq_slice/synth.v
	@mkdir -p $(CHECKS)/cases
	@$(PYTHON) scripts/cell_models.py $(CHECKS)/cases/cells.v $< --models rtl/models/*.sv > /dev/null
	@IN=$< CELLS=$(CHECKS)/cases/cells.v OUT=$(CHECKS)/cases/reset_x_root_gate.v \
	  $(YOSYS) -q -l $(CHECKS)/cases/reset_x_root_gate.log -c $(RESET_CASE) \
	  || { echo "$(RESET_CASE) could not be applied"; exit 1; }
	$(call expect_failure,$(PYTHON) scripts/reset_x.py --level raq_slice \
	  --netlist $(CHECKS)/cases/reset_x_root_gate.v --out $(CHECKS)/cases/reset_x,$(CHECKS)/cases/reset_x.txt,$(RESET_CASE))

# SLVT share of each database
slvt-share: slvt-share-slice slvt-share-top

slvt-share-slice: build/raq_slice/$(CHECK_STAGE).odb
	$(call own_check,raq_slice,slvt_share,DB=$< $(OPENROAD) -exit -no_init -threads 1 scripts/slvt_share.tcl \
	  | grep -E '^(PASS|FAIL|\[ERROR|Error)')

slvt-share-top: build/raq_top/$(CHECK_STAGE).odb
	$(call own_check,raq_top,slvt_share,DB=$< $(OPENROAD) -exit -no_init -threads 1 scripts/slvt_share.tcl \
	  | grep -E '^(PASS|FAIL|\[ERROR|Error)')

SLVT_CASE := tests/cases/own_slvt_share_swap.tcl
slvt-share-case: build/raq_slice/$(CHECK_STAGE).odb
	@mkdir -p $(CHECKS)/cases
	@DB=$< OUT=$(CHECKS)/cases/slvt_share_swap.odb $(OPENROAD) -exit -no_init -threads 1 \
	  -log $(CHECKS)/cases/slvt_share_swap.log $(SLVT_CASE) > /dev/null \
	  || { tail -n 5 $(CHECKS)/cases/slvt_share_swap.log; echo "$(SLVT_CASE) could not be applied"; exit 1; }
	$(call expect_failure,DB=$(CHECKS)/cases/slvt_share_swap.odb $(OPENROAD) -exit -no_init -threads 1 \
	  scripts/slvt_share.tcl,$(CHECKS)/cases/slvt_share.txt,$(SLVT_CASE))
