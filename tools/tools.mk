TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr --version 2>&1; eqcheck --version 2>&1)

# SYNTHESIS
# $(call synthesize,design,rtl files,sdc,folder,black boxes,extra liberty,extra lef)
synthesize = mkdir -p $(4) && \
	DESIGN=$(1) RTL_FILES="$(2)" SDC_FILE=$(3) SYNTH_DIR=$(4) BLACKBOXES="$(5)" \
	LIB_FILES="$(SLOW_LIBS) $(6)" LEF_FILES="$(LEFS) $(7)" DONT_USE="$(SYNTH_DONT_USE)" \
	THREADS=$(THREADS) gatesyn tools/synth.tcl > $(4)/synth.log 2>&1 \
	|| { tail -20 $(4)/synth.log; exit 1; }

# LAYOUT
# $(call layout,script,build folder,log,more variables)
# The run stops at any message that tells of something dropped, defaulted or guessed, and
# ends on the checks that tools/layout_stage.tcl names for the stage.
layout = mkdir -p $(dir $(3)) && \
	STAGE_SCRIPT=$(1) BUILD=$(2) THREADS=$(THREADS) DONT_USE="$(DONT_USE)" $(4) \
	laypnr -threads $(THREADS) -no_splash --no-guess $(LAYOUT_ALLOW) -exit tools/layout_stage.tcl \
	> $(3) 2>&1 || { tail -30 $(3); exit 1; }

LAYOUT_ALLOW :=

# EQUIVALENCE
# $(call reference,design,rtl files,folder,ports to leave out,black boxes)
reference = mkdir -p $(3) && \
	gatesyn ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --remove-port ,$(4)) \
	$(addprefix --blackbox ,$(5)) -o $(3)/reference.v --findings $(3)/findings.txt $(2) \
	> $(3)/reference.log 2>&1 || { tail -20 $(3)/reference.log; exit 1; }

# $(call equivalence,design,folder)
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs one level down.
comma := ,
yaml_list = [$(subst ' ','$(comma) ',$(strip $(foreach item,$(1),'$(item)')))]
equivalence = cd "$$(realpath $(2))" && \
	sed -e "s|@DESIGN@|$(1)|g" -e "s|@LIBERTY@|$(call yaml_list,$(SLOW_LIBS))|" \
	    -e "s|@THREADS@|$(THREADS)|" $(CURDIR)/tools/equivalence.yml > job.yml && \
	eqcheck --config job.yml > eqcheck.out 2>&1 || { tail -5 eqcheck.out; exit 1; }

# GDS
# $(call stream_gds,database,gds,cell and block gds files,macro lefs,log,more options)
stream_gds = mkdir -p $(dir $(2)) $(dir $(5)) && \
	DATABASE=$(1) GDS=$(2) GDS_FILES="$(3)" MACRO_LEFS="$(4)" GDS_OPTIONS="$(6)" \
	laypnr -threads $(THREADS) -no_splash -exit tools/stream_gds.tcl > $(5) 2>&1 \
	|| { tail -20 $(5); exit 1; }
