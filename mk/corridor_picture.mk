# Picture of the corridor ECO's routed top for runs/

.PHONY: picture-corridor

picture-corridor:
	@echo "picture-corridor: routed top with the monitor corridor into runs/chambal_rsb_corridor.png"
	test -s $(CORRIDOR_DIR)/6_final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(CORRIDOR_DIR)/6_final.def) \
	    PICTURE_LEFS="$$(echo $(TOP_LEFS))" PICTURE_FILE=$(abspath runs/chambal_rsb_corridor.png) \
	    PICTURE_CORRIDOR='$(CORRIDOR_AREA)' PICTURE_WIDTH=960 openroad -no_init -threads 1 -exit flow/chambal_rsb/picture.tcl
