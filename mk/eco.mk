# ECO 1: RELEASE ORDER OF THE HAZARD UNIT
# Release 1.1's RTL, bench and scripts stay as they are, so that the flow
# above rebuilds its database. The ECO's RTL and bench are release 1.1's
# with the patches in eco/ applied to a copy.
ECO = eco1
ECO_DIR = build/$(ECO)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_CASES = hazard_burst reset_drain

.PHONY: eco_src

eco_src: $(ECO_SRC)/.done

$(ECO_SRC)/.done: FORCE
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/gen_cases.py tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	if grep -q 'hazard_burst' $(ECO_SRC)/tests/gen_cases.py; then python3 $(ECO_SRC)/tests/gen_cases.py $(ECO_CASES); fi
	touch $@

# RESYNTHESIS
# The patched RTL goes through the flow's own synthesis, with every setting
# of release 1.1, as flow variant eco1. Its netlist is the ECO's reference:
# the changed registers' cones are taken from it, and sign-off proves the
# final netlist against it.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/smw/$(ECO)
ECO_RTL_FILES = $(abspath $(addprefix $(ECO_SRC)/,$(shell grep -v -e '^\s*\#' -e '^\s*$$' -e '/sim/' $(RTL_LIST))))
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_WORK)) FLOW_VARIANT=$(ECO) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  SRAM_LIB_DIR=$(SRAM_LIB_DIR) VERILOG_FILES="$(ECO_RTL_FILES)"

.PHONY: eco_synth

eco_synth: $(ECO_RESULTS)/1_2_yosys.v

$(eval $(call stamp,eco_synth,eco/rtl.patch $(RTL_FILES) $(RTL_LIST) $(SRAM_LIBS) $(SDC_FILES) flow/config.mk flow/synth_keep.tcl))
$(STAMPS)/eco_synth: eco_src sram_libs

$(ECO_RESULTS)/1_2_yosys.v: $(STAMPS)/eco_synth
	$(ECO_ORFS) do-yosys-canonicalize do-yosys

