SHELL := /bin/bash
SIGNOFF_CONFIG = signoff/keelson.toml
PYTHON ?= python3
UNIT_BUILD = build/units

.PHONY: all test check-model images check-images units bench coverage mutants early floorplan-check model signoff checks views gating-check reset-sim scan-capture-sim clock-roots clock-offsets ir-map power-ratio clean

all: test

# TESTS (the README's test command and CI)
# CI runs the flow through placement in a folder of its own and without the timing
# repair at placement, which alone takes longer than the rest of the flow.
test: check-model check-images units bench coverage mutants
	$(MAKE) ci-flow FLOW_BUILD=build/flow-ci PLACE_TIMING_REPAIR=0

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

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff-coverage

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff-mutants

# FLOW
include flow/flow.mk

# PROTOCOL MODELS (outside CI)
include model/murphi/model.mk

# NETLIST CHECKS (outside CI)
NETLIST ?= build/flow/results/ihp-sg13g2/keelson/base/1_2_yosys.v

gating-check:
	scripts/check_gating $(NETLIST)

reset-sim:
	scripts/reset_sim $(NETLIST)

# Idle and partial-load power against the workload's, on NETLIST and its database ODB,
# with SPEF when given. IDLE_BAR and PARTIAL_BAR (fractions) replace the specification's
# bars, to show a failure.
ODB ?= build/flow/results/ihp-sg13g2/keelson/base/1_synth.odb

power-ratio:
	scripts/power_ratio $(NETLIST) $(ODB) $(if $(SPEF),--spef $(SPEF)) \
	  $(if $(IDLE_BAR),--idle-bar $(IDLE_BAR)) $(if $(PARTIAL_BAR),--partial-bar $(PARTIAL_BAR))

# The chains exist only from placement on, so without NETLIST on the command line the
# netlist is written from the placed database of FLOW_BUILD.
scan-capture-sim: NETLIST =
scan-capture-sim:
	scripts/scan_capture_sim --flow-build $(FLOW_BUILD) $(if $(NETLIST),--netlist $(NETLIST))

clock-roots:
	scripts/check_clock_roots $(NETLIST)

# CLOCK TREE AND POWER GRID CHECKS (outside CI)
# Parasitics are the placement estimate unless a SPEF is given (CLOCK_SPEF takes one
# file or CORNER=FILE for each corner). Without IR_ACTIVITY the IR map runs on a uniform
# activity, reports an estimate and fails.
SRAM_TYPICAL = $(FLOW_BUILD)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
CLOCK_ODB ?= $(FLOW_RESULTS)/4_cts.odb
CLOCK_SPEF ?=
IR_ODB ?= $(FLOW_RESULTS)/6_final.odb
IR_SPEF ?=
IR_FEEDS ?= $(FLOW_REPORTS)/supply_feeds.rpt
IR_ACTIVITY ?=
IR_SCOPE ?=
IR_UNIFORM ?= 0.1

clock-offsets: $(SRAM_VIEWS) $(SRAM_TYPICAL)
	scripts/check_clock_offsets $(CLOCK_ODB) $(foreach spef,$(CLOCK_SPEF),--spef $(spef)) \
	  --sram-views $(FLOW_BUILD)/lib --report $(FLOW_REPORTS)/clock_offsets.rpt

ir-map: $(SRAM_TYPICAL)
	scripts/ir_map $(IR_ODB) --feeds $(IR_FEEDS) --sram-views $(FLOW_BUILD)/lib --out $(FLOW_REPORTS) $(if $(IR_SPEF),--spef $(IR_SPEF)) \
	  $(if $(IR_ACTIVITY),--activity $(IR_ACTIVITY) --scope $(IR_SCOPE),--uniform $(IR_UNIFORM))

# HAND-OFF VIEWS
# The sealed GDS, the netlist, an abstract LEF and DEF, and for each corner the
# extracted SPEF and a timing model, with the three modes' constraints beside them,
# all with propagated clocks. The views check then reads them back against the
# database (VIEWS_ODB).
VIEWS_DIR = build/views
VIEWS_ODB ?= $(FLOW_RESULTS)/6_final.odb
VIEW_LIBS_slow = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(abspath $(FLOW_BUILD))/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
VIEW_LIBS_typ = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(abspath $(FLOW_BUILD))/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
VIEW_LIBS_fast = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(abspath $(FLOW_BUILD))/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib

views: gds $(SRAM_VIEWS) $(FLOW_BUILD)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	for corner in slow typ fast; do \
	  libs="$(VIEW_LIBS_slow)"; test $$corner = typ && libs="$(VIEW_LIBS_typ)"; test $$corner = fast && libs="$(VIEW_LIBS_fast)"; \
	  KEELSON_ROOT=$(CURDIR) VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	    VIEWS_CORNER=$$corner VIEWS_LIBS="$$libs" \
	    openroad -no_init -threads $(FLOW_CORES) -exit flow/views.tcl > $(VIEWS_DIR)/$$corner.log 2>&1 || exit 1; \
	done
	cp $(SEALED_GDS) $(VIEWS_DIR)/keelson.gds
	for view in keelson.gds keelson.v keelson.lef keelson.def keelson_slow.lib keelson_typ.lib keelson_fast.lib \
	  keelson_slow.spef keelson_typ.spef keelson_fast.spef keelson_func.sdc keelson_scan_shift.sdc keelson_mbist.sdc; do \
	  test -s $(VIEWS_DIR)/$$view || { echo "no $$view"; exit 1; }; done
	scripts/check_views $(VIEWS_ODB) --views $(VIEWS_DIR) --sram-views $(FLOW_BUILD)/lib --report $(VIEWS_DIR)/check_views.rpt

# OWN CHECKS ON THE FINAL DATABASE
# What the sign-off command does not measure, on the routed design: floorplan targets
# with copy separation, scan shift and capture, four-state reset, clock roots, copy
# offsets at each corner, gating share, idle and partial-load power and the IR map at
# the workload's activity. Every script runs even if one before it failed, and the
# target fails if any did. The final report's SPEF (nominal extraction) serves all
# three corners of the offset check.
CHECKS_DIR = build/checks
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
FINAL_SPEF = $(FLOW_RESULTS)/6_final.spef

checks: $(SRAM_VIEWS) $(SRAM_TYPICAL)
	rm -rf $(CHECKS_DIR)
	mkdir -p $(CHECKS_DIR)
	@run() { name=$$1; shift; echo "$$name: $$*"; \
	  if "$$@" > $(CHECKS_DIR)/$$name.log 2>&1; then echo "pass $$name"; else echo "FAIL $$name"; fi >> $(CHECKS_DIR)/summary.txt; }; \
	run floorplan env KEELSON_PLACED=$(abspath $(FINAL_ODB)) KEELSON_REPORT=$(abspath $(CHECKS_DIR))/floorplan.rpt \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final; \
	grep -q '^result: pass' $(CHECKS_DIR)/floorplan.rpt || sed -i 's/^pass floorplan$$/FAIL floorplan/' $(CHECKS_DIR)/summary.txt; \
	run scan-shift scripts/scan_shift_sim --odb $(FINAL_ODB) --flow-build $(FLOW_BUILD) --out $(CHECKS_DIR)/scan_shift; \
	run scan-capture scripts/scan_capture_sim --odb $(FINAL_ODB) --flow-build $(FLOW_BUILD) --out $(CHECKS_DIR)/scan_capture; \
	run reset scripts/reset_sim $(FINAL_NETLIST) --out $(CHECKS_DIR)/reset_sim; \
	run clock-roots scripts/check_clock_roots $(FINAL_ODB); \
	run clock-offsets scripts/check_clock_offsets $(FINAL_ODB) --spef $(FINAL_SPEF) --sram-views $(FLOW_BUILD)/lib \
	  --report $(CHECKS_DIR)/clock_offsets.rpt; \
	run gating scripts/check_gating $(FINAL_ODB); \
	run power-ratio scripts/power_ratio $(FINAL_NETLIST) $(FINAL_ODB) --spef $(FINAL_SPEF) --out $(CHECKS_DIR)/power_ratio; \
	run ir-map scripts/ir_map $(FINAL_ODB) --spef $(FINAL_SPEF) --feeds $(IR_FEEDS) --sram-views $(FLOW_BUILD)/lib \
	  --out $(CHECKS_DIR)/ir_map --activity $(CHECKS_DIR)/power_ratio/workload_activity.tcl
	cat $(CHECKS_DIR)/summary.txt
	! grep -q '^FAIL' $(CHECKS_DIR)/summary.txt

# SIGN-OFF
# The whole flow to the sealed GDS, each stage redone only where its inputs changed,
# then every check of the sign-off command, then the own checks.
signoff:
	$(MAKE) gds supply-feeds
	signoff run $(SIGNOFF_CONFIG) --out build/signoff; status=$$?; \
	  $(MAKE) checks || status=1; exit $$status

clean:
	rm -rf build/*
