#==============================================================================
# views.mk : hand-off views of the frozen design and the ECO
#==============================================================================

VIEWS         := build/views
VIEWS_ECO     := build/eco
VIEWS_ECO_GDS := $(VIEWS_ECO)/$(TOP)_eco.gds

# The checks run from the makefile that included this one
VIEWS_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory

VIEW_FILES := $(TOP).gds $(TOP).v $(TOP)_physical.v $(TOP).lef \
              $(TOP)_slow_1p08V_125C.lib $(TOP)_typ_1p20V_25C.lib $(TOP)_fast_1p32V_m40C.lib \
              $(TOP)_slow.spef $(TOP)_typ.spef $(TOP)_fast.spef \
              $(TOP)_func.sdc $(TOP)_shift.sdc $(TOP)_pins.txt

.PHONY: views views-frozen views-eco views-check views-selftest

views: views-frozen views-eco

#------------------------------------------------------------------------------
# One design's views
#------------------------------------------------------------------------------
# $(call build_views,DATABASE,SPEF_ROOT,GDS,FOLDER). The DEF stands beside
# the database, and the SPEF root takes _slow and _fast for those corners.
define build_views
	rm -rf $(4)
	mkdir -p $(4)/logs
	cp $(3) $(4)/$(TOP).gds
	cp $(2)_slow.spef $(4)/$(TOP)_slow.spef
	cp $(2).spef      $(4)/$(TOP)_typ.spef
	cp $(2)_fast.spef $(4)/$(TOP)_fast.spef
	for mode in func shift; do \
	    VIEW_DB=$(1) VIEW_SPEF=$(2) VIEW_DIR=$(4) VIEW_MODE=$$mode \
	        $(LAYOUT) $(4)/logs/sdc_$$mode.log flow/views_sdc.tcl || exit 1; \
	done
	grep -v '^set_driving_cell' $(4)/$(TOP)_func.sdc > $(4)/logs/$(TOP)_model.sdc
	for step in abstract slow typ fast; do \
	    VIEW_DB=$(1) VIEW_SPEF=$(2) VIEW_DIR=$(4) VIEW_STEP=$$step \
	        $(LAYOUT) $(4)/logs/$$step.log flow/views.tcl || exit 1; \
	done
	python3 flow/views_netlist.py $(4)/logs/$(TOP)_with_ties.v $(4)/logs/ties.txt $(4)/$(TOP).v
	python3 flow/views_pins.py $(basename $(1)).def flow/pin_order.txt $(4)/$(TOP)_pins.txt
	$(VIEWS_MAKE) views-check VIEW_DB=$(1) VIEW_SPEF=$(2) VIEW_FOLDER=$(4)
endef

#------------------------------------------------------------------------------
# Frozen design and ECO
#------------------------------------------------------------------------------
# Each design's views come from its filled database and the parasitics
# extracted with the fill
views-frozen: $(GDS) $(FLOW)/11_fill.odb
	$(call build_views,$(FLOW)/11_fill.odb,$(FLOW)/11_fill,$(GDS),$(VIEWS)/$(TOP))

# The ECO's database, parasitics and GDS come from its own stage
views-eco: $(VIEWS_ECO_GDS) $(VIEWS_ECO)/eco_fill.odb
	$(call build_views,$(VIEWS_ECO)/eco_fill.odb,$(VIEWS_ECO)/eco_fill,$(VIEWS_ECO_GDS),$(VIEWS)/$(TOP)_eco)

