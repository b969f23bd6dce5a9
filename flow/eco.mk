# Kit update, the trial ECO, the ECO of each level and the hand-off views

PYTHON ?= python3
OPENROAD ?= openroad

KIT_UPDATE := build/kit_update
ECO_TRIAL := build/eco_trial
ECO_THREADS := $(shell t=$(THREADS); echo $$(( t < 6 ? t : 6 )))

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

# ECO of the frozen databases. ECO_FROZEN names the folder that holds each level's frozen final
# database and its SPEF. The ECO follows that database: a newer one is extracted and taken again.
ECO_FROZEN ?= build
ECO_OUT ?= build
ECO_SLICE := $(ECO_OUT)/raq_slice_eco
ECO_TOP := $(ECO_OUT)/raq_top_eco
# The ECO's detailed route gets the flow's iterations
ECO_ROUTE_ITERATIONS ?= 20
# ECO_REROUTE=changed routes only the nets that the ECO changed, all routes every signal net
# after a global route of the whole block. On the third slice an iteration of the incremental
# route cost as much as one of a full route and the first stopped with DRT-1231, while the full
# route ended at four markers in 47 minutes at four threads, setup +0.1 ps and hold +3.1 ps
# (run record "Kit-update ECO of the second routed slice", section "ECO route on the third
# routed slice").
ECO_REROUTE ?= all
# The top routes only the nets that its ECO changed. Its route of every net on row top-56 took 30
# minutes and 40 rounds, left 83 overflows, and read -460.0 ps of setup at SS once routed (egress
# slot lines and outputs, 2,506 nets routed over 25% above their estimate), where the frozen top
# with its own routes read -2.6 ps with the derived RC (run record "First run of the top's ECO",
# section "Second run, on row top-56").
ECO_TOP_REROUTE ?= changed
ECO_SCRIPTS := flow/eco/eco.tcl flow/eco/stages.tcl flow/pnr/repair_routed.tcl flow/eco/ban.tcl flow/eco/extract.tcl $(PNR_COMMON) $(KIT_UPDATE_FILES)

.PHONY: eco eco-slice eco-slice-views eco-top eco-gds

eco: eco-slice eco-slice-views eco-top eco-gds
eco-slice: $(ECO_SLICE)/final.odb
eco-slice-views: $(ECO_SLICE)/raq_slice.lef $(foreach corner,slow typical fast,$(ECO_SLICE)/raq_slice.$(corner).lib)
eco-top: $(ECO_TOP)/final.odb
eco-gds: $(ECO_SLICE)/final.gds $(ECO_TOP)/final.gds

# One session of a level's ECO, which writes the rule's target: $(1) level, $(2) output folder,
# $(3) script and log name, $(4) database, $(5) extra settings, $(6) the file that the session
# writes, if not the rule's target
define eco_session
	@mkdir -p $(2)
	@echo "$(3) of $(1) on $(4), log in $(2)/$(3).log"
	@LEVEL=$(1) DB=$(4) OUT=$(2) SDC=constraints/$(1).func.sdc THREADS=$(ECO_THREADS) \
	  ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) BANNED=$(KIT_UPDATE)/banned_cells.txt \
	  LAYER_RC=$(KIT_UPDATE)/layer_rc.tcl RCX=$(KIT_UPDATE)/rcx_patterns.rules $(5) \
	  $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) -log $(2)/$(3).log flow/eco/$(3).tcl > $(2)/$(3).out 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(2)/$(3).out; \
	  if [ $$status -ne 0 ] || [ ! -f $(or $(6),$@) ]; then tail -n 5 $(2)/$(3).out; echo "$(3) of $(1) failed"; exit 1; fi
endef

# A level's wires with the derived rules: $(1) database, $(2) SPEF, $(3) log
define eco_extract
	@test -f $(1) || { echo "FAIL eco: no database $(1)"; exit 1; }
	@mkdir -p $(dir $(2))
	@echo "$(1) extracted with the derived rules, log in $(3)"
	@DB=$(1) RULES=$(KIT_UPDATE)/rcx_patterns.rules SPEF=$(2) \
	  $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) -log $(3) flow/eco/extract.tcl > /dev/null \
	  || { tail -n 5 $(3); echo "extraction of $(1) failed"; exit 1; }
