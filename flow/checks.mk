# Own checks that sign-off does not make, on the placed or the routed layout

PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys

# Database stage that the layout checks read: place now, final once routing exists
CHECK_STAGE ?= place
CHECKS := build/checks

# Netlist and SPEF of a level at the stage: the routed flow writes its own, and before routing they are
# written here from the placed database, with placement estimates for both corners
CHECK_VIEWS = $(if $(filter final,$(CHECK_STAGE)),build/$(1),$(CHECKS)/$(1))/$(CHECK_STAGE)
CHECK_TOP_VIEWS := $(call CHECK_VIEWS,raq_top)
CHECK_SLICE_VIEWS := $(call CHECK_VIEWS,raq_slice)
VIEW_FILES = $(1).v $(1).slow.spef $(1).fast.spef

# Threads of one timer session, and sessions at once (two heavy jobs at most)
CHECK_THREADS ?= 2
CHECK_JOBS ?= 2

.PHONY: own-checks own-checks-final own-checks-cases
.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-case
.PHONY: reset-x reset-x-slice reset-x-top reset-x-case
.PHONY: slvt-share slvt-share-slice slvt-share-top slvt-share-case

.PHONY: flat-timing flat-timing-case clock-slew clock-slew-case idle-power idle-power-case
.PHONY: clock-slew-top clock-slew-slice clock-slew-case-top clock-slew-case-slice
.PHONY: utilization utilization-slice utilization-top utilization-case

own-checks: scan-shift reset-x slvt-share flat-timing clock-slew utilization idle-power
own-checks-cases: scan-shift-case reset-x-case slvt-share-case flat-timing-case clock-slew-case utilization-case \
  idle-power-case

# Every check on the routed databases; -k lets each check report after another has failed
own-checks-final:
	@$(MAKE) --no-print-directory -k own-checks CHECK_STAGE=final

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

# Four-state reset, on the netlists of the stage with their clock gates; the top runs with the slice's
# netlist in place
reset-x: reset-x-slice reset-x-top

reset-x-slice: $(CHECK_SLICE_VIEWS).v
	$(call own_check,raq_slice,reset_x,$(PYTHON) scripts/reset_x.py --level raq_slice --netlist $< \
	  --out $(CHECKS)/raq_slice/reset_x)

reset-x-top: $(CHECK_TOP_VIEWS).v $(CHECK_SLICE_VIEWS).v
	$(call own_check,raq_top,reset_x,$(PYTHON) scripts/reset_x.py --level raq_top --netlist $< \
	  --block raq_slice=$(CHECK_SLICE_VIEWS).v --out $(CHECKS)/raq_top/reset_x)

RESET_CASE := tests/cases/own_reset_x_root_gate.tcl
reset-x-case: $(CHECK_SLICE_VIEWS).v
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

# Netlist and estimated SPEF of a placed database, for the checks that read views before routing
$(CHECKS)/%/place.v $(CHECKS)/%/place.slow.spef $(CHECKS)/%/place.fast.spef: build/%/place.odb scripts/place_views.tcl
	@mkdir -p $(CHECKS)/$*
	@$(if $(filter raq_top,$*),SLICE_VIEWS=build/raq_slice) DB=$< NETLIST=$(CHECKS)/$*/place.v \
	  SPEF=$(CHECKS)/$*/place.slow.spef $(OPENROAD) -exit -no_init -threads 1 -log $(CHECKS)/$*/place_views.log \
	  scripts/place_views.tcl > /dev/null || { tail -n 5 $(CHECKS)/$*/place_views.log; exit 1; }
	@ln -sf place.slow.spef $(CHECKS)/$*/place.fast.spef

# Flat timing of the top with the four slices linked in, each mode at each corner
FLAT_VIEWS := $(call VIEW_FILES,$(CHECK_TOP_VIEWS)) $(call VIEW_FILES,$(CHECK_SLICE_VIEWS))
FLAT_ARGUMENTS := --top $(CHECK_TOP_VIEWS) --slice $(CHECK_SLICE_VIEWS) --threads $(CHECK_THREADS)

flat-timing: $(FLAT_VIEWS)
	$(call own_check,raq_top,flat_timing,$(PYTHON) scripts/flat_timing.py $(FLAT_ARGUMENTS) --jobs $(CHECK_JOBS) \
	  --out $(CHECKS)/raq_top/flat_timing)

FLAT_CASE := tests/cases/own_flat_timing_faults.sdc
flat-timing-case: $(FLAT_VIEWS)
	$(call expect_failure,$(PYTHON) scripts/flat_timing.py $(FLAT_ARGUMENTS) --modes func --corners slow \
	  --extra-sdc $(FLAT_CASE) --out $(CHECKS)/cases/flat_timing,$(CHECKS)/cases/flat_timing.txt,$(FLAT_CASE))

# Slew at every pin of the clock network against the SDC's clock-path limit, each mode at each
# corner: the top flat with its slices, and the slice alone with its own SDC
clock-slew: clock-slew-slice clock-slew-top

clock-slew-top: $(FLAT_VIEWS)
	$(call own_check,raq_top,clock_slew,$(PYTHON) scripts/clock_slew.py $(FLAT_ARGUMENTS) --jobs $(CHECK_JOBS) \
	  --out $(CHECKS)/raq_top/clock_slew)

