# Hand-off views of both levels

.PHONY: handoff handoff-files views-chambal_rsb handoff-sdc handoff-timing handoff-manifest

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CHECKS := $(BUILD)/handoff_checks
SIGNOFF_REPORTS := $(BUILD)/signoff
HANDOFF_JOBS := 4
HANDOFF_CORNERS := slow typical fast
TOP_VIEW_DIR := $(TOP_DIR)/views
# The top's flow constraints, whose derates go into its views' checks
TOP_VIEW_CONSTRAINTS = $(TOP_SDC)
HANDOFF_TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef

# The top's views follow its routed database, and the collection follows
# both levels' views, the files that it copies or runs, and sign-off's
# extraction, whose SPEF it hands over
HANDOFF_FILES := mk/handoff.mk flow/scripts/pin_order.tcl flow/kit/setup_kit.sh \
                 constraints/ring_stop.sdc constraints/ring_stop_func.sdc constraints/ring_stop_shift.sdc \
                 constraints/chambal_rsb_func.sdc constraints/chambal_rsb_shift.sdc \
                 scripts/handoff_views.tcl scripts/handoff_sdc.tcl scripts/handoff_timing.tcl scripts/handoff_compare.py \
                 mk/corridor.mk

TOP_VIEW_KEY = $(call once,top_views,$(call chain_key,$(TOP_FINAL_KEY) $(RS_SIGNOFF_VIEWS_KEY) \
    $(CORRIDOR_LAYER) $(CORRIDOR_AREA) $(CORRIDOR_KEEPOUT),flow/chambal_rsb/views.tcl flow/scripts/view_derates.tcl \
    flow/chambal_rsb/corridor_abstract.py $(TOP_VIEW_CONSTRAINTS)))