endef

# The ECO of each level runs as five sessions: ban, repair and route of the frozen database
# (eco.tcl, to routed.odb), extraction of the routed wires, repair on the routed database and its
# detailed route (route_repair.tcl, to route_repair_dr.odb), the move off the router's markers
# (route_markers.tcl, to route_repaired.odb), and fill with the final views and report (finish.tcl).
# The slice repeats the extraction, the repair and the move once more as its closure round.
ECO_SETTINGS = FROZEN_SPEF=$(ECO_FROZEN)/$(1)/final.slow.spef RC_SPEF=$(2)/frozen_new_rc.spef \
  REROUTE=$(if $(filter raq_top,$(1)),$(ECO_TOP_REROUTE),$(ECO_REROUTE))

$(ECO_SLICE)/frozen_new_rc.spef: flow/eco/extract.tcl $(KIT_UPDATE_FILES) $(ECO_FROZEN)/raq_slice/final.odb
	$(call eco_extract,$(ECO_FROZEN)/raq_slice/final.odb,$@,$(ECO_SLICE)/extract.log)

$(ECO_TOP)/frozen_new_rc.spef: flow/eco/extract.tcl $(KIT_UPDATE_FILES) $(ECO_FROZEN)/raq_top/final.odb
	$(call eco_extract,$(ECO_FROZEN)/raq_top/final.odb,$@,$(ECO_TOP)/extract.log)

$(ECO_SLICE)/routed.odb: $(ECO_SCRIPTS) flow/pnr/raq_slice.tcl flow/pnr/raq_slice_backend.tcl \
  flow/pnr/raq_slice_route_repair.tcl $(ECO_SLICE)/frozen_new_rc.spef
	$(call eco_session,raq_slice,$(ECO_SLICE),eco,$(ECO_FROZEN)/raq_slice/final.odb,$(call ECO_SETTINGS,raq_slice,$(ECO_SLICE)))

$(ECO_SLICE)/routed.slow.spef: $(ECO_SLICE)/routed.odb
	$(call eco_extract,$<,$@,$(ECO_SLICE)/routed_extract.log)

$(ECO_SLICE)/route_repaired.odb: $(ECO_SLICE)/routed.slow.spef flow/eco/route_repair.tcl flow/eco/route_markers.tcl \
  flow/eco/route_procs.tcl flow/pnr/route_whole.tcl flow/pnr/repair_routed.tcl flow/pnr/raq_slice_route_repair.tcl
	$(call eco_session,raq_slice,$(ECO_SLICE),route_repair,$(ECO_SLICE)/routed.odb,SPEF=$<,$(ECO_SLICE)/route_repair_dr.odb)
	$(call eco_session,raq_slice,$(ECO_SLICE),route_markers,$(ECO_SLICE)/route_repair_dr.odb)

# The slice's closure round: the same repair once more, on the repaired database with the derived
# rules' extraction of it, in a folder of its own, as the flow's closure round does. On the ninth
# slice's ECO the repair read +10.1 ps of setup at SS, with the nets that it changed estimated, and
# the finishing stage's extraction read -6.0 ps (run record "Kit-update ECO of the second routed
# slice", section "ECO of the ninth slice").
ECO_SLICE_CLOSURE := $(ECO_SLICE)/closure

$(ECO_SLICE_CLOSURE)/routed.slow.spef: $(ECO_SLICE)/route_repaired.odb
	$(call eco_extract,$<,$@,$(ECO_SLICE_CLOSURE)/routed_extract.log)

$(ECO_SLICE_CLOSURE)/route_repaired.odb: $(ECO_SLICE_CLOSURE)/routed.slow.spef flow/eco/route_repair.tcl \
  flow/eco/route_markers.tcl flow/eco/route_procs.tcl flow/pnr/route_whole.tcl flow/pnr/repair_routed.tcl \
  flow/pnr/raq_slice_route_repair.tcl
	@cp $(ECO_SLICE)/eco_figures.tcl $(ECO_SLICE_CLOSURE)/eco_figures.tcl
	$(call eco_session,raq_slice,$(ECO_SLICE_CLOSURE),route_repair,$(ECO_SLICE)/route_repaired.odb,SPEF=$< CLOSURE=1,$(ECO_SLICE_CLOSURE)/route_repair_dr.odb)
	$(call eco_session,raq_slice,$(ECO_SLICE_CLOSURE),route_markers,$(ECO_SLICE_CLOSURE)/route_repair_dr.odb)

