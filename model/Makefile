BUILD      ?= ../build/model
THREADS    ?= 2
TIME_LIMIT ?= 300
RUMUR      ?= rumur
CC         ?= gcc
CFLAGS     ?= -O2 -mcx16

MURPHI_BUILD := $(BUILD)/murphi

.PHONY: all code test cases package murphi counterexamples clean
.SECONDARY:

all: code test package murphi

# CODE
code:
	python3 generate_code.py --check

test:
	python3 test_code.py
	python3 test_reference.py

cases:
	python3 markab_reference.py --write-cases

# The generated package is compared with the reference model's vectors.
package:
	python3 markab_reference.py --check-cases
	mkdir -p $(BUILD)/package
	verilator --binary -j $(THREADS) -Wall -Wno-UNUSEDPARAM --Mdir $(BUILD)/package --top-module package_check \
	  -o package_check ../rtl/markab_code_pkg.sv package_check.sv
	$(BUILD)/package/package_check +cases=../tests/cases

# MODEL CHECKING
# The message model has a finished state, so a state with no enabled rule is a deadlock.
# The pipeline model always has a clock rule, so a deadlock is a state that every rule
# leaves unchanged.
DEADLOCK_markab_messages := stuck
DEADLOCK_markab_pipeline := stuttering

murphi: $(MURPHI_BUILD)/markab_messages.pass $(MURPHI_BUILD)/markab_pipeline.pass

$(MURPHI_BUILD)/%.c: murphi/%.m
	mkdir -p $(MURPHI_BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(MURPHI_BUILD)/%: $(MURPHI_BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(MURPHI_BUILD)/%.pass: $(MURPHI_BUILD)/%
	rm -f $@
	timeout $(TIME_LIMIT) $< > $(MURPHI_BUILD)/$*.log 2>&1 || { tail -40 $(MURPHI_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MURPHI_BUILD)/$*.log
	grep "states, " $(MURPHI_BUILD)/$*.log | tee $@

# COUNTEREXAMPLES
# Each variant turns one rule of a model off and must fail with the error named here.
# The traces are kept in the build folder.
VARIANTS := \
  markab_messages:NO_MERGE_AFTER_READ:read.did.not.return.the.latest.earlier.write \
  markab_messages:WAIT_FOR_OLDER_ENTRY:DRAM.holds.the.latest.writes.when.idle \
  markab_messages:WAIT_FOR_RECORDED_READ:read.did.not.return.the.latest.earlier.write \
  markab_pipeline:WRITE_LOOKUP_BYPASS:deadlock \
  markab_pipeline:READ_LOOKUP_BYPASS:deadlock \
  markab_pipeline:FREE_AFTER_DRAIN:ports.A.and.B.address.one.row

counterexamples:
	mkdir -p $(MURPHI_BUILD)/variants
	@set -e; for variant in $(VARIANTS); do \
	  model=$${variant%%:*}; rest=$${variant#*:}; switch=$${rest%%:*}; expected=$${rest#*:}; \
	  name=$(MURPHI_BUILD)/variants/$$model.$$switch; \
	  sed "s/^\(  $$switch: \)true;/\1false;/" murphi/$$model.m > $$name.m; \
	  grep -q "^  $$switch: false;" $$name.m || { echo "$$switch not found in $$model"; exit 1; }; \
	  deadlock=stuck; [ $$model = markab_pipeline ] && deadlock=stuttering; \
	  $(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $$deadlock --output $$name.c $$name.m; \
	  $(CC) $(CFLAGS) -o $$name $$name.c -lpthread; \
	  status=0; timeout $(TIME_LIMIT) $$name > $$name.log 2>&1 || status=$$?; \
	  [ $$status -eq 1 ] || { echo "$$model without $$switch: exit $$status, expected a failure"; exit 1; }; \
	  grep -q "$$expected" $$name.log || { echo "$$model without $$switch: wrong failure"; exit 1; }; \
	  echo "$$model without $$switch: $$(grep -A2 'error trace for' $$name.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done

clean:
	rm -rf $(MURPHI_BUILD)
