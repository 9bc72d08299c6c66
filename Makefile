# Akeley-ASRC build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3
PYTHON_EXE ?= python3
OPENROAD ?= openroad

BUILD ?= build/flow
VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))

WORK := $(abspath $(BUILD))
RESULTS := $(WORK)/results/ihp-sg13g2/akeley_asrc/base
REPORTS := $(WORK)/reports/ihp-sg13g2/akeley_asrc/base
LOGS := $(WORK)/logs/ihp-sg13g2/akeley_asrc/base
STAMPS := $(WORK)/stamps
FLOORPLAN_SIZE := $(WORK)/floorplan_size.mk

# Routing repeats exactly only at a fixed thread count, so it has its own.
ROUTE_CORES ?= 12
# ORFS lists its steps as goals of one make, so it runs serially whatever -j
# the caller gave (make test runs targets side by side).
ORFS_BASE = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(WORK) \
	VERILOG_FILES="$(abspath $(VERILOG_FILES))" \
	FLOORPLAN_SIZE_FILE=$(FLOORPLAN_SIZE)
ORFS = $(ORFS_BASE) NUM_CORES=$(NUM_CORES)

# Stage inputs
SYNTH_INPUTS = $(VERILOG_FILES) constraints/akeley_asrc_flow.sdc flow/synth_keep.tcl flow/back_adder_map.v flow/synth.tcl
FLOORPLAN_INPUTS = flow/floorplan_size.py flow/pad_ring.tcl flow/tracks.tcl flow/fastroute.tcl \
	flow/macro_place.tcl flow/regions.tcl flow/rows.tcl flow/scan_replace.tcl flow/pdn.tcl
PLACE_INPUTS = flow/rebuffer_chains.tcl flow/global_place_pre.tcl flow/regions_off.tcl flow/scan_stitch.tcl flow/read_registers.tcl \
	flow/place_repair.tcl

.PHONY: synth floorplan place early check-floorplan check-floorplan-fails ci-flow ci-flow-fails FORCE

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done