# The closure round's last setup misses by threshold-voltage swaps alone, as in the top's flow
# (flow/pnr/vt_swap.tcl, which changes no wire and never takes a banned cell), on the derived
# rules' extraction with the SDC read after it, as sign-off reads it. The slice's ECO sessions read
# the SDC before their parasitics: on the tenth slice's ECO the finishing stage read +2.4 ps at SS
# and sign-off -3.5 ps on the same path, rst_core_n into u_root_cg.u_icg/ENA (run record
# "Kit-update ECO of the second routed slice", section "ECO of the tenth slice").
$(ECO_SLICE_CLOSURE)/route_repaired.slow.spef: $(ECO_SLICE_CLOSURE)/route_repaired.odb
	$(call eco_extract,$<,$@,$(ECO_SLICE_CLOSURE)/route_repaired_extract.log)

$(ECO_SLICE_CLOSURE)/route_swapped.odb: $(ECO_SLICE_CLOSURE)/route_repaired.slow.spef flow/pnr/vt_swap.tcl \
  flow/pnr/corners.tcl flow/pnr/raq_slice_route_repair.tcl
	@echo "vt_swap of raq_slice on $(ECO_SLICE_CLOSURE)/route_repaired.odb, log in $(ECO_SLICE_CLOSURE)/vt_swap.log"
	@LEVEL=raq_slice BUILD=$(ECO_SLICE_CLOSURE) SDC=constraints/raq_slice.func.sdc THREADS=$(ECO_THREADS) \
	  BANNED=$(KIT_UPDATE)/banned_cells.txt $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) \
	  -log $(ECO_SLICE_CLOSURE)/vt_swap.log flow/pnr/vt_swap.tcl > /dev/null \
	  || { tail -n 20 $(ECO_SLICE_CLOSURE)/vt_swap.log; echo "vt_swap of the ECO'd slice failed"; exit 1; }
	@grep -E 'FLW-0132' $(ECO_SLICE_CLOSURE)/vt_swap.log

$(ECO_SLICE)/final.odb: $(ECO_SLICE_CLOSURE)/route_swapped.odb flow/eco/finish.tcl flow/pnr/raq_slice_route_repair.tcl
	$(call eco_session,raq_slice,$(ECO_SLICE),finish,$<,CLOSURE_DIR=$(ECO_SLICE_CLOSURE))
	@cat $(ECO_SLICE)/eco.rpt

# The top's ECO times the slices by the ECO'd slice's views
ECO_TOP_VIEWS := SLICE_VIEWS=$(ECO_SLICE)

$(ECO_TOP)/routed.odb: $(ECO_SCRIPTS) flow/pnr/raq_top.tcl flow/pnr/raq_top_backend.tcl \
  flow/pnr/raq_top_route_repair.tcl $(ECO_TOP)/frozen_new_rc.spef \
  $(foreach corner,slow fast,$(ECO_SLICE)/raq_slice.$(corner).lib)
	$(call eco_session,raq_top,$(ECO_TOP),eco,$(ECO_FROZEN)/raq_top/final.odb,$(call ECO_SETTINGS,raq_top,$(ECO_TOP)) $(ECO_TOP_VIEWS))

$(ECO_TOP)/routed.slow.spef: $(ECO_TOP)/routed.odb
	$(call eco_extract,$<,$@,$(ECO_TOP)/routed_extract.log)

