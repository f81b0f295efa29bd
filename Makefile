#==============================================================================
# Makefile : Onagadori-DSP implementation flow
#==============================================================================

include tools/tools.mk

# The design that the flow builds: the block (DESIGN=base) or the four-lane
# derivative onagadori_dsp_l4 (DESIGN=l4), which is built from synthesis on
# the updated kit (make eco-kit): its banned cells are never used, and its
# technology LEF and wire RC are read in every stage.
DESIGN ?= base

ifeq ($(DESIGN),base)
TOP      := onagadori_dsp
RTL_LIST ?= rtl/files.f
FLOW     := build/flow
KIT_FILES :=
SUFFIX   :=
REPAIR_FILL :=
REPAIR_SETUP_MARGIN :=
else ifeq ($(DESIGN),l4)
TOP      := onagadori_dsp_l4
RTL_LIST := rtl/files_l4.f
FLOW     := build/l4
SUFFIX   := _l4
REPAIR_FILL := $(FLOW)/8_fill.odb
REPAIR_SETUP_MARGIN := 0.35
UPDATED_KIT := build/eco/kit
KIT_FILES := $(UPDATED_KIT)/dont_use.txt $(UPDATED_KIT)/sg13g2_tech.lef $(UPDATED_KIT)/setRC.tcl \
             $(UPDATED_KIT)/rcx_patterns.rules $(UPDATED_KIT)/rcx_patterns_slow.rules \
             $(UPDATED_KIT)/rcx_patterns_fast.rules
export SYNTH_TOP      := $(TOP)
export SYNTH_TECH_LEF := $(UPDATED_KIT)/sg13g2_tech.lef
export SYNTH_DONT_USE := $(UPDATED_KIT)/dont_use.txt
export FLOW_TOP       := $(TOP)
export FLOW_KIT       := $(UPDATED_KIT)
else
$(error DESIGN is base or l4, not $(DESIGN))
endif

SDC      := constraints/onagadori_dsp.sdc
STAMPS   := $(FLOW)/stamps
LOGS     := $(FLOW)/logs
NETLIST  := $(FLOW)/synth/$(TOP).v
GDS      := $(FLOW)/$(TOP).gds

export FLOW_DIR      := $(FLOW)
export FLOW_THREADS  := $(THREADS)
export FLOW_SDC      := $(SDC)
export FLOW_NETLIST  := $(NETLIST)

LAYOUT_COMMON := flow/setup.tcl $(SDC) $(KIT_FILES)

# Threads of the own checks and of CI's parts run side by side
CHECK_THREADS := 2
CI_BENCH_JOBS := 4
CI_JOBS       := 4

.PHONY: all synth floorplan scan pdn global place cts groute droute repair final fill gds timing early picture check check_selftest check_flow check_flow_selftest ci-flow views equiv equiv_routed clean FORCE

all: place

# A failed stage leaves no output that looks finished
.DELETE_ON_ERROR:

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------
synth: $(NETLIST)

$(STAMPS)/synth: $(KIT_FILES) FORCE
	@flow/stamp.sh $@ --list $(RTL_LIST) tools/synth.tcl $(SDC) $(KIT_FILES)

# The updated kit's files come from one run of its generator (eco/eco.mk)
ifneq ($(KIT_FILES),)
$(filter-out %/dont_use.txt,$(KIT_FILES)): $(UPDATED_KIT)/dont_use.txt ;
endif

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
cts:       $(FLOW)/6_cts.odb
groute:    $(FLOW)/7_groute.odb
droute:    $(FLOW)/8_route.odb
repair:    $(FLOW)/9_repair.odb
final:     $(FLOW)/10_final.odb
gds:       $(GDS)

$(STAMPS)/floorplan: $(NETLIST) FORCE
	@flow/stamp.sh $@ $(LAYOUT_COMMON) flow/floorplan.tcl flow/srams_$(TOP).tcl flow/pin_order.txt $(NETLIST)

$(STAMPS)/scan: $(FLOW)/1_floorplan.odb FORCE
	@flow/stamp.sh $@ $(LAYOUT_COMMON) flow/scan.tcl $<

$(STAMPS)/pdn: $(FLOW)/2_scan.odb FORCE
	@flow/stamp.sh $@ $(LAYOUT_COMMON) flow/pdn.tcl $<

$(STAMPS)/global: $(FLOW)/3_pdn.odb FORCE
	@flow/stamp.sh $@ $(LAYOUT_COMMON) flow/global.tcl flow/chains.tcl $<

$(STAMPS)/place: $(FLOW)/4_global.odb FORCE
	@flow/stamp.sh $@ $(LAYOUT_COMMON) flow/place.tcl flow/report.tcl $<

$(STAMPS)/cts: $(FLOW)/5_place.odb FORCE
	@flow/stamp.sh $@ $(LAYOUT_COMMON) flow/cts.tcl flow/report.tcl $(wildcard $(FLOW_HOOKS)/cts*.tcl) $<

$(STAMPS)/groute: $(FLOW)/6_cts.odb FORCE
	@flow/stamp.sh $@ $(LAYOUT_COMMON) flow/groute.tcl flow/report.tcl $<

$(STAMPS)/droute: $(FLOW)/7_groute.odb FORCE
	@flow/stamp.sh $@ $(LAYOUT_COMMON) flow/droute.tcl flow/extract.tcl $<

$(STAMPS)/repair: $(FLOW)/8_route.odb $(REPAIR_FILL) FORCE
	@STAMP_SETTINGS="$(REPAIR_SETUP_MARGIN)" flow/stamp.sh $@ $(LAYOUT_COMMON) flow/repair.tcl flow/extract.tcl \
	    flow/report.tcl $< $(REPAIR_FILL)

$(STAMPS)/final: $(FLOW)/9_repair.odb FORCE
	@flow/stamp.sh $@ $(LAYOUT_COMMON) flow/final.tcl flow/report.tcl $<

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

$(FLOW)/6_cts.odb: $(STAMPS)/cts
	$(LAYOUT) $(LOGS)/6_cts.log flow/cts.tcl

$(FLOW)/7_groute.odb: $(STAMPS)/groute
	$(LAYOUT) $(LOGS)/7_groute.log flow/groute.tcl

# Each routed stage is extracted in a session of its own
$(FLOW)/8_route.odb: $(STAMPS)/droute
	$(LAYOUT) $(LOGS)/8_route.log flow/droute.tcl
	EXTRACT_STAGE=8_route $(LAYOUT) $(LOGS)/8_route_extract.log flow/extract.tcl

$(FLOW)/9_repair.odb: $(STAMPS)/repair
	$(if $(REPAIR_FILL),REPAIR_PARASITICS=$(FLOW)/8_fill) $(if $(REPAIR_SETUP_MARGIN),REPAIR_SETUP_MARGIN=$(REPAIR_SETUP_MARGIN)) \
	    $(LAYOUT) $(LOGS)/9_repair.log flow/repair.tcl
	EXTRACT_STAGE=9_repair $(LAYOUT) $(LOGS)/9_repair_extract.log flow/extract.tcl

$(FLOW)/10_final.odb: $(STAMPS)/final
	$(LAYOUT) $(LOGS)/10_final.log flow/final.tcl

#------------------------------------------------------------------------------
# Fill and GDS
#------------------------------------------------------------------------------
# Metal fill goes into the database, which is extracted again with it.
# KLayout then streams the filled DEF out with the cells' and SRAMs'
# layouts, and the kit's fill generator adds Activ and GatPoly fill tile by
# tile outside the cells.
fill: $(FLOW)/11_fill.odb

