#==============================================================================
# bench.mk : top-level testbench in the four-state simulator
#==============================================================================
# Included by the Makefile after tools/sim.mk. Each run takes its plusargs
# from design.json, and the simulator its threads from FLOW_THREADS.

RTL_LIST      ?= rtl/files.f
BENCH_WORK    ?= build/bench
BENCH_THREADS ?= 4
BENCH_SECONDS ?= 300
BENCH_ENV     = RTL_SIMULATE="$(RTL_SIMULATE)" RTL_LIST=$(RTL_LIST) FLOW_THREADS=$(BENCH_THREADS)
BENCH_RUN     = env $(BENCH_ENV) RUN_SECONDS=$(BENCH_SECONDS) tb/run_bench.sh

.PHONY: bench-4state bench-fill bench-4state-selftest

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
# each fail, and so must runs that outlast their time limit
bench-4state-selftest:
	tests/expect_failure.sh bench-4state-selftest 'bench-4state: 0 passed, 3 failed' \
	    $(BENCH_RUN) bench-4state $(BENCH_WORK)/selftest tests/cases/bench_bad_runs.txt
	tests/expect_failure.sh bench-4state-selftest 'timed out after 2 s' \
	    env $(BENCH_ENV) RUN_SECONDS=2 tb/run_bench.sh bench-4state $(BENCH_WORK)/selftest design
