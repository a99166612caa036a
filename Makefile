NUM_CORES ?= 8
PYTHON_EXE ?= python3
FLOW_WORK ?= build/flow
RTL_LIST ?= rtl/files.f

export TMPDIR = /tmp

RTL_FILES = $(abspath $(shell grep -v -e '^\s*\#' -e '^\s*$$' -e '/sim/' $(RTL_LIST)))
SRAM_LIB_DIR = $(abspath build/flow/lib)
SRAM_LIBS = $(SRAM_LIB_DIR)/fakeregfile_64x64.lib $(SRAM_LIB_DIR)/fakeregfile_128x64.lib
RESULTS = $(FLOW_WORK)/results/asap7/smw/base
STAMPS = $(FLOW_WORK)/stamps
REPORTS = $(FLOW_WORK)/reports/asap7/smw/base
GRT_REPORTS = $(foreach view,func_slow func_fast shift_slow shift_fast,$(REPORTS)/5_1_$(view).rpt)

# The platform sets DONT_USE_CELLS itself, so the addition must come from the
# command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS_SETTINGS = NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" SRAM_LIB_DIR=$(SRAM_LIB_DIR) \
  VERILOG_FILES="$(RTL_FILES)"
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_WORK)) $(ORFS_SETTINGS)

.PHONY: synth floorplan place cts grt route final sram_libs power_sources picture picture_final clean FORCE

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb $(GRT_REPORTS)
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb

sram_libs:
	$(PYTHON_EXE) scripts/make_sram_libs.py --out $(SRAM_LIB_DIR)
	$(PYTHON_EXE) scripts/make_icg_libs.py --out $(SRAM_LIB_DIR)

# STAGE STAMPS
# A stamp lists the hash of every input of a stage and is rewritten only when
# that list changes, so a stage reruns on new content and never on a new date.
# $(1) stage, $(2) input files, $(3) settings that only this stage is given
define stamp
$(STAMPS)/$(1): FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(ORFS_SETTINGS)$(if $(3), $(3))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

SDC_FILES = constraints/smw_flow.sdc constraints/smw_func.sdc constraints/smw_clock_limit.sdc
SCAN_SCRIPTS = $(wildcard flow/scan_*.tcl)

