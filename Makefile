#==============================================================================
# Makefile : Onagadori-DSP implementation flow
#==============================================================================

include tools/tools.mk

TOP      := onagadori_dsp
RTL_LIST ?= rtl/files.f
SDC      := constraints/onagadori_dsp.sdc
FLOW     := build/flow
STAMPS   := $(FLOW)/stamps
LOGS     := $(FLOW)/logs
NETLIST  := $(FLOW)/synth/$(TOP).v

export FLOW_DIR      := $(FLOW)
export FLOW_THREADS  := $(THREADS)
export FLOW_SDC      := $(SDC)
export FLOW_NETLIST  := $(NETLIST)

LAYOUT_COMMON := flow/setup.tcl $(SDC)

.PHONY: all synth floorplan scan pdn global place timing early picture check check_selftest equiv clean FORCE

all: place

# A failed stage leaves no output that looks finished
.DELETE_ON_ERROR:

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------
synth: $(NETLIST)

$(STAMPS)/synth: FORCE
	@flow/stamp.sh $@ --list $(RTL_LIST) tools/synth.tcl $(SDC)

$(NETLIST): $(STAMPS)/synth
	mkdir -p $(FLOW)/synth
	$(SYNTHESIZE) $(RTL_LIST) $(SDC) $(FLOW)/synth $(THREADS) > $(LOGS)/synth.log 2>&1 \
	    || { tail -n 25 $(LOGS)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(LOGS)/synth.log || true

$(STAMPS)/synth: | $(LOGS)
$(LOGS):
	mkdir -p $@

#------------------------------------------------------------------------------
# Floorplan, scan, power grid and placement
#------------------------------------------------------------------------------
floorplan: $(FLOW)/1_floorplan.odb
scan:      $(FLOW)/2_scan.odb
pdn:       $(FLOW)/3_pdn.odb
global:    $(FLOW)/4_global.odb
place:     $(FLOW)/5_place.odb

$(STAMPS)/floorplan: $(NETLIST) FORCE
	@flow/stamp.sh $@ $(LAYOUT_COMMON) flow/floorplan.tcl flow/pin_order.txt $(NETLIST)

$(STAMPS)/scan: $(FLOW)/1_floorplan.odb FORCE
	@flow/stamp.sh $@ $(LAYOUT_COMMON) flow/scan.tcl $<

$(STAMPS)/pdn: $(FLOW)/2_scan.odb FORCE
	@flow/stamp.sh $@ $(LAYOUT_COMMON) flow/pdn.tcl $<

$(STAMPS)/global: $(FLOW)/3_pdn.odb FORCE
	@flow/stamp.sh $@ $(LAYOUT_COMMON) flow/global.tcl flow/chains.tcl $<

$(STAMPS)/place: $(FLOW)/4_global.odb FORCE
	@flow/stamp.sh $@ $(LAYOUT_COMMON) flow/place.tcl flow/report.tcl $<

$(FLOW)/1_floorplan.odb: $(STAMPS)/floorplan
	$(LAYOUT) $(LOGS)/1_floorplan.log flow/floorplan.tcl

$(FLOW)/2_scan.odb: $(STAMPS)/scan
	$(LAYOUT) $(LOGS)/2_scan.log flow/scan.tcl

$(FLOW)/3_pdn.odb: $(STAMPS)/pdn
	$(LAYOUT) $(LOGS)/3_pdn.log flow/pdn.tcl

$(FLOW)/4_global.odb: $(STAMPS)/global
	$(LAYOUT) $(LOGS)/4_global.log flow/global.tcl

$(FLOW)/5_place.odb: $(STAMPS)/place
	$(LAYOUT) $(LOGS)/5_place.log flow/place.tcl

# Timing reports of the placed design alone
timing: $(FLOW)/5_place.odb
	$(LAYOUT) $(LOGS)/timing.log flow/report.tcl
	@cat $(FLOW)/reports/place_summary.txt

#------------------------------------------------------------------------------
# Early sign-off input, picture and floorplan check
#------------------------------------------------------------------------------
# The placed DEF is the input of sign-off's early run
early: $(FLOW)/5_place.odb
	@echo "early: $(FLOW)/5_place.def"
	@if [ -f signoff/$(TOP).toml ]; then \
	    signoff run signoff/$(TOP).toml --early $(FLOW)/5_place.def; \
	fi

picture: doc/$(TOP)_placed.png

# Drawn large so that the cells show, then reduced to a small palette by
# ImageMagick (Debian's imagemagick; /usr/bin ahead of any other convert)
doc/$(TOP)_placed.png: $(FLOW)/5_place.odb flow/picture.tcl
	mkdir -p doc $(FLOW)/reports
	PICTURE=$(FLOW)/reports/placed_large.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
	/usr/bin/convert $(FLOW)/reports/placed_large.png -resize 640x -colors 32 PNG8:$@

check: $(FLOW)/5_place.odb
	$(LAYOUT) $(LOGS)/check_floorplan.log flow/check_floorplan.tcl
	@grep -h '^check_floorplan' $(LOGS)/check_floorplan.log

# Each committed bad case must make the check fail
check_selftest: $(FLOW)/5_place.odb
	LAYOUT="$(LAYOUT)" flow/check_selftest.sh tests/cases/floorplan_mutations.txt

#------------------------------------------------------------------------------
# Equivalence of the synthesized netlist with the RTL
#------------------------------------------------------------------------------
equiv: $(NETLIST)
	$(EQUIVALENCE) $(RTL_LIST) $(NETLIST) $(FLOW)/synth/stages $(FLOW)/equiv

clean:
	rm -rf $(FLOW)/synth $(FLOW)/*.odb $(FLOW)/*.def $(FLOW)/*.v $(STAMPS) $(LOGS) $(FLOW)/reports $(FLOW)/equiv

FORCE:
