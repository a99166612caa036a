# VERIFICATION AND SIGN-OFF TARGETS

SIGNOFF_JOBS ?= 4
SIGNOFF_OUT = build/signoff_runs
PLACED_DB = $(RESULTS)/3_place.odb

.PHONY: bench mutants coverage fourstate model formal early checks ci signoff own_checks own_bad_inputs

bench:
	signoff run signoff/smw.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run signoff/smw.toml --only mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run signoff/smw.toml --only coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/coverage

fourstate:
	python3 tests/fourstate/run.py
	! python3 tests/fourstate/run.py --withhold-reset > build/fourstate_bad.log 2>&1 \
	  && grep -q 'FOURSTATE FAIL' build/fourstate_bad.log

# The equivalence proof of the straddle high-line mutant, and its failing
# variant, take about six minutes and run outside CI.
formal:
	tests/formal/merge_high_line/run.sh
	! tests/formal/merge_high_line/run.sh --bad > build/formal_bad.log 2>&1 \
	  && grep -q 'DONE (FAIL' build/formal/merge_high_line/bad/logfile.txt

# Murphi models run outside CI: the pipeline model alone takes about five minutes.
model:
	bash model/run_models.sh --faults

early: $(PLACED_DB)
	signoff run signoff/smw.toml --early $(PLACED_DB) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early

# Floorplan and scan rules on the placed design, each check also shown to fail
# on its bad input. The floorplan check runs the scan check on the netlist of
# the database that it has loaded. The floorplan from before macro placement
# has neither the keep-out nor the chains.
checks: $(PLACED_DB)
	openroad -no_init -no_splash -exit -db $(PLACED_DB) scripts/check_floorplan.tcl
	! openroad -no_init -no_splash -exit -db $(RESULTS)/2_1_floorplan.odb scripts/check_floorplan.tcl \
	  > build/check_floorplan_bad.log 2>&1 && grep -q 'no placement blockage covers the keep-out' build/check_floorplan_bad.log
	! python3 scripts/check_scan.py --netlist tests/cases/scan_crossed_chain.v > build/check_scan_bad.log 2>&1 \
	  && grep -q 'chain_5_stray is in group 2' build/check_scan_bad.log

# CONTINUOUS INTEGRATION
# Synthesis, floorplan and placement take about 22 minutes and keep only one
# or two of their eight threads busy, so the RTL checks run beside them, as
# one signoff run on six jobs (8 + 6 + the four-state run make the 15 cores of
# the CI machine). The ECO's bench takes half a minute on six more jobs while
# the flow is still in synthesis. The flow gets a make of its own at -j1, because ORFS is
# handed several goals at once and would run them side by side under a
# parallel make.
CI_MAKE = $(MAKE) --no-print-directory --output-sync=line
CI_JOBS = 6

.PHONY: rtl_checks eco_rtl_checks ci_place

rtl_checks:
	signoff run signoff/smw.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/rtl_checks

# The ECO's lock, design and bench, on the patched copy of the RTL and bench.
eco_rtl_checks: eco_src
	signoff run signoff/smw_eco1.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eco1_rtl_checks

# ORFS's metric reports are skipped in CI, which saves about five minutes.
# They only write reports: r09's floorplan and placement databases came out
# byte for byte the same without them. Nothing in CI reads the stage 2 and 3
# reports that are then missing.
ci_place:
	$(MAKE) --no-print-directory -j1 NUM_CORES=8 SKIP_REPORT_METRICS=1 place

ci:
	$(CI_MAKE) -j 4 SIGNOFF_JOBS=$(CI_JOBS) rtl_checks eco_rtl_checks fourstate ci_place
	$(CI_MAKE) -j 2 SIGNOFF_JOBS=$(CI_JOBS) early checks

# FULL SIGN-OFF
# Release 1.1's database and the ECO's are both judged, each by its own
# configuration, in two signoff runs side by side. The own checks run even
# when signoff fails, on both databases, and the target then fails with
# the worse status (OPEN exits 0). Each status goes through a file so that
# the signoff run never shares a line with $(MAKE), which make -n would
# execute. The hand-off views come from the ECO's database.
SIGNOFF_STATUS = $(SIGNOFF_OUT)/full.status
ECO_SIGNOFF_STATUS = $(SIGNOFF_OUT)/eco1_full.status
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_ARGS ?=

