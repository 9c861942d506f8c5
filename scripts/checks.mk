include tools/checks.mk

# OWN CHECKS
# Targets that the sign-off command does not measure. They read the routed results and the
# sign-off's extraction, and build neither, so they run after the layout and the sign-off.
# Each reports and fails on its own: make -k own-checks runs them all.
CHECKS := $(BUILD)/checks
PARTITION_FINAL := $(BUILD)/write_buffer/final/write_buffer.v
TOP_FINAL := $(BUILD)/markab/final/markab.v
PARTITION_SIGNOFF_OUT ?= $(BUILD)/signoff/write_buffer
TOP_SIGNOFF_OUT ?= $(BUILD)/signoff/markab

own-checks: check-scan check-scan-bad check-x check-x-bad check-flat-timing check-clock-ports \
	check-flat-timing-bad check-clock-ports-bad

# SCAN SHIFT
# Every chain of the partition, then of the top with the four partitions, shifted with
# scan_en high. Chain lengths are traced from the netlist itself.
# $(call scan_shift,top,netlists,folder)
define scan_shift
	@mkdir -p $(3)
	python3 scripts/scan_chains.py trace --top $(1) --bench $(3)/bench.sv --lengths $(3)/lengths.txt $(2)
	$(call check_simulation,scan_shift_bench,$(2) $(3)/bench.sv,$(3)/simulation.log) \
		|| { tail -5 $(3)/simulation.log; true; }
	python3 scripts/scan_chains.py verdict --lengths $(3)/lengths.txt $(3)/simulation.log
endef

check-scan: $(PARTITION_FINAL) $(TOP_FINAL)
	$(call scan_shift,write_buffer,$(PARTITION_FINAL),$(CHECKS)/scan/write_buffer)
	$(call scan_shift,markab,$(TOP_FINAL) $(PARTITION_FINAL),$(CHECKS)/scan/markab)

# One flop's scan input tied low. The trace must stop there, and the bench, given the
# lengths of the intact netlist, must see the chain's bits go wrong.
check-scan-bad: $(PARTITION_FINAL) tests/cases/scan_chain_cut.txt
	@mkdir -p $(CHECKS)/scan/cut
	python3 scripts/scan_chains.py cut --case tests/cases/scan_chain_cut.txt --top write_buffer \
		$(PARTITION_FINAL) $(CHECKS)/scan/cut/write_buffer.v
	python3 scripts/scan_chains.py trace --top write_buffer --bench $(CHECKS)/scan/cut/traced.sv \
		--lengths $(CHECKS)/scan/cut/traced.txt $(CHECKS)/scan/cut/write_buffer.v \
		> $(CHECKS)/scan/cut/trace.txt; test $$? -eq 1
	grep 'SCAN CHECK FAILED: chain 2 stops' $(CHECKS)/scan/cut/trace.txt
	python3 scripts/scan_chains.py trace --top write_buffer --bench $(CHECKS)/scan/cut/bench.sv \
		--lengths $(CHECKS)/scan/cut/lengths.txt $(PARTITION_FINAL)
	$(call check_simulation,scan_shift_bench,$(CHECKS)/scan/cut/write_buffer.v $(CHECKS)/scan/cut/bench.sv,$(CHECKS)/scan/cut/simulation.log); \
		test $$? -eq 1
	python3 scripts/scan_chains.py verdict --lengths $(CHECKS)/scan/cut/lengths.txt \
		$(CHECKS)/scan/cut/simulation.log > $(CHECKS)/scan/cut/verdict.txt; test $$? -eq 1
	grep 'FAIL chain 2: ' $(CHECKS)/scan/cut/verdict.txt

# UNKNOWN CONTROL OUTPUTS AFTER RESET
# The RTL and the routed netlists, from X, after 16 cycles of power-on reset. Both run, and
# the target fails if either does.
# $(call reset_x,files,log)
reset_x = { $(call check_simulation,reset_x_bench,$(1) checks/reset_x_bench.sv,$(2)); status=$$?; \
	echo "$(notdir $(basename $(2))):"; grep -E '^(UNKNOWN|X CHECK|[0-9]+ cycles|[a-z_]+ high)' $(2); \
	test $$status -eq 0 && grep -q '^X CHECK PASSED' $(2); }

check-x: $(TOP_FINAL) $(PARTITION_FINAL) checks/reset_x_bench.sv
	@mkdir -p $(CHECKS)/reset_x
	@status=0; \
	$(call reset_x,$(MARKAB_RTL),$(CHECKS)/reset_x/rtl.log) || status=1; \
	$(call reset_x,$(TOP_FINAL) $(PARTITION_FINAL),$(CHECKS)/reset_x/netlist.log) || status=1; \
	exit $$status

# The read queue's tail pointer without its reset. sch_rd_valid must be reported unknown.
check-x-bad: tests/cases/reset_x_unreset_tail.patch checks/reset_x_bench.sv
	rm -rf $(CHECKS)/reset_x/unreset_tail
	mkdir -p $(CHECKS)/reset_x/unreset_tail
	cp -r rtl $(CHECKS)/reset_x/unreset_tail/rtl
	patch -p1 --no-backup-if-mismatch -d $(CHECKS)/reset_x/unreset_tail < tests/cases/reset_x_unreset_tail.patch
	$(call check_simulation,reset_x_bench,$(addprefix $(CHECKS)/reset_x/unreset_tail/,$(MARKAB_RTL)) checks/reset_x_bench.sv,$(CHECKS)/reset_x/unreset_tail/simulation.log); \
		test $$? -eq 1
	grep '^UNKNOWN sch_rd_valid in' $(CHECKS)/reset_x/unreset_tail/simulation.log