# EDIT LIST
# The changed registers' cones of the new netlist, as edits of release 1.1's
# routed database (eco/eco_cones.py).
ECO_EDITS = $(ECO_DIR)/edits.tcl
NLDM_SLOW = $(FLOW_HOME)/platforms/asap7/lib/NLDM/*SS*

.PHONY: eco_edits eco_grt eco_route eco_final eco_signoff

eco_edits: $(ECO_EDITS)

$(eval $(call stamp,eco_edits,$(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v $(RESULTS)/6_final.v \
  eco/eco_cones.py eco/changed_registers.txt $(SRAM_LIBS)))
$(STAMPS)/eco_edits: $(ECO_RESULTS)/1_2_yosys.v $(RESULTS)/6_final.odb

$(ECO_EDITS): $(STAMPS)/eco_edits
	python3 eco/eco_cones.py --old $(RESULTS)/1_2_yosys.v --new $(ECO_RESULTS)/1_2_yosys.v \
	  --final $(RESULTS)/6_final.v --liberty "$(NLDM_SLOW)" $(SRAM_LIBS) \
	  --changed eco/changed_registers.txt --out $@ --report $(ECO_DIR)/cones.txt

# ECO ON THE ROUTED DATABASE
# eco/eco1.tcl places the patch with every start cell held, repairs it and
# gives its nets global routes, at 8 threads. eco/eco1_route.tcl routes the
# whole design again in detail at 14 threads, alone on the machine. Both are
# pinned, so that the stages repeat exactly.
ECO_GRT_SETTINGS = NUM_CORES=8 ECO_SETUP_MARGIN=20 ECO_TAP_MASTER=BUFx2_ASAP7_75t_R
ECO_ROUTE_SETTINGS = NUM_CORES=14
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/smw/$(ECO)

eco_grt: $(ECO_RESULTS)/5_eco_grt.odb
eco_route: $(ECO_RESULTS)/6_1_fill.odb

$(eval $(call stamp,eco_grt,$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(ECO_EDITS) eco/eco1.tcl \
  flow/config.mk flow/late.mk,$(ECO_GRT_SETTINGS)))
$(STAMPS)/eco_grt: $(ECO_EDITS)

$(ECO_RESULTS)/5_eco_grt.odb: $(STAMPS)/eco_grt
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_start.odb
	for name in 5_eco_start 5_route 6_1_fill; do cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/$$name.sdc; done
	$(ECO_ORFS) $(ECO_GRT_SETTINGS) ECO_EDITS=$(abspath $(ECO_EDITS)) ECO_LOG=$(abspath $(ECO_DIR))/eco1.log \
	  RUN_SCRIPT=$(CURDIR)/eco/eco1.tcl RUN_LOG_NAME_STEM=6_0_eco1 run

$(eval $(call stamp,eco_route,$(ECO_RESULTS)/5_eco_grt.odb eco/eco1_route.tcl flow/config.mk flow/late.mk, \
  $(ECO_ROUTE_SETTINGS)))
$(STAMPS)/eco_route: $(ECO_RESULTS)/5_eco_grt.odb

$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/eco_route
	$(ECO_ORFS) $(ECO_ROUTE_SETTINGS) RUN_SCRIPT=$(CURDIR)/eco/eco1_route.tcl RUN_LOG_NAME_STEM=6_0_eco1_route run

# FINAL DATABASE OF THE ECO
# The flow's final report extracts and writes 6_final.*, and the four mode
# reports follow, as for release 1.1. Ahead of the report, eco/eco1_timing.tcl
# gives the ECO's own cells other threshold flavours where the routed
# database misses setup or hold.
eco_final: $(ECO_RESULTS)/6_final.odb

$(eval $(call stamp,eco_final,$(ECO_RESULTS)/6_1_fill.odb flow/config.mk flow/late.mk flow/layer_rc.tcl \
  eco/eco1_timing.tcl $(SDC_FILES) $(MODE_SCRIPTS)))
$(STAMPS)/eco_final: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_final.odb: private MODE_ORFS = $(ECO_ORFS)
$(ECO_RESULTS)/6_final.odb: private REPORTS = $(ECO_REPORTS)
# The frozen check's exceptions name the removed start cells. The committed
# list must be the one that this run gives.
$(ECO_RESULTS)/6_final.odb: $(STAMPS)/eco_final
	DB=$(abspath $(RESULTS))/6_final.odb OUT=$(abspath $(ECO_DIR))/start_cells.txt $(OPENROAD) eco/cell_names.tcl
	DB=$(abspath $(ECO_RESULTS))/6_1_fill.odb OUT=$(abspath $(ECO_DIR))/eco_cells.txt $(OPENROAD) eco/cell_names.tcl
	LC_ALL=C sort $(ECO_DIR)/start_cells.txt > $(ECO_DIR)/start_sorted.txt
	LC_ALL=C sort $(ECO_DIR)/eco_cells.txt > $(ECO_DIR)/eco_sorted.txt
	LC_ALL=C comm -23 $(ECO_DIR)/start_sorted.txt $(ECO_DIR)/eco_sorted.txt | grep -v '^FILLER_' > $(ECO_DIR)/removed_cells.txt
	python3 eco/frozen_table.py $(ECO_DIR)/removed_cells.txt --out $(ECO_DIR)/smw_eco1_frozen.toml
	cmp $(ECO_DIR)/smw_eco1_frozen.toml signoff/smw_eco1_frozen.toml || \
	  { echo "the ECO removed other cells than signoff/smw_eco1_frozen.toml lists: renew it from $(ECO_DIR)"; exit 1; }
	$(ECO_ORFS) PRE_FINAL_REPORT_TCL=$(CURDIR)/eco/eco1_timing.tcl ECO_START_CELLS=$(abspath $(ECO_DIR))/start_cells.txt \
	  do-6_final.sdc do-6_report do-gds
	$(call mode_timing,func,slow,6_final.odb,none,none,6_func_slow,$(abspath $(ECO_RESULTS))/6_final.spef)
	$(call mode_timing,func,fast,6_final.odb,none,none,6_func_fast,$(abspath $(ECO_RESULTS))/6_final.spef)
	$(call mode_timing,shift,slow,6_final.odb,none,none,6_shift_slow,$(abspath $(ECO_RESULTS))/6_final.spef)
	$(call mode_timing,shift,fast,6_final.odb,none,none,6_shift_fast,$(abspath $(ECO_RESULTS))/6_final.spef)

eco_signoff: eco_final
	signoff run signoff/smw_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/eco1_full

# OWN CHECKS AND HAND-OFF FROM THE ECO
ECO_OWN = $(OWN_CHECKS) RESULTS=$(ECO_RESULTS) PLACED_DB=$(PLACED_DB) \
  FLOW_LOGS="$(FLOW_WORK)/logs/asap7/smw/base $(FLOW_WORK)/logs/asap7/smw/$(ECO)" \
  OWN_SIGNOFF=$(SIGNOFF_OUT)/eco1_full CLOCK_SLEW_OUT=$(ECO_DIR)/clock_slew SHIFT_IR_OUT=$(ECO_DIR)/shift_ir \
  SCAN_SHIFT_OUT=$(ECO_DIR)/scan_shift
ECO_HANDOFF = HANDOFF_DB=$(ECO_RESULTS)/6_final.odb HANDOFF_GDS=$(ECO_RESULTS)/6_final.gds \
  HANDOFF_SIGNOFF=$(SIGNOFF_OUT)/eco1_full HANDOFF_SHIFT_IR=$(ECO_DIR)/shift_ir
