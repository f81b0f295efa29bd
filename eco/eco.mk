#==============================================================================
# eco.mk : kit-update ECO on the frozen routed design
#==============================================================================
# Included by the Makefile after the flow and the own checks. The frozen
# design is read from $(FLOW) and never rebuilt from here: its files are
# named through a stamp of their content, not as prerequisites.

ECO        := build/eco
ECO_KIT    := $(ECO)/kit
ECO_STAMPS := $(ECO)/stamps
ECO_LOGS   := $(ECO)/logs
ECO_GDS    := $(ECO)/$(TOP)_eco.gds
ECO_FROZEN := $(FLOW)/10_final

# Hold is aimed 50 ps past 0 in the judges' timing (eco/repair.tcl), and
# judged from host_clk to clk in shift with 80 ps more uncertainty
# (eco/judge.tcl)
ECO_HOLD_AIM        := 0.05
ECO_CROSSING_MARGIN := 0.08

ECO_ENV = FLOW_DIR=$(ECO) ECO_KIT=$(ECO_KIT) ECO_START=$(ECO_FROZEN).odb JUDGE_HOLD_TARGET=$(ECO_HOLD_AIM) \
          JUDGE_CROSSING_MARGIN=$(ECO_CROSSING_MARGIN)

.PHONY: eco-kit eco-kit-selftest eco-room eco eco-gds eco-equiv eco-checks eco-checks-selftest eco-signoff

#------------------------------------------------------------------------------
# Updated kit
#------------------------------------------------------------------------------
eco-kit: $(ECO_KIT)/dont_use.txt

$(ECO_KIT)/dont_use.txt: eco/kit.py eco/banned_cells.txt eco/swap_table.txt flow/setup.tcl
	python3 eco/kit.py --out $(ECO_KIT)

# Each bad list or table must stop the kit build
eco-kit-selftest:
	tests/expect_failure.sh eco-kit-selftest 'is a drive-1 buffer and is not banned' \
	    python3 eco/kit.py --banned tests/cases/eco_banned_missing.txt --out $(ECO)/kit_bad
	tests/expect_failure.sh eco-kit-selftest 'banned cell sg13g2_a22oi_2 is not in' \
	    python3 eco/kit.py --banned tests/cases/eco_banned_unknown.txt --out $(ECO)/kit_bad
	tests/expect_failure.sh eco-kit-selftest 'sg13g2_a221oi_1 has inputs' \
	    python3 eco/kit.py --swaps tests/cases/eco_swaps_untied.txt --out $(ECO)/kit_bad

#------------------------------------------------------------------------------
# Frozen design
#------------------------------------------------------------------------------
$(ECO_STAMPS)/frozen: FORCE
	@test -f $(ECO_FROZEN).odb || { echo "eco: $(ECO_FROZEN).odb is missing, build the frozen design first"; exit 1; }
	@flow/stamp.sh $@ $(ECO_FROZEN).odb $(ECO_FROZEN).def

# Swaps on the frozen placement, legalized with every other cell held
eco-room: $(ECO_KIT)/dont_use.txt $(ECO_STAMPS)/frozen
	$(ECO_ENV) ROOM_COUNTS=$(ECO)/ROOM_COUNTS.txt $(LAYOUT) $(ECO_LOGS)/room.log eco/room.tcl
	@cat $(ECO)/ROOM_COUNTS.txt

#------------------------------------------------------------------------------
# Swaps, repair and results
#------------------------------------------------------------------------------
eco:     $(ECO)/eco_final.odb
eco-gds: $(ECO_GDS)

ECO_COMMON := flow/setup.tcl $(SDC) eco/setup.tcl eco/extract.tcl $(ECO_KIT)/dont_use.txt

$(ECO)/eco_1_swap.odb: $(ECO_STAMPS)/frozen eco/eco.tcl $(ECO_COMMON)
	$(ECO_ENV) $(LAYOUT) $(ECO_LOGS)/eco_1_swap.log eco/eco.tcl
	$(ECO_ENV) EXTRACT_STAGE=eco_1_swap $(LAYOUT) $(ECO_LOGS)/eco_1_swap_extract.log eco/extract.tcl

# Each round repairs what the round before left, on its extracted wires,
# and routes and extracts again. Four judges time the round's input first,
# each in one mode at one corner, side by side on a few threads each. A
# round with nothing to repair only writes its input again.
ECO_JUDGES := func_slow func_fast shift_slow shift_fast

define eco_judge
$(ECO)/judge/eco_$(1)_$(2)_$(3).tsv: $(ECO)/eco_$(1).odb eco/judge.tcl $(ECO_COMMON)
	$(ECO_ENV) FLOW_THREADS=$(CHECK_THREADS) JUDGE_INPUT=eco_$(1) JUDGE_MODE=$(2) JUDGE_CORNER=$(3) \
	    $(LAYOUT) $(ECO_LOGS)/judge_eco_$(1)_$(2)_$(3).log eco/judge.tcl
	@tail -n 1 $(ECO_LOGS)/judge_eco_$(1)_$(2)_$(3).log
endef

$(foreach input,1_swap 2_repair 3_repair 4_repair,$(foreach judge,$(ECO_JUDGES),\
    $(eval $(call eco_judge,$(input),$(word 1,$(subst _, ,$(judge))),$(word 2,$(subst _, ,$(judge)))))))