# FLAT TIMING AND CLOCK BALANCE
# Both levels' netlists and parasitics as the sign-off extracted them, the top's constraints,
# one session for each mode and corner. A session's status is kept beside its summary, so
# that both targets below judge the same run.
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
FLAT_SUMMARIES := $(foreach session,$(FLAT_SESSIONS),$(CHECKS)/flat_timing/$(session)/summary.txt)

# $(call flat_timing,mode,corner,folder,sdc,partition parasitics)
flat_timing = rm -rf $(3) && mkdir -p $(3) && \
	$(call check_timing,scripts/flat_timing.tcl,$(3)/session.log,MODE=$(1) CORNER=$(2) REPORTS=$(3) SDC=$(4) \
		TOP_NETLIST=$(TOP_SIGNOFF_OUT)/layout/final.v PARTITION_NETLIST=$(PARTITION_SIGNOFF_OUT)/layout/final.v \
		TOP_PARASITICS=$(TOP_SIGNOFF_OUT)/parasitics PARTITION_PARASITICS=$(5)); \
	echo $$? > $(3)/status

$(FLAT_SUMMARIES): $(CHECKS)/flat_timing/%/summary.txt: FORCE
	$(call flat_timing,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(@D),flow/markab/$(firstword $(subst _, ,$*)).sdc,$(PARTITION_SIGNOFF_OUT)/parasitics)
	@test -s $@ || { tail -5 $(@D)/session.log; exit 1; }

check-flat-timing: $(FLAT_SUMMARIES)
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	  folder=$(CHECKS)/flat_timing/$$session; \
	  cat $$folder/summary.txt; \
	  grep -q '^FLAT TIMING PASSED' $$folder/summary.txt && [ "$$(cat $$folder/status)" = 0 ] || status=1; \
	  grep -q '^FLAT TIMING \(PASSED\|FAILED\)' $$folder/summary.txt || { echo "$$session did not finish"; tail -3 $$folder/session.log; }; \
	done; \
	exit $$status

check-clock-ports: $(FLAT_SUMMARIES)
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	  folder=$(CHECKS)/flat_timing/$$session; \
	  sed -n '/^level /,/^FAIL\|^FLAT/p' $$folder/summary.txt | grep -v '^FAIL\|^FLAT'; \
	  grep -q '^CLOCK BALANCE PASSED' $$folder/summary.txt || { status=1; grep '^CLOCK BALANCE\|^FAIL.*clock\|^FAIL.*port register' $$folder/summary.txt; }; \
	done; \
	exit $$status

# A setup uncertainty of 1.5 ns must turn the worst setup slack negative, and the top's
# parasitics read in place of a partition's must leave its nets unannotated.
check-flat-timing-bad: tests/cases/flat_timing_tight.sdc
	$(call flat_timing,func,slow,$(CHECKS)/flat_timing/tight,tests/cases/flat_timing_tight.sdc,$(PARTITION_SIGNOFF_OUT)/parasitics)
	test "$$(cat $(CHECKS)/flat_timing/tight/status)" = 1
	grep '^FAIL setup slack -' $(CHECKS)/flat_timing/tight/summary.txt
	rm -rf $(CHECKS)/flat_timing/top_parasitics
	mkdir -p $(CHECKS)/flat_timing/top_parasitics
	ln -s $(abspath $(TOP_SIGNOFF_OUT))/parasitics/slow_1p08V_125C.spef $(CHECKS)/flat_timing/top_parasitics/
	$(call flat_timing,func,slow,$(CHECKS)/flat_timing/wrong_parasitics,flow/markab/func.sdc,$(CHECKS)/flat_timing/top_parasitics)
	test "$$(cat $(CHECKS)/flat_timing/wrong_parasitics/status)" = 1
	grep '^FAIL parasitics of u_write_buffer_0 not read\|^FAIL [0-9]* loaded drivers without parasitics' \
		$(CHECKS)/flat_timing/wrong_parasitics/summary.txt

# One partition's clock buffers three times as slow must unbalance its registers against the
# top's.
check-clock-ports-bad: tests/cases/clock_ports_slow_partition.sdc
	$(call flat_timing,func,slow,$(CHECKS)/flat_timing/slow_partition,tests/cases/clock_ports_slow_partition.sdc,$(PARTITION_SIGNOFF_OUT)/parasitics)
	test "$$(cat $(CHECKS)/flat_timing/slow_partition/status)" = 1
	grep '^CLOCK BALANCE FAILED' $(CHECKS)/flat_timing/slow_partition/summary.txt
	grep '^FAIL clock: u_write_buffer_2: registers clocked' $(CHECKS)/flat_timing/slow_partition/summary.txt

.PHONY: own-checks check-scan check-scan-bad check-x check-x-bad check-flat-timing check-clock-ports \
	check-flat-timing-bad check-clock-ports-bad