HANDOFF_KEY = $(call once,handoff,$(call chain_key,$(RS_SIGNOFF_VIEWS_KEY) $(TOP_VIEW_KEY),$(HANDOFF_FILES) \
    $(wildcard $(foreach level,$(HANDOFF_LEVELS),$(SIGNOFF_REPORTS)/$(level)/parasitics/*.spef))))

TOP_VIEW_STAMP = $(TOP_STAMPS)/views-$(TOP_VIEW_KEY)
HANDOFF_STAMP = $(TOP_STAMPS)/handoff-$(HANDOFF_KEY)

# Build the routed levels and the partition's views, each in a make of its
# own as for sign-off, then collect. A collection that was removed by hand
# is made again.
handoff:
	@echo "handoff: routed ring_stop"
	$(MAKE) --no-print-directory final-ring_stop
	@echo "handoff: views and sign-off views of the routed ring_stop"
	$(MAKE) --no-print-directory views-ring_stop
	$(MAKE) --no-print-directory views-ring_stop-signoff
	@echo "handoff: routed chambal_rsb and its views"
	$(MAKE) --no-print-directory final-chambal_rsb
	$(MAKE) --no-print-directory views-chambal_rsb
	@test -s $(HANDOFF_DIR)/MANIFEST.txt || rm -f $(TOP_STAMPS)/handoff-*
	$(MAKE) --no-print-directory handoff-files

# Views of the routed top: abstract, and a timing view and parasitics for
# each corner, each corner in a session of its own, on the partition's
# sign-off views as sign-off times the top. The flow has no typical corner
# at the top, so its libraries are named here. The abstract is then opened
# over the corridor and the keep-out on the corridor's layer.
views-chambal_rsb: $$(TOP_VIEW_STAMP)

$(TOP_STAMPS)/views-%: | $$(TOP_FINAL_STAMP) $$(RS_SIGNOFF_VIEWS_STAMP)
	@echo "views-chambal_rsb: LEF abstract and timing views of the routed top"
	rm -f $(TOP_STAMPS)/views-*
	rm -rf $(TOP_VIEW_DIR)
	mkdir -p $(TOP_VIEW_DIR)
	$(call views_signoff_rc,chambal_rsb,$(TOP_DIR)/views_rc)
	for entry in $(HANDOFF_CORNER_CODES); do \
	    corner=$${entry%%:*}; code=$${entry##*:}; \
	    $(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/chambal_rsb/views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	        CORNERS=$$corner VIEWS_DIR=$(abspath $(TOP_VIEW_DIR)) VIEW_CONSTRAINTS=$(abspath $(TOP_VIEW_CONSTRAINTS)) \
	        VIEW_SPEF=$(abspath $(TOP_DIR)/views_rc)/parasitics/$$code.spef \
	        TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(abspath $(KIT_LIB_DIR))/fakeregfile_64x64.lib $(abspath $(RING_STOP_SIGNOFF_VIEWS))/ring_stop_typical.lib' \
	        RING_STOP_VIEWS=$(abspath $(RING_STOP_SIGNOFF_VIEWS)) || exit 1; \
	done
	python3 flow/chambal_rsb/corridor_abstract.py $(TOP_VIEW_DIR)/chambal_rsb.lef $(CORRIDOR_LAYER) \
	    '$(CORRIDOR_AREA)' '$(CORRIDOR_KEEPOUT)'
	touch $@

# Collection

handoff-files: $$(HANDOFF_STAMP)

# Copy one level's files. The parasitics of each corner are those that the
# level's sign-off run extracted and timed, with the date of their header
# cleared, so that the same layout gives the same bytes.
#   $(call handoff_level,NAME,RESULTS,VIEWS)
define handoff_level
	@echo "handoff: $(1): GDS, netlist, LEF abstract, Liberty of each corner, and sign-off's SPEF of each corner"
	@mkdir -p $(HANDOFF_DIR)/$(1)
	@cp $(2)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	@cp $(2)/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
	@cp $(3)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).lef
	@for entry in $(HANDOFF_CORNER_CODES); do \
	    corner=$${entry%%:*}; code=$${entry##*:}; \
	    spef=$(SIGNOFF_REPORTS)/$(1)/parasitics/$$code.spef; \
	    cp $(3)/$(1)_$$corner.lib $(HANDOFF_DIR)/$(1)/ || exit 1; \
	    if [ ! -s $$spef ]; then echo "handoff: FAIL $$spef is missing; run the sign-off of $(1) first"; exit 1; fi; \
	    sed '1,10s/^\*DATE .*/*DATE ""/' $$spef > $(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef || exit 1; \
	    if ! cmp -s <(grep -v '^\*DATE ' $$spef) <(grep -v '^\*DATE ' $(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef); then \
	        echo "handoff: FAIL $(1)_$$corner.spef differs from $$spef in more than its date"; exit 1; fi; \
	done
endef

# Write one level's pin order from its routed database
#   $(call handoff_pins,NAME,FLOW)
define handoff_pins
	@set -o pipefail; $(2) run RUN_SCRIPT=$(abspath flow/scripts/pin_order.tcl) RUN_LOG_NAME_STEM=pin_order \
	    PIN_ORDER_FILE=$(abspath $(HANDOFF_DIR)/$(1)/$(1)_pin_order.txt) | grep --line-buffered '^pin_order:'
endef

# Read one level's abstract in OpenROAD and each of its Liberty views in
# OpenSTA, each alone, and hold the Liberty pins to the abstract's
#   $(call handoff_check,NAME)
define handoff_check
	@set -o pipefail; CHECK_TECH_LEF=$(HANDOFF_TECH_LEF) CHECK_LEF=$(HANDOFF_DIR)/$(1)/$(1).lef CHECK_CELL=$(1) \
	CHECK_PINS=$(HANDOFF_CHECKS)/$(1)_lef_pins.txt \
	openroad -no_init -no_splash -exit $(HANDOFF_CHECKS)/lef_check.tcl 2>&1 \
	    | tee $(HANDOFF_CHECKS)/$(1)_lef.log | grep --line-buffered '^lef_check:'
	@set -o pipefail; for corner in $(HANDOFF_CORNERS); do \
	    CHECK_LIBERTY=$(HANDOFF_DIR)/$(1)/$(1)_$$corner.lib CHECK_LIBRARY=$(1)_$$corner \
	    CHECK_CELL=$(1) CHECK_PINS=$(HANDOFF_CHECKS)/$(1)_$${corner}_lib_pins.txt \
	    sta -no_splash -exit $(HANDOFF_CHECKS)/liberty_check.tcl 2>&1 \
	        | tee $(HANDOFF_CHECKS)/$(1)_$$corner.log | grep --line-buffered '^liberty_check:' || exit 1; \
	    if diff -q $(HANDOFF_CHECKS)/$(1)_lef_pins.txt $(HANDOFF_CHECKS)/$(1)_$${corner}_lib_pins.txt > /dev/null; then \
	        echo "handoff: $(1)_$$corner.lib has the abstract's signal pins and directions"; \
	    else \
	        echo "handoff: FAIL $(1)_$$corner.lib and $(1).lef differ in their signal pins:"; \
	        diff $(HANDOFF_CHECKS)/$(1)_lef_pins.txt $(HANDOFF_CHECKS)/$(1)_$${corner}_lib_pins.txt | head -20; \
	        exit 1; \
	    fi; \
	done
endef

$(TOP_STAMPS)/handoff-%: | $$(RS_SIGNOFF_VIEWS_STAMP) $$(TOP_VIEW_STAMP) $$(HANDOFF_SCRIPTS)
	@echo "handoff: collecting into $(HANDOFF_DIR)"
	@rm -f $(TOP_STAMPS)/handoff-*
	@rm -rf $(HANDOFF_DIR)
	$(call handoff_level,ring_stop,$(RS_RESULTS),$(RING_STOP_SIGNOFF_VIEWS))
	$(call handoff_pins,ring_stop,$(RS_FLOW))
	$(call handoff_level,chambal_rsb,$(TOP_RESULTS),$(TOP_VIEW_DIR))
	$(call handoff_pins,chambal_rsb,$(TOP_FLOW))
	@echo "handoff: the monitor corridor of chambal_rsb"
	@{ echo "# Generated file, do not edit. Written by mk/handoff.mk from mk/corridor.mk: the M6 corridor"; \
	   echo "# from the monitor keep-out to the west edge, in um, which the block leaves open"; \
	   echo "layer $(CORRIDOR_LAYER)"; echo "corridor $(CORRIDOR_AREA)"; echo "keepout $(CORRIDOR_KEEPOUT)"; \
	   echo "width $(CORRIDOR_WIDTH)"; echo "tracks $(CORRIDOR_TRACKS)"; } > $(HANDOFF_DIR)/chambal_rsb/chambal_rsb_corridor.txt
	@echo "handoff: kit setup script"
	@mkdir -p $(HANDOFF_DIR)/kit
	@cp -p flow/kit/setup_kit.sh $(HANDOFF_DIR)/kit/

	@echo "handoff: checking the views"
	$(call handoff_check,ring_stop)
	$(call handoff_check,chambal_rsb)
	@python3 $(HANDOFF_CHECKS)/gds_check.py $(HANDOFF_DIR)/ring_stop/ring_stop.gds ring_stop
	@python3 $(HANDOFF_CHECKS)/gds_check.py $(HANDOFF_DIR)/chambal_rsb/chambal_rsb.gds chambal_rsb ring_stop=4

	@$(MAKE) --no-print-directory handoff-sdc
	@$(MAKE) --no-print-directory handoff-timing
	@$(MAKE) --no-print-directory handoff-manifest
	@touch $@

# Write the manifest of a hand-off folder, last, so that a collection that
# stopped on the way has none
handoff-manifest:
	@echo "handoff: writing $(HANDOFF_DIR)/MANIFEST.txt"
	@mkdir -p $(HANDOFF_CHECKS)
	@rm -f $(HANDOFF_DIR)/MANIFEST.txt
	@cd $(HANDOFF_DIR) && { \
	    printf '%-36s %12s  %s\n' "# file" bytes sha256; \
	    find . -type f | sed 's|^\./||' | LC_ALL=C sort | while read -r file; do \
	        printf '%-36s %12s  %s\n' "$$file" "$$(stat -c %s "$$file")" "$$(sha256sum "$$file" | cut -d ' ' -f 1)"; \
	    done; \
	} > $(abspath $(HANDOFF_CHECKS))/MANIFEST.txt && mv $(abspath $(HANDOFF_CHECKS))/MANIFEST.txt MANIFEST.txt
	@echo "handoff: $$(grep -vc '^#' $(HANDOFF_DIR)/MANIFEST.txt) files, $$(du -sm $(HANDOFF_DIR) | cut -f 1) MB:"
	@grep -v '^#' $(HANDOFF_DIR)/MANIFEST.txt | awk '{printf "handoff:   %-36s %10.1f kB\n", $$1, $$2 / 1000}'

# Self-contained constraints

# Each mode's SDC at each corner, and the partition's flow constraints, is
# written from the committed file with every budget's reference pin resolved
# on the routed level in the folder. HANDOFF_DIR and SIGNOFF_REPORTS may name copies.
HANDOFF_LEVELS := ring_stop chambal_rsb
HANDOFF_PARTITION := ring_stop
HANDOFF_MODES := func shift
HANDOFF_CORNER_CODES := slow:SS typical:TT fast:FF
HANDOFF_CORNER_NAMES := $(foreach entry,$(HANDOFF_CORNER_CODES),$(firstword $(subst :, ,$(entry))))
# One file for each level, mode and corner, because sign-off resolves the
# budgets at each corner's own mean clock arrival, and one for the
# partition's flow constraints, resolved at the three corners together
HANDOFF_SDC_FILES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
                         $(foreach corner,$(HANDOFF_CORNER_NAMES),$(level)/$(level)_$(mode)_$(corner).sdc))) \
                     $(HANDOFF_PARTITION)/$(HANDOFF_PARTITION).sdc

# One session of a hand-off script, on one thread
#   $(call handoff_session,SCRIPT,LOG,SETTINGS)
handoff_session = env HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_KIT=$(abspath $(KIT_DIR)) \
    HANDOFF_PARTITION=$(HANDOFF_PARTITION) $(3) openroad -no_init -no_splash -threads 1 -exit $(abspath $(1)) > $(2) 2>&1

handoff-sdc: | $(KIT_STAMP)
	@echo "handoff: self-contained constraints in $(HANDOFF_DIR)"
	@rm -f $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SDC_FILES))
	@mkdir -p $(HANDOFF_CHECKS)/sdc
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SDC_FILES))

