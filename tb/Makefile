ROOT    := $(abspath ..)
KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
THREADS ?= 4

PACKAGES := $(ROOT)/rtl/markab_pkg.sv $(ROOT)/rtl/markab_code_pkg.sv
RTL      := $(PACKAGES) $(filter-out $(PACKAGES),$(wildcard $(ROOT)/rtl/*.sv))
BENCH    := $(ROOT)/tb/markab_tb_pkg.sv $(ROOT)/tb/markab_tb.sv
MODELS   := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
            $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
            $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
            -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

RUNS := test=smoke test=ordering test=rmw test=grants test=faults test=config test=reset \
        test=link test=workload test=twobank test=random,seed=1 test=random,seed=2

# QUICK=1 compiles the C++ without optimization: a build of about a minute instead of five, and
# runs about four times slower.
QUICK ?= 0
CXX_OPT := $(if $(filter 1,$(QUICK)),--MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0",)
BUILD   := $(ROOT)/build/tb/verilator$(if $(filter 1,$(QUICK)),-quick,)

TEST ?= smoke
SEED ?= 1
PERIOD ?= 7.5

.PHONY: build run all lint clean

build: $(BUILD)/bench

# The options follow those of the sign-off bench build, so that run times compare.
$(BUILD)/bench: $(RTL) $(BENCH)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique -O1 --top-module markab_tb -j $(THREADS) $(CXX_OPT) \
	  --Mdir $(BUILD)/obj -o $(BUILD)/bench $(MODELS) $(RTL) $(BENCH) > $(BUILD)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(BUILD)/build.log; exit 1; }

run: build
	cd $(ROOT) && $(BUILD)/bench +verilator+seed+1 +test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD) \
	  | tee $(BUILD)/run.$(TEST).$(SEED).log | grep -v '^- '
	@$(ROOT)/tb/verdict $(BUILD)/run.$(TEST).$(SEED).log

all: build
	@cd $(ROOT) && status=0; total=0; \
	for entry in $(RUNS); do \
	  args=$$(echo "$$entry" | tr ',' ' ' | sed 's/\([^ ]*\)/+\1/g'); \
	  log=$(BUILD)/run.$$entry.log; \
	  $(BUILD)/bench +verilator+seed+1 $$args +period_ns=$(PERIOD) > $$log 2>&1; \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  total=$$(echo "$$total + $${seconds:-0}" | bc); \
	  if $(ROOT)/tb/verdict $$log > /dev/null; then result=pass; else result=FAIL; status=1; fi; \
	  printf '%-22s %-5s %6s s\n' "$$entry" "$$result" "$${seconds:-?}"; \
	done; \
	printf 'total processor time %s s\n' "$$total"; \
	exit $$status

lint:
	cd $(ROOT) && verilator --lint-only --timing -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  $(MODELS) $(RTL) $(BENCH) --top-module markab_tb

clean:
	rm -rf $(BUILD)
