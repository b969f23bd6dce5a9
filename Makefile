# portumna-raq build: RTL to placed databases, sign-off and the CI set

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR ?= /tmp

# Thread count for every tool run; results repeat exactly only at a fixed count
THREADS ?= 8

SIGNOFF ?= signoff

-include flow/synth.mk
-include flow/pnr.mk
-include tb/bench.mk
-include murphi/model.mk
-include flow/checks.mk
-include flow/eco.mk

.PHONY: help ci ci-function ci-flow ci-early

help:
	@echo "make ci          the CI set: function sign-off of both levels, slice through placement, early checks"
	@echo "make synth-slice synth-top   synthesis"
	@echo "make bench       all bench runs in Verilator"
	@echo "make model       Murphi protocol models (outside CI)"
	@echo "make signoff     both levels to GDS, whole sign-off and the own checks (outside CI, hours)"

# Function checks at both levels; each signoff run gets its own folder
ci-function:
	$(SIGNOFF) run signoff/raq_slice.toml -j $(THREADS) --only $(CI_CHECKS) --out build/ci/so_slice_function
	$(SIGNOFF) run signoff/raq_top.toml -j $(THREADS) --only $(CI_CHECKS) --out build/ci/so_top_function

CI_CHECKS ?= lock,design,bench,mutants,coverage

# Early checks: the placed slice database and the top's synthesized netlist
ci-early: early-slice-place early-top

ci: ci-function ci-flow ci-early
	@echo "CI PASS"

# Whole sign-off, outside CI: both levels to GDS, every check of each level, then the
# project's own checks on the final layout. The slice's run comes first, since the top's
# levels check reads it.
.PHONY: signoff signoff-slice signoff-top
signoff: signoff-slice signoff-top own-checks-final

signoff-slice: final-slice
	$(SIGNOFF) run signoff/raq_slice.toml -j $(THREADS)

signoff-top: final-top signoff-slice
	$(SIGNOFF) run signoff/raq_top.toml -j $(THREADS)

# Layout picture of the top with the slices drawn from their own database
PICTURE_STAGE ?= place
doc/layout_top.png: scripts/layout_picture.py build/raq_top/$(PICTURE_STAGE).odb build/raq_slice/$(PICTURE_STAGE).odb
	$(OPENROAD) -python scripts/layout_picture.py build/raq_top/$(PICTURE_STAGE).odb build/raq_top/layout.svg build/raq_slice/$(PICTURE_STAGE).odb
	rsvg-convert -w 800 -b white build/raq_top/layout.svg -o build/raq_top/layout.png
	convert build/raq_top/layout.png -colors 32 $@

# Layout picture of the slice alone
doc/layout_slice.png: scripts/layout_picture.py build/raq_slice/$(PICTURE_STAGE).odb
	$(OPENROAD) -python scripts/layout_picture.py build/raq_slice/$(PICTURE_STAGE).odb build/raq_slice/layout.svg
	rsvg-convert -w 800 -b white build/raq_slice/layout.svg -o build/raq_slice/layout.png
	convert build/raq_slice/layout.png -colors 32 $@

.PHONY: picture picture-slice
picture: doc/layout_top.png
picture-slice: doc/layout_slice.png
