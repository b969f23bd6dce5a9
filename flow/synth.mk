# Synthesis of raq_slice and raq_top, and the early sign-off checks on their netlists

THREADS ?= 4
SIGNOFF ?= signoff
YOSYS ?= yosys

# Synthesis and its checks run at most four threads
SYNTH_THREADS := $(shell t=$(THREADS); echo $$(( t < 4 ? t : 4 )))

# RTL file lists come from the design descriptions that sign-off reads. The memory
# models are for simulation only, so synthesis takes the macros from their Liberty.
design_files = $(filter-out rtl/models/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null))
ifndef SLICE_RTL
SLICE_RTL := $(call design_files,designs/raq_slice.json)
endif
ifndef TOP_RTL
TOP_RTL := $(call design_files,design.json)
endif

SYNTH_SCRIPTS := flow/synth/synth.tcl flow/synth/abc.script flow/synth.mk

# Enabled registers of at least this many bits get a clock gate
SYNTH_GATE_MIN_BITS := 8

synth_env = SYNTH_TOP=$(1) SYNTH_OUT=build/$(1) SYNTH_FILES="$(2)" SYNTH_BLACKBOXES="$(3)" \
  SYNTH_ABC_SCRIPT=flow/synth/abc.script SYNTH_GATE_MIN_BITS=$(SYNTH_GATE_MIN_BITS) \
  SYNTH_THREADS=$(SYNTH_THREADS) YOSYS_MAX_THREADS=$(SYNTH_THREADS)

# Input fingerprints
# Each is rewritten only when an input's content or a setting changes, so a
# touched file alone does not start synthesis again.
define synth_inputs
	@mkdir -p $(@D)
	@test -n "$(strip $(1))" || { echo "synthesis of $(2): $(3) lists no RTL files"; exit 1; }
	@{ $(YOSYS) -V; echo "$(call synth_env,$(2),$(1),$(4))"; sha256sum $(1) $(SYNTH_SCRIPTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define synth_run
	@echo "synthesis of $(1), log in build/$(1)/synth.log"
	@$(call synth_env,$(1),$(2),$(3)) $(YOSYS) -q -l build/$(1)/synth.log -c flow/synth/synth.tcl \
	  || { rm -f build/$(1)/synth.v; echo "synthesis of $(1) failed, see build/$(1)/synth.log"; exit 1; }
	@cat build/$(1)/synth.cells.txt
endef

.PHONY: synth-slice synth-top early-slice early-top synth-fingerprint

synth-slice: build/raq_slice/synth.v
synth-top: build/raq_top/synth.v
synth-fingerprint:

build/raq_slice/synth.inputs: synth-fingerprint
	$(call synth_inputs,$(SLICE_RTL),raq_slice,designs/raq_slice.json,)

build/raq_top/synth.inputs: synth-fingerprint
	$(call synth_inputs,$(TOP_RTL),raq_top,design.json,raq_slice)

build/raq_slice/synth.v: build/raq_slice/synth.inputs
	$(call synth_run,raq_slice,$(SLICE_RTL),)

# The slice stays a black box at the top, so its RTL gives only its ports
build/raq_top/synth.v: build/raq_top/synth.inputs
	$(call synth_run,raq_top,$(TOP_RTL),raq_slice)

# Constraints and exceptions on the synthesized netlists, in every mode and corner
early-slice: build/raq_slice/synth.v
	$(SIGNOFF) run signoff/raq_slice.toml -j $(SYNTH_THREADS) --early build/raq_slice/synth.v --out build/so_slice_early

# early-top is in flow/pnr.mk, since it reads views of the placed slice
