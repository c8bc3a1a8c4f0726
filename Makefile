SHELL := /bin/bash
SIGNOFF_CONFIG = signoff/keelson.toml
PYTHON ?= python3
UNIT_BUILD = build/units

.PHONY: all test check-model images check-images units bench mutants early floorplan-check model signoff views clean

all: test

# TESTS (the README's test command and CI)
test: check-model check-images units bench mutants ci-flow

check-model:
	$(PYTHON) model/test_iss.py

images:
	$(PYTHON) model/build_images.py

check-images:
	$(PYTHON) model/build_images.py --check

# Unit benches, each a Verilator build of one unit with its own stand-ins.
UNITS = $(basename $(notdir $(wildcard tests/unit/*_tb.sv)))
units: $(UNITS:%=$(UNIT_BUILD)/%.pass)

$(UNIT_BUILD)/%.pass: tests/unit/%.sv $(wildcard rtl/*.sv) $(wildcard tests/unit/models/*.sv)
	@mkdir -p $(UNIT_BUILD)/$*
	bash tests/unit/run.sh $* $(UNIT_BUILD)/$*
	@touch $@

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff-mutants

# FLOW
include flow/flow.mk

# PROTOCOL MODELS (outside CI)
include model/murphi/model.mk

# SIGN-OFF
signoff:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff

clean:
	rm -rf build/*