# Near-critical wires come from the timing of the design without fill, in
# each mode at each corner: every net on a path near failing, since the
# fill can make another path to an endpoint the worst. Each design keeps
# fill as far from them as its density windows allow: the frozen design
# 1.02 um on the wire's layer (0.6 um and the fill's spacing) and off the
# layers next to every such net; the ECO, with eight times as many of
# them, 0.62 um, and off the layers next to the nets of setup paths within
# 0.25 ns. More left the ECO's Metal4 below 25% in a window. The
# derivative keeps 1.02 um, and keeps the layers next to the data nets of
# setup paths within 0.45 ns clear, but those next to their clock branches
# only within 0.35 ns: its fill's setup loss lies in the data paths, and
# the clocks gave time back (runs/port_faults.rst, section 6). Keeping the
# layers next to both clear within 0.5 ns left its Metal3 below 35%.
FILL_KEEPOUT_FROZEN := --same-layer 0.6 --stack-setup 0.5
FILL_KEEPOUT_ECO    := --same-layer 0.2 --stack-setup 0.25
FILL_KEEPOUT_L4     := --same-layer 0.6 --stack-setup 0.35 --stack-data-setup 0.45
FILL_KEEPOUT        := $(if $(filter l4,$(DESIGN)),$(FILL_KEEPOUT_L4),$(FILL_KEEPOUT_FROZEN))

