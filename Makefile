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
include tools/sim.mk
include scripts/checks.mk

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
FLOW_LIBRARY := flow/lib/setup.tcl flow/lib/checks.tcl flow/lib/pins.tcl flow/lib/scan.tcl flow/lib/ties.tcl \
	flow/lib/antennas.tcl flow/lib/channels.tcl

# STAGE CHECKSUMS
# Each stage's .sum holds a checksum of its inputs, settings and tool versions and is
# rewritten only when that changes, so a stage runs again for a change of content alone.
# Paths inside the build folder count from its root, so a copied build folder stays current.
define update_sum
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS) $(DONT_USE) $(SYNTH_DONT_USE)'; \
		sha256sum $(sort $(filter-out FORCE,$^)) | sed 's|  $(BUILD)/|  BUILD/|'; } \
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

$(eval $(call layout_stage,write_buffer,6_cts,cts.tcl,5_place.odb,flow/write_buffer/func.sdc))
$(eval $(call layout_stage,write_buffer,7_groute,groute.tcl,6_cts.odb,flow/write_buffer/func.sdc))
$(eval $(call layout_stage,write_buffer,8_route,route.tcl,7_groute.odb,flow/write_buffer/func.sdc))
$(eval $(call layout_stage,write_buffer,9_final,final.tcl,8_route.odb,flow/write_buffer/func.sdc))

# Abstract and timing views for the parent, one session per corner, since a session with
# several corners gives every view the slow corner's clock-to-output. The placed views let
# the top level be synthesized before the partition is routed, and the final views serve
# its layout and sign-off.
# $(call partition_views,stage,folder)
define partition_views
$(WB)/$(2).sum: $(WB)/$(1).odb flow/write_buffer/views.tcl flow/write_buffer/func.sdc $(FLOW_LIBRARY) FORCE
	$$(update_sum)
$(foreach corner,slow typical fast,$(WB)/$(2)/write_buffer_$(corner).lib $(WB)/$(2)/write_buffer_$(corner).clock) \
		$(WB)/$(2)/write_buffer.lef &: $(WB)/$(2).sum
	$$(foreach corner,slow typical fast,$$(call layout,flow/write_buffer/views.tcl,$(WB),$(WB)/logs/$(2)_$$(corner).log,CORNER=$$(corner) STAGE=$(1) VIEWS=$(WB)/$(2)) &&) true
endef
$(eval $(call partition_views,5_place,placed_views))
$(eval $(call partition_views,9_final,views))
WB_PLACED_VIEWS := $(WB)/placed_views/write_buffer.lef $(foreach corner,slow typical fast,$(WB)/placed_views/write_buffer_$(corner).lib)
WB_VIEWS := $(WB)/views/write_buffer.lef $(foreach corner,slow typical fast,$(WB)/views/write_buffer_$(corner).lib \
	$(WB)/views/write_buffer_$(corner).clock)

# GDS of the partition with the cells' and SRAMs' layouts.
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(SRAM_VIEWS)/gds/$(SRAM).gds
$(WB)/final/write_buffer.gds: $(WB)/9_final.odb tools/stream_gds.tcl
	$(call stream_gds,$(WB)/9_final.odb,$@,$(CELL_GDS) $(SRAM_GDS),$(SRAM_VIEWS)/lef/$(SRAM).lef,$(WB)/logs/gds.log)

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
cts-write_buffer: $(WB)/6_cts.odb
groute-write_buffer: $(WB)/7_groute.odb
route-write_buffer: $(WB)/8_route.odb
final-write_buffer: $(WB)/9_final.odb
gds-write_buffer: $(WB)/final/write_buffer.gds
abstract-write_buffer: $(WB_VIEWS)
equiv-write_buffer: $(WB)/equiv/report.json

# TOP LEVEL
TOP := $(BUILD)/markab
TOP_VARIABLES := BLOCK_VIEWS=$(WB)/views

