# Release 1.1 sources

# The 1.1 copy holds the 1.0 RTL, testbench, generator and model with both
# patches of this folder applied, and the cases generated into it. The 1.0
# files in the tree stay as they were signed off.
#
# Both stages are keyed by content, as the flow's stages are, so the project
# Makefile must be read first for its content_key function.
ifndef content_key
$(error eco/eco1/source.mk needs content_key from the project Makefile: make -f Makefile -f eco/eco1/source.mk TARGET)
endif

ECO1_DIR = build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_RTL_PATCH = eco/eco1/rtl.patch
ECO1_BENCH_PATCH = eco/eco1/bench.patch
ECO1_INPUTS = $(ECO1_RTL_PATCH) $(ECO1_BENCH_PATCH) eco/eco1/source.mk \
	$(sort $(shell find rtl tb tests model -type f -not -path 'tests/cases/*/*' -not -path '*/__pycache__/*' -not -name '*.pyc'))

# one case folder for each run of the 1.1 testbench
ECO1_RUNS := $(shell python3 -c 'import json; print(" ".join(run.split("=", 1)[1] for run in json.load(open("eco/eco1/design.json"))["bench"]["plusargs"]))')
ECO1_CASES = $(foreach run,$(ECO1_RUNS),$(ECO1_SRC)/tests/cases/$(run)/info.txt)

.PHONY: eco1-source eco1-cases

eco1-source: $(ECO1_DIR)/source.stamp
eco1-cases: $(ECO1_CASES)

# Sources
$(ECO1_DIR)/source.key: FORCE
	$(call content_key,$(ECO1_INPUTS),)

# Copy the 1.0 sources without their cases, then apply each patch exactly.
# A hunk that does not apply without fuzz stops the build. Cases generated
# before are kept, because the cases stage has its own key.
$(ECO1_DIR)/source.stamp: $(ECO1_DIR)/source.key
	rm -rf $@ $(ECO1_DIR)/cases.kept
	if [ -d $(ECO1_SRC)/tests/cases ]; then mv $(ECO1_SRC)/tests/cases $(ECO1_DIR)/cases.kept; fi
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb tests model $(ECO1_SRC)/
	find $(ECO1_SRC)/tests/cases -mindepth 1 -maxdepth 1 -type d -exec rm -rf {} +
	find $(ECO1_SRC) -name __pycache__ -type d -prune -exec rm -rf {} +
	patch -d $(ECO1_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO1_RTL_PATCH) \
		|| { echo "eco1-source: $(ECO1_RTL_PATCH) does not apply to rtl/"; exit 1; }
	patch -d $(ECO1_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO1_BENCH_PATCH) \
		|| { echo "eco1-source: $(ECO1_BENCH_PATCH) does not apply to tb/ and tests/"; exit 1; }
	if [ -d $(ECO1_DIR)/cases.kept ]; then \
		find $(ECO1_DIR)/cases.kept -mindepth 1 -maxdepth 1 -type d -exec mv -t $(ECO1_SRC)/tests/cases {} +; \
		rm -rf $(ECO1_DIR)/cases.kept; fi
	touch $@

# Cases
# Their key is the copy's generator and model, read once the copy is up to date.
$(ECO1_DIR)/cases.key: $(ECO1_DIR)/source.stamp FORCE
	$(call content_key,$(sort $(wildcard $(ECO1_SRC)/tests/*.py $(ECO1_SRC)/model/limpkin_model/*.py)),$(ECO1_RUNS))

# Generate every 1.1 case from the reference model with the 1.1 record rules
$(ECO1_CASES) &: $(ECO1_DIR)/cases.key
	time python3 $(ECO1_SRC)/tests/gen_cases.py $(ECO1_RUNS)
	touch $(ECO1_CASES)