# The reference pins are picked on sign-off's own extraction, where the
# hand-off's parasitics put clock arrivals 1 to 2 ps later, so that the
# written budgets start where sign-off's do
#   $(call handoff_signoff_rc,LEVEL)
handoff_signoff_rc = $(foreach entry,$(HANDOFF_CORNER_CODES),\
    HANDOFF_SPEF_$(firstword $(subst :, ,$(entry)))=$(abspath $(SIGNOFF_REPORTS))/$(1)/parasitics/$(lastword $(subst :, ,$(entry))).spef)

$(HANDOFF_DIR)/%.sdc: scripts/handoff_sdc.tcl scripts/handoff_views.tcl
	@name=$(notdir $*); corners=$${name##*_}; \
	case $$corners in \
	    slow|typical|fast) name=$${name%_*} ;; \
	    *) corners="$(HANDOFF_CORNER_NAMES)" ;; \
	esac; \
	sdc=constraints/$$name.sdc; \
	revision=$$(git log -1 --format='commit %h' -- $$sdc 2>/dev/null); \
	git diff --quiet HEAD -- $$sdc 2>/dev/null || revision="$${revision:-no commit}, with local changes"; \
	$(call handoff_session,scripts/handoff_sdc.tcl,$(HANDOFF_CHECKS)/sdc/$(notdir $*).log,\
	    HANDOFF_LEVEL=$(patsubst %/,%,$(dir $*)) HANDOFF_SDC=$$sdc HANDOFF_SDC_NAME=$$sdc \
	    HANDOFF_SDC_REVISION="$$revision" HANDOFF_SDC_OUT=$(abspath $@) HANDOFF_CORNERS="$$corners" \
	    $(call handoff_signoff_rc,$(patsubst %/,%,$(dir $*)))); \
	status=$$?; \
	grep '^handoff_sdc:' $(HANDOFF_CHECKS)/sdc/$(notdir $*).log; \
	[ $$status -eq 0 ] && test -s $@ || { echo "handoff: FAIL $@ was not written, see $(HANDOFF_CHECKS)/sdc/$(notdir $*).log"; rm -f $@; exit 1; }; \
	! grep -m 1 -E '^\[(WARNING|ERROR)' $(HANDOFF_CHECKS)/sdc/$(notdir $*).log || { echo "handoff: FAIL warnings in $(HANDOFF_CHECKS)/sdc/$(notdir $*).log"; rm -f $@; exit 1; }