$(TOP)/1_synth.sum: $(MARKAB_RTL) flow/markab/func.sdc tools/synth.tcl $(WB_PLACED_VIEWS) FORCE
	$(if $(MARKAB_RTL),,$(error design.json gives no RTL files))
	$(update_sum)
$(TOP)/1_synth.v: $(TOP)/1_synth.sum
	$(call synthesize,markab,$(MARKAB_RTL),flow/markab/func.sdc,$(TOP)/synth,write_buffer,$(WB)/placed_views/write_buffer_slow.lib,$(WB)/placed_views/write_buffer.lef)
	cp $(TOP)/synth/markab.v $@

$(eval $(call layout_stage,markab,2_floorplan,floorplan.tcl,1_synth.v,flow/markab/func.sdc $(WB_VIEWS),$(TOP_VARIABLES)))
$(eval $(call layout_stage,markab,3_scan,scan.tcl,2_floorplan.odb,flow/markab/func.sdc $(WB_VIEWS),$(TOP_VARIABLES)))
$(eval $(call layout_stage,markab,4_grid,pdn.tcl,3_scan.odb,flow/markab/func.sdc $(WB_VIEWS),$(TOP_VARIABLES)))
$(eval $(call layout_stage,markab,5_place,place.tcl,4_grid.odb,flow/markab/func.sdc $(WB_VIEWS),$(TOP_VARIABLES)))

$(eval $(call layout_stage,markab,6_cts,cts.tcl,5_place.odb,flow/markab/func.sdc $(WB_VIEWS),$(TOP_VARIABLES)))
$(eval $(call layout_stage,markab,7_groute,groute.tcl,6_cts.odb,flow/markab/func.sdc $(WB_VIEWS),$(TOP_VARIABLES)))
$(eval $(call layout_stage,markab,8_route,route.tcl,7_groute.odb,flow/markab/func.sdc $(WB_VIEWS),$(TOP_VARIABLES)))
$(eval $(call layout_stage,markab,9_final,final.tcl,8_route.odb,flow/markab/func.sdc $(WB_VIEWS),$(TOP_VARIABLES)))

# GDS of the top level with the partitions', cells' and SRAMs' layouts. The merge adds up the
# shapes of every file that holds a cell, and the partition's GDS holds the kit's cells and the
# SRAM too, so the merge reads it with those cells left empty, and with the partition's own
# cells, its vias, renamed apart from the top level's: each cell's layout comes once.
$(TOP)/final/write_buffer_block.gds: $(WB)/final/write_buffer.gds scripts/gds_block.py scripts/check_gds.py
	mkdir -p $(dir $@)
	python3 scripts/gds_block.py --library $(CELL_GDS) --library $(SRAM_GDS) --top write_buffer $< $@

$(TOP)/final/markab.gds: $(TOP)/9_final.odb $(TOP)/final/write_buffer_block.gds $(WB_VIEWS) tools/stream_gds.tcl
	$(call stream_gds,$(TOP)/9_final.odb,$@,$(CELL_GDS) $(SRAM_GDS) $(TOP)/final/write_buffer_block.gds,\
		$(SRAM_VIEWS)/lef/$(SRAM).lef $(WB)/views/write_buffer.lef,$(TOP)/logs/gds.log)

synth-markab: $(TOP)/1_synth.v
floorplan-markab: $(TOP)/2_floorplan.odb
place-markab: $(TOP)/5_place.odb
cts-markab: $(TOP)/6_cts.odb
groute-markab: $(TOP)/7_groute.odb
route-markab: $(TOP)/8_route.odb
final-markab: $(TOP)/9_final.odb
gds-markab: $(TOP)/final/markab.gds

# PICTURES
# $(call picture,level,def,image,width,more variables)
picture = $(5) DEF=$(2) IMAGE=$(3) WIDTH=$(4) \
	openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1 \
	|| { tail -20 $(BUILD)/$(1)/logs/picture.log; exit 1; }

$(WB)/5_place.png: $(WB)/5_place.odb flow/lib/picture.tcl
	$(call picture,write_buffer,$(WB)/5_place.def,$@,1600)