# $(call fill_keepouts,DATABASE,SPEF_ROOT,DEF,WORK,OUTPUT,OPTIONS)
define fill_keepouts
	rm -rf $(4) && mkdir -p $(4)
	for mode in func shift; do for corner in slow typ fast; do \
	    FILL_DB=$(1) FILL_SPEF=$(2) FILL_MODE=$$mode FILL_CORNER=$$corner FILL_NETS=1 \
	        FILL_OUT=$(4)/$${mode}_$$corner.tsv \
	        $(LAYOUT) $(4)/$${mode}_$$corner.log flow/fill_timing.tcl || exit 1; \
	done; done
	python3 scripts/fill_keepout.py --def $(3) $(6) --out $(5) $(4)/*.tsv
endef

$(STAMPS)/fill_keepouts: $(FLOW)/10_final.odb FORCE
	@STAMP_SETTINGS="$(FILL_KEEPOUT)" flow/stamp.sh $@ $(SDC) flow/fill_timing.tcl scripts/fill_keepout.py \
	    scripts/fill_timing.py $<

$(FLOW)/fill_keepouts.txt: $(STAMPS)/fill_keepouts
	$(call fill_keepouts,$(FLOW)/10_final.odb,$(FLOW)/10_final,$(FLOW)/10_final.def,$(FLOW)/fill_near,$@,$(FILL_KEEPOUT))

# The derivative is filled once before its timing repair, from the keep-outs
# of the routed design, so that the repair times every net with the fill
# beside it. The repaired design is filled again at the end, as the block
# is, which gives the same fill where the repair changed nothing.
$(STAMPS)/fill_keepouts_route: $(FLOW)/8_route.odb FORCE
	@STAMP_SETTINGS="$(FILL_KEEPOUT)" flow/stamp.sh $@ $(SDC) flow/fill_timing.tcl scripts/fill_keepout.py \
	    scripts/fill_timing.py $<

$(FLOW)/fill_keepouts_route.txt: $(STAMPS)/fill_keepouts_route
	$(call fill_keepouts,$(FLOW)/8_route.odb,$(FLOW)/8_route,$(FLOW)/8_route.def,$(FLOW)/fill_near_route,$@,$(FILL_KEEPOUT))

$(STAMPS)/fill_route: $(FLOW)/8_route.odb $(FLOW)/fill_keepouts_route.txt FORCE
	@flow/stamp.sh $@ $(LAYOUT_COMMON) flow/fill.tcl flow/fill_rules.json flow/extract.tcl \
	    $(FLOW)/fill_keepouts_route.txt $<

$(FLOW)/8_fill.odb: $(STAMPS)/fill_route
	FILL_INPUT=$(FLOW)/8_route FILL_OUTPUT=$(FLOW)/8_fill FILL_KEEPOUTS=$(FLOW)/fill_keepouts_route.txt \
	    $(LAYOUT) $(LOGS)/8_fill.log flow/fill.tcl
	EXTRACT_STAGE=8_fill $(LAYOUT) $(LOGS)/8_fill_extract.log flow/extract.tcl
	@grep -h '^fill:' $(LOGS)/8_fill.log

$(STAMPS)/fill: $(FLOW)/10_final.odb $(FLOW)/fill_keepouts.txt FORCE
	@flow/stamp.sh $@ $(LAYOUT_COMMON) flow/fill.tcl flow/fill_rules.json flow/extract.tcl $(FLOW)/fill_keepouts.txt $<

$(FLOW)/11_fill.odb: $(STAMPS)/fill
	FILL_INPUT=$(FLOW)/10_final FILL_OUTPUT=$(FLOW)/11_fill FILL_KEEPOUTS=$(FLOW)/fill_keepouts.txt \
	    $(LAYOUT) $(LOGS)/11_fill.log flow/fill.tcl
	EXTRACT_STAGE=11_fill $(LAYOUT) $(LOGS)/11_fill_extract.log flow/extract.tcl
	@grep -h '^fill:' $(LOGS)/11_fill.log

KIT_FILLER := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py
FILL_JOBS  ?= 8

# $(call front_fill,METAL_GDS,DEF,WORK,LOG,GDS)
define front_fill
	rm -rf $(3)
	python3 flow/fill.py prepare --gds $(1) --def $(2) --work $(3) > $(4) 2>&1 || { tail -n 20 $(4); exit 1; }
	cd $(3) && ls tile_*.gds | sed 's/\.gds$$//' | xargs -P $(FILL_JOBS) -I TILE sh -c \
	    'PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
	     -r $(KIT_FILLER) -rd output_file=$$PWD/TILE_filled.gds -rd no_metal -rd no_topmetal \
	     $$PWD/TILE.gds > TILE.log 2>&1 || { tail -n 5 TILE.log; exit 1; }'
	python3 flow/fill.py finish --gds $(1) --work $(3) --out $(5) >> $(4) 2>&1 || { tail -n 20 $(4); exit 1; }
	@grep -h '^fill:' $(4)
endef

$(FLOW)/metal_fill.gds: $(FLOW)/11_fill.odb flow/gds_merge.py
	klayout -zz -rd in_def=$(FLOW)/11_fill.def -rd out_gds=$@ -r flow/gds_merge.py \
	    > $(LOGS)/gds.log 2>&1 || { tail -n 20 $(LOGS)/gds.log; exit 1; }
	@tail -n 1 $(LOGS)/gds.log

$(GDS): $(FLOW)/metal_fill.gds flow/fill.py
	$(call front_fill,$<,$(FLOW)/11_fill.def,$(FLOW)/front_fill,$(LOGS)/front_fill.log,$@)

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

picture: doc/$(TOP)_routed.png doc/$(TOP)_filled_metal4.png

# Drawn large so that the cells show, then reduced to a small palette by
# ImageMagick (Debian's imagemagick; /usr/bin ahead of any other convert)
doc/$(TOP)_routed.png: $(FLOW)/10_final.odb flow/picture.tcl
	mkdir -p doc $(FLOW)/reports
	PICTURE=$(FLOW)/reports/routed_large.png PICTURE_DEF=$(FLOW)/10_final.def QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
	/usr/bin/convert $(FLOW)/reports/routed_large.png -resize 640x -colors 32 PNG8:$@

# Metal4 alone with its fill, where the least density window lies
doc/$(TOP)_filled_metal4.png: $(FLOW)/11_fill.odb flow/picture.tcl
	mkdir -p doc $(FLOW)/reports
	PICTURE=$(FLOW)/reports/filled_metal4_large.png PICTURE_DEF=$(FLOW)/11_fill.def PICTURE_LAYER=Metal4 \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture_fill.log 2>&1
	/usr/bin/convert $(FLOW)/reports/filled_metal4_large.png -resize 640x -colors 32 PNG8:$@

check: $(FLOW)/5_place.odb
	FLOW_THREADS=$(CHECK_THREADS) $(LAYOUT) $(LOGS)/check_floorplan.log flow/check_floorplan.tcl
	@grep -h '^check_floorplan' $(LOGS)/check_floorplan.log

# Each committed bad case must make the check fail
check_selftest: $(FLOW)/5_place.odb
	FLOW_THREADS=$(CHECK_THREADS) LAYOUT="$(LAYOUT)" flow/check_selftest.sh tests/cases/floorplan_mutations$(SUFFIX).txt

#------------------------------------------------------------------------------
# Equivalence of the synthesized netlist with the RTL
#------------------------------------------------------------------------------
equiv: $(NETLIST)
	$(EQUIVALENCE) $(RTL_LIST) $(NETLIST) $(FLOW)/synth/stages $(FLOW)/equiv

#------------------------------------------------------------------------------
# Hand-off views
#------------------------------------------------------------------------------
include flow/views.mk
include eco/eco.mk

#------------------------------------------------------------------------------
# Routed design check and CI flow
#------------------------------------------------------------------------------
check_flow: $(FLOW)/10_final.odb
	$(LAYOUT) $(LOGS)/check_flow.log flow/check_flow.tcl > /dev/null; \
	    status=$$?; grep -h '^check_flow' $(LOGS)/check_flow.log; exit $$status

check_flow_selftest: $(FLOW)/10_final.odb
	FLOW_THREADS=$(CHECK_THREADS) LAYOUT="$(LAYOUT)" flow/check_selftest.sh tests/cases/flow_mutations.txt flow/check_flow.tcl

# Full-size flow through detailed routing, its check and the proof of its
# netlist
ci-flow: check_flow equiv_routed

# The routed netlist, with scan_en held low and the chain outputs left out
equiv_routed: $(FLOW)/10_final.odb
	$(EQUIVALENCE) $(RTL_LIST) $(FLOW)/10_final_func.v $(FLOW)/synth/stages $(FLOW)/equiv_routed scan

clean:
	rm -rf $(FLOW)/synth $(FLOW)/*.odb $(FLOW)/*.def $(FLOW)/*.v $(FLOW)/*.spef $(GDS) $(STAMPS) $(LOGS) \
	    $(FLOW)/reports $(FLOW)/equiv $(FLOW)/equiv_routed $(VIEWS)

FORCE:

#==============================================================================
# Own checks beside sign-off
#==============================================================================
# These read what the flow has built and build nothing: run each after the
# stage that it reads. Each has a selftest that must fail on a bad input.
include tools/sim.mk
BENCH_THREADS := $(CHECK_THREADS)
include tb/bench.mk

CHECKS := build/checks$(SUFFIX)

.PHONY: scan-sim scan-sim-selftest reset-sim reset-sim-selftest target-checks target-checks-selftest

#------------------------------------------------------------------------------
# Scan shift simulation of the stitched netlist
#------------------------------------------------------------------------------
SCAN_NETLIST ?= $(FLOW)/5_place.v
SCAN_REPORT  ?= $(FLOW)/reports/scan_chains.txt

SCAN_RUN = env FLOW_THREADS=$(CHECK_THREADS) GATE_SIMULATE="$(GATE_SIMULATE)" python3 scripts/scan_sim.py \
    --dut $(TOP) --report $(SCAN_REPORT)

scan-sim: $(FLOW)/5_place.odb
	$(SCAN_RUN) --lanes $(DESIGN_LANES) --netlist $(SCAN_NETLIST) --work $(CHECKS)/scan

# Two chains' links swapped, and the netlist held to the other design's
# LANES
scan-sim-selftest: $(FLOW)/5_place.odb
	mkdir -p $(CHECKS)/scan_bad
	python3 tests/scan/swap_links.py $(SCAN_NETLIST) $(SCAN_REPORT) $(CHECKS)/scan_bad/swapped.v
	tests/expect_failure.sh scan-sim-selftest 'FAIL chain (1|2):' \
	    $(SCAN_RUN) --lanes $(DESIGN_LANES) --netlist $(CHECKS)/scan_bad/swapped.v --work $(CHECKS)/scan_bad
	tests/expect_failure.sh scan-sim-selftest 'FAIL .* holds LANES $(DESIGN_LANES), expected $(OTHER_LANES)' \
	    $(SCAN_RUN) --lanes $(OTHER_LANES) --netlist $(SCAN_NETLIST) --work $(CHECKS)/scan_bad

#------------------------------------------------------------------------------
# Four-state reset run of the RTL
#------------------------------------------------------------------------------
RESET_WORK := $(CHECKS)/reset
RESET_RUN   = env FLOW_THREADS=$(CHECK_THREADS) RTL_SIMULATE="$(RTL_SIMULATE)" python3 scripts/reset_sim.py \
              --files $(RTL_LIST) --dut $(TOP)

reset-sim:
	$(RESET_RUN) --lanes $(DESIGN_LANES) --work $(RESET_WORK)

RESET_FAULT := tests/cases/stream_in_ready_reset.patch

# The fault, and the block held to the other design's LANES
reset-sim-selftest:
	tests/expect_failure.sh reset-sim-selftest 'FAIL aud_in[01]_ready is x' \
	    $(RESET_RUN) --lanes $(DESIGN_LANES) --work $(RESET_WORK)_bad --fault $(RESET_FAULT)
	tests/expect_failure.sh reset-sim-selftest 'FAIL $(TOP) was elaborated with LANES $(DESIGN_LANES), expected $(OTHER_LANES)' \
	    $(RESET_RUN) --lanes $(OTHER_LANES) --work $(RESET_WORK)_lanes

#------------------------------------------------------------------------------
# Fill against the keep-outs
#------------------------------------------------------------------------------
# Both hand-off GDS files and their copies among the views
.PHONY: fill-check fill-check-selftest

ifeq ($(DESIGN),l4)
fill-check:
	@status=0; \
	python3 flow/fill_check.py --gds $(GDS) --def $(FLOW)/11_fill.def || status=1; \
	cmp $(GDS) $(VIEWS)/$(TOP)/$(TOP).gds || { echo "fill_check: FAIL the views hold another GDS"; status=1; }; \
	exit $$status
else
fill-check:
	@status=0; \
	python3 flow/fill_check.py --gds $(GDS) --def $(FLOW)/11_fill.def || status=1; \
	python3 flow/fill_check.py --gds build/eco/$(TOP)_eco.gds --def build/eco/eco_fill.def --design $(TOP)_eco \
	    || status=1; \
	cmp $(GDS) $(VIEWS)/$(TOP)/$(TOP).gds || { echo "fill_check: FAIL the views hold another GDS"; status=1; }; \
	cmp build/eco/$(TOP)_eco.gds $(VIEWS)/$(TOP)_eco/$(TOP).gds || { echo "fill_check: FAIL the ECO's views hold another GDS"; status=1; }; \
	exit $$status
endif

fill-check-selftest:
	mkdir -p $(CHECKS)/fill_bad
	python3 tests/fill/bad_fill.py $(GDS) $(CHECKS)/fill_bad/$(TOP).gds
	tests/expect_failure.sh fill-check-selftest 'fill_check: FAIL 1 Metal3 fill shapes touch an SRAM outline' \
	    python3 flow/fill_check.py --gds $(CHECKS)/fill_bad/$(TOP).gds --def $(FLOW)/11_fill.def
	tests/expect_failure.sh fill-check-selftest 'fill_check: FAIL 1 Activ fill shapes lie over a cell' \
	    python3 flow/fill_check.py --gds $(CHECKS)/fill_bad/$(TOP).gds --def $(FLOW)/11_fill.def
	tests/expect_failure.sh fill-check-selftest 'fill_check: FAIL TopMetal2 holds 1 fill shapes' \
	    python3 flow/fill_check.py --gds $(CHECKS)/fill_bad/$(TOP).gds --def $(FLOW)/11_fill.def

#------------------------------------------------------------------------------
# Timing with the fill in
#------------------------------------------------------------------------------
# Sign-off's extraction leaves fill out, so both designs are timed by the
# flow's extraction with and without their fill, in each mode at each
# corner, one corner a session. The check fails on a negative slack with
# fill or an endpoint that loses more than 10 ps to it.
FILL_TIMING := $(CHECKS)/fill_timing
FILL_DESIGN_frozen      := $(TOP)
FILL_DESIGN_eco         := $(TOP)_eco
FILL_DB_frozen          := $(FLOW)/10_final.odb
FILL_DB_eco             := build/eco/eco_final.odb
FILL_SPEF_frozen_nofill := $(FLOW)/10_final
FILL_SPEF_frozen_fill   := $(FLOW)/11_fill
FILL_SPEF_eco_nofill    := build/eco/eco_final
FILL_SPEF_eco_fill      := build/eco/eco_fill
FILL_DEF_frozen         := $(FLOW)/11_fill.def
FILL_DEF_eco            := build/eco/eco_fill.def
FILL_TABLES = $(foreach wires,nofill fill,$(foreach mode,func shift,$(foreach corner,slow typ fast,\
              $(FILL_TIMING)/$(FILL_DESIGN_$(1))_$(wires)_$(mode)_$(corner).tsv)))

define fill_timing_table
$(FILL_TIMING)/$(FILL_DESIGN_$(1))_$(2)_$(3)_$(4).tsv: FORCE
	@mkdir -p $(FILL_TIMING)/logs
	FLOW_THREADS=$(CHECK_THREADS) FILL_DB=$(FILL_DB_$(1)) FILL_SPEF=$(FILL_SPEF_$(1)_$(2)) FILL_MODE=$(3) \
	    FILL_CORNER=$(4) FILL_OUT=$$@ \
	    $(LAYOUT) $(FILL_TIMING)/logs/$(FILL_DESIGN_$(1))_$(2)_$(3)_$(4).log flow/fill_timing.tcl
endef
$(foreach design,frozen eco,$(foreach wires,nofill fill,$(foreach mode,func shift,$(foreach corner,slow typ fast,\
    $(eval $(call fill_timing_table,$(design),$(wires),$(mode),$(corner)))))))

FILL_COMPARE = python3 scripts/fill_timing.py --tables $(FILL_TIMING) --design $(FILL_DESIGN_$(1)) \
               --def $(FILL_DEF_$(1)) --spef-nofill $(FILL_SPEF_$(1)_nofill) --spef-fill $(FILL_SPEF_$(1)_fill)

.PHONY: fill-timing fill-timing-frozen fill-timing-eco fill-timing-selftest fill-estimates fill-cause fill-cause-selftest

# With DESIGN=l4, "frozen" names the derivative's own database and it has
# no ECO
ifeq ($(DESIGN),l4)
fill-timing: fill-timing-frozen
else
fill-timing: fill-timing-frozen fill-timing-eco
endif

fill-timing-frozen: $(call FILL_TABLES,frozen)
	$(call FILL_COMPARE,frozen) > $(FILL_TIMING)/$(TOP).txt; status=$$?; cat $(FILL_TIMING)/$(TOP).txt; exit $$status

fill-timing-eco: $(call FILL_TABLES,eco)
	$(call FILL_COMPARE,eco) > $(FILL_TIMING)/$(TOP)_eco.txt; status=$$?; cat $(FILL_TIMING)/$(TOP)_eco.txt; exit $$status

# Sign-off's worst paths of both designs, each with the change that the fill
# makes at its endpoint, once the whole sign-off runs have ended
fill-estimates:
	@status=0; \
	$(call FILL_COMPARE,frozen) --signoff-paths build/signoff/worst_paths_$(TOP).txt \
	    > $(FILL_TIMING)/$(TOP)_signoff.txt || status=1; \
	$(call FILL_COMPARE,eco) --signoff-paths build/signoff/worst_paths_$(TOP)_eco.txt \
	    > $(FILL_TIMING)/$(TOP)_eco_signoff.txt || status=1; \
	grep -h -A13 "^Sign-off's worst" $(FILL_TIMING)/$(TOP)_signoff.txt $(FILL_TIMING)/$(TOP)_eco_signoff.txt; \
	grep -h 'FAIL.*sign-off' $(FILL_TIMING)/$(TOP)_signoff.txt $(FILL_TIMING)/$(TOP)_eco_signoff.txt; \
	exit $$status

# Where the ECO's listed setup loss goes: the endpoints that the check
# names at the slow corner in func, each split into its launch clock, data
# path and required time without and with the fill (a report, after
# fill-timing-eco). fill-cause-selftest feeds it a table short of an
# endpoint.
FILL_CAUSE := $(FILL_TIMING)/cause

fill-cause:
	@mkdir -p $(FILL_CAUSE)
	grep '^fill_timing: FAIL func slow setup' $(FILL_TIMING)/$(TOP)_eco.txt | awk '{ print $$6 }' \
	    > $(FILL_CAUSE)/endpoints.txt
	@test -s $(FILL_CAUSE)/endpoints.txt || { echo "fill-cause: FAIL no endpoint listed"; exit 1; }
	for wires in nofill fill; do \
	    FLOW_THREADS=$(CHECK_THREADS) FILL_DB=$(FILL_DB_eco) FILL_SPEF=$$( [ $$wires = fill ] && \
	        echo $(FILL_SPEF_eco_fill) || echo $(FILL_SPEF_eco_nofill) ) FILL_MODE=func FILL_CORNER=slow \
	        FILL_ENDPOINTS=$(FILL_CAUSE)/endpoints.txt FILL_OUT=$(FILL_CAUSE)/$$wires.tsv \
	        $(LAYOUT) $(FILL_CAUSE)/$$wires.log flow/fill_cause.tcl || exit 1; \
	done
	python3 scripts/fill_cause.py --without $(FILL_CAUSE)/nofill.tsv --with $(FILL_CAUSE)/fill.tsv \
	    --label "$(TOP)_eco, func, slow_1p08V_125C" > $(FILL_CAUSE)/$(TOP)_eco.txt; \
	    status=$$?; cat $(FILL_CAUSE)/$(TOP)_eco.txt; exit $$status

fill-cause-selftest:
	@mkdir -p $(FILL_CAUSE)/bad
	sed '$$d' $(FILL_CAUSE)/fill.tsv > $(FILL_CAUSE)/bad/fill.tsv
	tests/expect_failure.sh fill-cause-selftest 'fill_cause: FAIL the tables differ in 1 endpoints' \
	    python3 scripts/fill_cause.py --without $(FILL_CAUSE)/nofill.tsv --with $(FILL_CAUSE)/bad/fill.tsv
	awk -F '\t' -v OFS='\t' 'NR == 2 { $$2 -= 0.010 } { print }' $(FILL_CAUSE)/fill.tsv > $(FILL_CAUSE)/bad/sum.tsv
	tests/expect_failure.sh fill-cause-selftest 'fill_cause: FAIL .* but required and arrival give' \
	    python3 scripts/fill_cause.py --without $(FILL_CAUSE)/nofill.tsv --with $(FILL_CAUSE)/bad/sum.tsv

# A copy of the frozen design's tables in which fill costs one setup
# endpoint 20 ps and leaves it at most 0.25 ns and turns the worst setup
# slack negative, one with a table cut short, and sign-off's worst paths
# given 1 ps of slack each, of which the fill costs at least one more
FILL_BAD := $(CHECKS)/fill_timing_bad

fill-timing-selftest:
	rm -rf $(FILL_BAD) && mkdir -p $(FILL_BAD)/late $(FILL_BAD)/short
	cp $(FILL_TIMING)/$(TOP)_*.tsv $(FILL_BAD)/late/
	cp $(FILL_TIMING)/$(TOP)_*.tsv $(FILL_BAD)/short/
	awk -F '\t' -v OFS='\t' '$$1 == "worst" && $$2 == "setup" { $$3 = -0.001 } \
	    $$1 == "setup" && !done { $$3 = ($$3 - 0.020 < 0.250) ? $$3 - 0.020 : 0.250; done = 1 } { print }' \
	    $(FILL_TIMING)/$(TOP)_fill_func_slow.tsv > $(FILL_BAD)/late/$(TOP)_fill_func_slow.tsv
	grep -v '^end' $(FILL_TIMING)/$(TOP)_fill_shift_fast.tsv > $(FILL_BAD)/short/$(TOP)_fill_shift_fast.tsv
	tests/expect_failure.sh fill-timing-selftest 'fill_timing: FAIL func slow setup slack with fill' \
	    $(subst --tables $(FILL_TIMING),--tables $(FILL_BAD)/late,$(call FILL_COMPARE,frozen))
	tests/expect_failure.sh fill-timing-selftest 'fill_timing: FAIL func slow setup .* loses [0-9.]+ ps to the fill, 0' \
	    $(subst --tables $(FILL_TIMING),--tables $(FILL_BAD)/late,$(call FILL_COMPARE,frozen))
	tests/expect_failure.sh fill-timing-selftest 'fill_timing: FAIL .*shift_fast.tsv is missing or incomplete' \
	    $(subst --tables $(FILL_TIMING),--tables $(FILL_BAD)/short,$(call FILL_COMPARE,frozen))
	sed 's/^\([0-9]\)\. slack +[0-9.]*/\1. slack +0.0010/' runs/worst_paths_$(TOP).txt > $(FILL_BAD)/worst_paths.txt
	tests/expect_failure.sh fill-timing-selftest "fill_timing: FAIL setup .* sign-off's slack with the fill's change is -0" \
	    $(call FILL_COMPARE,frozen) --signoff-paths $(FILL_BAD)/worst_paths.txt

