# Release 2.2 testbench on other designs

# Every run of the 2.2 testbench on the 1.1 RTL, on release 2.1's final netlist (BASE_NETLIST, which make signoff
# builds), and for comparison on the 2.2 RTL. Each runs from a random two-state start of the block, and prints
# each run's verdict and the count of passed and failed runs; failed runs do not stop the target.
ECO2_BENCH_DIR = $(ECO2_DIR)/bench
ECO2_RTL_FILES = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL_FILES))
ECO2_RTL_INCLUDES = $(patsubst rtl,$(ECO2_SRC)/rtl,$(RTL_INCLUDES))
BASE_NETLIST ?= $(BASE_DIR)/final.v
ECO2_BENCH_START = $(subst SEED,$(SEED),$(RANDOM_START)) $(RANDOM_START_MODULE) $(DESIGN_TOP)
ECO2_BENCH = BENCH=$(ECO2_SRC)/tb/limpkin_tb.sv CASES=$(ECO2_SRC)/tests/cases RUNS="$(ECO2_RUNS)" \
	START_OPTIONS="$(ECO2_BENCH_START)"

.PHONY: eco2-bench-base eco2-bench-rtl eco2-bench-rtl11 eco2-bench-netlist21
eco2-bench-base: eco2-bench-rtl11 eco2-bench-netlist21

eco2-bench-rtl: eco2-cases
	time $(ECO2_BENCH) SIMULATOR="$(SIMULATE)" WORK_DIR=$(ECO2_BENCH_DIR)/rtl22 \
		RTL_FILES="$(ECO2_RTL_FILES)" RTL_INCLUDES="$(ECO2_RTL_INCLUDES)" scripts/bench_runs.sh

eco2-bench-rtl11: eco2-cases eco1-source
	time $(ECO2_BENCH) SIMULATOR="$(SIMULATE)" WORK_DIR=$(ECO2_BENCH_DIR)/rtl11 \
		RTL_FILES="$(ECO1_RTL_FILES)" RTL_INCLUDES="$(ECO1_RTL_INCLUDES)" scripts/bench_runs.sh

# four threads, so that the gate-level runs repeat
eco2-bench-netlist21: THREADS = 4
eco2-bench-netlist21: eco2-cases
	time $(ECO2_BENCH) SIMULATOR="$(SIMULATE_GATES)" WORK_DIR=$(ECO2_BENCH_DIR)/netlist21 \
		CELL_MODELS=$(CELL_MODELS) NETLIST=$(BASE_NETLIST) scripts/bench_runs.sh