# Time each routed level with the written constraints, one mode and corner
# a session as sign-off does, on sign-off's parasitics and on the hand-off's
# own, and compare the worst slacks with sign-off's report
HANDOFF_TIMING := $(HANDOFF_CHECKS)/timing
HANDOFF_TIMING_RESULTS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
    $(foreach entry,$(HANDOFF_CORNER_CODES),$(foreach parasitics,signoff_rc handoff_rc,\
        $(HANDOFF_TIMING)/$(level).$(mode).$(firstword $(subst :, ,$(entry))).$(parasitics).txt))))

handoff-timing: | $(KIT_STAMP)
	@echo "handoff: timing the written constraints against $(SIGNOFF_REPORTS)"
	@rm -rf $(HANDOFF_TIMING)
	@mkdir -p $(HANDOFF_TIMING)
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $(HANDOFF_TIMING_RESULTS)
	@python3 scripts/handoff_compare.py $(HANDOFF_TIMING) $(SIGNOFF_REPORTS) $(HANDOFF_DIR) \
	    '$(HANDOFF_LEVELS)' '$(HANDOFF_MODES)' | tee $(HANDOFF_TIMING)/compare.log; \
	exit $${PIPESTATUS[0]}

# Words of a result's name: level, mode, corner and parasitics
handoff_word = $(word $(1),$(subst ., ,$(notdir $(2))))
handoff_code = $(lastword $(subst :, ,$(filter $(1):%,$(HANDOFF_CORNER_CODES))))

