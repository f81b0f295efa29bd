#==============================================================================
# bench.mk : top-level testbench in the four-state simulator
#==============================================================================
# Included by the Makefile after tools/sim.mk. Each run takes its plusargs
# and defines from the design's file, and the simulator its threads from
# FLOW_THREADS.

RTL_LIST      ?= rtl/files.f
BENCH_THREADS ?= 4
BENCH_SECONDS ?= 300

# Design file and the LANES that the block must report, which the reset run
# and the unit benches check too
ifeq ($(DESIGN),l4)
BENCH_DESIGN  ?= designs/onagadori_dsp_l4.json
DESIGN_LANES  := 4
OTHER_LANES   := 2
else
BENCH_DESIGN  ?= design.json
DESIGN_LANES  := 2
OTHER_LANES   := 4
endif
BENCH_WORK    ?= build/bench$(SUFFIX)
EXPECT_LANES  ?= $(DESIGN_LANES)

BENCH_ENV     = RTL_SIMULATE="$(RTL_SIMULATE)" RTL_LIST=$(RTL_LIST) FLOW_THREADS=$(BENCH_THREADS) \
                BENCH_DESIGN=$(BENCH_DESIGN)
BENCH_RUN     = env $(BENCH_ENV) EXPECT_LANES=$(EXPECT_LANES) RUN_SECONDS=$(BENCH_SECONDS) tb/run_bench.sh

.PHONY: bench-4state bench-fill bench-4state-selftest bench-faults-selftest

# Every run with the words behind each program left unknown
bench-4state:
	$(BENCH_RUN) bench-4state $(BENCH_WORK)/4state design

# Program memory filled with three random images and with all ones
bench-fill:
	$(BENCH_RUN) bench-fill $(BENCH_WORK)/fill_random1 design +pm_fill=random +pm_fill_seed=1
	$(BENCH_RUN) bench-fill $(BENCH_WORK)/fill_random2 design +pm_fill=random +pm_fill_seed=2
	$(BENCH_RUN) bench-fill $(BENCH_WORK)/fill_random3 design +pm_fill=random +pm_fill_seed=3
	$(BENCH_RUN) bench-fill $(BENCH_WORK)/fill_ones design +pm_fill=ones

# A failing run, a bad fill and options that the simulator refuses must
# each fail, and so must runs that outlast their time limit, and a run of
# this design held to the other design's LANES
bench-4state-selftest:
	tests/expect_failure.sh bench-4state-selftest 'bench-4state: 0 passed, 3 failed' \
	    $(BENCH_RUN) bench-4state $(BENCH_WORK)/selftest tests/cases/bench_bad_runs.txt
	tests/expect_failure.sh bench-4state-selftest 'timed out after 2 s' \
	    env $(BENCH_ENV) EXPECT_LANES=$(EXPECT_LANES) RUN_SECONDS=2 tb/run_bench.sh bench-4state \
	    $(BENCH_WORK)/selftest design
	mkdir -p $(BENCH_WORK)/selftest_lanes
	echo +test=isa > $(BENCH_WORK)/selftest_lanes/runs.txt
	tests/expect_failure.sh bench-4state-selftest \
	    'FAIL test=isa .*STATUS reports LANES $(DESIGN_LANES), expected LANES $(OTHER_LANES)' \
	    env $(BENCH_ENV) EXPECT_LANES=$(OTHER_LANES) RUN_SECONDS=$(BENCH_SECONDS) tb/run_bench.sh bench-4state \
	    $(BENCH_WORK)/selftest_lanes $(BENCH_WORK)/selftest_lanes/runs.txt

# Each mended port fault put back into a copy of the RTL, whose host or
# loops run must then fail on that fault's own step
bench-faults-selftest:
	env $(BENCH_ENV) EXPECT_LANES=$(EXPECT_LANES) RUN_SECONDS=$(BENCH_SECONDS) tb/fault_selftest.sh \
	    $(BENCH_WORK)/faults