$(TOP)/5_place.png: $(TOP)/5_place.odb flow/lib/picture.tcl
	$(call picture,markab,$(TOP)/5_place.def,$@,1600,BLOCK_VIEWS=$(WB)/views)
$(WB)/final/write_buffer.png: $(WB)/9_final.odb flow/lib/picture.tcl
	$(call picture,write_buffer,$(WB)/final/write_buffer.def,$@,560)
$(TOP)/final/markab.png: $(TOP)/9_final.odb flow/lib/picture.tcl
	$(call picture,markab,$(TOP)/final/markab.def,$@,700,BLOCK_VIEWS=$(WB)/views)

# Registers coloured by module over the macros, for the README. The script needs the GUI,
# which offscreen Qt gives without a display. The GUI always exits with status 0, so the
# image alone shows that the run went through.
# $(call floorplan_picture,level,def,image,width,more variables)
floorplan_picture = rm -f $(3); $(5) DEF=$(2) IMAGE=$(3) WIDTH=$(4) \
	openroad -gui -no_init -no_splash flow/lib/floorplan_picture.tcl > $(BUILD)/$(1)/logs/floorplan_picture.log 2>&1; \
	test -f $(3) || { tail -20 $(BUILD)/$(1)/logs/floorplan_picture.log; exit 1; }

$(WB)/final/write_buffer_floorplan.png: $(WB)/9_final.odb flow/lib/floorplan_picture.tcl
	$(call floorplan_picture,write_buffer,$(WB)/final/write_buffer.def,$@,800)
$(TOP)/final/markab_floorplan.png: $(TOP)/9_final.odb flow/lib/floorplan_picture.tcl
	$(call floorplan_picture,markab,$(TOP)/final/markab.def,$@,900,BLOCK_VIEWS=$(WB)/views)

picture-write_buffer: $(WB)/5_place.png $(WB)/final/write_buffer.png $(WB)/final/write_buffer_floorplan.png
picture-markab: $(TOP)/5_place.png $(TOP)/final/markab.png $(TOP)/final/markab_floorplan.png

# The top level's global-route congestion over its floorplan, and the buses through each
# region. The router's report names the nets after its routed repair, so the nets are read
# from the final DEF.
$(TOP)/reports/7_groute_congestion.png: $(TOP)/9_final.odb scripts/congestion_picture.py
	python3 scripts/congestion_picture.py --report $(TOP)/reports/7_groute_congestion.rpt \
		--def $(TOP)/final/markab.def --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
		--lef $(SRAM_VIEWS)/lef/$(SRAM).lef --lef $(WB)/views/write_buffer.lef --sram $(SRAM) \
		--image $@ --buses 4 > $(TOP)/reports/7_groute_congestion.txt
	cat $(TOP)/reports/7_groute_congestion.txt

congestion-markab: $(TOP)/reports/7_groute_congestion.png

# PIN TABLES
# The integration notes' pin tables, from the top level's final DEF and the partition's
# abstract. On a missing port or a pin off its edge the script fails and leaves the tables
# as they were.
PIN_TABLE_ABSTRACT := ABSTRACT=$(WB)/views/write_buffer.lef

pin-tables: $(TOP)/9_final.odb $(WB_VIEWS) scripts/pin_tables.tcl
	DEF=$(TOP)/final/markab.def $(PIN_TABLE_ABSTRACT) OUTPUT=doc/pins.rst \
		openroad -no_init -no_splash -exit scripts/pin_tables.tcl > $(TOP)/reports/pin_tables.txt 2>&1 \
		|| { grep -v '^\[INFO' $(TOP)/reports/pin_tables.txt | tail -20; exit 1; }
	tail -1 $(TOP)/reports/pin_tables.txt

