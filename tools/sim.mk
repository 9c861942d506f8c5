# SIMULATOR
POPPY ?= poppy
TEST ?= smoke
SEED ?= 1
PERIOD ?= 7.5
SIM_THREADS ?= 4
SIM_DIR := build/tb/poppy

SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_PACKAGES := rtl/markab_pkg.sv rtl/markab_code_pkg.sv
SIM_RTL := $(or $(MARKAB_RTL),$(SIM_PACKAGES) $(filter-out $(SIM_PACKAGES),$(wildcard rtl/*.sv)))
SIM_BENCH := tb/markab_tb_pkg.sv tb/markab_tb.sv
SIM_MODELS := $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	-v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

SIM_RUNS := test=smoke test=ordering test=rmw test=grants test=faults test=config test=reset \
	test=link test=workload test=twobank test=random,seed=1 test=random,seed=2

# $(call poppy_run,plusargs,log)
# The simulator's own messages go to a file beside the log, and its exit status, which is 1 after a
# failed assertion, counts as well as the bench's verdict.
poppy_run = $(POPPY) sim --top markab_tb --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
	--threads $(SIM_THREADS) --seed 1 $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) \
	$(1) +period_ns=$(PERIOD) > $(2) 2> $(2).messages; \
	code=$$?; tb/verdict $(2) && { [ $$code -eq 0 ] || { tail -5 $(2).messages; false; }; }

.PHONY: simulate simulate-all

simulate:
	@mkdir -p $(SIM_DIR)
	$(call poppy_run,+test=$(TEST) +seed=$(SEED),$(SIM_DIR)/run.$(TEST).$(SEED).log)

simulate-all:
	@mkdir -p $(SIM_DIR)
	@status=0; \
	for entry in $(SIM_RUNS); do \
	  args=$$(echo "$$entry" | tr ',' ' ' | sed 's/\([^ ]*\)/+\1/g'); \
	  start=$$(date +%s); \
	  if ( $(call poppy_run,$$args,$(SIM_DIR)/run.$$entry.log) ) > /dev/null 2>&1; then result=pass; else result=FAIL; status=1; fi; \
	  printf '%-22s %-5s %5d s\n' "$$entry" "$$result" $$(( $$(date +%s) - start )); \
	done; \
	exit $$status