$(ECO_TOP)/route_repaired.odb: $(ECO_TOP)/routed.slow.spef flow/eco/route_repair.tcl flow/eco/route_markers.tcl \
  flow/eco/route_procs.tcl flow/pnr/route_whole.tcl flow/pnr/repair_routed.tcl flow/pnr/raq_top_route_repair.tcl
	$(call eco_session,raq_top,$(ECO_TOP),route_repair,$(ECO_TOP)/routed.odb,SPEF=$< $(ECO_TOP_VIEWS),$(ECO_TOP)/route_repair_dr.odb)
	$(call eco_session,raq_top,$(ECO_TOP),route_markers,$(ECO_TOP)/route_repair_dr.odb,$(ECO_TOP_VIEWS))

$(ECO_TOP)/final.odb: $(ECO_TOP)/route_repaired.odb flow/eco/finish.tcl flow/pnr/raq_top_route_repair.tcl
	$(call eco_session,raq_top,$(ECO_TOP),finish,$<,$(ECO_TOP_VIEWS))
	@cat $(ECO_TOP)/eco.rpt

# The ECO'd slice's views, each corner in its own session as in the flow; the slow one writes the LEF
define eco_abstract
	@echo "$(1) view of the ECO'd slice, log in $(ECO_SLICE)/abstract_$(1).log"
	@LEVEL=raq_slice BUILD=$(ECO_SLICE) SDC=constraints/raq_slice.func.sdc CORNER=$(1) THREADS=$(ECO_THREADS) \
	  $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) -log $(ECO_SLICE)/abstract_$(1).log flow/pnr/abstract.tcl > /dev/null \
	  || { tail -n 20 $(ECO_SLICE)/abstract_$(1).log; echo "$(1) view of the ECO'd slice failed"; exit 1; }
endef

$(ECO_SLICE)/raq_slice.lef $(ECO_SLICE)/raq_slice.slow.lib &: $(ECO_SLICE)/final.odb flow/pnr/abstract.tcl
	$(call eco_abstract,slow)

$(ECO_SLICE)/raq_slice.%.lib: $(ECO_SLICE)/final.odb flow/pnr/abstract.tcl
	$(call eco_abstract,$*)

# GDS of each ECO'd level, streamed as in the flow; the top takes the ECO'd slice's layout
# $(1) design, $(2) folder, $(3) extra LEFs, $(4) extra GDS
define eco_gds
	@echo "GDS of $(2), log in $(2)/gds.log"
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(2)/klayout.lyt --lef-files $(KIT_LEFS) $(3) --reference-dir $(2)
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$(2)/final.def \
	  -rd in_files="$(KIT_GDS) $(4)" -rd seal_file="" -rd out_file=$(2)/final.gds \
	  -rd tech_file=$(2)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(2)/gds.log 2>&1 \
	  || { tail -n 20 $(2)/gds.log; echo "GDS of $(2) failed"; exit 1; }
endef

$(ECO_SLICE)/final.gds: $(ECO_SLICE)/final.odb
	$(call eco_gds,raq_slice,$(ECO_SLICE),,)

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(ECO_SLICE)/final.gds $(ECO_SLICE)/raq_slice.lef
	$(call eco_gds,raq_top,$(ECO_TOP),$(ECO_SLICE)/raq_slice.lef,$(ECO_SLICE)/final.gds)

# No banned instance in an ECO'd netlist. The targets read the files as they stand, so that
# sign-off's fault can run them in its copy of the build.
.PHONY: banned-cells banned-cells-slice-eco banned-cells-top-eco banned-cells-case
banned-cells: banned-cells-slice-eco banned-cells-top-eco

banned-cells-slice-eco:
	@mkdir -p $(CHECKS)/raq_slice_eco
	@set -o pipefail; $(PYTHON) scripts/banned_cells.py --netlist $(ECO_SLICE)/final.v \
	  --banned $(KIT_UPDATE)/banned_cells.txt 2>&1 | tee $(CHECKS)/raq_slice_eco/banned_cells.txt

