# Picture of the answer time-out ECO's routed top for runs/: the corridor as
# for the corridor ECO, and the cells that the ECO added (components of its
# DEF that the corridor ECO's DEF lacks, fillers and taps aside) highlighted,
# and its clock branch apart

.PHONY: picture-timeout

TIMEOUT_PICTURE_NEW = $(TIMEOUT_DIR)/picture_new_cells.txt

# Instance names of a DEF's COMPONENTS section, fillers, taps and decaps aside
def_cells = awk '/^COMPONENTS/,/^END COMPONENTS/' $(1) | awk '$$1 == "-" && $$3 !~ /FILLER|TAPCELL|DECAP/ {print $$2}' | sort

picture-timeout:
	@echo "picture-timeout: routed top with the time-out ECO's cells into runs/chambal_rsb_timeout.png"
	test -s $(CORRIDOR_DIR)/6_final.def
	test -s $(TIMEOUT_ECO_DIR)/6_final.def
	mkdir -p $(TIMEOUT_DIR)
	comm -13 <($(call def_cells,$(CORRIDOR_DIR)/6_final.def)) <($(call def_cells,$(TIMEOUT_ECO_DIR)/6_final.def)) \
	    > $(TIMEOUT_PICTURE_NEW)
	@echo "picture-timeout: $$(wc -l < $(TIMEOUT_PICTURE_NEW)) cells added"
	test -s $(TIMEOUT_PICTURE_NEW)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(TIMEOUT_ECO_DIR)/6_final.def) \
	    PICTURE_LEFS="$$(echo $(TOP_LEFS))" PICTURE_FILE=$(abspath runs/chambal_rsb_timeout.png) \
	    PICTURE_CORRIDOR='$(CORRIDOR_AREA)' PICTURE_NEW=$(abspath $(TIMEOUT_PICTURE_NEW)) PICTURE_CLOCK='$(TIMEOUT_PREFIX)cl*' PICTURE_WIDTH=1280 \
	    openroad -no_init -threads 1 -exit flow/chambal_rsb/picture.tcl