$(HANDOFF_TIMING)/%.txt:
	@level=$(call handoff_word,1,$*); mode=$(call handoff_word,2,$*); corner=$(call handoff_word,3,$*); \
	$(call handoff_session,scripts/handoff_timing.tcl,$(HANDOFF_TIMING)/$*.log,\
	    HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	    HANDOFF_SDC=$(abspath $(HANDOFF_DIR))/$$level/$${level}_$${mode}_$$corner.sdc HANDOFF_RESULT=$(abspath $@) \
	    $(if $(filter signoff_rc,$(call handoff_word,4,$*)),\
	        HANDOFF_SPEF_$$corner=$(abspath $(SIGNOFF_REPORTS))/$(call handoff_word,1,$*)/parasitics/$(call handoff_code,$(call handoff_word,3,$*)).spef)); \
	status=$$?; \
	grep '^handoff_timing:' $(HANDOFF_TIMING)/$*.log; \
	[ $$status -eq 0 ] && test -s $@ || { echo "handoff: FAIL $* did not time, see $(HANDOFF_TIMING)/$*.log"; exit 1; }; \
	! grep -m 1 -E '^\[(WARNING|ERROR)' $(HANDOFF_TIMING)/$*.log || { echo "handoff: FAIL warnings in $(HANDOFF_TIMING)/$*.log"; rm -f $@; exit 1; }

# Check scripts, written from this file

HANDOFF_SCRIPTS := $(addprefix $(HANDOFF_CHECKS)/,lef_check.tcl liberty_check.tcl gds_check.py)

$(HANDOFF_CHECKS)/lef_check.tcl: export CHECK_SCRIPT = $(value HANDOFF_LEF_CHECK)
$(HANDOFF_CHECKS)/liberty_check.tcl: export CHECK_SCRIPT = $(value HANDOFF_LIBERTY_CHECK)
$(HANDOFF_CHECKS)/gds_check.py: export CHECK_SCRIPT = $(value HANDOFF_GDS_CHECK)