# A copy of the DEF with link_in_valid moved from the west edge to the east.
MOVED_PIN := $(BUILD)/pin_tables/moved_pin
pin-tables-fails: $(TOP)/9_final.odb $(WB_VIEWS) scripts/pin_tables.tcl tests/cases/pin_moved_east.tcl
	rm -rf $(MOVED_PIN)
	mkdir -p $(MOVED_PIN)
	DEF=$(TOP)/final/markab.def $(PIN_TABLE_ABSTRACT) MOVED_DEF=$(MOVED_PIN)/markab.def \
		openroad -no_init -no_splash -exit tests/cases/pin_moved_east.tcl > $(MOVED_PIN)/move.log 2>&1
	DEF=$(MOVED_PIN)/markab.def $(PIN_TABLE_ABSTRACT) OUTPUT=$(MOVED_PIN)/pins.rst \
		openroad -no_init -no_splash -exit scripts/pin_tables.tcl > $(MOVED_PIN)/check.txt 2>&1; test $$? -eq 1
	grep 'FAIL markab: link_in_valid (crossing bus in) is on the east edge, not the west edge' $(MOVED_PIN)/check.txt
	test ! -e $(MOVED_PIN)/pins.rst

# CELL CLASSES
# Each level's placed cells by class, from its final DEF, with the sign-off power by instance
# where a sign-off run has written it. The recipe names the build's files itself instead of
# taking them as prerequisites, so that the target never starts a layout stage.
CELL_CLASSES := $(BUILD)/cell_classes
CELL_LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
cell_power = $(wildcard $(BUILD)/signoff/$(1)/power/instances.tsv)

# $(call cell_classes,level,more options)
cell_classes = python3 scripts/cell_classes.py --level $(1) --def $(BUILD)/$(1)/final/$(1).def \
	$(addprefix --lef ,$(LEFS)) --liberty $(CELL_LIBERTY) --netlist $(BUILD)/$(1)/1_synth.v --sram $(SRAM) \
	$(addprefix --power ,$(call cell_power,$(1))) $(2) --output $(CELL_CLASSES)/$(1).rst

cell-classes: scripts/cell_classes.py
	@mkdir -p $(CELL_CLASSES)
	$(call cell_classes,write_buffer)
	$(call cell_classes,markab,--lef $(WB)/views/write_buffer.lef --partition write_buffer)

# One master that no LEF holds and one that no rule takes. Both must be named, and no table
# written.
CELL_CLASSES_CASE := $(CELL_CLASSES)/unknown_master
cell-classes-fails: scripts/cell_classes.py tests/cases/cell_classes_unknown_master.def \
		tests/cases/cell_classes_unknown_master.lef
	rm -rf $(CELL_CLASSES_CASE)
	mkdir -p $(CELL_CLASSES_CASE)
	python3 scripts/cell_classes.py --level case --def tests/cases/cell_classes_unknown_master.def \
		$(addprefix --lef ,$(LEFS)) --lef tests/cases/cell_classes_unknown_master.lef --liberty $(CELL_LIBERTY) \
		--output $(CELL_CLASSES_CASE)/case.rst 2> $(CELL_CLASSES_CASE)/check.txt; test $$? -eq 1
	grep 'FAIL case: instance u_spare of master sg13g2_spare_gate has no LEF macro' $(CELL_CLASSES_CASE)/check.txt
	grep 'FAIL case: instance u_spare_nand of master markab_spare_gate is not in the Liberty' $(CELL_CLASSES_CASE)/check.txt
	test ! -e $(CELL_CLASSES_CASE)/case.rst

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

# SIGN-OFF
# Both levels from the sources to GDS, then the sign-off command on each, the project's own
# checks and the floorplan checks of both levels. The top level runs even when the partition
# fails, and the target fails if any does.
# SIGNOFF_OPTIONS passes --release or --record to both levels' runs, and SIGNOFF_JOBS sets
# their cores apart from the layout's threads.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_OPTIONS ?=

signoff: gds-write_buffer abstract-write_buffer gds-markab
	status=0; \
	signoff run $(WRITE_BUFFER_SIGNOFF) -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) || status=1; \
	signoff run $(MARKAB_SIGNOFF) -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) -k check-floorplan check-floorplan-markab || status=1; \
	exit $$status