# The slice's own checks on its ECO's final database, as on the frozen slice. They read the files
# as they stand, like the banned-cell check.
.PHONY: own-checks-slice-eco
own-checks-slice-eco:
	$(call own_check,raq_slice_eco,scan_shift,$(PYTHON) scripts/scan_shift.py --level raq_slice \
	  --db $(ECO_SLICE)/final.odb --out $(CHECKS)/raq_slice_eco/scan_shift)
	$(call own_check,raq_slice_eco,reset_x,$(PYTHON) scripts/reset_x.py --level raq_slice \
	  --netlist $(ECO_SLICE)/final.v --out $(CHECKS)/raq_slice_eco/reset_x)
	$(call own_check,raq_slice_eco,slvt_share,DB=$(ECO_SLICE)/final.odb $(OPENROAD) -exit -no_init -threads 1 \
	  scripts/slvt_share.tcl | grep -E '^(PASS|FAIL|\[ERROR|Error)')

# The top's own checks on its ECO's final database with the ECO'd slice, as on the frozen top;
# the flat timing, clock slew and idle power read the ECO's netlists and SPEF, extracted with the
# derived rules. They read the files as they stand, like the banned-cell check.
.PHONY: own-checks-top-eco
own-checks-top-eco:
	$(call own_check,raq_top_eco,scan_shift,$(PYTHON) scripts/scan_shift.py --level raq_top \
	  --db $(ECO_TOP)/final.odb --block raq_slice=$(ECO_SLICE)/final.odb --out $(CHECKS)/raq_top_eco/scan_shift)
	$(call own_check,raq_top_eco,reset_x,$(PYTHON) scripts/reset_x.py --level raq_top \
	  --netlist $(ECO_TOP)/final.v --block raq_slice=$(ECO_SLICE)/final.v --out $(CHECKS)/raq_top_eco/reset_x)
	$(call own_check,raq_top_eco,slvt_share,DB=$(ECO_TOP)/final.odb $(OPENROAD) -exit -no_init -threads 1 \
	  scripts/slvt_share.tcl | grep -E '^(PASS|FAIL|\[ERROR|Error)')
	$(call own_check,raq_top_eco,flat_timing,$(PYTHON) scripts/flat_timing.py --top $(ECO_TOP)/final \
	  --slice $(ECO_SLICE)/final --threads $(CHECK_THREADS) --jobs $(CHECK_JOBS) --out $(CHECKS)/raq_top_eco/flat_timing)
	$(call own_check,raq_top_eco,clock_slew,$(PYTHON) scripts/clock_slew.py --top $(ECO_TOP)/final \
	  --slice $(ECO_SLICE)/final --threads $(CHECK_THREADS) --jobs $(CHECK_JOBS) --out $(CHECKS)/raq_top_eco/clock_slew)
	$(call own_check,raq_top_eco,idle_power,$(PYTHON) scripts/idle_power.py --top $(ECO_TOP)/final \
	  --slice $(ECO_SLICE)/final --threads 4 --out $(CHECKS)/raq_top_eco/idle_power)

banned-cells-top-eco:
	@mkdir -p $(CHECKS)/raq_top_eco
	@set -o pipefail; $(PYTHON) scripts/banned_cells.py --netlist $(ECO_TOP)/final.v \
	  --banned $(KIT_UPDATE)/banned_cells.txt 2>&1 | tee $(CHECKS)/raq_top_eco/banned_cells.txt

BANNED_CASE := tests/cases/own_banned_cells_one_cell.py
BANNED_CASE_NETLIST ?= $(ECO_SLICE)/final.v
banned-cells-case:
	@mkdir -p $(CHECKS)/cases
	@$(PYTHON) $(BANNED_CASE) $(BANNED_CASE_NETLIST) $(CHECKS)/cases/banned_one_cell.v > /dev/null
	$(call expect_failure,$(PYTHON) scripts/banned_cells.py --netlist $(CHECKS)/cases/banned_one_cell.v \
	  --banned $(KIT_UPDATE)/banned_cells.txt,$(CHECKS)/cases/banned_cells.txt,$(BANNED_CASE))

# Hand-off views of both levels, before and after the ECO, into build/handoff. Each reads its
# level's final database as it stands: make final-slice final-top builds the frozen ones.
HANDOFF ?= build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

.PHONY: handoff handoff-raq_slice handoff-raq_top handoff-raq_slice_eco handoff-raq_top_eco
handoff: handoff-raq_slice handoff-raq_top handoff-raq_slice_eco handoff-raq_top_eco
	@cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@echo "hand-off views in $(HANDOFF), listed in $(HANDOFF)/MANIFEST"