#------------------------------------------------------------------------------
# Checks of one folder
#------------------------------------------------------------------------------
# Each mode's constraints alone in a fresh session, the netlist and timing
# views, then every view present and not empty
views-check:
	@status=0; \
	for mode in func shift; do \
	    VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEW_SPEF) VIEW_DIR=$(VIEW_FOLDER) VIEW_CHECK=sdc VIEW_MODE=$$mode \
	        VIEW_SDC=$(or $(VIEW_SDC),$(VIEW_FOLDER)/$(TOP)_$$mode.sdc) \
	        $(LAYOUT) $(VIEW_FOLDER)/logs/check_sdc_$$mode.log flow/views_check.tcl > /dev/null || status=1; \
	    grep -h -E '^(views_check|Error)' $(VIEW_FOLDER)/logs/check_sdc_$$mode.log; \
	done; \
	VIEW_DIR=$(VIEW_FOLDER) VIEW_CHECK=netlist \
	    $(LAYOUT) $(VIEW_FOLDER)/logs/check_netlist.log flow/views_check.tcl > /dev/null || status=1; \
	grep -h -E '^(views_check|Error)' $(VIEW_FOLDER)/logs/check_netlist.log; \
	for file in $(VIEW_FILES); do \
	    if [ ! -s $(VIEW_FOLDER)/$$file ]; then echo "views: FAIL $(VIEW_FOLDER)/$$file is missing or empty"; status=1; fi; \
	done; \
	[ $$status -eq 0 ] && echo "views: $(VIEW_FOLDER) holds $(words $(VIEW_FILES)) views"; \
	exit $$status

#------------------------------------------------------------------------------
# Bad inputs of the view checks
#------------------------------------------------------------------------------
# A copy of the frozen views with the abstract gone, the tie cells left in
# the netlist and the fast Liberty view cut short; the committed constraints,
# which source the sign-off helper; constraints without output delays; a tie
# list that claims one load too many; and a pin order with two ports swapped
VIEWS_BAD := build/views_bad
BAD_CHECK  = $(VIEWS_MAKE) views-check VIEW_DB=$(FLOW)/11_fill.odb VIEW_SPEF=$(FLOW)/11_fill \
             VIEW_FOLDER=$(VIEWS_BAD)/$(TOP)

views-selftest:
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)/$(TOP)/logs
	for file in $(VIEWS)/$(TOP)/*.* $(VIEWS)/$(TOP)/logs/*; do \
	    ln -s $(CURDIR)/$$file $(VIEWS_BAD)/$(TOP)/$${file#$(VIEWS)/$(TOP)/}; \
	done
	rm -f $(VIEWS_BAD)/$(TOP)/$(TOP).lef $(VIEWS_BAD)/$(TOP)/$(TOP).v $(VIEWS_BAD)/$(TOP)/logs/check_*
	ln -s $(CURDIR)/$(VIEWS)/$(TOP)/logs/$(TOP)_with_ties.v $(VIEWS_BAD)/$(TOP)/$(TOP).v
	rm $(VIEWS_BAD)/$(TOP)/$(TOP)_fast_1p32V_m40C.lib
	head -c 100000 $(VIEWS)/$(TOP)/$(TOP)_fast_1p32V_m40C.lib > $(VIEWS_BAD)/$(TOP)/$(TOP)_fast_1p32V_m40C.lib
	grep -v '^set_output_delay' $(VIEWS)/$(TOP)/$(TOP)_func.sdc > $(VIEWS_BAD)/no_output_delay.sdc
	awk 'NF == 3 && !done { $$3 += 1; done = 1 } { print }' $(VIEWS)/$(TOP)/logs/ties.txt > $(VIEWS_BAD)/ties.txt
	tests/expect_failure.sh views-selftest 'views: FAIL .*$(TOP).lef is missing' $(BAD_CHECK)
	tests/expect_failure.sh views-selftest 'views_check: FAIL netlist/physical' $(BAD_CHECK)
	tests/expect_failure.sh views-selftest 'views_check: FAIL liberty/$(TOP)_fast' $(BAD_CHECK)
	tests/expect_failure.sh views-selftest 'views_check: FAIL load/func' $(BAD_CHECK) VIEW_SDC=$(SDC)
	tests/expect_failure.sh views-selftest 'views_check: FAIL constrained/func' \
	    $(BAD_CHECK) VIEW_SDC=$(VIEWS_BAD)/no_output_delay.sdc
	tests/expect_failure.sh views-selftest 'views_pins: FAIL .* lies west of' \
	    python3 flow/views_pins.py $(FLOW)/11_fill.def tests/cases/views_pin_order_swapped.txt $(VIEWS_BAD)/pins.txt
	tests/expect_failure.sh views-selftest 'views_netlist: FAIL .* drives' \
	    python3 flow/views_netlist.py $(VIEWS)/$(TOP)/logs/$(TOP)_with_ties.v $(VIEWS_BAD)/ties.txt $(VIEWS_BAD)/netlist.v
