# Floorplan, power grid, scan, placement and the floorplan check of raq_slice and raq_top

OPENROAD ?= openroad

# Placement runs take the make-wide thread count, at most 8
PNR_THREADS := $(shell t=$(THREADS); echo $$(( t < 8 ? t : 8 )))

PNR_COMMON := flow/pnr/libs.tcl flow/pnr/trace.tcl flow/pnr/timing.tcl

# One OpenROAD session for a stage: $(1) level, $(2) log name, $(3) script, $(4) extra settings
define pnr_stage
	@echo "$(2) of $(1), log in build/$(1)/$(2).log"
	@LEVEL=$(1) BUILD=build/$(1) NETLIST=build/$(1)/synth.v SDC=constraints/$(1).func.sdc \
	  THREADS=$(PNR_THREADS) $(4) $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) \
	  -log build/$(1)/$(2).log flow/pnr/$(3).tcl > /dev/null \
	  || { tail -n 20 build/$(1)/$(2).log; echo "$(2) of $(1) failed"; exit 1; }
endef

# Sessions of one script of the repair on the routed database, again with each pin that stopped
# the router in pin access (DRT-1231 ends the session) listed for its net to be routed again, at
# most three sessions: $(1) level, $(2) extra settings, $(3) script and log name, $(4) the
# stage's folder (build/$(1) if empty), $(5) a list of pins known to stop it, which the first
# session already takes
define routed_sessions
	@rm -f $(or $(4),build/$(1))/$(3)_clear.txt
	$(if $(5),@sed -e '/^#/d' -e '/^$$/d' $(5) > $(or $(4),build/$(1))/$(3)_clear.txt)
	@for attempt in 1 2 3; do \
	  echo "$(3) of $(1), session $$attempt, log in $(or $(4),build/$(1))/$(3).log"; \
	  LEVEL=$(1) BUILD=$(or $(4),build/$(1)) NETLIST=build/$(1)/synth.v SDC=constraints/$(1).func.sdc \
	    THREADS=$(PNR_THREADS) $(2) $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) \
	    -log $(or $(4),build/$(1))/$(3).log flow/pnr/$(3).tcl > /dev/null && exit 0; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(or $(4),build/$(1))/$(3).log); \
	  if [ -z "$$pins" ] || [ $$attempt = 3 ]; then \
	    tail -n 20 $(or $(4),build/$(1))/$(3).log; echo "$(3) of $(1) failed"; exit 1; \
	  fi; \
	  echo "$$pins" >> $(or $(4),build/$(1))/$(3)_clear.txt; \
	  echo "$(3) of $(1): pin access failed at $$pins, again"; \
	done
endef

# The repair on the routed database; where the level moves the changed cells off the router's
# markers in a session of its own, route_repair.tcl leaves route_repair_dr.odb for
# route_markers.tcl, which otherwise ends at once. $(3) is the stage's folder, which holds its
# route.odb and route.slow.spef (build/$(1) if empty); $(4) lists the pins known to stop the
# repair's detailed route in pin access.
define route_repair_stage
	@rm -f $(addprefix $(or $(3),build/$(1))/,route_repair_dr.odb route_repaired.odb route_repair_open.txt)
	$(call routed_sessions,$(1),$(2),route_repair,$(3),$(4))
	$(call routed_sessions,$(1),$(2),route_markers,$(3))
	$(call routed_sessions,$(1),$(2),route_opens,$(3))
	@test -f $(or $(3),build/$(1))/route_repaired.odb || { echo "route_repair of $(1) wrote no route_repaired.odb"; exit 1; }

endef