.PHONY: signoff_runs signoff_base signoff_eco1

signoff: final eco_final
	$(MAKE) --no-print-directory -j 2 signoff_runs
	$(MAKE) --no-print-directory own_checks
	$(MAKE) --no-print-directory $(ECO_OWN)
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF)
	exit $$(cat $(SIGNOFF_STATUS) $(ECO_SIGNOFF_STATUS) | sort -n | tail -1)

signoff_runs: signoff_base signoff_eco1

signoff_base:
	signoff run signoff/smw.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/full; echo $$? > $(SIGNOFF_STATUS)

signoff_eco1:
	signoff run signoff/smw_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/eco1_full; \
	  echo $$? > $(ECO_SIGNOFF_STATUS)

# OWN CHECKS ON THE FINAL DATABASE
# Each runs through open_item.sh, which lets a failure pass only while
# signoff/pending lists its key. They are independent, so make -j can run
# them side by side, at four threads each. The variables below name release
# 1.1's database; ECO_OWN runs the same checks on the ECO's.
FINAL_DB = $(RESULTS)/6_final.odb
FINAL_NETLIST = $(RESULTS)/6_final.v
FINAL_SPEF = $(RESULTS)/6_final.spef
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/smw/base
OWN_SIGNOFF = $(SIGNOFF_OUT)/full
CLOCK_SLEW_OUT = build/clock_slew
SHIFT_IR_OUT = build/shift_ir
SCAN_SHIFT_OUT = build/scan/shift_final
OPEN_ITEM = scripts/open_item.sh
OPENROAD = openroad -no_init -no_splash -threads 4 -exit
OWN_CHECKS = own_vt_share own_hold_buffers own_scan own_floorplan own_clock_slew own_shift_ir own_scan_shift \
  own_clock_tree

.PHONY: $(OWN_CHECKS)

own_checks: $(OWN_CHECKS) own_bad_inputs

own_vt_share:
	$(OPEN_ITEM) vt_share python3 scripts/check_vt_share.py $(FINAL_NETLIST)

own_hold_buffers:
	$(OPEN_ITEM) hold_buffers python3 scripts/check_hold_buffers.py $(FINAL_NETLIST) --logs $(FLOW_LOGS)

own_scan:
	$(OPEN_ITEM) scan python3 scripts/check_scan.py --odb $(FINAL_DB)

# Utilization is held to 54% on the placed design and reported on the final one.
own_floorplan:
	$(OPEN_ITEM) floorplan $(OPENROAD) -db $(PLACED_DB) scripts/check_floorplan.tcl
	$(OPEN_ITEM) floorplan env UTILIZATION=report $(OPENROAD) -db $(FINAL_DB) scripts/check_floorplan.tcl

own_clock_slew:
	$(OPEN_ITEM) clock_slew env RESULTS_DIR=$(abspath $(RESULTS)) ODB=$(abspath $(FINAL_DB)) \
	  SPEF=$(abspath $(FINAL_SPEF)) EXTRA_SDC=$(abspath constraints/smw_clock_limit.sdc) \
	  OUT_DIR=$(abspath $(CLOCK_SLEW_OUT)) $(OPENROAD) scripts/check_clock_slew.tcl

own_shift_ir:
	$(OPEN_ITEM) shift_ir env RESULTS_DIR=$(abspath $(RESULTS)) SIGNOFF_DIR=$(abspath $(OWN_SIGNOFF)) \
	  BUMP_SOURCES=signoff/smw_power_sources.toml OUT_DIR=$(abspath $(SHIFT_IR_OUT)) $(OPENROAD) scripts/shift_power_ir.tcl

own_scan_shift:
	$(OPEN_ITEM) scan_shift python3 tests/scan_shift/run.py --netlist $(FINAL_NETLIST) --build $(SCAN_SHIFT_OUT)

own_clock_tree:
	$(OPEN_ITEM) clock_tree env ODB=$(abspath $(FINAL_DB)) SPEF=$(abspath $(FINAL_SPEF)) \
	  $(OPENROAD) scripts/clock_report.tcl

# BAD INPUTS
# Every own check must fail on its bad input, and for the reason that the
# input was made for, so that a missing file does not count. The floorplan
# check has no committed bad input and takes the flow's floorplan from before
# macro placement, which has neither the keep-out nor the chains. The shift
# simulation takes the crossed-chain case with the clock and reset pins that
# its testbench drives added to the ports.
BAD_LOGS = build/own_bad_inputs

