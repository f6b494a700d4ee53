# Tool layer

# Tool paths
GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
POPPY ?= poppy

# Place and route: the flow runs laypnr in place of OpenROAD
FLOW_TOOL_VARS = OPENROAD_EXE=$(LAYPNR)

# Synthesis of one level
#   $(call synthesize,TOP,SOURCES,SDC,OUT_DIR,LIBS,MACRO_LIBS,LEFS,DONT_USE,RC_FILE)
# LIBS, MACRO_LIBS and LEFS may hold shell patterns. The constraints may
# source the sign-off command's SDC procedures, so their folder is open to them.
SYNTH_SDC_DIRS ?= /opt/signoff
define synthesize
	mkdir -p $(4)
	set -o pipefail; SYNTH_TOP='$(1)' \
	SYNTH_SOURCES="$(2)" \
	SYNTH_SDC='$(3)' \
	SYNTH_SDC_DIRS='$(SYNTH_SDC_DIRS)' \
	SYNTH_OUT_DIR='$(4)' \
	SYNTH_LIBS="$$(ls $(5))" \
	SYNTH_MACRO_LIBS="$$(ls $(6))" \
	SYNTH_LEFS="$$(ls $(7))" \
	SYNTH_DONT_USE='$(8)' \
	SYNTH_RC='$(9)' \
	SYNTH_TIE_CELLS='TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H' \
	SYNTH_THREADS=$(NUM_CORES) \
	$(GATESYN) tools/synth.tcl 2>&1 | tee $(4)/synth.log
endef

# Files that the equivalence recipe reads
EQUIV_TOOL_FILES := tools/eqcheck_job.yaml tools/tools.mk

# Equivalence of a netlist with the RTL, scan outputs left out of both
#   $(call equivalence,TOP,SOURCES,NETLIST,WORK_DIR,STAGES_DIR,LIBS)
# The checker refuses linked paths and inputs in its own folder, so it runs in
# the real work folder with its inputs in in/.
define equivalence
	rm -rf $(4)
	mkdir -p $(4)/in
	set -o pipefail; $(GATESYN) ref --top $(1) $$(for lib in $$(ls $(6)); do echo --lib $$(realpath $$lib); done) \
	    --remove-port scan_out --findings $(4)/in/ref.findings -o $(4)/in/ref.v $(2) 2>&1 | tee $(4)/ref.log
	sed -e '/^module $(1)/,/;/s/\bscan_out, *//' \
	    -e 's/^\( *\)output \(\[[0-9:]*\] *\)\?scan_out;/\1wire \2scan_out;/' \
	    $(3) > $(4)/in/net.v
	cp -r $(5) $(4)/in/stages
	sed -e 's|@TOP@|$(1)|g' \
	    -e "s|@LIBS@|$$(for lib in $$(ls $(6)); do printf "'%s', " $$(realpath $$lib); done | sed 's/, $$//')|" \
	    tools/eqcheck_job.yaml > $(4)/job.yaml
	set -o pipefail; cd $$(realpath $(4)) && $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.log
endef

# One bench run in the simulator, on a pinned number of threads so that runs side by side
# stay within the cores they are given
#   $(call simulate,FILE_LIST,TOP,PLUSARGS,LOG,RANDOM_START,DUT)
POPPY_THREADS ?= 1
simulate = set -o pipefail; $(POPPY) sim -f $(1) --top $(2) --timescale 1ns/1ps \
    --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) \
    $(if $(5),--two-state=random:$(5) --two-state-module $(6)) $(3) 2>&1 | tee $(4)
