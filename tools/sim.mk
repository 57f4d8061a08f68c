BUILD_DIR ?= build
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
THREADS ?= 4

BENCH_TOP := serpens_cpb_tb
BENCH_FILES := tb/serpens_cpb_tb.sv
BENCH_MODELS ?= $(sort $(wildcard tb/models/*.sv))
BENCH_SOURCES = $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES)
BENCH_DIR ?= $(BUILD_DIR)/bench
BENCH_PERIOD_NS ?= 0.889
BENCH_SEED ?= 1

# a run is TEST or TEST:SEED
BENCH_RUNS ?= workload random:1 stalls:2 extremes range main_reset:3 cfg_reset:4 registers:5 conflict quant

VERILATOR ?= verilator
VERILATOR_FLAGS = --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) --top-module $(BENCH_TOP)
POPPY ?= poppy
POPPY_FLAGS = --top $(BENCH_TOP) --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) --seed $(BENCH_SEED)

VERILATED_BENCH := $(BENCH_DIR)/verilator/$(BENCH_TOP)

# verilator prints its own lines behind $finish, all starting with "- "
define bench_runs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; \
	  args="+test=$$test"; \
	  if [ "$$run" != "$$test" ]; then args="$$args +seed=$${run#*:}"; fi; \
	  log=$(1)/$$(echo $$run | tr : _).log; \
	  $(2) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "pass $$run"; \
	  else \
	    echo "FAIL $$run (see $$log)"; grep -m 3 "BENCH FAIL\|rror" $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

.PHONY: bench bench-build bench-poppy

bench-build: $(VERILATED_BENCH)

$(VERILATED_BENCH): $(BENCH_SOURCES)
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(@D) -o $(BENCH_TOP) $(BENCH_SOURCES) > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

bench: $(VERILATED_BENCH)
	$(call bench_runs,$(BENCH_DIR)/verilator,$(VERILATED_BENCH))

bench-poppy: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)/poppy
	$(call bench_runs,$(BENCH_DIR)/poppy,$(POPPY) sim $(POPPY_FLAGS) --cache $(BENCH_DIR)/poppy/cache $(BENCH_SOURCES))