# Content keys
# A key file is rewritten only when its stage's inputs change, so a stage
# reruns on a changed input and never on a touched one.
$(STAMPS)/%.key: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) flow/stage_key.py $* flow/config.mk $($(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SRAM views with the output capacitance limit in pF
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LIBS = $(WORK)/lib/$(SRAM)_slow_1p08V_125C.lib $(WORK)/lib/$(SRAM)_fast_1p32V_m55C.lib
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(WORK)/lib/$(SRAM)_slow_1p08V_125C.lib
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(WORK)/lib/$(SRAM)_fast_1p32V_m55C.lib

$(WORK)/lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

# Synthesis
$(STAMPS)/synth.done: $(STAMPS)/synth.key $(SRAM_LIBS)
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# Floorplan: pad ring, macros, scan flops and power grid
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.key $(STAMPS)/synth.done
	$(PYTHON) flow/floorplan_size.py $(REPORTS)/synth_stat.txt > $(FLOORPLAN_SIZE)
	$(ORFS) do-floorplan
	touch $@

# Placement: global placement, scan stitching, repair and detailed placement
$(STAMPS)/place.done: $(STAMPS)/place.key $(STAMPS)/floorplan.done
	$(ORFS) do-place
	touch $@

# Sign-off constraints and taps on the placed database
early: place
	signoff run signoff/akeley_asrc.toml --early $(RESULTS)/3_place.odb

# Floorplan and scan targets on the placed database, or on CHECK_ODB
CHECK_ODB ?= $(RESULTS)/3_place.odb
CHECK_FLOORPLAN = ODB=$(CHECK_ODB) CONFIG=flow/config.mk $(OPENROAD) -no_init -exit -threads 1 scripts/check_floorplan.tcl

check-floorplan: place
	$(CHECK_FLOORPLAN)

# A bank turned the wrong way must fail the check, and so must a lane's read
# register moved out of its strip, a supply pad without its strap, a bank's
# tie cell moved away from it and a scan chain broken halfway
check-floorplan-fails: place
	@mkdir -p $(CHECKS)
	DAMAGE=tests/cases/floorplan_turned_bank.tcl $(CHECK_FLOORPLAN) > $(CHECKS)/floorplan_turned_bank.log 2>&1; \
		status=$$?; grep FAIL $(CHECKS)/floorplan_turned_bank.log; test $$status -ne 0
	grep -q "^FAIL S1 pin edge faces east" $(CHECKS)/floorplan_turned_bank.log
	DAMAGE=tests/cases/floorplan_lane_astray.tcl $(CHECK_FLOORPLAN) > $(CHECKS)/floorplan_lane_astray.log 2>&1; \
		status=$$?; grep FAIL $(CHECKS)/floorplan_lane_astray.log; test $$status -ne 0
	grep -q "^FAIL lane 3: " $(CHECKS)/floorplan_lane_astray.log
	grep -q "^FAIL S3 read registers at the pins" $(CHECKS)/floorplan_lane_astray.log
	DAMAGE=tests/cases/pad_strap_missing.tcl $(CHECK_FLOORPLAN) > $(CHECKS)/floorplan_pad_strap.log 2>&1; \
		status=$$?; grep FAIL $(CHECKS)/floorplan_pad_strap.log; test $$status -ne 0
	grep -q "FAIL no strap from the pad to the VDD ring" $(CHECKS)/floorplan_pad_strap.log
	DAMAGE=tests/cases/floorplan_tie_astray.tcl $(CHECK_FLOORPLAN) > $(CHECKS)/floorplan_tie_astray.log 2>&1; \
		status=$$?; grep FAIL $(CHECKS)/floorplan_tie_astray.log; test $$status -ne 0
	grep -q "^FAIL S1 tie cells within 50 um of the bank" $(CHECKS)/floorplan_tie_astray.log
	DAMAGE=tests/cases/scan_broken_link.tcl $(CHECK_FLOORPLAN) > $(CHECKS)/floorplan_scan_broken.log 2>&1; \
		status=$$?; grep FAIL $(CHECKS)/floorplan_scan_broken.log; test $$status -ne 0
	grep -q "^FAIL scan chain 1 runs from scan_in" $(CHECKS)/floorplan_scan_broken.log

# CI: the flow through global placement, then its checks
ci-flow: $(STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	ODB=$(RESULTS)/3_3_place_gp.odb SDC=constraints/akeley_asrc_flow.sdc \
		PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
		$(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/ci_flow_check.tcl

# An SDC that names a missing port must fail the CI checks
ci-flow-fails: $(RESULTS)/3_3_place_gp.odb
	! ODB=$(RESULTS)/3_3_place_gp.odb SDC=tests/cases/flow_sdc_unmatched.sdc \
		PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
		$(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/ci_flow_check.tcl

# Project checks beyond sign-off: scan shift, four-state reset, coefficient
# latency, MCLK tree and utilization. Each has a companion target that runs it
# on a bad input from tests/cases and succeeds only on the intended failure.
CHECKS := build/checks
CLOCK_ODB ?= $(RESULTS)/4_cts.odb
CLOCK_SPEF ?=
UTILIZATION_ODB ?= $(RESULTS)/3_place.odb
SCAN_ODB ?= $(RESULTS)/3_place.odb

.PHONY: scan-shift scan-shift-fails xcheck xcheck-fails coef-latency coef-latency-fails \
	clock-report clock-report-fails clock-report-notree-fails utilization utilization-fails

# Scan shift through the four chains of the placed or routed netlist
scan-shift: $(SCAN_ODB)
	$(PYTHON) scripts/scan_shift.py --odb $< --work $(CHECKS)/scan_shift

scan-shift-fails: $(SCAN_ODB)
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/scan_shift.py --odb $< --damage tests/cases/scan_broken_link.tcl \
		--work $(CHECKS)/scan_shift_broken > $(CHECKS)/scan_shift_broken.log 2>&1; \
		status=$$?; cat $(CHECKS)/scan_shift_broken.log; test $$status -ne 0
	grep -q "^FAIL chain 1: scan_out" $(CHECKS)/scan_shift_broken.log

# No control output unknown after reset, in Icarus
xcheck: $(RESULTS)/1_2_yosys.v
	$(PYTHON) scripts/xcheck.py --netlist $< --work $(CHECKS)/xcheck

xcheck-fails: $(RESULTS)/1_2_yosys.v
	@mkdir -p $(CHECKS)
	$(PYTHON) tests/cases/xcheck_unreset_output.py $< $(CHECKS)/xcheck_unreset.v pad_lock_0 2
	$(PYTHON) scripts/xcheck.py --netlist $(CHECKS)/xcheck_unreset.v --work $(CHECKS)/xcheck_unreset \
		> $(CHECKS)/xcheck_unreset.log 2>&1; status=$$?; cat $(CHECKS)/xcheck_unreset.log; test $$status -ne 0
	grep -q "lock=...x" $(CHECKS)/xcheck_unreset.log

# Coefficient address to accumulator, and the one-cycle accumulate loop
coef-latency: $(RESULTS)/1_2_yosys.v
	$(PYTHON) scripts/coef_latency.py --netlist $<

coef-latency-fails: $(RESULTS)/1_2_yosys.v
	@mkdir -p $(CHECKS)
	$(PYTHON) tests/cases/coef_extra_stage.py $< $(CHECKS)/coef_loop_stage.v "u_core.gen_lane[0].u_lane.accumulator[10]" 1
	$(PYTHON) scripts/coef_latency.py --netlist $(CHECKS)/coef_loop_stage.v > $(CHECKS)/coef_loop_stage.log; \
		status=$$?; cat $(CHECKS)/coef_loop_stage.log; test $$status -ne 0
	grep -q "^FAIL lane 0: 55 of 56 accumulator bits" $(CHECKS)/coef_loop_stage.log
	$(PYTHON) tests/cases/coef_extra_stage.py $< $(CHECKS)/coef_path_stages.v "u_core.gen_lane[2].u_lane.coef_q[5]" 3
	$(PYTHON) scripts/coef_latency.py --netlist $(CHECKS)/coef_path_stages.v > $(CHECKS)/coef_path_stages.log; \
		status=$$?; cat $(CHECKS)/coef_path_stages.log; test $$status -ne 0
	grep -q "^FAIL lane 2: coefficient address to accumulator 12 stages" $(CHECKS)/coef_path_stages.log

# MCLK insertion, skew, SRAM lead and hold-buffer share on a database with a tree
CLOCK_REPORT = ODB=$(CLOCK_ODB) SPEF=$(CLOCK_SPEF) LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(OPENROAD) -no_init -exit -threads 4 scripts/clock_report.tcl

clock-report: $(CLOCK_ODB) $(SRAM_LIBS)
	$(CLOCK_REPORT)

clock-report-fails: $(CLOCK_ODB) $(SRAM_LIBS)
	@mkdir -p $(CHECKS)
	LIMITS=tests/cases/clock_limits_zero_skew.tcl $(CLOCK_REPORT) > $(CHECKS)/clock_zero_skew.log 2>&1; \
		status=$$?; cat $(CHECKS)/clock_zero_skew.log; test $$status -ne 0
	grep -q "^FAIL MCLK skew" $(CHECKS)/clock_zero_skew.log

# A database whose tree has been taken out must fail, whatever its figures
clock-report-notree-fails: $(CLOCK_ODB) $(SRAM_LIBS)
	@mkdir -p $(CHECKS)
	DAMAGE=tests/cases/clock_tree_removed.tcl $(CLOCK_REPORT) > $(CHECKS)/clock_no_tree.log 2>&1; \
		status=$$?; cat $(CHECKS)/clock_no_tree.log; test $$status -ne 0
	grep -q "^FAIL no clock tree" $(CHECKS)/clock_no_tree.log

# Utilization at the floorplan and now, and a square core
UTILIZATION = START_ODB=$(RESULTS)/2_1_floorplan.odb ODB=$(UTILIZATION_ODB) \
	$(OPENROAD) -no_init -exit -threads 1 scripts/utilization.tcl

utilization: $(RESULTS)/2_1_floorplan.odb $(UTILIZATION_ODB)
	$(UTILIZATION)

utilization-fails: $(RESULTS)/2_1_floorplan.odb $(UTILIZATION_ODB)
	@mkdir -p $(CHECKS)
	DAMAGE=tests/cases/utilization_short_core.tcl $(UTILIZATION) > $(CHECKS)/utilization_short_core.log 2>&1; \
		status=$$?; cat $(CHECKS)/utilization_short_core.log; test $$status -ne 0
	grep -q "^FAIL core not square" $(CHECKS)/utilization_short_core.log

# Continuous integration
# Function checks, the flow through placement with the CI checks on the globally
# placed database, the early sign-off run and the floorplan check on the placed
# one. Each own check is also run on its bad input.
SIGNOFF_FUNCTION_OUT = build/signoff/function
SIGNOFF_EARLY_OUT = build/signoff/early
GP_ODB = $(RESULTS)/3_3_place_gp.odb

.PHONY: test model-test function-checks bench-random ci-flow-check early-placed

# The function checks run beside the flow, and the checks on the placed
# database beside each other.
test:
	$(MAKE) -j 3 --output-sync=target model-test function-checks bench-random place
	$(MAKE) -j 4 --output-sync=target ci-flow-check ci-flow-fails early-placed check-floorplan check-floorplan-fails \
		coef-latency coef-latency-fails xcheck xcheck-fails topmetal2-fails

model-test:
	$(PYTHON) -m unittest discover -s tests/model

function-checks:
	signoff run signoff/akeley_asrc.toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_FUNCTION_OUT)

# Every bench run from Verilator's random start values, once a seed
BENCH_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16

bench-random:
	tb/run_bench.sh --out build/bench_random --seeds "$(BENCH_SEEDS)" --jobs 3

ci-flow-check: $(GP_ODB)
	ODB=$(GP_ODB) SDC=constraints/akeley_asrc_flow.sdc \
		PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
		$(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/ci_flow_check.tcl

early-placed:
	signoff run signoff/akeley_asrc.toml --early $(RESULTS)/3_place.odb -j 4 --out $(SIGNOFF_EARLY_OUT)

# Clock tree, routing and GDS
CTS_INPUTS = flow/rebuffer_chains.tcl flow/cts_clocks.tcl flow/cts_repair.tcl flow/set_rc.tcl
ROUTE_INPUTS = flow/global_route_layers.tcl flow/global_route_post.tcl
FILL_INPUTS = flow/eco.tcl flow/eco_clock.tcl
FINAL_INPUTS = flow/final_names.tcl
GDS_INPUTS = scripts/gds_finish.py

.PHONY: cts route fill final gds signoff signoff-run project-checks

cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
fill: $(STAMPS)/fill.done
final: $(STAMPS)/final.done
gds: $(STAMPS)/gds.done

# Tree, then setup and hold repair with the tree built
# From the tree on, the flow times with sign-off's corner parasitics
# (flow/set_rc.tcl); placement keeps the platform's nominal figures.
CORNER_RC = LAYER_PARASITICS_FILE=$(abspath flow/set_rc.tcl)

$(STAMPS)/cts.done: $(STAMPS)/cts.key $(STAMPS)/place.done
	$(ORFS) $(CORNER_RC) SKIP_REPORT_METRICS=1 do-cts
	touch $@

# Global route, antenna repair and detailed route
$(STAMPS)/route.done: $(STAMPS)/route.key $(STAMPS)/cts.done
	$(ORFS_BASE) NUM_CORES=$(ROUTE_CORES) $(CORNER_RC) SKIP_REPORT_METRICS=1 do-5_1_grt do-5_2_route
	touch $@

# Repair on the kit's extraction, routing again, filler cells
$(STAMPS)/fill.done: $(STAMPS)/fill.key $(STAMPS)/route.done
	$(ORFS_BASE) NUM_CORES=$(ROUTE_CORES) $(CORNER_RC) SKIP_REPORT_METRICS=1 do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Final report and the flow's GDS
$(STAMPS)/final.done: $(STAMPS)/final.key $(STAMPS)/fill.done
	$(ORFS) $(CORNER_RC) PRE_FINAL_REPORT_TCL=$(abspath flow/final_names.tcl) do-finish do-gds
	touch $@

# Seal ring and fill on the flow's GDS
CHIP_GDS = $(RESULTS)/akeley_asrc.gds

$(STAMPS)/gds.done: $(STAMPS)/gds.key $(STAMPS)/final.done
	$(PYTHON_EXE) scripts/gds_finish.py --in $(RESULTS)/6_final.gds --top akeley_asrc \
		--out $(CHIP_GDS) --work $(WORK)/gds
	touch $@

# No signal wire above Metal5; stands in for sign-off's top_layer item, which
# counts the ports' bond-pad pins
.PHONY: top-layer top-layer-fails
TOP_LAYER = ODB=$(FINAL_ODB) TOP=Metal5 $(OPENROAD) -no_init -exit -threads 1 scripts/top_layer.tcl

top-layer: $(STAMPS)/final.done
	$(TOP_LAYER)

top-layer-fails: $(STAMPS)/final.done
	@mkdir -p $(CHECKS)
	DAMAGE=tests/cases/top_layer_wire.tcl $(TOP_LAYER) > $(CHECKS)/top_layer_wire.log 2>&1; \
		status=$$?; cat $(CHECKS)/top_layer_wire.log; test $$status -ne 0
	grep -q "^FAIL 1 of" $(CHECKS)/top_layer_wire.log

# The kit's density deck on the chip GDS; the unfilled GDS must fail it
.PHONY: gds-density gds-density-fails gds-finish-fails

gds-density: $(STAMPS)/gds.done
	$(PYTHON_EXE) scripts/gds_finish.py --density $(CHIP_GDS) --top akeley_asrc --work $(CHECKS)/gds_density

gds-density-fails: $(STAMPS)/final.done
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/gds_finish.py --density $(RESULTS)/6_final.gds --top akeley_asrc \
		--work $(CHECKS)/gds_density_unfilled > $(CHECKS)/gds_density_unfilled.log 2>&1; \
		status=$$?; cat $(CHECKS)/gds_density_unfilled.log; test $$status -ne 0
	grep -q "^FAIL GFil.g" $(CHECKS)/gds_density_unfilled.log

# The kit's TopMetal2 rules, its recommended TM2.bR among them, on the whole
# chip GDS, with TM2.bR also run unshielded (scripts/topmetal2_drc.py says why)
.PHONY: topmetal2 topmetal2-fails

topmetal2: $(STAMPS)/gds.done
	$(PYTHON_EXE) scripts/topmetal2_drc.py --gds $(CHIP_GDS) --top akeley_asrc --work $(CHECKS)/topmetal2

# Lines 3 um apart over 100 um: one pair that the kit's deck reports and one
# that only the unshielded check does
topmetal2-fails:
	@mkdir -p $(CHECKS)/topmetal2_bad
	$(PYTHON_EXE) tests/cases/gds_tm2_wide_space.py $(CHECKS)/topmetal2_bad/bad.gds akeley_asrc
	$(PYTHON_EXE) scripts/topmetal2_drc.py --gds $(CHECKS)/topmetal2_bad/bad.gds --top akeley_asrc \
		--work $(CHECKS)/topmetal2_bad/work > $(CHECKS)/topmetal2_bad.log 2>&1; \
		status=$$?; cat $(CHECKS)/topmetal2_bad.log; test $$status -ne 0
	grep -q "^FAIL TM2.bR: 1 markers" $(CHECKS)/topmetal2_bad.log
	grep -q "^FAIL TM2.bR unshielded: 2 markers" $(CHECKS)/topmetal2_bad.log

# A die that TopMetal2 covers whole must stop the finishing step
gds-finish-fails:
	@mkdir -p $(CHECKS)/gds_covered
	$(PYTHON_EXE) tests/cases/gds_covered_die.py $(CHECKS)/gds_covered/covered.gds akeley_asrc
	$(PYTHON_EXE) scripts/gds_finish.py --in $(CHECKS)/gds_covered/covered.gds --top akeley_asrc \
		--out $(CHECKS)/gds_covered/out.gds --work $(CHECKS)/gds_covered/work --threads 1 \
		> $(CHECKS)/gds_covered.log 2>&1; status=$$?; cat $(CHECKS)/gds_covered.log; test $$status -ne 0
	grep -q "^FAIL no fill on TopMetal2" $(CHECKS)/gds_covered.log

# Sign-off
# The whole sign-off run in both modes, then the project's own checks on the
# final database, each beside its bad input. Both parts always run; the target
# fails if either does.
SIGNOFF_OUT = build/signoff/akeley_asrc
FINAL_ODB = $(RESULTS)/6_final.odb

signoff: $(STAMPS)/gds.done
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) -k project-checks || status=1; \
	exit $$status

# SIGNOFF_ARGS=--record writes the figures to runs/signoff.csv
SIGNOFF_ARGS ?=

signoff-run:
	signoff run signoff/akeley_asrc.toml -D build=$(BUILD) -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

project-checks:
	$(MAKE) top-layer top-layer-fails
	$(MAKE) gds-density gds-density-fails gds-finish-fails
	$(MAKE) topmetal2 topmetal2-fails
	$(MAKE) clock-report clock-report-fails clock-report-notree-fails CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(RESULTS)/6_final.spef
	$(MAKE) utilization utilization-fails UTILIZATION_ODB=$(FINAL_ODB)
	$(MAKE) coef-latency coef-latency-fails xcheck xcheck-fails
	$(MAKE) scan-shift scan-shift-fails SCAN_ODB=$(FINAL_ODB)
	$(MAKE) check-floorplan check-floorplan-fails CHECK_ODB=$(FINAL_ODB)
	$(MAKE) views views-fails release-reports

# Hand-off views
# GDS, LEF abstract, Liberty models, netlists, SPEF, SDC and the pad list, in
# $(BUILD)/views. The parasitics are the sign-off run's own, one file for each
# corner, and the Liberty models are timed on them, so the run in SIGNOFF_OUT
# must have read this final database and GDS: scripts/views.py compares their
# hashes with the run's report.
VIEWS = $(WORK)/views
VIEWS_ODB = $(FINAL_ODB)
VIEWS_SESSION = ODB=$(VIEWS_ODB) OUT=$(VIEWS) $(OPENROAD) -no_init -exit -threads 4 scripts/views.tcl

.PHONY: views views-fails release-reports

views:
	rm -rf $(VIEWS)
	$(PYTHON) scripts/views.py collect --odb $(VIEWS_ODB) --gds $(CHIP_GDS) --signoff $(SIGNOFF_OUT) --out $(VIEWS)
	STEP=layout $(VIEWS_SESSION)
	STEP=sdc MODE=func LIBS="$(SLOW_LIBS)" $(VIEWS_SESSION)
	STEP=sdc MODE=shift LIBS="$(SLOW_LIBS)" $(VIEWS_SESSION)
	STEP=liberty CORNER=slow_1p08V_125C LIBS="$(SLOW_LIBS)" $(VIEWS_SESSION)
	STEP=liberty CORNER=fast_1p32V_m40C LIBS="$(FAST_LIBS)" $(VIEWS_SESSION)
	ODB=$(VIEWS_ODB) OUT=$(VIEWS)/akeley_asrc_pads.rst RUN="run $(notdir $(SIGNOFF_OUT)), $(BUILD)" \
		$(OPENROAD) -no_init -exit -threads 1 scripts/pad_list.tcl
	$(PYTHON) scripts/views.py check --out $(VIEWS) --manifest

# A missing database must stop the views, and so must a view cut short or
# left empty
VIEWS_BROKEN = $(abspath $(CHECKS))/views_broken

views-fails: views
	@mkdir -p $(CHECKS)
	$(MAKE) --no-print-directory views VIEWS=$(VIEWS_BROKEN) VIEWS_ODB=$(VIEWS_BROKEN).odb \
		> $(CHECKS)/views_no_database.log 2>&1; status=$$?; cat $(CHECKS)/views_no_database.log; test $$status -ne 0
	grep -q "^FAIL no database" $(CHECKS)/views_no_database.log
	rm -rf $(VIEWS_BROKEN) && mkdir -p $(VIEWS_BROKEN)
	ln -s $(VIEWS)/akeley_asrc* $(VIEWS_BROKEN)/
	rm $(VIEWS_BROKEN)/akeley_asrc.lef $(VIEWS_BROKEN)/akeley_asrc_fast_1p32V_m40C.lib
	head -c 4000 $(VIEWS)/akeley_asrc.lef > $(VIEWS_BROKEN)/akeley_asrc.lef
	touch $(VIEWS_BROKEN)/akeley_asrc_fast_1p32V_m40C.lib
	$(PYTHON) scripts/views.py check --out $(VIEWS_BROKEN) > $(CHECKS)/views_broken.log 2>&1; \
		status=$$?; cat $(CHECKS)/views_broken.log; test $$status -ne 0
	grep -q "^FAIL akeley_asrc.lef is cut off" $(CHECKS)/views_broken.log
	grep -q "^FAIL akeley_asrc_fast_1p32V_m40C.lib is empty" $(CHECKS)/views_broken.log

# Clock and timing excerpts for the release, from the final database and the
# sign-off run in SIGNOFF_OUT; LAYOUT names the run that made the layout
LAYOUT ?= unnamed

release-reports:
	OPENROAD=$(OPENROAD) $(PYTHON) scripts/release_reports.py --odb $(FINAL_ODB) --signoff $(SIGNOFF_OUT) \
		--build $(BUILD) --layout $(LAYOUT) --slow-libs "$(SLOW_LIBS)" --fast-libs "$(FAST_LIBS)" --platform $(PLATFORM_DIR) \
		--clock-out runs/release_clock.txt --timing-out runs/release_timing.txt
