# SETTINGS
THREADS ?= 8
BUILD ?= build
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export QT_QPA_PLATFORM ?= offscreen

.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

all: place-write_buffer

include tools/tools.mk

# LIBRARIES
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM_VIEWS)/lef/$(SRAM).lef

# Cells kept out of every netlist: clock gates other than the instantiated one, latches,
# three-state drivers, the bus keeper, and the double-strength reset flip-flop that the
# platform bars.
DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* \
	sg13g2_ebufn_* sg13g2_einvn_*
# Synthesis also leaves scan flops, delay cells and physical cells to the layout.
SYNTH_DONT_USE := $(DONT_USE) sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

# SOURCES
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
ifndef WRITE_BUFFER_RTL
WRITE_BUFFER_RTL := $(call json_files,designs/write_buffer.json)
endif
ifndef MARKAB_RTL
MARKAB_RTL := $(call json_files,design.json)
endif
FLOW_LIBRARY := flow/lib/setup.tcl flow/lib/checks.tcl flow/lib/pins.tcl flow/lib/scan.tcl flow/lib/ties.tcl

# STAGE CHECKSUMS
# Each stage's .sum holds a checksum of its inputs, settings and tool versions and is
# rewritten only when that changes, so a stage runs again for a change of content alone.
define update_sum
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS) $(DONT_USE) $(SYNTH_DONT_USE)'; sha256sum $(sort $(filter-out FORCE,$^)); } \
		| sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call layout_stage,level,stage,script,previous stage,more inputs,more variables)
define layout_stage
$(BUILD)/$(1)/$(2).sum: $(BUILD)/$(1)/$(4) flow/$(1)/$(3) flow/$(1)/settings.tcl $(FLOW_LIBRARY) $(5) FORCE
	$$(update_sum)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	$$(call layout,flow/$(1)/$(3),$(BUILD)/$(1),$(BUILD)/$(1)/logs/$(2).log,$(6))
endef

# WRITE BUFFER PARTITION
WB := $(BUILD)/write_buffer

$(WB)/1_synth.sum: $(WRITE_BUFFER_RTL) flow/write_buffer/func.sdc tools/synth.tcl FORCE
	$(if $(WRITE_BUFFER_RTL),,$(error designs/write_buffer.json gives no RTL files))
	$(update_sum)
$(WB)/1_synth.v: $(WB)/1_synth.sum
	$(call synthesize,write_buffer,$(WRITE_BUFFER_RTL),flow/write_buffer/func.sdc,$(WB)/synth)
	cp $(WB)/synth/write_buffer.v $@

$(eval $(call layout_stage,write_buffer,2_floorplan,floorplan.tcl,1_synth.v,flow/write_buffer/func.sdc))
$(eval $(call layout_stage,write_buffer,3_scan,scan.tcl,2_floorplan.odb,flow/write_buffer/func.sdc))
$(eval $(call layout_stage,write_buffer,4_grid,pdn.tcl,3_scan.odb,flow/write_buffer/func.sdc))
$(eval $(call layout_stage,write_buffer,5_place,place.tcl,4_grid.odb,flow/write_buffer/func.sdc))

# Abstract and timing views for the parent, one session per corner.
WB_VIEWS := $(WB)/views/write_buffer.lef $(foreach corner,slow typical fast,$(WB)/views/write_buffer_$(corner).lib)
$(WB)/views.sum: $(WB)/5_place.odb flow/write_buffer/views.tcl flow/write_buffer/func.sdc $(FLOW_LIBRARY) FORCE
	$(update_sum)
$(WB_VIEWS) &: $(WB)/views.sum
	$(call layout,flow/write_buffer/views.tcl,$(WB),$(WB)/logs/views_slow.log,CORNER=slow)
	$(call layout,flow/write_buffer/views.tcl,$(WB),$(WB)/logs/views_typical.log,CORNER=typical)
	$(call layout,flow/write_buffer/views.tcl,$(WB),$(WB)/logs/views_fast.log,CORNER=fast)

# The placed netlist against the RTL, with the scan outputs left out and scan_en held low.
$(WB)/equiv.sum: $(WB)/5_place.odb $(WB)/1_synth.v $(WRITE_BUFFER_RTL) tools/equivalence.yml flow/lib/proof_netlist.tcl FORCE
	$(update_sum)
$(WB)/equiv/report.json: $(WB)/equiv.sum
	rm -rf $(WB)/equiv
	$(call reference,write_buffer,$(WRITE_BUFFER_RTL),$(WB)/equiv/in,scan_out)
	cp -r $(WB)/synth/stages $(WB)/equiv/in/stages
	$(call layout,flow/lib/proof_netlist.tcl,$(WB),$(WB)/logs/proof_netlist.log,STAGE=5_place DROP_PORTS='scan_out*' NETLIST=$(WB)/equiv/in/write_buffer.v)
	$(call equivalence,write_buffer,$(WB)/equiv)

synth-write_buffer: $(WB)/1_synth.v
floorplan-write_buffer: $(WB)/2_floorplan.odb
place-write_buffer: $(WB)/5_place.odb
abstract-write_buffer: $(WB_VIEWS)
equiv-write_buffer: $(WB)/equiv/report.json