own_bad_inputs:
	@mkdir -p $(BAD_LOGS)
	! python3 scripts/check_vt_share.py tests/cases/vt_share_over.v > $(BAD_LOGS)/vt_share.log 2>&1 \
	  && grep -q 'FAIL, SLVT' $(BAD_LOGS)/vt_share.log
	! python3 scripts/check_hold_buffers.py tests/cases/hold_buffers_over.v --logs tests/cases/hold_repair.txt \
	  > $(BAD_LOGS)/hold_buffers_over.log 2>&1 && grep -q 'FAIL, 2 hold buffers' $(BAD_LOGS)/hold_buffers_over.log
	! python3 scripts/check_hold_buffers.py tests/cases/hold_buffers_renamed.v --logs tests/cases/hold_repair.txt \
	  > $(BAD_LOGS)/hold_buffers_renamed.log 2>&1 && grep -q 'naming has changed' $(BAD_LOGS)/hold_buffers_renamed.log
	! python3 scripts/check_scan.py --netlist tests/cases/scan_crossed_chain.v > $(BAD_LOGS)/scan.log 2>&1 \
	  && grep -q 'chain_5_stray is in group 2' $(BAD_LOGS)/scan.log
	! $(OPENROAD) -db $(RESULTS)/2_1_floorplan.odb scripts/check_floorplan.tcl > $(BAD_LOGS)/floorplan.log 2>&1 \
	  && grep -q 'no placement blockage covers the keep-out' $(BAD_LOGS)/floorplan.log
	env ODB=$(abspath $(FINAL_DB)) OUT=$(abspath $(BAD_LOGS))/clock_slew_weak_driver.odb \
	  $(OPENROAD) tests/cases/clock_slew_weak_driver.tcl > $(BAD_LOGS)/clock_slew_weak_driver.log 2>&1
	! env MODES=func CORNERS=slow EXTRA_SDC=$(abspath constraints/smw_clock_limit.sdc) RESULTS_DIR=$(abspath $(RESULTS)) \
	  ODB=$(abspath $(BAD_LOGS))/clock_slew_weak_driver.odb SPEF=$(abspath $(FINAL_SPEF)) \
	  OUT_DIR=$(abspath $(BAD_LOGS))/clock_slew $(OPENROAD) scripts/check_clock_slew.tcl > $(BAD_LOGS)/clock_slew.log 2>&1 \
	  && grep -q 'clock tree pins over the limit' $(BAD_LOGS)/clock_slew.log
	! env BUMP_SOURCES=tests/cases/ir_single_bump.toml RESULTS_DIR=$(abspath $(RESULTS)) \
	  SIGNOFF_DIR=$(abspath $(SIGNOFF_OUT)/full) OUT_DIR=$(abspath $(BAD_LOGS))/shift_ir \
	  $(OPENROAD) scripts/shift_power_ir.tcl > $(BAD_LOGS)/shift_ir.log 2>&1 \
	  && grep -q 'a rail drops more than its limit' $(BAD_LOGS)/shift_ir.log
	sed -e 's/^module scan_case (core_clk,/& fabric_clk, core_rst_n, fabric_rst_n,/' \
	  -e 's/^  input core_clk;/&\n  input fabric_clk;\n  input core_rst_n;\n  input fabric_rst_n;/' \
	  tests/cases/scan_crossed_chain.v > $(BAD_LOGS)/scan_shift_case.v
	! python3 tests/scan_shift/run.py --netlist $(BAD_LOGS)/scan_shift_case.v --top scan_case \
	  --build $(BAD_LOGS)/scan_shift > $(BAD_LOGS)/scan_shift.log 2>&1 && grep -q 'mismatch: chain 5' $(BAD_LOGS)/scan_shift.log
	! env CORNER=slow EXTRA_SDC=$(abspath tests/cases/clock_report_slow_gate.sdc) ODB=$(abspath $(FINAL_DB)) \
	  SPEF=$(abspath $(FINAL_SPEF)) $(OPENROAD) scripts/clock_report.tcl > $(BAD_LOGS)/clock_tree.log 2>&1 \
	  && grep -q 'core_clk group means spread over' $(BAD_LOGS)/clock_tree.log
