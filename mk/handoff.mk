# HAND-OFF VIEWS
# GDS, LEF, a Liberty view and SPEF for each corner, the netlist and the
# constraints of both modes, from the final database.
HANDOFF_DIR = build/handoff
HANDOFF_ODB = $(CURDIR)/build/bcr/final.odb
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
CORNER_LIB_ss_100C_1v60 = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACRO_VIEWS)/$(BANK_MACRO)_slow.lib
CORNER_LIB_tt_025C_1v80 = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(MACRO_VIEWS)/$(BANK_MACRO)_slow.lib
CORNER_LIB_ff_n40C_1v95 = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(MACRO_VIEWS)/$(BANK_MACRO)_fast.lib
CORNER_RC_ss_100C_1v60 = max
CORNER_RC_tt_025C_1v80 = nom
CORNER_RC_ff_n40C_1v95 = min
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

.PHONY: handoff
handoff: $(HANDOFF_ODB)
	mkdir -p $(HANDOFF_DIR)
	cp build/bcr/final.gds $(HANDOFF_DIR)/bcr.gds
	cp constraints/bcr.sdc constraints/bcr_func.sdc constraints/bcr_shift.sdc $(HANDOFF_DIR)/
	for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in \
	    ss_100C_1v60) libs="$(CORNER_LIB_ss_100C_1v60)"; rc=$(CORNER_RC_ss_100C_1v60);; \
	    tt_025C_1v80) libs="$(CORNER_LIB_tt_025C_1v80)"; rc=$(CORNER_RC_tt_025C_1v80);; \
	    ff_n40C_1v95) libs="$(CORNER_LIB_ff_n40C_1v95)"; rc=$(CORNER_RC_ff_n40C_1v95);; \
	  esac; \
	  ODB=$(HANDOFF_ODB) OUT=$(HANDOFF_DIR) CORNER=$$corner LIBS="$$libs" RC=$$rc \
	    SDC=$(CURDIR)/constraints/bcr_func.sdc SPEF=$(HANDOFF_DIR)/bcr_$$corner.spef \
	    $(OPENROAD_EXE) -exit -no_init -threads 4 scripts/handoff_spef.tcl > $(HANDOFF_DIR)/spef_$$corner.log 2>&1 || exit 1; \
	  ODB=$(HANDOFF_ODB) OUT=$(HANDOFF_DIR) CORNER=$$corner LIBS="$$libs" \
	    SDC=$(CURDIR)/constraints/bcr_func.sdc SPEF=$(HANDOFF_DIR)/bcr_$$corner.spef \
	    $(OPENROAD_EXE) -exit -no_init -threads 4 scripts/handoff_views.tcl > $(HANDOFF_DIR)/views_$$corner.log 2>&1 || exit 1; \
	done
	ls -l $(HANDOFF_DIR)