# TOP LEVEL
TOP := $(BUILD)/markab
TOP_VARIABLES := BLOCK_VIEWS=$(WB)/views

$(TOP)/1_synth.sum: $(MARKAB_RTL) flow/markab/func.sdc tools/synth.tcl $(WB_VIEWS) FORCE
	$(if $(MARKAB_RTL),,$(error design.json gives no RTL files))
	$(update_sum)
$(TOP)/1_synth.v: $(TOP)/1_synth.sum
	$(call synthesize,markab,$(MARKAB_RTL),flow/markab/func.sdc,$(TOP)/synth,write_buffer,$(WB)/views/write_buffer_slow.lib,$(WB)/views/write_buffer.lef)
	cp $(TOP)/synth/markab.v $@

$(eval $(call layout_stage,markab,2_floorplan,floorplan.tcl,1_synth.v,flow/markab/func.sdc $(WB_VIEWS),$(TOP_VARIABLES)))
$(eval $(call layout_stage,markab,3_scan,scan.tcl,2_floorplan.odb,flow/markab/func.sdc $(WB_VIEWS),$(TOP_VARIABLES)))
$(eval $(call layout_stage,markab,4_grid,pdn.tcl,3_scan.odb,flow/markab/func.sdc $(WB_VIEWS),$(TOP_VARIABLES)))
$(eval $(call layout_stage,markab,5_place,place.tcl,4_grid.odb,flow/markab/func.sdc $(WB_VIEWS),$(TOP_VARIABLES)))

synth-markab: $(TOP)/1_synth.v
floorplan-markab: $(TOP)/2_floorplan.odb
place-markab: $(TOP)/5_place.odb

# PICTURES
# $(call picture,level,more variables)
picture = $(2) DEF=$(BUILD)/$(1)/5_place.def IMAGE=$(BUILD)/$(1)/5_place.png \
	openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1 \
	|| { tail -20 $(BUILD)/$(1)/logs/picture.log; exit 1; }

$(WB)/5_place.png: $(WB)/5_place.odb flow/lib/picture.tcl
	$(call picture,write_buffer)
$(TOP)/5_place.png: $(TOP)/5_place.odb flow/lib/picture.tcl
	$(call picture,markab,BLOCK_VIEWS=$(WB)/views)

picture-write_buffer: $(WB)/5_place.png
picture-markab: $(TOP)/5_place.png

# FLOORPLAN CHECKS
# The placed design against the floorplan and scan targets. The bad case must fail.
check-floorplan: $(WB)/5_place.odb
	LEVEL=write_buffer DEF=$(WB)/5_place.def SETTINGS=flow/write_buffer/settings.tcl \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(WB)/reports/floorplan_check.txt 2>&1 \
		|| { grep -v '^\[INFO' $(WB)/reports/floorplan_check.txt | tail -20; exit 1; }
	tail -2 $(WB)/reports/floorplan_check.txt

check-floorplan-markab: $(TOP)/5_place.odb
	LEVEL=markab DEF=$(TOP)/5_place.def SETTINGS=flow/markab/settings.tcl BLOCK_VIEWS=$(WB)/views \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(TOP)/reports/floorplan_check.txt 2>&1 \
		|| { grep -v '^\[INFO' $(TOP)/reports/floorplan_check.txt | tail -20; exit 1; }
	tail -2 $(TOP)/reports/floorplan_check.txt

# An SRAM turned to face away from its pair's channel.
check-floorplan-fails: $(WB)/5_place.odb
	LEVEL=write_buffer DEF=$(WB)/5_place.def SETTINGS=flow/write_buffer/settings.tcl \
		EDIT=tests/cases/floorplan_turned_sram.tcl openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
		> $(WB)/reports/floorplan_check_fails.txt 2>&1; test $$? -eq 1
	grep 'FAIL SRAMs .* are placed R0 and R0' $(WB)/reports/floorplan_check_fails.txt

# EARLY SIGN-OFF
# The partition is judged on its placed layout, the top level on its netlist.
WRITE_BUFFER_SIGNOFF ?= signoff/write_buffer.toml
MARKAB_SIGNOFF ?= signoff/markab.toml

early-write_buffer: $(WB)/5_place.odb
	signoff run $(WRITE_BUFFER_SIGNOFF) --early $(WB)/5_place.def

early-markab: $(TOP)/1_synth.v
	signoff run $(MARKAB_SIGNOFF) --early $(TOP)/1_synth.v

# CONTINUOUS INTEGRATION
ci-layout: place-write_buffer check-floorplan check-floorplan-fails equiv-write_buffer early-write_buffer early-markab

.PHONY: all synth-write_buffer floorplan-write_buffer place-write_buffer abstract-write_buffer \
	equiv-write_buffer synth-markab floorplan-markab place-markab picture-write_buffer \
	picture-markab check-floorplan check-floorplan-markab check-floorplan-fails early-write_buffer \
	early-markab ci-layout

# PROJECT TESTS
# The README's test command. Each step's log is in build/ci/.
ci:
	THREADS=$(THREADS) scripts/ci.sh

.PHONY: ci