# Script fingerprints: a stage runs again when its scripts' content changes or the
# database before it is rewritten, not when a file is only touched
define stage_inputs
	@mkdir -p $(@D)
	@{ $(OPENROAD) -version; echo "threads $(PNR_THREADS)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: pnr-fingerprint
pnr-fingerprint:

# The top reads the routed slice as a macro. Its floorplan and placement follow the content of
# the slice's LEF, and its clock tree and everything after it follow the timing views too.
TOP_VIEWS := SLICE_VIEWS=build/raq_slice
SLICE_VIEW_FILES := build/raq_slice/raq_slice.lef \
  $(foreach corner,slow typical fast,build/raq_slice/raq_slice.$(corner).lib)

.PHONY: floorplan-slice pdn-slice scan-slice gplace-slice place-slice abstract-slice
.PHONY: floorplan-top pdn-top scan-top gplace-top place-top
.PHONY: check-floorplan-slice check-floorplan-top check-floorplan-case
.PHONY: pnr-slice pnr-top ci-flow early-slice-place early-top-place

floorplan-slice: build/raq_slice/floorplan.odb
pdn-slice: build/raq_slice/pdn.odb
scan-slice: build/raq_slice/scan.odb
gplace-slice: build/raq_slice/global_place.odb
place-slice: build/raq_slice/place.odb
abstract-slice: $(SLICE_VIEW_FILES)
floorplan-top: build/raq_top/floorplan.odb
pdn-top: build/raq_top/pdn.odb
scan-top: build/raq_top/scan.odb
gplace-top: build/raq_top/global_place.odb
place-top: build/raq_top/place.odb

# Both levels to GDS; the checks are targets of their own
pnr-slice: final-slice abstract-slice
pnr-top: final-top

# Slice
build/raq_slice/floorplan.odb: build/raq_slice/synth.v build/raq_slice/floorplan.inputs
	$(call pnr_stage,raq_slice,floorplan,floorplan_slice)

build/raq_slice/pdn.odb: build/raq_slice/floorplan.odb build/raq_slice/pdn.inputs
	$(call pnr_stage,raq_slice,pdn,pdn_slice)

build/raq_slice/scan.odb: build/raq_slice/pdn.odb build/raq_slice/scan.inputs
	$(call pnr_stage,raq_slice,scan,scan)

build/raq_slice/global_place.odb: build/raq_slice/scan.odb build/raq_slice/global_place.inputs
	$(call pnr_stage,raq_slice,global_place,global_place)

build/raq_slice/place.odb: build/raq_slice/global_place.odb build/raq_slice/place.inputs
	$(call pnr_stage,raq_slice,detail_place,detail_place)

# Each corner's model in its own session; the slow one also writes the LEF
build/raq_slice/raq_slice.lef build/raq_slice/raq_slice.slow.lib &: build/raq_slice/final.odb build/raq_slice/abstract.inputs
	$(call pnr_stage,raq_slice,abstract_slow,abstract,CORNER=slow)

build/raq_slice/raq_slice.%.lib: build/raq_slice/final.odb build/raq_slice/abstract.inputs
	$(call pnr_stage,raq_slice,abstract_$*,abstract,CORNER=$*)

# Views of the placed slice, for the top's early check in CI
SLICE_PLACE_VIEWS := build/ci/slice_views
SLICE_PLACE_VIEW_FILES := $(SLICE_PLACE_VIEWS)/raq_slice.lef \
  $(foreach corner,slow typical fast,$(SLICE_PLACE_VIEWS)/raq_slice.$(corner).lib)

$(SLICE_PLACE_VIEWS)/raq_slice.lef $(SLICE_PLACE_VIEWS)/raq_slice.slow.lib &: build/raq_slice/place.odb build/raq_slice/abstract.inputs
	$(call pnr_stage,raq_slice,place_views_slow,abstract,CORNER=slow VIEW_SOURCE=place VIEW_DIR=$(SLICE_PLACE_VIEWS))

$(SLICE_PLACE_VIEWS)/raq_slice.%.lib: build/raq_slice/place.odb build/raq_slice/abstract.inputs
	$(call pnr_stage,raq_slice,place_views_$*,abstract,CORNER=$* VIEW_SOURCE=place VIEW_DIR=$(SLICE_PLACE_VIEWS))

# The top's early check reads them, so that paths into the slices are judged
early-top: build/raq_top/synth.v $(SLICE_PLACE_VIEW_FILES)
	$(SIGNOFF) run signoff/raq_top.toml -j $(SYNTH_THREADS) --early build/raq_top/synth.v \
	  -D slice_views=$(SLICE_PLACE_VIEWS) --out build/so_top_early

# Top
build/raq_top/floorplan.odb: build/raq_top/synth.v build/raq_top/floorplan.inputs
	$(call pnr_stage,raq_top,floorplan,floorplan_top,$(TOP_VIEWS))

build/raq_top/pdn.odb: build/raq_top/floorplan.odb build/raq_top/pdn.inputs
	$(call pnr_stage,raq_top,pdn,pdn_top,$(TOP_VIEWS))

build/raq_top/scan.odb: build/raq_top/pdn.odb build/raq_top/scan.inputs
	$(call pnr_stage,raq_top,scan,scan,$(TOP_VIEWS))

build/raq_top/global_place.odb: build/raq_top/scan.odb build/raq_top/global_place.inputs
	$(call pnr_stage,raq_top,global_place,global_place,$(TOP_VIEWS))

build/raq_top/place.odb: build/raq_top/global_place.odb build/raq_top/place.inputs
	$(call pnr_stage,raq_top,detail_place,detail_place,$(TOP_VIEWS))

# Script fingerprints of each stage
build/raq_slice/floorplan.inputs: pnr-fingerprint
	$(call stage_inputs,flow/pnr/floorplan_slice.tcl flow/pnr/raq_slice.tcl $(PNR_COMMON))

build/raq_slice/pdn.inputs: pnr-fingerprint
	$(call stage_inputs,flow/pnr/pdn_slice.tcl)

build/raq_slice/scan.inputs: pnr-fingerprint
	$(call stage_inputs,flow/pnr/scan.tcl)

build/raq_slice/global_place.inputs: pnr-fingerprint
	$(call stage_inputs,flow/pnr/global_place.tcl flow/pnr/scan_stitch.tcl $(wildcard constraints/raq_slice.*.sdc))

build/raq_slice/place.inputs: pnr-fingerprint
	$(call stage_inputs,flow/pnr/detail_place.tcl)

build/raq_top/floorplan.inputs: pnr-fingerprint build/raq_slice/raq_slice.lef
	$(call stage_inputs,flow/pnr/floorplan_top.tcl flow/pnr/raq_top.tcl $(PNR_COMMON) build/raq_slice/raq_slice.lef)

build/raq_top/pdn.inputs: pnr-fingerprint
	$(call stage_inputs,flow/pnr/pdn_top.tcl)

build/raq_top/scan.inputs: pnr-fingerprint
	$(call stage_inputs,flow/pnr/scan.tcl)

build/raq_top/global_place.inputs: pnr-fingerprint
	$(call stage_inputs,flow/pnr/global_place.tcl flow/pnr/scan_stitch.tcl $(wildcard constraints/raq_top.*.sdc))

build/raq_top/place.inputs: pnr-fingerprint
	$(call stage_inputs,flow/pnr/detail_place.tcl)

build/raq_slice/abstract.inputs: pnr-fingerprint
	$(call stage_inputs,flow/pnr/abstract.tcl flow/pnr/timing.tcl)

build/raq_slice/cts.inputs: pnr-fingerprint
	$(call stage_inputs,flow/pnr/cts.tcl flow/pnr/clock_sides.tcl flow/pnr/clock_places.tcl flow/pnr/port_clocks.tcl flow/pnr/raq_slice_backend.tcl)

build/raq_slice/global_route.inputs: pnr-fingerprint
	$(call stage_inputs,flow/pnr/global_route.tcl flow/pnr/corners.tcl flow/pnr/clock_slew.tcl)

build/raq_slice/detail_route.inputs: pnr-fingerprint
	$(call stage_inputs,flow/pnr/detail_route.tcl)

build/raq_slice/route_repair.inputs: pnr-fingerprint
	$(call stage_inputs,flow/pnr/extract.tcl flow/pnr/route_repair.tcl flow/pnr/route_markers.tcl flow/pnr/route_opens.tcl flow/pnr/route_whole.tcl flow/pnr/repair_routed.tcl flow/pnr/raq_slice_route_repair.tcl flow/pnr/corners.tcl flow/pnr/clock_slew.tcl)

build/raq_slice/finish.inputs: pnr-fingerprint
	$(call stage_inputs,flow/pnr/finish.tcl flow/pnr/corners.tcl)

build/raq_top/cts.inputs: pnr-fingerprint
	$(call stage_inputs,flow/pnr/cts.tcl flow/pnr/clock_sides.tcl flow/pnr/clock_places.tcl flow/pnr/port_clocks.tcl flow/pnr/slice_trunk.tcl flow/pnr/clock_gates.tcl flow/pnr/raq_top_backend.tcl)

build/raq_top/global_route.inputs: pnr-fingerprint
	$(call stage_inputs,flow/pnr/global_route.tcl flow/pnr/corners.tcl)

build/raq_top/detail_route.inputs: pnr-fingerprint
	$(call stage_inputs,flow/pnr/detail_route.tcl)

build/raq_top/route_repair.inputs: pnr-fingerprint
	$(call stage_inputs,flow/pnr/extract.tcl flow/pnr/route_repair.tcl flow/pnr/route_markers.tcl flow/pnr/route_opens.tcl flow/pnr/route_whole.tcl flow/pnr/repair_routed.tcl flow/pnr/raq_top_route_repair.tcl flow/pnr/corners.tcl $(TOP_ROUTE_CLEAR))

build/raq_top/finish.inputs: pnr-fingerprint
	$(call stage_inputs,flow/pnr/finish.tcl flow/pnr/corners.tcl)

# Floorplan and scan targets: $(1) level, $(2) database, $(3) report
define floorplan_check
	@set -o pipefail; LEVEL=$(1) DB=$(2) $(OPENROAD) -exit -no_init -threads 1 scripts/check_floorplan.tcl 2>&1 \
	  | grep -E '^(PASS|FAIL|FLOORPLAN|\[ERROR|Error)' | tee $(3)
endef

check-floorplan-slice: build/raq_slice/place.odb scripts/check_floorplan.tcl
	$(call floorplan_check,raq_slice,build/raq_slice/place.odb,build/raq_slice/check_floorplan.txt)

check-floorplan-top: build/raq_top/place.odb scripts/check_floorplan.tcl
	$(call floorplan_check,raq_top,build/raq_top/place.odb,build/raq_top/check_floorplan.txt)

# The check must fail on the faulted case, with every failure that the case names
FLOORPLAN_CASE := tests/cases/floorplan_faults.tcl
check-floorplan-case: build/raq_slice/place.odb scripts/check_floorplan.tcl $(FLOORPLAN_CASE)
	@LEVEL=raq_slice DB=build/raq_slice/place.odb OUT=build/raq_slice/case_floorplan_faults.odb \
	  $(OPENROAD) -exit -no_init -threads 1 -log build/raq_slice/case_floorplan_faults.log $(FLOORPLAN_CASE) > /dev/null
	@LEVEL=raq_slice DB=build/raq_slice/case_floorplan_faults.odb $(OPENROAD) -exit -no_init -threads 1 \
	  scripts/check_floorplan.tcl > build/raq_slice/check_floorplan_case.txt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|FLOORPLAN)' build/raq_slice/check_floorplan_case.txt; \
	  if [ $$status -eq 0 ]; then echo "floorplan check passed a faulted database"; exit 1; fi; \
	  for item in $$(sed -n 's/^# fails: //p' $(FLOORPLAN_CASE)); do \
	    grep -q "^FAIL $$item:" build/raq_slice/check_floorplan_case.txt \
	      || { echo "floorplan check missed the fault in $$item"; exit 1; }; \
	  done; echo "floorplan check failed the faulted case as expected"