define eco_round
$(ECO)/eco_$(2).odb: $(ECO)/eco_$(1).odb $(ECO_JUDGES:%=$(ECO)/judge/eco_$(1)_%.tsv) eco/repair.tcl flow/report.tcl $(ECO_COMMON)
	$(ECO_ENV) REPAIR_INPUT=eco_$(1) REPAIR_OUTPUT=eco_$(2) $(LAYOUT) $(ECO_LOGS)/eco_$(2).log eco/repair.tcl
	$(ECO_ENV) EXTRACT_STAGE=eco_$(2) $(LAYOUT) $(ECO_LOGS)/eco_$(2)_extract.log eco/extract.tcl
endef
$(eval $(call eco_round,1_swap,2_repair))
$(eval $(call eco_round,2_repair,3_repair))
$(eval $(call eco_round,3_repair,4_repair))
$(eval $(call eco_round,4_repair,5_repair))

$(ECO)/eco_final.odb: $(ECO)/eco_5_repair.odb eco/final.tcl flow/report.tcl $(ECO_COMMON)
	$(ECO_ENV) FINAL_INPUT=eco_5_repair $(LAYOUT) $(ECO_LOGS)/eco_final.log eco/final.tcl
	@cat $(ECO)/reports/eco_final_summary.txt

# Fill after the ECO's own routing, as the frozen design is filled, and
# extraction again with the raised rules
$(ECO_STAMPS)/fill_keepouts: $(ECO)/eco_final.odb FORCE
	@STAMP_SETTINGS="$(FILL_KEEPOUT_ECO)" flow/stamp.sh $@ $(SDC) flow/fill_timing.tcl scripts/fill_keepout.py \
	    scripts/fill_timing.py $<

$(ECO)/fill_keepouts.txt: $(ECO_STAMPS)/fill_keepouts
	$(call fill_keepouts,$(ECO)/eco_final.odb,$(ECO)/eco_final,$(ECO)/eco_final.def,$(ECO)/fill_near,$@,$(FILL_KEEPOUT_ECO))

$(ECO)/eco_fill.odb: $(ECO)/eco_final.odb $(ECO)/fill_keepouts.txt flow/fill.tcl flow/fill_rules.json $(ECO_COMMON)
	$(ECO_ENV) FILL_DESIGN=$(TOP)_eco FILL_INPUT=$(ECO)/eco_final FILL_OUTPUT=$(ECO)/eco_fill \
	    FILL_KEEPOUTS=$(ECO)/fill_keepouts.txt \
	    $(LAYOUT) $(ECO_LOGS)/eco_fill.log flow/fill.tcl
	$(ECO_ENV) EXTRACT_STAGE=eco_fill $(LAYOUT) $(ECO_LOGS)/eco_fill_extract.log eco/extract.tcl
	@grep -h '^fill:' $(ECO_LOGS)/eco_fill.log

$(ECO)/metal_fill.gds: $(ECO)/eco_fill.odb flow/gds_merge.py
	klayout -zz -rd in_def=$(ECO)/eco_fill.def -rd out_gds=$@ -r flow/gds_merge.py \
	    > $(ECO_LOGS)/gds.log 2>&1 || { tail -n 20 $(ECO_LOGS)/gds.log; exit 1; }
	@tail -n 1 $(ECO_LOGS)/gds.log

$(ECO_GDS): $(ECO)/metal_fill.gds flow/fill.py
	$(call front_fill,$<,$(ECO)/eco_fill.def,$(ECO)/front_fill,$(ECO_LOGS)/front_fill.log,$@)

# The ECO netlist against the RTL, with scan_en held low
eco-equiv: $(ECO)/eco_final.odb
	$(EQUIVALENCE) $(RTL_LIST) $(ECO)/eco_final_func.v $(FLOW)/synth/stages $(ECO)/equiv scan

#------------------------------------------------------------------------------
# ECO limits
#------------------------------------------------------------------------------
ECO_CHECK = python3 scripts/eco_checks.py --banned $(ECO_KIT)/dont_use.txt --frozen $(ECO_FROZEN).def

eco-checks:
	$(ECO_CHECK) --netlist $(ECO)/eco_final.v --def $(ECO)/eco_final.def

# Each recipe of the cases file makes a bad copy of the ECO's netlist and
# DEF, on which its own check must fail
eco-checks-selftest:
	mkdir -p $(ECO)/checks_bad
	while read -r name pattern recipe; do \
	    case "$$name" in ''|'#'*) continue ;; esac; \
	    python3 scripts/eco_mutate.py $$recipe --netlist $(ECO)/eco_final.v --def $(ECO)/eco_final.def \
	        --out $(ECO)/checks_bad/$$name || exit 1; \
	    tests/expect_failure.sh eco-checks-selftest "$$pattern" \
	        $(ECO_CHECK) --netlist $(ECO)/checks_bad/$$name.v --def $(ECO)/checks_bad/$$name.def || exit 1; \
	done < tests/cases/eco_mutations.txt

#------------------------------------------------------------------------------
# Sign-off of the ECO
#------------------------------------------------------------------------------
eco-signoff: $(ECO_GDS)
	signoff run signoff/$(TOP)_eco.toml --out build/signoff/$(TOP)_eco
	$(MAKE) --no-print-directory eco-checks eco-equiv