clock-slew-slice: $(call VIEW_FILES,$(CHECK_SLICE_VIEWS))
	$(call own_check,raq_slice,clock_slew,$(PYTHON) scripts/clock_slew.py --slice $(CHECK_SLICE_VIEWS) \
	  --threads $(CHECK_THREADS) --jobs $(CHECK_JOBS) --out $(CHECKS)/raq_slice/clock_slew)

SLEW_CASE := tests/cases/own_clock_slew_limit.sdc
SLICE_SLEW_CASE := tests/cases/own_clock_slew_limit_slice.sdc
clock-slew-case: clock-slew-case-top clock-slew-case-slice

clock-slew-case-top: $(FLAT_VIEWS)
	$(call expect_failure,$(PYTHON) scripts/clock_slew.py $(FLAT_ARGUMENTS) --modes func --corners slow \
	  --extra-sdc $(SLEW_CASE) --out $(CHECKS)/cases/clock_slew,$(CHECKS)/cases/clock_slew.txt,$(SLEW_CASE))

clock-slew-case-slice: $(call VIEW_FILES,$(CHECK_SLICE_VIEWS))
	$(call expect_failure,$(PYTHON) scripts/clock_slew.py --slice $(CHECK_SLICE_VIEWS) --threads $(CHECK_THREADS) \
	  --modes func --corners typical --extra-sdc $(SLICE_SLEW_CASE) --out $(CHECKS)/cases/clock_slew_slice,$(CHECKS)/cases/clock_slew_slice.txt,$(SLICE_SLEW_CASE))

# Utilization of each level, and the top's channels and middle column
utilization: utilization-slice utilization-top

utilization-slice: build/raq_slice/$(CHECK_STAGE).odb
	$(call own_check,raq_slice,utilization,LEVEL=raq_slice DB=$< $(OPENROAD) -exit -no_init -threads 1 \
	  scripts/utilization.tcl | grep -Ev '^(OpenROAD|Features|This program|Components|\[INFO ORD)')

utilization-top: build/raq_top/$(CHECK_STAGE).odb
	$(call own_check,raq_top,utilization,LEVEL=raq_top DB=$< $(OPENROAD) -exit -no_init -threads 1 \
	  scripts/utilization.tcl | grep -Ev '^(OpenROAD|Features|This program|Components|\[INFO ORD)')

# Faulted databases: the slice without its SRAMs, and the top with its slices moved
# $(1) level, $(2) case file
define utilization_case
	@mkdir -p $(CHECKS)/cases
	@DB=build/$(1)/$(CHECK_STAGE).odb OUT=$(CHECKS)/cases/utilization_$(1).odb $(OPENROAD) -exit -no_init -threads 1 \
	  -log $(CHECKS)/cases/utilization_$(1).log $(2) > /dev/null \
	  || { tail -n 5 $(CHECKS)/cases/utilization_$(1).log; echo "$(2) could not be applied"; exit 1; }
	$(call expect_failure,LEVEL=$(1) DB=$(CHECKS)/cases/utilization_$(1).odb $(OPENROAD) -exit -no_init -threads 1 \
	  scripts/utilization.tcl,$(CHECKS)/cases/utilization_$(1).txt,$(2))
endef

utilization-case: build/raq_slice/$(CHECK_STAGE).odb build/raq_top/$(CHECK_STAGE).odb
	$(call utilization_case,raq_slice,tests/cases/own_utilization_macros.tcl)
	$(call utilization_case,raq_top,tests/cases/own_utilization_slices.tcl)

# Idle against full-load standard-cell power, from the workload run on the netlists
POWER_VIEWS := $(CHECK_TOP_VIEWS).v $(CHECK_TOP_VIEWS).slow.spef $(CHECK_SLICE_VIEWS).v $(CHECK_SLICE_VIEWS).slow.spef
idle-power: $(POWER_VIEWS)
	$(call own_check,raq_top,idle_power,$(PYTHON) scripts/idle_power.py --top $(CHECK_TOP_VIEWS) \
	  --slice $(CHECK_SLICE_VIEWS) --threads 4 --out $(CHECKS)/raq_top/idle_power)

POWER_CASE := tests/cases/own_idle_power_root_gate.py
idle-power-case: $(POWER_VIEWS)
	@mkdir -p $(CHECKS)/cases
	@$(PYTHON) $(POWER_CASE) $(CHECK_SLICE_VIEWS).v $(CHECKS)/cases/idle_power_slice.v > /dev/null \
	  || { echo "$(POWER_CASE) could not be applied"; exit 1; }
	@ln -sf $(abspath $(CHECK_SLICE_VIEWS).slow.spef) $(CHECKS)/cases/idle_power_slice.slow.spef
	$(call expect_failure,$(PYTHON) scripts/idle_power.py --top $(CHECK_TOP_VIEWS) --slice $(CHECKS)/cases/idle_power_slice \
	  --threads 4 --out $(CHECKS)/cases/idle_power,$(CHECKS)/cases/idle_power.txt,$(POWER_CASE))
