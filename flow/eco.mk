# Kit update, the trial ECO, the ECO of each level and the hand-off views

PYTHON ?= python3
OPENROAD ?= openroad

KIT_UPDATE := build/kit_update
ECO_TRIAL := build/eco_trial
ECO_THREADS := $(shell t=$(THREADS); echo $$(( t < 4 ? t : 4 )))

# The trial reads a level's database as it stands and never rebuilds it. It starts from the
# routed database, and ECO_STAGE=cts runs it on the tree's database instead.
ECO_STAGE ?= final
SLICE_ECO_DB ?= build/raq_slice/$(ECO_STAGE).odb
TOP_ECO_DB ?= build/raq_top/$(ECO_STAGE).odb

# Slack before and after comes from global route, or from placement estimates with
# ECO_PARASITICS=placement
ECO_PARASITICS ?= global_route

.PHONY: kit-update trial-eco-slice trial-eco-top trial-eco-case

KIT_UPDATE_FILES := $(addprefix $(KIT_UPDATE)/,banned_cells.txt layer_rc.tcl rcx_patterns.rules)

kit-update: $(KIT_UPDATE_FILES)

$(KIT_UPDATE_FILES) &: scripts/kit_update.py
	$(PYTHON) scripts/kit_update.py --platform $(FLOW_HOME)/platforms/asap7 --out $(KIT_UPDATE)

# The derivation must fail on a platform with no cell to ban and no layer to scale
KIT_CASE := tests/cases/own_kit_update_empty_kit.py
.PHONY: kit-update-case
kit-update-case:
	@rm -rf $(KIT_UPDATE)_case
	@$(PYTHON) $(KIT_CASE) $(KIT_UPDATE)_case/platform > /dev/null
	@$(PYTHON) scripts/kit_update.py --platform $(KIT_UPDATE)_case/platform --out $(KIT_UPDATE)_case/out \
	  > $(KIT_UPDATE)_case/kit_update.txt 2>&1; status=$$?; cat $(KIT_UPDATE)_case/kit_update.txt; \
	  if [ $$status -eq 0 ] || [ -e $(KIT_UPDATE)_case/out ]; then echo "the kit update passed $(KIT_CASE)"; exit 1; fi; \
	  sed -n 's/^# fails: //p' $(KIT_CASE) | { missed=0; while read -r item; do \
	    grep -q "^FAIL $$item: " $(KIT_UPDATE)_case/kit_update.txt || { echo "the kit update missed $$item"; missed=1; }; \
	  done; exit $$missed; } || exit 1; \
	  echo "the kit update failed the faulted case $(KIT_CASE) as expected"

# One trial: $(1) level, $(2) database, $(3) output folder, $(4) extra settings
define trial_eco
	@test -f $(2) || { echo "FAIL trial_eco: no database $(2)"; exit 1; }
	@mkdir -p $(3)
	@echo "trial ECO of $(1) on $(2), log in $(3)/trial_eco.log"
	@LEVEL=$(1) DB=$(2) OUT=$(3) SDC=constraints/$(1).func.sdc THREADS=$(ECO_THREADS) PARASITICS=$(ECO_PARASITICS) \
	  BANNED=$(KIT_UPDATE)/banned_cells.txt LAYER_RC=$(KIT_UPDATE)/layer_rc.tcl $(4) \
	  $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) -log $(3)/trial_eco.log \
	  flow/eco/trial_eco.tcl > $(3)/trial_eco.out 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(3)/trial_eco.out; \
	  if [ $$status -ne 0 ]; then tail -n 5 $(3)/trial_eco.out; echo "trial ECO of $(1) failed"; exit 1; fi
	@cat $(3)/trial_eco.rpt
endef

trial-eco-slice: kit-update
	$(call trial_eco,raq_slice,$(SLICE_ECO_DB),$(ECO_TRIAL)/raq_slice)

trial-eco-top: kit-update
	$(call trial_eco,raq_top,$(TOP_ECO_DB),$(ECO_TRIAL)/raq_top,SLICE_VIEWS=build/raq_slice)

# The trial must fail on a slice database in which two banned instances are dont_touch
ECO_CASE := tests/cases/own_trial_eco_dont_touch.tcl
trial-eco-case: kit-update
	@test -f $(SLICE_ECO_DB) || { echo "FAIL trial_eco: no database $(SLICE_ECO_DB)"; exit 1; }
	@mkdir -p $(ECO_TRIAL)/case
	@rm -f $(ECO_TRIAL)/case/trial_eco.odb $(ECO_TRIAL)/case/trial_eco.out
	@DB=$(SLICE_ECO_DB) OUT=$(ECO_TRIAL)/case/dont_touch.odb $(OPENROAD) -exit -no_init -threads 1 \
	  -log $(ECO_TRIAL)/case/dont_touch.log $(ECO_CASE) > /dev/null \
	  || { tail -n 5 $(ECO_TRIAL)/case/dont_touch.log; echo "$(ECO_CASE) could not be applied"; exit 1; }
	@echo "trial ECO of the case, log in $(ECO_TRIAL)/case/trial_eco.log"
	@LEVEL=raq_slice DB=$(ECO_TRIAL)/case/dont_touch.odb OUT=$(ECO_TRIAL)/case \
	  SDC=constraints/raq_slice.func.sdc THREADS=$(ECO_THREADS) PARASITICS=$(ECO_PARASITICS) \
	  BANNED=$(KIT_UPDATE)/banned_cells.txt LAYER_RC=$(KIT_UPDATE)/layer_rc.tcl \
	  $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) -log $(ECO_TRIAL)/case/trial_eco.log \
	  flow/eco/trial_eco.tcl > $(ECO_TRIAL)/case/trial_eco.out 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(ECO_TRIAL)/case/trial_eco.out; \
	  if [ $$status -eq 0 ] || [ -f $(ECO_TRIAL)/case/trial_eco.odb ]; then \
	    echo "the trial ECO passed the case $(ECO_CASE)"; exit 1; fi
	@sed -n 's/^# fails: //p' $(ECO_CASE) | while read -r item; do \
	  grep -q "^FAIL $$item: " $(ECO_TRIAL)/case/trial_eco.out \
	    || { echo "the trial ECO missed $$item in $(ECO_CASE)"; exit 1; }; \
	done
	@echo "the trial ECO failed the case $(ECO_CASE) as expected"