# One view session: $(1) level, $(2) source folder, $(3) output folder, $(4) settings
define handoff_session
	@LEVEL=$(1) DB=$(2)/final.odb SPEF=$(2)/final.slow.spef OUT=$(3) THREADS=$(ECO_THREADS) $(4) \
	  $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) -log $(3)/$(subst =,_,$(word 1,$(4))).log \
	  flow/eco/handoff.tcl > /dev/null \
	  || { tail -n 20 $(3)/$(subst =,_,$(word 1,$(4))).log; echo "hand-off view $(4) of $(2) failed"; exit 1; }

endef

# Files common to every level: $(1) level, $(2) source folder, $(3) output folder. The kit has one
# set of extraction rules, so every corner's SPEF is the same extraction.
define handoff_files
	@for file in $(2)/final.odb $(2)/final.gds $(2)/final.v $(2)/final.slow.spef; do \
	  test -f $$file || { echo "FAIL handoff: no $$file"; exit 1; }; done
	@rm -rf $(3) && mkdir -p $(3)/logs
	@echo "hand-off views of $(1) from $(2) into $(3)"
	@cp $(2)/final.gds $(3)/$(1).gds
	@cp $(2)/final.v $(3)/$(1).v
	@for corner in $(HANDOFF_CORNERS); do cp $(2)/final.slow.spef $(3)/$(1).$$corner.spef; done
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_session,$(1),$(2),$(3)/logs,MODE=$(mode) $(4)))
	@mv $(3)/logs/$(1).*.sdc $(3)/logs/$(1).pg.v $(3)/
endef

# A slice's LEF and models come from its abstract sessions; the top's are written here
define handoff_slice
	$(call handoff_files,raq_slice,$(1),$(2))
	@for file in raq_slice.lef $(foreach corner,$(HANDOFF_CORNERS),raq_slice.$(corner).lib); do \
	  cp $(1)/$$file $(2)/ || exit 1; done
endef

define handoff_top
	$(call handoff_files,raq_top,$(1),$(2),SLICE_VIEWS=$(3))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,raq_top,$(1),$(2)/logs,CORNER=$(corner) SLICE_VIEWS=$(3)))
	@mv $(2)/logs/raq_top.*.lib $(2)/logs/raq_top.lef $(2)/
endef

handoff-raq_slice:
	$(call handoff_slice,$(ECO_FROZEN)/raq_slice,$(HANDOFF)/raq_slice)

handoff-raq_top:
	$(call handoff_top,$(ECO_FROZEN)/raq_top,$(HANDOFF)/raq_top,$(ECO_FROZEN)/raq_slice)

handoff-raq_slice_eco: eco-slice eco-slice-views $(ECO_SLICE)/final.gds
	$(call handoff_slice,$(ECO_SLICE),$(HANDOFF)/raq_slice_eco)

handoff-raq_top_eco: eco-top $(ECO_TOP)/final.gds
	$(call handoff_top,$(ECO_TOP),$(HANDOFF)/raq_top_eco,$(ECO_SLICE))

# Sign-off of both ECOs, after the frozen levels in make signoff. The slice's run comes first,
# since the top's levels check reads its report.
.PHONY: signoff-eco signoff-slice-eco signoff-top-eco
signoff: signoff-eco
signoff-eco: signoff-slice-eco signoff-top-eco banned-cells

signoff-slice-eco: signoff-slice eco-slice $(ECO_SLICE)/final.gds
	$(SIGNOFF) run signoff/raq_slice_eco.toml -j $(THREADS) -D frozen=$(ECO_FROZEN)/raq_slice \
	  -D eco=$(ECO_SLICE) -D kit_update=$(KIT_UPDATE)

signoff-top-eco: signoff-top signoff-slice-eco eco-top $(ECO_TOP)/final.gds
	$(SIGNOFF) run signoff/raq_top_eco.toml -j $(THREADS) -D frozen=$(ECO_FROZEN)/raq_top \
	  -D eco=$(ECO_TOP) -D slice_views=$(ECO_SLICE) -D kit_update=$(KIT_UPDATE)