# CI: the slice through placement, held to its targets. Detailed placement adds under half a
# minute to global placement and lets the check judge legal places.
ci-flow: check-floorplan-slice check-floorplan-case

# Early sign-off on the placed databases
early-slice-place: build/raq_slice/place.odb
	$(SIGNOFF) run signoff/raq_slice.toml --early build/raq_slice/place.odb --out build/so_slice_place_early

early-top-place: build/raq_top/place.odb
	$(SIGNOFF) run signoff/raq_top.toml --early build/raq_top/place.odb --out build/so_top_place_early

# Clock tree, routing and GDS: both timing corners are loaded from the tree on
.PHONY: cts-slice groute-slice route-slice route-repair-slice closure-slice finish-slice gds-slice final-slice
.PHONY: cts-top groute-top route-top route-repair-top closure-top finish-top gds-top final-top

cts-slice: build/raq_slice/cts.odb
groute-slice: build/raq_slice/global_route.odb
route-slice: build/raq_slice/route.odb
route-repair-slice: build/raq_slice/route_repaired.odb
closure-slice: build/raq_slice/closure/route_repaired.odb
finish-slice: build/raq_slice/final.odb
gds-slice: build/raq_slice/final.gds
final-slice: gds-slice
cts-top: build/raq_top/cts.odb
groute-top: build/raq_top/global_route.odb
route-top: build/raq_top/route.odb
route-repair-top: build/raq_top/route_repaired.odb
closure-top: build/raq_top/closure/route_repaired.odb
finish-top: build/raq_top/final.odb
gds-top: build/raq_top/final.gds
final-top: gds-top

