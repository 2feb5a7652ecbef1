# Release 2.2 sources

# The 2.2 copy holds the 1.0 RTL, testbench, generator and model with the 1.1 patches and then the 2.2 patches
# applied, and the cases generated into it. The files in the tree stay as they were signed off.
ifndef content_key
$(error eco/eco2/source.mk needs content_key from the project Makefile: make -f Makefile -f eco/eco2/source.mk TARGET)
endif

ECO2_DIR = build/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_RTL_PATCH = eco/eco2/rtl.patch
ECO2_MODEL_PATCH = eco/eco2/model.patch
ECO2_BENCH_PATCH = eco/eco2/bench.patch
ECO2_PATCHES = $(ECO1_RTL_PATCH) $(ECO1_BENCH_PATCH) $(ECO2_RTL_PATCH) $(ECO2_MODEL_PATCH) $(ECO2_BENCH_PATCH)
ECO2_INPUTS = $(ECO2_PATCHES) eco/eco2/source.mk \
	$(sort $(shell find rtl tb tests model -type f -not -path 'tests/cases/*/*' -not -path '*/__pycache__/*' -not -name '*.pyc'))

# one case folder for each run of the 2.2 testbench
ECO2_RUNS := $(shell python3 -c 'import json; print(" ".join(run.split("=", 1)[1] for run in json.load(open("eco/eco2/design.json"))["bench"]["plusargs"]))')
ECO2_CASES = $(foreach run,$(ECO2_RUNS),$(ECO2_SRC)/tests/cases/$(run)/info.txt)

.PHONY: eco2-source eco2-cases

eco2-source: $(ECO2_DIR)/source.stamp
eco2-cases: $(ECO2_CASES)

# Sources
$(ECO2_DIR)/source.key: FORCE
	$(call content_key,$(ECO2_INPUTS),)

# Copy the 1.0 sources without their cases, then apply each patch exactly, the 1.1 ones first.
# A hunk that does not apply without fuzz stops the build. Cases generated before are kept, because the cases
# stage has its own key.
$(ECO2_DIR)/source.stamp: $(ECO2_DIR)/source.key
	rm -rf $@ $(ECO2_DIR)/cases.kept
	if [ -d $(ECO2_SRC)/tests/cases ]; then mv $(ECO2_SRC)/tests/cases $(ECO2_DIR)/cases.kept; fi
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb tests model $(ECO2_SRC)/
	find $(ECO2_SRC)/tests/cases -mindepth 1 -maxdepth 1 -type d -exec rm -rf {} +
	find $(ECO2_SRC) -name __pycache__ -type d -prune -exec rm -rf {} +
	for patch in $(ECO2_PATCHES); do \
		patch -d $(ECO2_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
			|| { echo "eco2-source: $$patch does not apply"; exit 1; }; \
	done
	if [ -d $(ECO2_DIR)/cases.kept ]; then \
		find $(ECO2_DIR)/cases.kept -mindepth 1 -maxdepth 1 -type d -exec mv -t $(ECO2_SRC)/tests/cases {} +; \
		rm -rf $(ECO2_DIR)/cases.kept; fi
	touch $@

# Cases
# Their key is the copy's generator and model, read once the copy is up to date.
$(ECO2_DIR)/cases.key: $(ECO2_DIR)/source.stamp FORCE
	$(call content_key,$(sort $(wildcard $(ECO2_SRC)/tests/*.py $(ECO2_SRC)/model/limpkin_model/*.py)),$(ECO2_RUNS))

# Generate every 2.2 case from the reference model with the 2.2 record rules
$(ECO2_CASES) &: $(ECO2_DIR)/cases.key
	time python3 $(ECO2_SRC)/tests/gen_cases.py $(ECO2_RUNS)
	touch $(ECO2_CASES)

include eco/eco2/bench.mk