$(HANDOFF_SCRIPTS): mk/handoff.mk
	@mkdir -p $(dir $@)
	@printf '%s\n' "$$CHECK_SCRIPT" > $@

define HANDOFF_LEF_CHECK
# LEF abstract check

read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)
set name $::env(CHECK_CELL)
set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} {
    puts "lef_check: FAIL [file tail $::env(CHECK_LEF)] holds no macro $name"
    exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Count the pins by use, note their layers, and list the signal pins
set uses [dict create]
set pin_layers {}
set signals {}
foreach mterm [$master getMTerms] {
    set use [string tolower [$mterm getSigType]]
    dict incr uses $use
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict lappend pin_layers $use [[$box getTechLayer] getName]
        }
    }
    if {$use ni {power ground}} {
        lappend signals "[$mterm getName] [string tolower [$mterm getIoType]]"
    }
}
set target [open $::env(CHECK_PINS) w]
puts $target [join [lsort $signals] \n]
close $target

# Count the obstructions on each layer
set obstructions [dict create]
foreach box [$master getObstructions] {
    dict incr obstructions [[$box getTechLayer] getName]
}

puts [format "lef_check: %s.lef reads in OpenROAD, macro %s of %.3f x %.3f um" \
    $name $name [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
dict for {use layers} $pin_layers {
    puts "lef_check:   $use pins [dict get $uses $use], on [lsort -unique $layers]"
}
puts "lef_check:   obstructions (rectangles a layer): $obstructions"
endef

define HANDOFF_LIBERTY_CHECK
# Liberty view check

read_liberty $::env(CHECK_LIBERTY)
set cell_name $::env(CHECK_LIBRARY)/$::env(CHECK_CELL)
set cells [get_lib_cells -quiet $cell_name]
if {[llength $cells] != 1} {
    puts "liberty_check: FAIL [file tail $::env(CHECK_LIBERTY)] has no cell $cell_name"
    exit 1
}

# Report the pins bit by bit, without the buses that group them. The pins
# are listed here, because report_lib_cell stops with a segmentation fault
# at the clock tree arcs of a timing model.
set pins [get_lib_pins $cell_name/*]
set buses {}
foreach pin $pins {
    if {[regexp {^(.*)\[\d+\]$} [get_name $pin] -> bus]} {
        lappend buses $bus
    }
}
set bits {}
set directions [dict create]
foreach pin $pins {
    set name [get_name $pin]
    if {$name in $buses} {
        continue
    }
    set direction [string map {bidirect inout} [get_property $pin direction]]
    dict incr directions $direction
    lappend bits "$name $direction"
    puts [format "pin %-32s %-7s %8.3f fF" $name $direction [get_property $pin capacitance]]
}
set target [open $::env(CHECK_PINS) w]
puts $target [join [lsort $bits] \n]
close $target

puts "liberty_check: [file tail $::env(CHECK_LIBERTY)] loads in OpenSTA, cell $cell_name, [llength $bits] pins ($directions)"
endef

define HANDOFF_GDS_CHECK
# GDS check

import sys
import klayout.db

path, top_name, *inner_cells = sys.argv[1:]
layout = klayout.db.Layout()
layout.read(path)
top = layout.top_cell()
box = top.dbbox()
print(f"gds_check: {path.split('/')[-1]} top cell {top.name}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")
failed = top.name != top_name

# Count each partition's placements and its shapes, so that an empty one shows
for entry in inner_cells:
    name, expected = entry.split("=")
    inner = layout.cell(name)
    placements = 0 if inner is None else sum(1 for instance in top.each_inst() if instance.cell_index == inner.cell_index())
    shapes = 0 if inner is None else sum(inner.shapes(layer).size() for layer in layout.layer_indexes())
    print(f"gds_check:   {name} placed {placements} times of {expected}, {shapes} shapes of its own")
    failed = failed or placements != int(expected) or shapes == 0

if failed:
    print(f"gds_check: FAIL {path}")
    sys.exit(1)
endef

# Hand-off check, an own check: the folder alone, from an empty environment,
# with the kit copy that its own setup script makes

.PHONY: check-handoff selftest-handoff

HANDOFF_CASES := tests/cases/handoff

# Run the check on one folder, show the lines that match, and drop the
# scratch kit copy
#   $(call handoff_own_check,FOLDER,WORK_DIR,LOG,SHOWN)
define handoff_own_check
	env -i PATH="$$PATH" bash scripts/handoff_check.sh $(1) $(abspath $(KIT_SOURCE)) $(2) $(HANDOFF_JOBS) 2>&1 \
	    | tee $(3) | grep -a --line-buffered -e '$(4)'; \
	status=$${PIPESTATUS[0]}; \
	rm -rf $(2)/kit
endef

check-handoff:
	@mkdir -p $(OWN_DIR)
	@$(call handoff_own_check,$(HANDOFF_DIR),$(OWN_DIR)/handoff,$(OWN_DIR)/handoff.log,^); \
	exit $$status

# Build a small two-level hand-off from the base case, apply one bad case to
# it and write its manifest. A case holds the files that replace the base's,
# and removed.txt the files that it takes away.
#   $(call handoff_case,CASE,FOLDER)
define handoff_case
	rm -rf $(2); \
	mkdir -p $(2)/kit; \
	cp -r $(HANDOFF_CASES)/base/. $(2)/; \
	if [ $(1) != base ]; then cp -r $(HANDOFF_CASES)/$(1)/. $(2)/; rm -f $(2)/removed.txt $(2)/expected.txt; fi; \
	cp flow/kit/setup_kit.sh $(2)/kit/; \
	if [ -f $(HANDOFF_CASES)/$(1)/removed.txt ]; then \
	    (cd $(2) && rm -f $$(cat $(abspath $(HANDOFF_CASES))/$(1)/removed.txt)); \
	fi; \
	for text in $(2)/*/*.gds.txt; do \
	    python3 -c 'import sys, klayout.db; layout = klayout.db.Layout(); layout.read(sys.argv[1]); options = klayout.db.SaveLayoutOptions(); options.gds2_write_timestamps = False; layout.write(sys.argv[2], options)' \
	        $$text $${text%.txt} && rm $$text || exit 1; \
	done; \
	$(MAKE) --no-print-directory handoff-manifest HANDOFF_DIR=$(2) HANDOFF_CHECKS=$(2).checks > /dev/null
endef

# The base case must pass and every bad case must fail on its own fault.
selftest-handoff:
	@mkdir -p $(OWN_DIR)/selftest/handoff; \
	failed=0; \
	for case in base $$(ls $(HANDOFF_CASES) | grep -v -x -e base); do \
	    folder=$(OWN_DIR)/selftest/handoff/$$case; \
	    log=$(OWN_DIR)/selftest/handoff/$$case.log; \
	    $(call handoff_case,$$case,$$folder/handoff); \
	    if [ $$case = base ]; then \
	        echo "selftest-handoff: the base case must pass"; \
	        $(call handoff_own_check,$$folder/handoff,$$folder/work,$$log,^handoff_check: [A-Z]); \
	        if [ $$status -eq 0 ]; then echo "selftest-handoff: base passed as it must"; \
	        else echo "selftest-handoff: base failed (exit $$status), see $$log"; failed=$$((failed + 1)); fi; \
	        continue; \
	    fi; \
	    pattern=$$(cat $(HANDOFF_CASES)/$$case/expected.txt); \
	    echo "selftest-handoff: $$case must fail with '$$pattern'"; \
	    $(call handoff_own_check,$$folder/handoff,$$folder/work,$$log,^handoff_check: [A-Z]); \
	    if [ $$status -eq 1 ] && grep -q -F -- "$$pattern" $$log; then \
	        echo "selftest-handoff: $$case failed as it must"; \
	    else \
	        echo "selftest-handoff: $$case was not caught (exit $$status), see $$log"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "selftest-handoff: $$failed of the cases went wrong"; \
	[ $$failed -eq 0 ]