build/raq_slice/cts.odb: build/raq_slice/place.odb build/raq_slice/cts.inputs
	$(call pnr_stage,raq_slice,cts,cts)

build/raq_slice/global_route.odb: build/raq_slice/cts.odb build/raq_slice/global_route.inputs
	$(call pnr_stage,raq_slice,global_route,global_route)

build/raq_slice/route.odb: build/raq_slice/global_route.odb build/raq_slice/detail_route.inputs
	$(call pnr_stage,raq_slice,detail_route,detail_route)

# Parasitics of the routed database come from a session of their own, because the extraction
# rewrites the database's wires in a form that the detailed router then reads as violations
build/raq_slice/route_repaired.odb: build/raq_slice/route.odb build/raq_slice/route_repair.inputs
	$(call pnr_stage,raq_slice,route_extract,extract,DB=route)
	$(call route_repair_stage,raq_slice)

# The slice's closure round, as the top's below. On the ninth slice the repair's reroute left
# one scan path at -5.1 ps of hold at FF (sout_data[99]_reg into u_drain.g_out[7].pick[2]_reg/SI)
# that the routed database before it did not have.
SLICE_CLOSURE := build/raq_slice/closure
build/raq_slice/closure/route_repaired.odb: build/raq_slice/route_repaired.odb build/raq_slice/route_repair.inputs
	@mkdir -p $(SLICE_CLOSURE)
	@ln -sfn ../route_repaired.odb $(SLICE_CLOSURE)/route.odb
	@ln -sfn ../route_repaired.slow.spef $(SLICE_CLOSURE)/route.slow.spef
	$(call route_repair_stage,raq_slice,,$(SLICE_CLOSURE))

