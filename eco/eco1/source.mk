# Release 1.1 sources

# The 1.1 copy holds the 1.0 RTL, testbench, generator and model with both
# patches of this folder applied, and the cases generated into it. The 1.0
# files in the tree stay as they were signed off.
ECO1_DIR = build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_RTL_PATCH = eco/eco1/rtl.patch
ECO1_BENCH_PATCH = eco/eco1/bench.patch
ECO1_INPUTS = $(ECO1_RTL_PATCH) $(ECO1_BENCH_PATCH) eco/eco1/source.mk \
	$(shell find rtl tb tests model -type f -not -path 'tests/cases/*/*' -not -path '*/__pycache__/*')

.PHONY: eco1-source eco1-cases

eco1-source: $(ECO1_DIR)/source.stamp
eco1-cases: $(ECO1_DIR)/cases.stamp

# Copy the 1.0 sources without their cases, then apply each patch exactly.
# A hunk that does not apply without fuzz stops the build.
$(ECO1_DIR)/source.stamp: $(ECO1_INPUTS)
	rm -rf $@ $(ECO1_SRC) $(ECO1_DIR)/cases.stamp
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb tests model $(ECO1_SRC)/
	find $(ECO1_SRC)/tests/cases -mindepth 1 -maxdepth 1 -type d -exec rm -rf {} +
	find $(ECO1_SRC) -name __pycache__ -type d -prune -exec rm -rf {} +
	patch -d $(ECO1_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO1_RTL_PATCH) \
		|| { echo "eco1-source: $(ECO1_RTL_PATCH) does not apply to rtl/"; exit 1; }
	patch -d $(ECO1_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO1_BENCH_PATCH) \
		|| { echo "eco1-source: $(ECO1_BENCH_PATCH) does not apply to tb/ and tests/"; exit 1; }
	touch $@

# Generate every 1.1 case from the reference model with the 1.1 record rules
$(ECO1_DIR)/cases.stamp: $(ECO1_DIR)/source.stamp
	rm -f $@
	python3 $(ECO1_SRC)/tests/gen_cases.py
	touch $@
