# Testbench of raq_top in Verilator, and the reference model's checks

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
BENCH_PERIOD_NS ?= 1.111

# RTL and bench sources come from design.json; BENCH_RTL may point the bench at other RTL
BENCH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_CELLS := rtl/models/fakeram_256x128.sv rtl/models/fakeram7_256x34.sv rtl/models/fakeram7_128x64.sv \
               rtl/models/fakeram_256x64.sv rtl/models/fakeram7_64x256.sv tb/cells/ICGx1_ASAP7_75t_R.sv
BENCH_BIN := $(BENCH_DIR)/obj/raq_tb

.PHONY: bench bench-build check-model

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_CELLS) design.json
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	  --assert --x-initial unique --x-assign unique -O1 -j $(BENCH_JOBS) --top-module raq_tb \
	  --Mdir $(BENCH_DIR)/obj -o raq_tb $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (grep -m5 '%Error' $(BENCH_DIR)/build.log; exit 1)

# Every run of design.json, then the model's check of its trace; a run passes only with both
bench: $(BENCH_BIN)
	@python3 -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]' > $(BENCH_DIR)/runs.txt
	@failed=0; start=$$(date +%s.%N); \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_DIR)/run.$$name.log; \
	  t0=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  t1=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  model=$$(python3 model/check_trace.py $$log 2>&1 | tail -n1); \
	  if [ "$$verdict" = "BENCH PASS" ] && [ "$${model%%:*}" = "MODEL PASS" ]; then \
	    printf '%-28s PASS %6.1f s\n' "$$name" $$(awk "BEGIN { print $$t1 - $$t0 }"); \
	  else \
	    failed=1; \
	    printf '%-28s FAIL %6.1f s  %s\n' "$$name" $$(awk "BEGIN { print $$t1 - $$t0 }") "$${verdict:-no verdict}"; \
	    grep -m3 '^ERROR' $$log; echo "$$model"; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "all runs: $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s"; \
	exit $$failed

# The model against the cases in tests/cases, including traces that must be refused
check-model:
	python3 model/test_model.py tests/cases