build/raq_slice/final.odb build/raq_slice/final.def build/raq_slice/final.v build/raq_slice/final.slow.spef &: \
  build/raq_slice/closure/route_repaired.odb build/raq_slice/finish.inputs
	$(call pnr_stage,raq_slice,finish,finish,REPAIRED_DB=$(SLICE_CLOSURE)/route_repaired.odb)

build/raq_top/cts.odb: build/raq_top/place.odb build/raq_top/cts.inputs $(SLICE_VIEW_FILES)
	$(call pnr_stage,raq_top,cts,cts,$(TOP_VIEWS))

build/raq_top/global_route.odb: build/raq_top/cts.odb build/raq_top/global_route.inputs
	$(call pnr_stage,raq_top,global_route,global_route,$(TOP_VIEWS))

build/raq_top/route.odb: build/raq_top/global_route.odb build/raq_top/detail_route.inputs
	$(call pnr_stage,raq_top,detail_route,detail_route,$(TOP_VIEWS))

# Pins that stopped the top's route repair in pin access on the same netlist and views, one
# session each, taken by its first session
TOP_ROUTE_CLEAR := flow/pnr/raq_top_route_repair_clear.txt
build/raq_top/route_repaired.odb: build/raq_top/route.odb build/raq_top/route_repair.inputs
	$(call pnr_stage,raq_top,route_extract,extract,DB=route $(TOP_VIEWS))
	$(call route_repair_stage,raq_top,$(TOP_VIEWS),,$(TOP_ROUTE_CLEAR))