$(eval $(call stamp,synth,$(RTL_FILES) $(RTL_LIST) $(SRAM_LIBS) $(SDC_FILES) flow/config.mk flow/synth_keep.tcl))
$(eval $(call stamp,floorplan,$(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc flow/config.mk \
  flow/die.tcl flow/keepout.tcl flow/macros.tcl flow/pdn.tcl $(SCAN_SCRIPTS)))
$(eval $(call stamp,place,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/config.mk \
  flow/pins.tcl $(SCAN_SCRIPTS) scripts/make_icg_libs.py))
MODE_SCRIPTS = flow/mode_timing.tcl constraints/smw_shift.sdc
$(eval $(call stamp,cts,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc flow/config.mk flow/late.mk flow/cts_pre.tcl \
  flow/cts_repair.tcl flow/cts_balance.tcl flow/clock_slew.tcl $(SDC_FILES) $(MODE_SCRIPTS)))
$(eval $(call stamp,grt,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/config.mk flow/late.mk flow/grt_pre.tcl flow/grt_fanout.tcl flow/grt_clock.tcl flow/clock_slew.tcl flow/grt_layers.tcl \
  $(MODE_SCRIPTS)))
# The router runs its iterations to its own end (no end iteration is given),
# alone on the machine at 12 threads: its first pass peaked at 27.9 GB at 8.
ROUTE_SETTINGS = NUM_CORES=12
$(eval $(call stamp,route,$(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc flow/config.mk flow/late.mk,$(ROUTE_SETTINGS)))
$(eval $(call stamp,final,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/config.mk flow/late.mk flow/layer_rc.tcl \
  flow/eco.tcl flow/clock_slew.tcl $(SDC_FILES) $(MODE_SCRIPTS)))

$(STAMPS)/synth: sram_libs
$(STAMPS)/floorplan: $(RESULTS)/1_synth.odb
$(STAMPS)/place: $(RESULTS)/2_floorplan.odb
$(STAMPS)/cts: $(RESULTS)/3_place.odb
$(STAMPS)/grt: $(RESULTS)/4_cts.odb
$(STAMPS)/route: $(RESULTS)/5_1_grt.odb
$(STAMPS)/final: $(RESULTS)/5_route.odb

# STAGES
$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(ORFS) do-place

# MODE TIMING
# After the tree the design is repaired and checked in each mode at each
# corner in a session of its own (flow/mode_timing.tcl): hold at the fast
# corner in both modes, then setup and hold at the slow one, then both modes
# again at the fast corner. $(1) mode, $(2) corner, $(3) input, $(4) output or
# none, $(5) repair, $(6) report and log name, $(7) parasitics file
MODE_HOLD_MARGIN ?= 10
MODE_SCAN_IN_MARGIN ?= 20
MODE_SHIFT_SETUP_MARGIN ?= 185
MODE_SETUP_MARGIN ?= 20
MODE_ORFS = $(ORFS)
mode_timing = rm -f $(REPORTS)/$(6).rpt && MODE=$(1) MODE_CORNER=$(2) MODE_IN=$(3) MODE_OUT=$(4) MODE_REPAIR=$(5) \
  MODE_SPEF=$(7) MODE_REPORT=$(abspath $(REPORTS))/$(6).rpt MODE_HOLD_MARGIN=$(MODE_HOLD_MARGIN) \
  MODE_SCAN_IN_MARGIN=$(MODE_SCAN_IN_MARGIN) MODE_SHIFT_SETUP_MARGIN=$(MODE_SHIFT_SETUP_MARGIN) \
  MODE_SETUP_MARGIN=$(MODE_SETUP_MARGIN) \
  $(MODE_ORFS) RUN_SCRIPT=$(CURDIR)/flow/mode_timing.tcl RUN_LOG_NAME_STEM=$(6) run \
  && grep -q '^complete' $(REPORTS)/$(6).rpt

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(ORFS) do-4_1_cts
	$(call mode_timing,func,fast,4_1_cts.odb,4_2_func_fast.odb,hold,4_2_func_fast)
	$(call mode_timing,shift,fast,4_2_func_fast.odb,4_3_shift_fast.odb,hold,4_3_shift_fast)
	$(call mode_timing,func,slow,4_3_shift_fast.odb,4_4_func_slow.odb,setup_hold,4_4_func_slow)
	$(call mode_timing,shift,slow,4_4_func_slow.odb,4_5_shift_slow.odb,hold,4_5_shift_slow)
	$(call mode_timing,func,fast,4_5_shift_slow.odb,none,none,4_6_func_fast)
	$(call mode_timing,shift,fast,4_5_shift_slow.odb,none,none,4_6_shift_fast)
	cp $(RESULTS)/4_5_shift_slow.odb $@

# Global routing is judged in both modes before the detailed route starts,
# in reports of their own, which make -j can run side by side, on parasitics
# estimated from the global routes.
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt
	$(ORFS) do-5_1_grt

$(GRT_REPORTS): $(REPORTS)/5_1_%.rpt: $(RESULTS)/5_1_grt.odb
	$(call mode_timing,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),5_1_grt.odb,none,none,5_1_$*,global_route)

$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(ORFS) $(ROUTE_SETTINGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The timing ECO (flow/eco.tcl) runs on the routed database as the density
# fill step's hook and writes 6_1_fill.odb, which the final report reads.
$(RESULTS)/6_final.odb: $(STAMPS)/final
	$(ORFS) POST_DENSITY_FILL_TCL=$(CURDIR)/flow/eco.tcl do-finish do-gds
	$(call mode_timing,func,slow,6_final.odb,none,none,6_func_slow,$(abspath $(RESULTS))/6_final.spef)
	$(call mode_timing,func,fast,6_final.odb,none,none,6_func_fast,$(abspath $(RESULTS))/6_final.spef)
	$(call mode_timing,shift,slow,6_final.odb,none,none,6_shift_slow,$(abspath $(RESULTS))/6_final.spef)
	$(call mode_timing,shift,fast,6_final.odb,none,none,6_shift_fast,$(abspath $(RESULTS))/6_final.spef)

# SIGN-OFF INPUTS
power_sources: $(RESULTS)/2_floorplan.odb
	ODB=$< OUT=signoff/smw_power_sources.toml openroad -no_init -exit scripts/power_sources.tcl

picture: $(RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen ODB=$< PNG=$(abspath $(FLOW_WORK))/place.png \
	  openroad -no_init -no_splash -exit flow/layout_image.tcl

picture_final: $(RESULTS)/6_final.odb
	QT_QPA_PLATFORM=offscreen ODB=$< PNG=$(abspath $(FLOW_WORK))/final.png ROUTED=1 \
	  openroad -no_init -no_splash -exit flow/layout_image.tcl

clean:
	rm -rf $(FLOW_WORK)
include mk/project.mk
include mk/handoff.mk
include mk/eco.mk