.PHONY: signoff

# THE KIT'S EXTRA DRC RULES
# The main and the extra rules on each level's GDS, outside make signoff because the extra
# rules deck runs flat on one core: 36 minutes for the partition and 1 h 30 min at up to
# 7.5 GiB for the top level. Each run has its own output folder. The top level's run takes
# one job, because its parts side by side can run out of memory.
drc-extra-rules-write_buffer: gds-write_buffer
	signoff run signoff/write_buffer_extra_rules.toml --only drc -D build=$(BUILD) \
		--out $(BUILD)/signoff/write_buffer_extra_rules
drc-extra-rules-markab: gds-markab
	signoff run signoff/markab_extra_rules.toml --only drc -j 1 -D build=$(BUILD) \
		--out $(BUILD)/signoff/markab_extra_rules
drc-extra-rules: drc-extra-rules-write_buffer drc-extra-rules-markab

.PHONY: drc-extra-rules drc-extra-rules-write_buffer drc-extra-rules-markab

# The kit's own DRC script with its extra rules deck, in its hierarchical (deep) mode, which reads
# the partition's layout once for its four placements. It stands in at the top level for the
# extra rules of the sign-off configuration, which did not finish on this machine. The main
# rules' front-end and back-end tables, their off-grid and angle tables and density are switched
# off: the main rules are the sign-off's own, and passed in its release run on the same GDS, and
# metal fill is the chip's. The script then runs the extra rules deck beside its forbidden-layer
# and pin tables, two parts at a time with 8 threads each.
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
KIT_DRC_FOLDER := $(BUILD)/kit_drc
# $(call kit_drc,gds,top cell,folder)
kit_drc = rm -rf $(3) && mkdir -p $(3) && \
	/usr/bin/time -v -o $(3)/time.txt python3 $(KIT_DRC) --path=$(abspath $(1)) --topcell=$(2) \
	--run_mode=deep --mp=2 --density_thr=8 --no_feol --no_beol --no_offgrid --no_angle --no_density \
	--run_dir=$(abspath $(3)) > $(3)/run.log 2>&1

# The failing case runs first, and the top level's run must list every rule that it listed.
drc-kit-deep-markab: gds-markab drc-kit-deep-fails
	$(call kit_drc,$(TOP)/final/markab.gds,markab,$(KIT_DRC_FOLDER)/markab); \
		echo $$? > $(KIT_DRC_FOLDER)/markab/status
	grep -E 'Elapsed|Maximum resident' $(KIT_DRC_FOLDER)/markab/time.txt
	python3 scripts/drc_summary.py $(KIT_DRC_FOLDER)/markab --top markab \
		--status $$(cat $(KIT_DRC_FOLDER)/markab/status) --log $(KIT_DRC_FOLDER)/markab/run.log \
		--same-rules-as $(KIT_DRC_FOLDER)/area_case

# A Metal1 square under the extra rules' minimum area: the script must find the marker and fail.
drc-kit-deep-fails: scripts/drc_summary.py tests/cases/drc_metal1_area.py
	rm -rf $(KIT_DRC_FOLDER)/area_case
	mkdir -p $(KIT_DRC_FOLDER)/area_case
	python3 tests/cases/drc_metal1_area.py $(KIT_DRC_FOLDER)/area_case.gds
	$(call kit_drc,$(KIT_DRC_FOLDER)/area_case.gds,area_case,$(KIT_DRC_FOLDER)/area_case); \
		echo $$? > $(KIT_DRC_FOLDER)/area_case/status
	python3 scripts/drc_summary.py $(KIT_DRC_FOLDER)/area_case --top area_case \
		--status $$(cat $(KIT_DRC_FOLDER)/area_case/status) --log $(KIT_DRC_FOLDER)/area_case/run.log \
		> $(KIT_DRC_FOLDER)/area_case.txt; test $$? -eq 1
	grep '^FAIL area_case: rule M1.d, 1 markers' $(KIT_DRC_FOLDER)/area_case.txt

