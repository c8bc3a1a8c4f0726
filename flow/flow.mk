FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD ?= build/flow
FLOW_CORES ?= 4

RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

FLOW_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/keelson/base
FLOW_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/keelson/base
FLOW_REPORTS = $(FLOW_BUILD)/reports
ORFS_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/keelson/base
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
SRAM_VIEWS = $(addprefix $(FLOW_BUILD)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_,slow_1p08V_125C.lib fast_1p32V_m55C.lib)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_ROOT)/$(FLOW_BUILD) KEELSON_BUILD=$(FLOW_ROOT)/$(FLOW_BUILD) \
  RTL_FILES="$(addprefix $(FLOW_ROOT)/,$(RTL_FILES))" NUM_CORES=$(FLOW_CORES)
STAGE = cd $(FLOW_ROOT) && STAMP_DIR=$(FLOW_BUILD)/stamps flow/stage.sh
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc constraints/*.tcl))

# Each stage names every file it reads and the sections of flow/config.mk that set it.
SYNTH_INPUTS = $(RTL_FILES) $(SRAM_VIEWS) flow/synth.tcl flow/config.mk@SOURCES+LIBRARIES+SYNTHESIS
NETLIST_INPUTS = $(FLOW_BUILD)/stamps/synth.sha256 $(CONSTRAINTS) flow/synth_report.tcl flow/outline.tcl \
  flow/preserve.tcl flow/plan.tcl flow/scan_replace.tcl \
  flow/config.mk@SOURCES+LIBRARIES
FLOORPLAN_INPUTS = $(FLOW_BUILD)/stamps/netlist.sha256 $(FLOW_BUILD)/outline.mk \
  flow/config.mk@SOURCES+LIBRARIES+FLOORPLAN flow/pads.tcl flow/preserve.tcl flow/floorplan.tcl \
  flow/macros.tcl flow/fences.tcl flow/clock_cells.tcl flow/scan_replace.tcl flow/plan.tcl flow/checks.tcl flow/rows.tcl flow/pdn.tcl flow/pad_straps.tcl flow/supply_check.tcl flow/tracks.tcl
PLACE_INPUTS = $(FLOW_BUILD)/stamps/floorplan.sha256 flow/config.mk@SOURCES+LIBRARIES+PLACEMENT \
  flow/plan.tcl flow/checks.tcl flow/place_resets.tcl flow/resize_slew.tcl flow/scan_stitch.tcl flow/scan_check.tcl flow/fence_buffers.tcl flow/place_repair.tcl flow/place_check.tcl
PLACE_REPORT_INPUTS = $(FLOW_BUILD)/stamps/place.sha256 flow/place_report.tcl
CTS_INPUTS = $(FLOW_BUILD)/stamps/place.sha256 "flow/config.mk@SOURCES+LIBRARIES+CLOCK TREE" \
  flow/plan.tcl flow/cts.tcl flow/clock_nets.tcl flow/clock_clones.tcl flow/fence_buffers.tcl
TRIM_INPUTS = $(FLOW_BUILD)/stamps/cts.sha256 "flow/config.mk@SOURCES+LIBRARIES+CLOCK TREE" $(CONSTRAINTS) \
  flow/plan.tcl flow/trim.tcl flow/fence_buffers.tcl
CTS_REPAIR_INPUTS = $(FLOW_BUILD)/stamps/trim.sha256 "flow/config.mk@SOURCES+LIBRARIES+CLOCK TREE" $(CONSTRAINTS) \
  flow/plan.tcl flow/post_cts.tcl flow/scan_hold.tcl flow/cts_report.tcl flow/hold_check.awk flow/fence_buffers.tcl
ROUTE_INPUTS = $(FLOW_BUILD)/stamps/cts-repair.sha256 flow/config.mk@SOURCES+LIBRARIES+ROUTING \
  flow/plan.tcl flow/global_route.tcl flow/route_setup.tcl flow/route_nets.tcl flow/detail_route.tcl flow/antenna_report.tcl \
  flow/fence_buffers.tcl
FINAL_INPUTS = $(FLOW_BUILD)/stamps/route.sha256 flow/config.mk@SOURCES+LIBRARIES+FINISHING
GDS_INPUTS = $(FLOW_BUILD)/stamps/final.sha256 $(FLOW_BUILD)/outline.mk flow/fill_active.py

.PHONY: synth netlist floorplan place place-report cts trim cts-repair route final gds supply-feeds ci-flow flow-clean

# SRAM VIEWS
$(FLOW_BUILD)/lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

# SYNTHESIS
synth: $(SRAM_VIEWS)
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	$(STAGE) synth $(FLOW_RESULTS)/1_2_yosys.v $(SYNTH_INPUTS) -- \
	  $(ORFS) do-yosys-canonicalize do-yosys

netlist: synth
	$(STAGE) netlist $(FLOW_BUILD)/outline.mk $(NETLIST_INPUTS) -- $(MAKE) -f $(FLOW_ROOT)/flow/flow.mk do-netlist

.PHONY: do-netlist
do-netlist:
	$(ORFS) do-1_synth
	@! grep -H "WARNING STA-.*not found" $(FLOW_LOGS)/1_2_yosys.log $(FLOW_LOGS)/1_synth.log 2>/dev/null || \
	  { echo "a constraint matches nothing"; exit 1; }
	mkdir -p $(FLOW_REPORTS)
	KEELSON_REPORT=$(FLOW_ROOT)/$(FLOW_REPORTS)/synth_area.rpt \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/synth_report.tcl RUN_LOG_NAME_STEM=synth_report
	tclsh flow/outline.tcl $(FLOW_REPORTS)/synth_area.rpt $(FLOW_BUILD)/outline.mk

# FLOORPLAN
floorplan: netlist
	$(STAGE) floorplan $(FLOW_RESULTS)/2_floorplan.odb $(FLOORPLAN_INPUTS) -- $(ORFS) do-floorplan

# PLACEMENT
place: floorplan
	$(STAGE) place $(PLACED_ODB) $(PLACE_INPUTS) -- $(ORFS) do-place

# Slack at both corners, global route overflow and pictures of the placed design.
place-report: place
	$(STAGE) place-report $(FLOW_REPORTS)/place.rpt $(PLACE_REPORT_INPUTS) -- \
	  $(MAKE) -f $(FLOW_ROOT)/flow/flow.mk do-place-report

.PHONY: do-place-report
do-place-report:
	KEELSON_REPORTS=$(FLOW_ROOT)/$(FLOW_REPORTS) \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/place_report.tcl RUN_LOG_NAME_STEM=place_report
	awk '/GRT-0096/ { table = 1 } table && /^Total/ { print "global_route_overflow = " $$NF; found = 1; exit } \
	  END { exit !found }' $(FLOW_LOGS)/place_report.log > $(FLOW_REPORTS)/place_overflow.rpt
	cat $(FLOW_REPORTS)/place_overflow.rpt >> $(FLOW_REPORTS)/place.rpt
	grep -q '^result: pass' $(FLOW_REPORTS)/place.rpt

# A global route of the placed design at heavier layer adjustments than the report's,
# for comparing trials at placement (outside CI). The default is the adjustment that
# halved detailed routing time on other designs of this kit: 0.65 on Metal2, 0.5 on
# Metal3, 0.15 above. PROBE_STAGE=4_cts probes the repaired tree instead, once
# cts-repair has run.
PROBE_ADJUST ?= Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
PROBE_ITERATIONS ?= 5
PROBE_STAGE ?= 3_place

.PHONY: congestion-probe
congestion-probe: place
	KEELSON_REPORTS=$(FLOW_ROOT)/$(FLOW_REPORTS) KEELSON_PROBE_ADJUST="$(PROBE_ADJUST)" \
	  KEELSON_PROBE_ITERATIONS=$(PROBE_ITERATIONS) KEELSON_PROBE_STAGE=$(PROBE_STAGE) \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/congestion_probe.tcl RUN_LOG_NAME_STEM=congestion_probe
	grep -q '^result: done' $(FLOW_REPORTS)/congestion_probe.rpt

# CLOCK TREE
# The tree below the hand cells, then the trim of the delay lines and gated branches,
# then timing repair on the trimmed tree. A missed trim target stops the flow unless
# TRIM_STRICT=0, which keeps the miss in the report and goes on.
TRIM_STRICT ?= 1

cts: place
	$(STAGE) cts $(FLOW_RESULTS)/4_1_cts.odb $(CTS_INPUTS) -- $(MAKE) -f $(FLOW_ROOT)/flow/flow.mk do-cts

trim: cts
	$(STAGE) trim $(FLOW_RESULTS)/4_2_trim.odb $(TRIM_INPUTS) -- $(MAKE) -f $(FLOW_ROOT)/flow/flow.mk do-trim
	@grep -q '^result: pass' $(FLOW_REPORTS)/trim.rpt || \
	  { echo "trim: targets missed, see $(FLOW_REPORTS)/trim.rpt"; test "$(TRIM_STRICT)" = 0; }

cts-repair: trim
	$(STAGE) cts-repair $(FLOW_RESULTS)/4_cts.odb $(CTS_REPAIR_INPUTS) -- \
	  $(MAKE) -f $(FLOW_ROOT)/flow/flow.mk do-cts-repair

.PHONY: do-cts do-trim do-cts-repair
do-cts:
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/clock_clones.tcl RUN_LOG_NAME_STEM=4_1_clones

do-trim:
	mkdir -p $(FLOW_REPORTS)
	rm -f $(FLOW_REPORTS)/trim.rpt
	KEELSON_REPORTS=$(FLOW_ROOT)/$(FLOW_REPORTS) \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/trim.tcl RUN_LOG_NAME_STEM=4_2_trim
	test -s $(FLOW_REPORTS)/trim.rpt

do-cts-repair:
	rm -f $(FLOW_REPORTS)/cts_repair.rpt
	KEELSON_REPORTS=$(FLOW_ROOT)/$(FLOW_REPORTS) \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/post_cts.tcl RUN_LOG_NAME_STEM=4_3_repair
	KEELSON_REPORTS=$(FLOW_ROOT)/$(FLOW_REPORTS) \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scan_hold.tcl RUN_LOG_NAME_STEM=4_3_scan_hold
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk cts-hold-check CTS_CHECK_ODB=4_cts.odb

# Slack of the repaired tree in each mode, and the hold check on it. CTS_CHECK_ODB
# names another database of the stage's results to check.
CTS_CHECK_ODB ?= 4_cts.odb

.PHONY: cts-hold-check
cts-hold-check:
	sed -i '/_final_/d' $(FLOW_REPORTS)/cts_repair.rpt 2>/dev/null || true
	for mode in func scan_shift; do \
	  KEELSON_REPORTS=$(FLOW_ROOT)/$(FLOW_REPORTS) KEELSON_MODE=$$mode KEELSON_ODB=$(CTS_CHECK_ODB) \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/cts_report.tcl RUN_LOG_NAME_STEM=4_3_report_$$mode || exit 1; \
	done
	awk -f flow/hold_check.awk $(FLOW_REPORTS)/cts_repair.rpt

# ROUTING
# Global and detailed routing, each with its antenna repair. The stage fails when the
# router's last antenna check still finds a violation.
route: cts-repair
	$(STAGE) route $(FLOW_RESULTS)/5_2_route.odb $(ROUTE_INPUTS) -- $(MAKE) -f $(FLOW_ROOT)/flow/flow.mk do-route

.PHONY: do-route
do-route:
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	rm -f $(ORFS_REPORTS)/drt_antennas.log
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route
	tclsh flow/antenna_report.tcl $(ORFS_REPORTS)/drt_antennas.log $(FLOW_LOGS)/5_2_route.log

# FINISHING
# Fill cells, the final report with extraction, and the merge of the cells' GDS.
final: route
	$(STAGE) final $(FLOW_RESULTS)/6_final.gds $(FINAL_INPUTS) -- \
	  $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# SEAL RING AND FILL
# The kit's seal ring around the whole die, the kit's metal fill, then our own Activ
# and GatPoly fill. The kit's Activ fill works on every transistor shape of the die
# and did not end in half an hour; ours keeps out of the cell outlines instead. The
# kit's seal ring script takes the die's height as its width (its cell's w runs along
# y), so the two are passed crosswise, and the fill step holds the ring to the die.
SEALED_GDS = $(FLOW_RESULTS)/6_final_sealed.gds
KLAYOUT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

gds: final
	$(STAGE) gds $(SEALED_GDS) $(GDS_INPUTS) -- $(MAKE) -f $(FLOW_ROOT)/flow/flow.mk do-seal

.PHONY: do-seal
do-seal:
	rm -f $(SEALED_GDS) $(FLOW_RESULTS)/6_seal.gds $(FLOW_RESULTS)/6_metal_fill.gds
	die="$$(sed -n 's/^export DIE_AREA = //p' $(FLOW_BUILD)/outline.mk)"; set -- $$die; \
	  $(KLAYOUT_KIT) -r $(KLAYOUT_SCRIPTS)/sealring.py -rd input=$(FLOW_RESULTS)/6_final.gds \
	  -rd width=$$4 -rd height=$$3 -rd output=$(FLOW_RESULTS)/6_seal.gds
	$(KLAYOUT_KIT) -r $(KLAYOUT_SCRIPTS)/filler.py -rd output_file=$(FLOW_RESULTS)/6_metal_fill.gds -rd no_activ \
	  $(FLOW_RESULTS)/6_seal.gds
	die="$$(sed -n 's/^export DIE_AREA = //p' $(FLOW_BUILD)/outline.mk)"; set -- $$die; \
	  $(KLAYOUT_KIT) -r $(FLOW_ROOT)/flow/fill_active.py -rd input=$(FLOW_RESULTS)/6_metal_fill.gds -rd output=$(SEALED_GDS) \
	  -rd die_width=$$3 -rd die_height=$$4
	test -s $(SEALED_GDS)

# Feed points of the core supply pads, for the sign-off configuration's power.sources.
supply-feeds: place
	rm -f $(FLOW_REPORTS)/supply_feeds.rpt
	KEELSON_REPORT=$(FLOW_ROOT)/$(FLOW_REPORTS)/supply_feeds.rpt \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/supply_feeds.tcl RUN_LOG_NAME_STEM=supply_feeds
	test -s $(FLOW_REPORTS)/supply_feeds.rpt

# CI
# Through global and detailed placement, then the early sign-off run and the
# floorplan checks on the placed design.
ci-flow: place
	signoff run signoff/keelson.toml -j $(FLOW_CORES) --early $(PLACED_ODB) --out $(FLOW_BUILD)/signoff-early
	rm -f $(FLOW_REPORTS)/check_floorplan.rpt
	KEELSON_REPORT=$(FLOW_ROOT)/$(FLOW_REPORTS)/check_floorplan.rpt \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	grep -q '^result: pass' $(FLOW_REPORTS)/check_floorplan.rpt

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/objects $(FLOW_BUILD)/reports \
	  $(FLOW_BUILD)/stamps $(FLOW_BUILD)/outline.mk