#------------------------------------------------------------------------------
# Extraction correlation
#------------------------------------------------------------------------------
# The flow's extraction of the routed design against sign-off's, on the
# clock trees' top nets and the worst paths' nets, and each endpoint's slack
# by one timer from both. Sign-off's parasitics check extracts the same
# DEF into its own folder first.
CORRELATION := $(FLOW)/correlation
CORRELATION_RUNS := func_slow func_fast shift_fast
CORRELATION_COMPARE = python3 scripts/rc_correlation.py --flow-spef $(FLOW)/10_final_slow.spef \
    --signoff-spef $(CORRELATION)/signoff_slow.spef --tables $(CORRELATION)

.PHONY: rc-correlation rc-correlation-selftest

rc-correlation: $(FLOW)/10_final.odb
	rm -rf $(CORRELATION) && mkdir -p $(CORRELATION)
	signoff run signoff/$(TOP).toml --only parasitics -D layout=$(FLOW)/10_final -j $(CI_BENCH_JOBS) \
	    --out $(CORRELATION)/signoff_run > $(CORRELATION)/signoff_run.log
	ln -s signoff_run/parasitics/slow_1p08V_125C.spef $(CORRELATION)/signoff_slow.spef
	ln -s signoff_run/parasitics/fast_1p32V_m40C.spef $(CORRELATION)/signoff_fast.spef
	for run in $(CORRELATION_RUNS); do for source in flow signoff; do \
	    root=$$( [ $$source = flow ] && echo $(FLOW)/10_final || echo $(CORRELATION)/signoff ); \
	    FLOW_THREADS=$(CHECK_THREADS) FILL_DB=$(FLOW)/10_final.odb FILL_SPEF=$$root FILL_MODE=$${run%_*} \
	        FILL_CORNER=$${run#*_} FILL_OUT=$(CORRELATION)/$${source}_$$run.tsv \
	        $(LAYOUT) $(CORRELATION)/$${source}_$$run.log flow/fill_timing.tcl || exit 1; \
	done; done
	$(CORRELATION_COMPARE) > $(CORRELATION)/correlation.txt; status=$$?; cat $(CORRELATION)/correlation.txt; \
	    exit $$status

# The clock root's resistance raised by a tenth in the flow's file as read,
# and the worst hold endpoint's slack in the flow's table raised by 20 ps
rc-correlation-selftest:
	rm -rf $(CORRELATION)/bad && mkdir -p $(CORRELATION)/bad
	cp $(CORRELATION)/*.tsv $(CORRELATION)/bad/
	awk -F '\t' -v OFS='\t' '$$1 == "hold" && !done { $$3 += 0.020; done = 1 } { print }' \
	    $(CORRELATION)/flow_func_fast.tsv > $(CORRELATION)/bad/flow_func_fast.tsv
	tests/expect_failure.sh rc-correlation-selftest 'rc_correlation: FAIL clock top: net clk R' \
	    $(CORRELATION_COMPARE) --scale-net clk=1.1
	tests/expect_failure.sh rc-correlation-selftest 'rc_correlation: FAIL func_fast hold' \
	    $(subst --tables $(CORRELATION),--tables $(CORRELATION)/bad,$(CORRELATION_COMPARE))

#------------------------------------------------------------------------------
# Banned cells of the updated kit
#------------------------------------------------------------------------------
# A design built on the updated kit holds none of its banned cells, in the
# netlist or the DEF. The bad input turns one sg13g2_inv_2 of a copy of
# both into sg13g2_inv_1.
BANNED_NETLIST ?= $(FLOW)/10_final.v
BANNED_DEF     ?= $(FLOW)/10_final.def
BANNED_CHECK    = python3 scripts/eco_checks.py --banned $(UPDATED_KIT)/dont_use.txt

.PHONY: banned-cells banned-cells-selftest

banned-cells: $(FLOW)/10_final.odb
	$(BANNED_CHECK) --netlist $(BANNED_NETLIST) --def $(BANNED_DEF)

banned-cells-selftest: $(FLOW)/10_final.odb
	mkdir -p $(CHECKS)/banned_bad
	name=$$(grep -m 1 -oE '^ +sg13g2_inv_2 +[A-Za-z_][A-Za-z0-9_]* ' $(BANNED_NETLIST) | awk '{ print $$2 }'); \
	sed "s/^\( *\)sg13g2_inv_2\( *$$name \)/\1sg13g2_inv_1\2/" $(BANNED_NETLIST) \
	    > $(CHECKS)/banned_bad/netlist.v; \
	sed "s/^\( *- *$$name \)sg13g2_inv_2 /\1sg13g2_inv_1 /" $(BANNED_DEF) > $(CHECKS)/banned_bad/layout.def
	tests/expect_failure.sh banned-cells-selftest 'eco_checks: FAIL banned' \
	    $(BANNED_CHECK) --netlist $(CHECKS)/banned_bad/netlist.v --def $(CHECKS)/banned_bad/layout.def

#------------------------------------------------------------------------------
# Slot-select paths
#------------------------------------------------------------------------------
# The steer registers of the pair check drive every slot's operand muxes,
# twice as many lane muxes at LANES 4 as at 2 (a report, on the routed design)
steer-paths: $(FLOW)/10_final.odb
	FLOW_THREADS=$(CHECK_THREADS) STEER_DB=$(FLOW)/10_final.odb STEER_SPEF=$(FLOW)/10_final \
	    $(LAYOUT) $(LOGS)/steer_paths.log flow/steer_paths.tcl
	@grep -h '^steer_paths' $(LOGS)/steer_paths.log

#------------------------------------------------------------------------------
# Targets that sign-off does not measure
#------------------------------------------------------------------------------
# Placed utilization, pins and chains are held by 'make check'
TARGET_DB ?= $(FLOW)/5_place.odb
TARGET_SPEF ?=

target-checks:
	@mkdir -p $(CHECKS)/logs
	TARGET_DB=$(TARGET_DB) TARGET_SPEF=$(TARGET_SPEF) $(LAYOUT) $(CHECKS)/logs/target_checks.log scripts/target_checks.tcl > /dev/null; \
	    status=$$?; grep -h '^target_checks' $(CHECKS)/logs/target_checks.log; exit $$status

# A stock clock tree, whose SRAMs are balanced with the registers
target-checks-selftest:
	mkdir -p $(CHECKS)/targets_bad
	STOCK_TREE_DB=$(CHECKS)/targets_bad/stock_tree.odb \
	    $(LAYOUT) $(CHECKS)/targets_bad/stock_tree.log tests/targets/stock_tree.tcl
	tests/expect_failure.sh target-checks-selftest 'FAIL sram_clock_early/' --log $(CHECKS)/targets_bad/early_clock.log \
	    env TARGET_DB=$(CHECKS)/targets_bad/stock_tree.odb \
	    $(LAYOUT) $(CHECKS)/targets_bad/early_clock.log scripts/target_checks.tcl

#==============================================================================
# Unit benches, model self-test, CI and the whole sign-off
#==============================================================================
UNIT       := build/unit$(SUFFIX)
UNIT_BENCH := alu branch_compare shift_alu muldiv mac_unit lsu async_fifo reset_control host_link core

# The derivative runs the units that LANES sizes at its own LANES, and each
# of their logs must print it. The block's runs keep each bench's default.
UNIT_SIZED := shift_alu mac_unit lsu host_link core
ifeq ($(DESIGN),l4)
$(UNIT_SIZED:%=unit-%): UNIT_LANES        = $(DESIGN_LANES)
$(UNIT_SIZED:%=unit-%): UNIT_EXPECT_LANES = $(DESIGN_LANES)
endif

.PHONY: model-test derive-check derive-check-selftest ci-derivative ci-design unit unit-selftest ci ci-parts ci-bench ci-early ci-checks record release worst-paths density-tables density-windows signoff signoff-frozen signoff-frozen-density signoff-eco-files signoff-eco signoff-density signoff-eco-density signoff-eco-checks signoff-fill-checks signoff-checks release-frozen release-eco scan-sim-final target-checks-final $(UNIT_BENCH:%=unit-%)

# The reference model against typed-in answers, and the committed cases
# against a fresh build of them
model-test:
	python3 tests/test_model.py
	python3 model/build_cases.py --check
	python3 model/build_cases.py --lanes 4 --out tests/cases_l4 --check

# The derivative's top against a fresh one from the block's top, and a copy
# with one line added
DERIVE_TOP = python3 scripts/derive_top.py --lanes 4 --name onagadori_dsp_l4

derive-check:
	$(DERIVE_TOP) -o rtl/onagadori_dsp_l4.sv --check

derive-check-selftest:
	mkdir -p build/derive_bad
	sed '$$a // added' rtl/onagadori_dsp_l4.sv > build/derive_bad/onagadori_dsp_l4.sv
	tests/expect_failure.sh derive-check-selftest 'derive_top: FAIL .* differs' \
	    $(DERIVE_TOP) -o build/derive_bad/onagadori_dsp_l4.sv --check

unit: $(UNIT_BENCH:%=unit-%)

# The core's programs, and the cases built for this design's LANES
CORE_SUITE := tests/cases/core_unit/*.S \
              $(addprefix tests/cases$(SUFFIX)/,isa loops pairing addressing fir loop_error conflicts audio host \
                random1 random2)

$(UNIT)/core_suite.hex: FORCE
	mkdir -p $(UNIT)
	python3 tests/cases/core_unit/build_suite.py --lanes $(DESIGN_LANES) -o $@ $(CORE_SUITE) > $(UNIT)/core_suite.log

unit-core: $(UNIT)/core_suite.hex
unit-core: UNIT_ARGS := +suite=$(UNIT)/core_suite.hex +io_wait=25

UNIT_LANES_CHECK = lanes=$$(grep -m 1 -oE '^LANES [0-9]+' $(UNIT)/$(@:unit-%=%).log | cut -d ' ' -f 2); \
    [ "$$lanes" = "$(UNIT_EXPECT_LANES)" ] \
    || { echo "$@: FAIL LANES $${lanes:-not printed}, expected $(UNIT_EXPECT_LANES)"; exit 1; }; \
    echo "$@: LANES $$lanes"

$(UNIT_BENCH:%=unit-%):
	FLOW_THREADS=$(CHECK_THREADS) $(RTL_SIMULATE) $(UNIT)/$(@:unit-%=%).log tb_dsp_$(@:unit-%=%) $(RTL_LIST) \
	    tb/unit/tb_dsp_$(@:unit-%=%).sv $(UNIT_ARGS) $(if $(UNIT_LANES),--parameter LANES=$(UNIT_LANES)) \
	    || { tail -n 20 $(UNIT)/$(@:unit-%=%).log; exit 1; }
	@grep -E '^[0-9]+ passed, 0 failed' $(UNIT)/$(@:unit-%=%).log
	@$(if $(UNIT_EXPECT_LANES),$(UNIT_LANES_CHECK))

# A loop whose MACs read their loads three cycles after issue, a unit run
# at the other design's LANES, and a case built for this design's LANES in
# a suite of the other's
LOAD_MAC_FAULT := tests/cases/load_mac_early.patch

unit-selftest:
	rm -rf $(UNIT)_bad
	mkdir -p $(UNIT)_bad/copy/tests/cases/core_unit
	cp tests/cases/core_unit/load_mac_loop.S $(UNIT)_bad/copy/tests/cases/core_unit/
	patch --silent -p1 -d $(UNIT)_bad/copy -i $(CURDIR)/$(LOAD_MAC_FAULT)
	tests/expect_failure.sh unit-selftest 'program 0: output 2 word 0 is .*, expected 0x0000007a' \
	    $(MAKE) --no-print-directory unit-core UNIT=$(UNIT)_bad CORE_SUITE=$(UNIT)_bad/copy/tests/cases/core_unit/load_mac_loop.S
	tests/expect_failure.sh unit-selftest 'unit-shift_alu: FAIL LANES $(OTHER_LANES), expected $(DESIGN_LANES)' \
	    $(MAKE) --no-print-directory unit-shift_alu UNIT=$(UNIT)_bad UNIT_LANES=$(OTHER_LANES) \
	    UNIT_EXPECT_LANES=$(DESIGN_LANES)
	tests/expect_failure.sh unit-selftest 'was built for LANES $(DESIGN_LANES), not $(OTHER_LANES)' \
	    python3 tests/cases/core_unit/build_suite.py --lanes $(OTHER_LANES) -o $(UNIT)_bad/other_lanes.hex \
	    tests/cases$(SUFFIX)/isa

# Function checks of sign-off: lock, design, bench, coverage and mutants
ci-bench: $(KIT_FILES)
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(CI_BENCH_JOBS) \
	    --out build/signoff-ci$(SUFFIX)

# Constraints and taps of the placed design in every mode and corner
ci-early: $(FLOW)/5_place.odb
	signoff run signoff/$(TOP).toml --early $(FLOW)/5_place.def --out build/signoff-early$(SUFFIX)

# The project's own layout and simulation checks, each with its bad input
ci-checks: check check_selftest check_flow_selftest scan-sim scan-sim-selftest reset-sim reset-sim-selftest \
           bench-4state bench-4state-selftest bench-faults-selftest unit-selftest

# The parts run side by side: the function checks and the unit benches
# beside the flow, the early run and the placed checks as soon as placement
# is done. The flow's stages take THREADS, sign-off's function checks
# CI_BENCH_JOBS, and each own check CHECK_THREADS, so that CI_JOBS of them
# together fit the machine.
ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-parts; \
	status=$$?; \
	echo "ci: wall time $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

ci-parts: model-test unit ci-bench ci-flow ci-early ci-checks ci-derivative

# The derivative is a level of its own, so it takes the same parts on its
# design, in its own folders, beside the block's
ci-derivative:
	$(MAKE) --no-print-directory DESIGN=l4 ci-design

ci-design: unit ci-bench ci-flow ci-early ci-checks derive-check derive-check-selftest banned-cells \
           banned-cells-selftest

# The own checks on the final layout
signoff-checks: $(FLOW)/10_final.odb views-frozen
	@status=0; \
	for target in check check_selftest check_flow scan-sim-final reset-sim reset-sim-selftest \
	              target-checks-final target-checks-selftest bench-4state bench-faults-selftest equiv_routed \
	              views-selftest; do \
	    $(MAKE) --no-print-directory $$target || { echo "signoff-checks: FAIL $$target"; status=1; }; \
	done; \
	exit $$status

scan-sim-final:
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FLOW)/10_final.v

target-checks-final:
	$(MAKE) --no-print-directory target-checks TARGET_DB=$(FLOW)/11_fill.odb TARGET_SPEF=$(FLOW)/11_fill_slow.spef

# The record's figures, renewed from the built designs by the checks that
# make them, with the files of the run
RECORD_CHECKS := bench,size,placement,routing,exceptions,slack,power

record: views
	signoff run signoff/$(TOP).toml --only $(RECORD_CHECKS) --record --out build/signoff/record
	signoff run signoff/$(TOP)_eco.toml --only $(RECORD_CHECKS) --record --out build/signoff/record_eco

# From a clean checkout: both designs through their filled GDS and views.
# Every part runs, each in its own folder, records its exit status, and the
# verdict comes at the end.
SIGNOFF_OPTIONS ?= --record
SIGNOFF_JOBS    := 4
DENSITY_JOBS    := 2
SIGNOFF_PARTS   := $(TOP) $(TOP)_eco density_$(TOP) density_$(TOP)_eco

# The two whole sign-offs run one after the other, each with its design's
# density run beside it, because side by side they took 47.3 GB of the
# machine's 48.3 GB (runs/signoff_memory.rst). The own checks and the ECO's
# build go beside the start of the frozen design's run. The second make
# takes the ECO's files as made (-o), so that it does not build its views
# again.
signoff:
	@start=$$(date +%s); status=0; \
	mkdir -p build/signoff; rm -f $(SIGNOFF_PARTS:%=build/signoff/%.status); \
	$(MAKE) --no-print-directory -k -j 8 signoff-frozen signoff-frozen-density signoff-eco-files \
	    signoff-checks signoff-eco-checks signoff-fill-checks || status=1; \
	$(MAKE) --no-print-directory -k -j 2 -o signoff-eco-files signoff-eco signoff-eco-density || status=1; \
	$(MAKE) --no-print-directory density-tables worst-paths fill-estimates || status=1; \
	for part in $(SIGNOFF_PARTS); do \
	    code=$$(cat build/signoff/$$part.status 2>/dev/null || echo missing); \
	    echo "signoff: $$part exit $$code"; [ "$$code" = 0 ] || status=1; \
	done; \
	echo "signoff: wall time $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

signoff-frozen: $(GDS) views-frozen
	signoff run signoff/$(TOP).toml $(SIGNOFF_OPTIONS) -j $(SIGNOFF_JOBS) --out build/signoff/$(TOP); \
	    echo $$? > build/signoff/$(TOP).status

signoff-eco-files: $(FLOW)/10_final.odb
	$(MAKE) --no-print-directory eco-gds views-eco

signoff-eco: signoff-eco-files
	signoff run signoff/$(TOP)_eco.toml $(SIGNOFF_OPTIONS) -j $(SIGNOFF_JOBS) --out build/signoff/$(TOP)_eco; \
	    echo $$? > build/signoff/$(TOP)_eco.status

# Both density runs alone, side by side
signoff-density:
	$(MAKE) --no-print-directory -j 2 signoff-frozen-density signoff-eco-density

signoff-frozen-density: $(GDS)
	signoff run signoff/$(TOP)_density.toml --only drc -j $(DENSITY_JOBS) --out build/signoff/density_$(TOP); \
	    echo $$? > build/signoff/density_$(TOP).status

signoff-eco-density: signoff-eco-files
	signoff run signoff/$(TOP)_eco_density.toml --only drc -j $(DENSITY_JOBS) --out build/signoff/density_$(TOP)_eco; \
	    echo $$? > build/signoff/density_$(TOP)_eco.status

signoff-eco-checks: signoff-eco-files
	@status=0; \
	for target in eco-checks eco-checks-selftest eco-kit-selftest eco-equiv; do \
	    $(MAKE) --no-print-directory $$target || { echo "signoff-eco-checks: FAIL $$target"; status=1; }; \
	done; \
	exit $$status

# Fill of both designs against the keep-outs, and their timing with it
signoff-fill-checks: views-frozen signoff-eco-files
	@status=0; \
	for target in fill-check fill-check-selftest fill-timing fill-timing-selftest; do \
	    $(MAKE) --no-print-directory -j 4 $$target || { echo "signoff-fill-checks: FAIL $$target"; status=1; }; \
	done; \
	exit $$status

# The derivative from a clean checkout: its build through the filled GDS and
# views, its whole sign-off, its density run and every own check of its
# final layout side by side, each part in its own folder. Sign-off refuses
# --record together with --release, so a release writes the record in one
# whole run (L4_OPTIONS=--record) and runs the release bars on the same
# build after it (L4_OPTIONS=--release). The machine's memory in use is
# logged every 30 s, and the peak and the wall time come at the end.
L4_OPTIONS ?= --record
L4_RUN     := $(TOP)$(if $(findstring --release,$(L4_OPTIONS)),_release)
L4_PARTS   := $(L4_RUN) density_$(TOP) checks_$(TOP)

.PHONY: signoff-l4 signoff-derivative signoff-design signoff-design-density signoff-design-checks

signoff-l4:
	$(MAKE) --no-print-directory DESIGN=l4 signoff-derivative

signoff-derivative:
	@start=$$(date +%s); status=0; \
	mkdir -p build/signoff; rm -f $(L4_PARTS:%=build/signoff/%.status); \
	( while true; do echo "$$(date +%H:%M:%S) $$(free -m | awk '/^Mem/ { print $$3 }')"; sleep 30; done ) \
	    > build/signoff/memory_$(TOP).log & logger=$$!; \
	$(MAKE) --no-print-directory -k -j 3 signoff-design signoff-design-density signoff-design-checks || status=1; \
	kill $$logger; \
	for part in $(L4_PARTS); do \
	    code=$$(cat build/signoff/$$part.status 2>/dev/null || echo missing); \
	    echo "signoff: $$part exit $$code"; [ "$$code" = 0 ] || status=1; \
	done; \
	echo "signoff: peak memory in use $$(sort -k2 -n build/signoff/memory_$(TOP).log | tail -n 1 | \
	    awk '{ print $$2 " MB at " $$1 }')"; \
	echo "signoff: wall time $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

signoff-design: $(GDS) views-frozen
	signoff run signoff/$(TOP).toml $(L4_OPTIONS) -j $(SIGNOFF_JOBS) --out build/signoff/$(L4_RUN); \
	    echo $$? > build/signoff/$(L4_RUN).status

signoff-design-density: $(GDS)
	signoff run signoff/$(TOP)_density.toml --only drc -j $(DENSITY_JOBS) --out build/signoff/density_$(TOP); \
	    echo $$? > build/signoff/density_$(TOP).status

signoff-design-checks: $(FLOW)/11_fill.odb views-frozen
	@status=0; \
	for target in check check_selftest check_flow scan-sim-final reset-sim reset-sim-selftest \
	              target-checks-final target-checks-selftest bench-4state bench-faults-selftest equiv_routed \
	              views-selftest fill-check fill-check-selftest fill-timing banned-cells banned-cells-selftest; do \
	    $(MAKE) --no-print-directory $$target BANNED_DEF=$(FLOW)/11_fill.def || \
	        { echo "signoff-checks: FAIL $$target"; status=1; }; \
	done; \
	echo $$status > build/signoff/checks_$(TOP).status; \
	exit $$status

# The base designs' results against release 1.2's, which the RTL mends of
# commit c6c5c4f changed on purpose, so the comparison holds at commit
# f0a2c9d and is in no build, CI or sign-off target: the synthesized netlist
# and the routed and filled DEF files byte for byte, and both filled GDS
# files by content without their time stamps. runs/base_results_12.txt was
# written by base-results from release 1.2's build of 8b3e628
# (BASE_ROOT=that build). base-compare-selftest feeds it a reference with
# one hash changed, and tests/gds/gds_hash_check.py holds the GDS hash to
# time stamps and edits.
BASE_ROOT    ?= build
BASE_FILES   := flow/synth/onagadori_dsp.v flow/10_final.def flow/11_fill.def eco/eco_final.def eco/eco_fill.def
BASE_GDS     := flow/onagadori_dsp.gds eco/onagadori_dsp_eco.gds
BASE_RESULTS := $(CHECKS)/base_results.txt

.PHONY: base-results base-compare base-compare-selftest

base-results:
	@mkdir -p $(CHECKS)
	( echo "# generated by make base-results from $(BASE_ROOT)"; cd $(BASE_ROOT) && sha256sum $(BASE_FILES) && \
	    python3 $(CURDIR)/scripts/gds_hash.py $(BASE_GDS) ) > $(BASE_RESULTS)
	@cat $(BASE_RESULTS)

base-compare: base-results
	scripts/base_compare.sh runs/base_results_12.txt $(BASE_RESULTS)

base-compare-selftest:
	@mkdir -p $(CHECKS)/base_bad
	sed '2s/^./0/' runs/base_results_12.txt > $(CHECKS)/base_bad/reference.txt
	tests/expect_failure.sh base-compare-selftest 'base-compare: FAIL the results differ' \
	    scripts/base_compare.sh $(CHECKS)/base_bad/reference.txt runs/base_results_12.txt
	$(PYTHON_EXE) tests/gds/gds_hash_check.py $(CHECKS)/gds_hash

# Excerpts of the worst setup paths in func at the slow corner and the worst
# hold paths at the fast corner, from the whole sign-off runs of both
# designs (runs/worst_paths_*.txt are copies)
WORST_PATHS = python3 scripts/worst_paths.py --setup func/slow_1p08V_125C \
    --hold func/fast_1p32V_m40C shift/fast_1p32V_m40C

worst-paths:
	$(WORST_PATHS) --run build/signoff/$(TOP) --label "$(TOP), sign-off run build/signoff/$(TOP)" \
	    > build/signoff/worst_paths_$(TOP).txt
	$(WORST_PATHS) --run build/signoff/$(TOP)_eco --label "$(TOP)_eco, sign-off run build/signoff/$(TOP)_eco" \
	    > build/signoff/worst_paths_$(TOP)_eco.txt

# Tables of the kit's density rules from the runs of DRC with the density
# variants (runs/density.rst gives the runs; runs/density_*.txt are copies)
density-tables:
	python3 scripts/density_table.py --run build/signoff/density_$(TOP) \
	    --label "$(TOP), run build/signoff/density_$(TOP)" > build/signoff/density_$(TOP).txt
	python3 scripts/density_table.py --run build/signoff/density_$(TOP)_eco \
	    --label "$(TOP)_eco, run build/signoff/density_$(TOP)_eco" > build/signoff/density_$(TOP)_eco.txt

# Density windows of Metal2 to Metal5 with the fill: the drawn area of each
# window from release 1.1's density runs of the layout without fill
# (runs/density_windows_drawn_*.tsv, made by the same script's 'drawn'
# step), and the fill inside it from the filled DEF. The drawn tables hold
# release 1.1's routing, which the layouts of commit c6c5c4f replaced, so
# make signoff no longer runs it; it reads its own layout at commit f0a2c9d.
density-windows:
	python3 scripts/density_windows.py windows --drawn runs/density_windows_drawn_$(TOP).tsv \
	    --def $(FLOW)/11_fill.def --label $(TOP) > build/signoff/density_windows_$(TOP).txt
	python3 scripts/density_windows.py windows --drawn runs/density_windows_drawn_$(TOP)_eco.tsv \
	    --def build/eco/eco_fill.def --label $(TOP)_eco > build/signoff/density_windows_$(TOP)_eco.txt
	@cat build/signoff/density_windows_$(TOP).txt build/signoff/density_windows_$(TOP)_eco.txt

# The release bars for both designs, on a build that has passed: both
# runs side by side, and every own script once beside them. The two fit
# side by side because a release leaves out the kit's extra DRC rules (about
# 40 GB at once in release 1.2, runs/signoff_memory.rst). Each run records
# its exit status and the verdict comes at the end.
RELEASE_PARTS := release release_eco

release:
	@start=$$(date +%s); status=0; \
	mkdir -p build/signoff; rm -f $(RELEASE_PARTS:%=build/signoff/%.status); \
	$(MAKE) --no-print-directory -k -j 8 release-frozen release-eco signoff-checks signoff-eco-checks \
	    signoff-fill-checks || status=1; \
	for part in $(RELEASE_PARTS); do \
	    code=$$(cat build/signoff/$$part.status 2>/dev/null || echo missing); \
	    echo "release: $$part exit $$code"; [ "$$code" = 0 ] || status=1; \
	done; \
	echo "release: wall time $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

release-frozen: views-frozen
	signoff run signoff/$(TOP).toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release; \
	    echo $$? > build/signoff/release.status

release-eco: signoff-eco-files
	signoff run signoff/$(TOP)_eco.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release_eco; \
	    echo $$? > build/signoff/release_eco.status