# The kit's SRAM alone, as the kit delivers it, and placed twice in a wrapper cell (mirrored and
# as drawn), with the same script and switches, to tell which markers of the top level's run the
# macro brings with it. The summaries list their markers; a marker does not stop the target.
drc-kit-deep-sram: $(SRAM_GDS) scripts/drc_summary.py tests/cases/drc_sram_wrapper.py
	$(call kit_drc,$(SRAM_GDS),$(SRAM),$(KIT_DRC_FOLDER)/sram); \
		echo $$? > $(KIT_DRC_FOLDER)/sram/status
	-python3 scripts/drc_summary.py $(KIT_DRC_FOLDER)/sram --top $(SRAM) \
		--status $$(cat $(KIT_DRC_FOLDER)/sram/status) --log $(KIT_DRC_FOLDER)/sram/run.log
	python3 tests/cases/drc_sram_wrapper.py $(SRAM_GDS) $(KIT_DRC_FOLDER)/sram_wrapper.gds
	$(call kit_drc,$(KIT_DRC_FOLDER)/sram_wrapper.gds,wrap_case,$(KIT_DRC_FOLDER)/sram_wrapper); \
		echo $$? > $(KIT_DRC_FOLDER)/sram_wrapper/status
	-python3 scripts/drc_summary.py $(KIT_DRC_FOLDER)/sram_wrapper --top wrap_case \
		--status $$(cat $(KIT_DRC_FOLDER)/sram_wrapper/status) --log $(KIT_DRC_FOLDER)/sram_wrapper/run.log

.PHONY: drc-kit-deep-markab drc-kit-deep-fails drc-kit-deep-sram

# A block with one of the kit's cells doubled: the library check and the partition's GDS for the
# top level's merge must fail on it, and pass on the same block as the kit draws it.
GDS_CASE := $(CHECKS)/gds_library_case
gds-library-fails: tests/cases/gds_library_cells.py scripts/check_gds.py scripts/gds_block.py
	rm -rf $(GDS_CASE) && mkdir -p $(GDS_CASE)
	python3 tests/cases/gds_library_cells.py $(CELL_GDS) $(GDS_CASE)/good.gds $(GDS_CASE)/bad.gds
	python3 scripts/check_gds.py check --top case_block --library $(CELL_GDS) $(GDS_CASE)/good.gds
	python3 scripts/gds_block.py --library $(CELL_GDS) --top case_block $(GDS_CASE)/good.gds \
		$(GDS_CASE)/good_block.gds
	python3 scripts/check_gds.py check --top case_block --library $(CELL_GDS) $(GDS_CASE)/bad.gds \
		> $(GDS_CASE)/check_bad.txt; test $$? -eq 1
	grep '^FAIL sg13g2_inv_1 differs from its layout in .*sg13g2_stdcell.gds: layer 1/0: 8 shapes, library 4' \
		$(GDS_CASE)/check_bad.txt
	grep '^GDS CHECK FAILED: 1 faults' $(GDS_CASE)/check_bad.txt
	python3 scripts/gds_block.py --library $(CELL_GDS) --top case_block $(GDS_CASE)/bad.gds \
		$(GDS_CASE)/bad_block.gds > $(GDS_CASE)/block_bad.txt; test $$? -eq 1
	grep '^FAIL sg13g2_inv_1 differs from its layout in .*sg13g2_stdcell.gds' $(GDS_CASE)/block_bad.txt
	test ! -e $(GDS_CASE)/bad_block.gds

.PHONY: gds-library-fails

# HAND-OFF
# The views for chip integration, gathered after make signoff from the same build folder
# into $(BUILD)/handoff, which every run writes anew and ends with MANIFEST.tsv.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast

# The final stage writes each corner's parasitics beside its database.
TOP_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/final/markab_$(corner).spef)
WB_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(WB)/final/write_buffer_$(corner).spef)
$(TOP_SPEF): $(TOP)/9_final.odb
	@test $@ -nt $< || { echo "$@ is missing or older than $<"; exit 1; }
$(WB_SPEF): $(WB)/9_final.odb
	@test $@ -nt $< || { echo "$@ is missing or older than $<"; exit 1; }

# Abstract and timing views of the top level, made as the partition's are, one session per
# corner on that corner's parasitics.
TOP_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/views/markab_$(corner).lib)
$(TOP)/views.sum: $(TOP)/9_final.odb $(TOP_SPEF) flow/handoff/views.tcl flow/markab/func.sdc $(WB_VIEWS) \
		$(FLOW_LIBRARY) FORCE
	$(update_sum)
$(TOP_LIBS) $(TOP)/views/markab.lef &: $(TOP)/views.sum
	$(foreach corner,$(HANDOFF_CORNERS),$(call layout,flow/handoff/views.tcl,$(TOP),$(TOP)/logs/views_$(corner).log,\
		$(TOP_VARIABLES) CORNER=$(corner) VIEWS=$(TOP)/views SPEF=$(TOP)/final/markab_$(corner).spef) &&) true

# The run that writes the hand-off, named in the constraints and the manifest.
HANDOFF_COMMIT = $(shell git rev-parse HEAD)
HANDOFF_TREE = $(if $(shell git status --porcelain),modified,clean)

HANDOFF_MODES := func shift

# $(call handoff_sdc,level,mode,more variables)
handoff_sdc = $(call layout,flow/handoff/sdc.tcl,$(BUILD)/$(1),$(BUILD)/$(1)/logs/handoff_$(2).log,\
	$(3) LEVEL=$(1) MODE=$(2) SPEF=$(BUILD)/$(1)/final/$(1)_slow.spef SDC=$(HANDOFF)/sdc/$(1)_$(2).sdc \
	RUN='commit $(HANDOFF_COMMIT) ($(HANDOFF_TREE) tree)')

# The SRAM's layout holds empty placeholder cells of its bit cell kit. Every cell of the kit's
# cells and of the SRAM must hold the kit's layout once.
GDS_CHECK := --top markab --cell write_buffer=4 --cell $(SRAM)=20 --library $(CELL_GDS) --library $(SRAM_GDS) \
	--allow-empty 'RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'

# The flat timing reports come from make signoff's own checks, so they must be newer than
# both final databases.
FLAT_REPORTS := summary.txt setup_clk.rpt setup_ports.rpt hold_clk.rpt hold_ports.rpt boundary.rpt
handoff: $(TOP)/final/markab.gds $(TOP_LIBS) $(TOP)/views/markab.lef $(WB_VIEWS) $(TOP_SPEF) $(WB_SPEF) \
		check-handoff-fails
	@for session in $(FLAT_SESSIONS); do \
	  summary=$(CHECKS)/flat_timing/$$session/summary.txt; \
	  grep -qs '^FLAT TIMING \(PASSED\|FAILED\)' $$summary || { echo "$$summary is missing or unfinished"; exit 1; }; \
	  for database in $(TOP)/9_final.odb $(WB)/9_final.odb; do \
	    test $$summary -nt $$database || { echo "$$summary is older than $$database"; exit 1; }; \
	  done; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(addprefix $(HANDOFF)/,gds lef lib verilog spef sdc)
	cp $(TOP)/final/markab.gds $(HANDOFF)/gds/
	python3 scripts/check_gds.py check $(GDS_CHECK) $(HANDOFF)/gds/markab.gds > $(HANDOFF)/gds/check.txt \
		|| { cat $(HANDOFF)/gds/check.txt; exit 1; }
	cp $(TOP)/views/markab.lef $(WB)/views/write_buffer.lef $(HANDOFF)/lef/
	cp $(TOP_LIBS) $(filter %.lib,$(WB_VIEWS)) $(HANDOFF)/lib/
	cp $(TOP)/final/markab.v $(WB)/final/write_buffer.v $(HANDOFF)/verilog/
	cp $(TOP_SPEF) $(WB_SPEF) $(HANDOFF)/spef/
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,write_buffer,$(mode)) && \
		$(call handoff_sdc,markab,$(mode),$(TOP_VARIABLES)) &&) true
	for session in $(FLAT_SESSIONS); do \
	  mkdir -p $(HANDOFF)/flat_timing/$$session && \
	  cp $(addprefix $(CHECKS)/flat_timing/$$session/,$(FLAT_REPORTS)) $(HANDOFF)/flat_timing/$$session/ || exit 1; \
	done
	python3 scripts/handoff_manifest.py --commit $(HANDOFF_COMMIT) --tree $(HANDOFF_TREE) \
		--build $(abspath $(BUILD)) $(HANDOFF)