# The top's closure round: the same repair once more, on the repaired database with the
# parasitics that its last session extracted, for the misses that the repair's own routes left.
# On the top of row top-53 the routed database read +7.7 ps at out_data[18] and the repaired one
# -57.5 ps, where the repair's reroute had taken net10031 from wire10044 (a buffer that the repair
# added) over 123 um with detours on M2 to M7 (41 fF, 6.8 kohm).
TOP_CLOSURE := build/raq_top/closure
build/raq_top/closure/route_repaired.odb: build/raq_top/route_repaired.odb build/raq_top/route_repair.inputs
	@mkdir -p $(TOP_CLOSURE)
	@ln -sfn ../route_repaired.odb $(TOP_CLOSURE)/route.odb
	@ln -sfn ../route_repaired.slow.spef $(TOP_CLOSURE)/route.slow.spef
	$(call route_repair_stage,raq_top,$(TOP_VIEWS),$(TOP_CLOSURE))

# The last setup misses of the closure round by threshold-voltage swaps alone, which change no
# wire (vt_swap.tcl): on row top-55 four outputs behind the OA222 write data muxes, whose nets
# the open pin's neighbourhood route had taken again, read -22.7 ps at SS.
build/raq_top/vt_swap.inputs: pnr-fingerprint
	$(call stage_inputs,flow/pnr/vt_swap.tcl flow/pnr/raq_top_clock_vt.tcl flow/pnr/corners.tcl)

build/raq_top/closure/route_swapped.odb: build/raq_top/closure/route_repaired.odb build/raq_top/vt_swap.inputs
	$(call pnr_stage,raq_top,vt_swap,vt_swap,BUILD=$(TOP_CLOSURE) $(TOP_VIEWS))

build/raq_top/final.odb build/raq_top/final.def build/raq_top/final.v build/raq_top/final.slow.spef &: \
  build/raq_top/closure/route_swapped.odb build/raq_top/finish.inputs
	$(call pnr_stage,raq_top,finish,finish,REPAIRED_DB=$(TOP_CLOSURE)/route_swapped.odb $(TOP_VIEWS))

# GDS: the DEF streamed with the kit's layer map and its cells' layouts. The SRAMs have no
# layout in the kit and stay empty cells; the top takes the slice's GDS.
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_256x34 fakeram7_128x64 fakeram_256x64 fakeram7_64x256,$(KIT)/lef/$(macro).lef)
KIT_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(1) level, $(2) extra LEFs, $(3) extra GDS
define stream_gds
	@echo "GDS of $(1), log in build/$(1)/gds.log"
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output build/$(1)/klayout.lyt --lef-files $(KIT_LEFS) $(2) --reference-dir build/$(1)
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/final.def \
	  -rd in_files="$(KIT_GDS) $(3)" -rd seal_file="" -rd out_file=build/$(1)/final.gds \
	  -rd tech_file=build/$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/gds.log 2>&1 \
	  || { tail -n 20 build/$(1)/gds.log; echo "GDS of $(1) failed"; exit 1; }
endef

build/raq_slice/final.gds: build/raq_slice/final.def
	$(call stream_gds,raq_slice,,)

build/raq_top/final.gds: build/raq_top/final.def build/raq_slice/final.gds
	$(call stream_gds,raq_top,build/raq_slice/raq_slice.lef,build/raq_slice/final.gds)
