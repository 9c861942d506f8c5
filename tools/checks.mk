# SIMULATOR AND TIMER OF THE PROJECT'S OWN CHECKS
# scripts/checks.mk calls these macros and names no tool.
CHECK_THREADS ?= 4
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# The kit's SRAM and cell models. Their specify blocks are left out, so netlists run from X
# without delays and the SRAMs' timing checks stay quiet in zero-delay RTL.
CHECK_MODELS := $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	-v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# $(call check_simulation,bench module,files,log)
# Four states throughout. The simulator exits with 1 after $error.
check_simulation = poppy sim --top $(1) --timescale 1ns/1ps -nospecify --threads $(CHECK_THREADS) \
	$(CHECK_MODELS) $(2) > $(3) 2>&1

# $(call check_timing,script,log,variables)
check_timing = $(3) laypnr -threads $(CHECK_THREADS) -no_splash -exit $(1) > $(2) 2>&1