# The top GDS with the partition's cell emptied must fail the check.
check-handoff-fails: $(TOP)/final/markab.gds
	@mkdir -p $(CHECKS)/handoff
	python3 scripts/check_gds.py empty --cell write_buffer $< $(CHECKS)/handoff/empty_partition.gds
	python3 scripts/check_gds.py check $(GDS_CHECK) $(CHECKS)/handoff/empty_partition.gds \
		> $(CHECKS)/handoff/gds_check_fails.txt; test $$? -eq 1
	grep '^FAIL write_buffer has no shapes on Activ, GatPoly, Metal1' $(CHECKS)/handoff/gds_check_fails.txt
	rm $(CHECKS)/handoff/empty_partition.gds
	python3 scripts/check_gds.py double --cell sg13g2_inv_1 $< $(CHECKS)/handoff/doubled_cell.gds
	python3 scripts/check_gds.py check $(GDS_CHECK) $(CHECKS)/handoff/doubled_cell.gds \
		> $(CHECKS)/handoff/gds_check_doubled.txt; test $$? -eq 1
	grep '^FAIL sg13g2_inv_1 differs from its layout in .*sg13g2_stdcell.gds: layer 1/0: 8 shapes, library 4' \
		$(CHECKS)/handoff/gds_check_doubled.txt
	grep '^GDS CHECK FAILED: 1 faults' $(CHECKS)/handoff/gds_check_doubled.txt
	rm $(CHECKS)/handoff/doubled_cell.gds
	python3 scripts/check_gds.py double --cell VIA_Via3_XY $< $(CHECKS)/handoff/doubled_via.gds
	python3 scripts/check_gds.py check $(GDS_CHECK) $(CHECKS)/handoff/doubled_via.gds \
		> $(CHECKS)/handoff/gds_check_via.txt; test $$? -eq 1
	grep '^FAIL VIA_Via3_XY holds 1 shape twice on layer' $(CHECKS)/handoff/gds_check_via.txt
	rm $(CHECKS)/handoff/doubled_via.gds

# CONTINUOUS INTEGRATION
ci-layout: place-write_buffer check-floorplan check-floorplan-fails equiv-write_buffer early-write_buffer early-markab

.PHONY: all synth-write_buffer floorplan-write_buffer place-write_buffer abstract-write_buffer \
	equiv-write_buffer synth-markab floorplan-markab place-markab picture-write_buffer \
	cts-write_buffer groute-write_buffer route-write_buffer final-write_buffer gds-write_buffer \
	cts-markab groute-markab route-markab final-markab gds-markab \
	picture-markab check-floorplan check-floorplan-markab check-floorplan-fails early-write_buffer \
	early-markab ci-layout pin-tables pin-tables-fails cell-classes cell-classes-fails handoff \
	check-handoff-fails congestion-markab

# PROJECT TESTS
# The README's test command. Each step's log is in build/ci/.
ci:
	THREADS=$(THREADS) scripts/ci.sh

.PHONY: ci

# PROTOCOL MODELS
# Outside CI. Needs the Debian package rumur.
model:
	$(MAKE) -C model murphi

.PHONY: model
