# ==================================================================
# Makefile    Implementation flow of the projector levels
# ==================================================================

SHELL      := /bin/bash
.SHELLFLAGS := -o pipefail -c
THREADS    ?= 8
FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3

RTL        := rtl/kvp_pkg.sv $(filter-out rtl/kvp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_BASE  := flow/platform.tcl flow/common.tcl
SLICE      := build/kvp_slice
TOP        := build/kvp_top

# OpenROAD stages of one level, with time and peak memory recorded
# beside their logs. A stage that runs past its bound is stopped and
# fails, since a repair or route that long has stopped converging.
STAGE_BOUND           := 3600
STAGE_BOUND_droute    := 5400
STAGE_BOUND_postroute := 5400
STAGE_BOUND_posthold := 5400
STAGE_BOUND_postlayer := 5400
stage_bound = $(or $(STAGE_BOUND_$(1)),$(STAGE_BOUND))
run_openroad = LEVEL=$(1) STAGE=$(2) /usr/bin/time -f "$(2) %e s %M kB" -o build/$(1)/$(2).time \
  timeout $(call stage_bound,$(2)) openroad -no_init -exit -threads $(THREADS) -log build/$(1)/$(2).log $(3) > /dev/null

# A stage is redone when the content of its inputs changes. Its key
# file holds their hashes and is rewritten only when they differ.
define content_key
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: flow slice top slice-gplace slice-cts slice-groute slice-final flow-ci check-floorplan check-floorplan-slice check-floorplan-top clean-flow FORCE \
        ci ci-model ci-top ci-placed four-state four-state-fault scan-shift scan-shift-slice scan-shift-top \
        scan-shift-fault port-paths port-paths-fault signoff signoff-slice signoff-top signoff-slice-eco signoff-top-eco flat-timing flat-timing-fault ir-spread ir-spread-base ir-spread-eco ir-spread-fault ir-sum ir-sum-fault \
        check-final check-final-fault check-utilization-fault \
        clock-slew clock-slew-slice clock-slew-top clock-slew-fault clock-slew-view-fault crossing-arrivals eco-provisions eco-provisions-fault pictures \
        eco-rtl rounding-ties-fault eco-synth eco-slice eco-top
.SECONDEXPANSION:
.SECONDARY:
.DELETE_ON_ERROR:

flow: slice top

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

build/%/synth.key: $(RTL) flow/synth.tcl flow/platform.tcl flow/%/setup.tcl FORCE
	$(content_key)

build/%/synth.v: build/%/synth.key
	LEVEL=$* BUILD_DIR=build/$* RTL_FILES="$(RTL)" /usr/bin/time -f "synth %e s %M kB" -o build/$*/synth.time \
	  yosys -q -l build/$*/synth.log -c flow/synth.tcl > /dev/null

# ------------------------------------------------------------------
# Floorplan, power grid and placement stages
# ------------------------------------------------------------------

SDC = $(wildcard constraints/$(1).sdc constraints/$(1)_scan.sdc)
STAGE_INPUTS = $(FLOW_BASE) flow/$$*/setup.tcl $$(call SDC,$$*)

build/%/floorplan.key: build/%/synth.v flow/%/floorplan.tcl $(STAGE_INPUTS) $$(FLOORPLAN_VIEWS_$$*) FORCE
	$(content_key)
build/%/floorplan.odb: build/%/floorplan.key
	$(call run_openroad,$*,floorplan,flow/$*/floorplan.tcl)

build/%/pdn.key: build/%/floorplan.odb flow/%/pdn.tcl $(STAGE_INPUTS) FORCE
	$(content_key)
build/%/pdn.odb: build/%/pdn.key
	$(call run_openroad,$*,pdn,flow/$*/pdn.tcl)

build/%/gplace.key: build/%/pdn.odb flow/%/place.tcl $(STAGE_INPUTS) FORCE
	$(content_key)
build/%/gplace.odb: build/%/gplace.key
	$(call run_openroad,$*,gplace,flow/$*/place.tcl)

build/%/scan.key: build/%/gplace.odb flow/stitch.tcl flow/scan.tcl $(STAGE_INPUTS) $$(SCAN_REPORTS_$$*) FORCE
	$(content_key)
build/%/scan.odb: build/%/scan.key
	$(call run_openroad,$*,scan,flow/stitch.tcl)
build/%/scan_chains.txt: build/%/scan.odb ;

build/%/resize.key: build/%/scan.odb flow/%/place.tcl $(STAGE_INPUTS) FORCE
	$(content_key)
build/%/resize.odb: build/%/resize.key
	$(call run_openroad,$*,resize,flow/$*/place.tcl)

build/%/repair.key: build/%/resize.odb flow/%/place.tcl $(STAGE_INPUTS) FORCE
	$(content_key)
build/%/repair.odb: build/%/repair.key
	$(call run_openroad,$*,repair,flow/$*/place.tcl)

build/%/place.key: build/%/repair.odb flow/%/place.tcl $(STAGE_INPUTS) FORCE
	$(content_key)
build/%/place.odb: build/%/place.key
	$(call run_openroad,$*,dplace,flow/$*/place.tcl)

# ------------------------------------------------------------------
# Clock tree and global route stages
# ------------------------------------------------------------------

# The top closes its edge strips to routing from the tree's global
# route to its last routed stage (flow/kvp_top/strips.tcl).
STRIPS_kvp_top := flow/kvp_top/strips.tcl
BOUNDARY_kvp_top := flow/kvp_top/boundary.tcl

build/%/cts.key: build/%/place.odb flow/%/cts.tcl flow/repair.tcl flow/layers.tcl $$(STRIPS_$$*) $(STAGE_INPUTS) FORCE
	$(content_key)
build/%/cts.odb: build/%/cts.key
	$(call run_openroad,$*,cts,flow/$*/cts.tcl)

build/%/groute.key: build/%/cts.odb flow/route.tcl flow/layers.tcl flow/repair.tcl $(STAGE_INPUTS) FORCE
	$(content_key)
# The top is not repaired on its global route: each buffer that the
# repair inserts makes the global router reroute the nets of the gcells
# near capacity, and one such repair of the top ran for more than 25
# minutes (runs/top_route.rst section 7). It goes to detailed routing
# with the tree stage's repair.
ROUTE_ENV_kvp_top := ROUTE_REPAIR=0

build/%/groute.odb: build/%/groute.key
	$(ROUTE_ENV_$*) $(call run_openroad,$*,groute,flow/route.tcl)

# ------------------------------------------------------------------
# Detailed route, fill, parasitics and layout
# ------------------------------------------------------------------

build/%/droute.key: build/%/groute.odb flow/route.tcl flow/layers.tcl $(STAGE_INPUTS) FORCE
	$(content_key)
build/%/droute.odb: build/%/droute.key
	$(call run_openroad,$*,droute,flow/route.tcl)

# Repair of a routed level on its extracted wires, in two sessions,
# since extraction drops the detailed router's patches
build/%/postroute.key: build/%/droute.odb flow/postroute.tcl flow/layers.tcl flow/repair.tcl $$(wildcard flow/$$*/routed_repair.tcl) $(STAGE_INPUTS) FORCE
	$(content_key)
build/%/postroute.odb: build/%/postroute.key
	$(call run_openroad,$*,postroute_extract,flow/postroute.tcl)
	$(call run_openroad,$*,postroute,flow/postroute.tcl)

# The top's input ports keep some hold to make up after the routed
# repair, and the tree stage's hold buffers leave some of them short of
# setup. A scripted ECO on the extracted routed repair mends both, and
# sizes or splits the clock buffers whose loads read too much slew,
# rebuilds the scan enable's distribution and repairs slew, one corner
# a session, and routes only the nets that it changes globally
# (flow/posthold.tcl).
build/%/posthold.key: build/%/postroute.odb flow/posthold.tcl flow/routed_eco.tcl flow/layers.tcl $$(BOUNDARY_$$*) $(STAGE_INPUTS) FORCE
	$(content_key)
build/%/posthold.odb: build/%/posthold.key
	$(call run_openroad,$*,posthold_extract,flow/posthold.tcl)
	$(call run_openroad,$*,posthold_clock,flow/posthold.tcl)
	$(call run_openroad,$*,posthold_slew,flow/posthold.tcl)
	$(call run_openroad,$*,posthold_hold,flow/posthold.tcl)
	$(call run_openroad,$*,posthold,flow/posthold.tcl)

# Long runs on M2 and M3 of the nets of the paths under the setup
# margin move up to M6 and M5, and the level is routed again
# (flow/postlayer.tcl)
build/%/postlayer.key: build/%/posthold.odb flow/postlayer.tcl flow/routed_eco.tcl flow/layers.tcl $(STAGE_INPUTS) FORCE
	$(content_key)
build/%/postlayer.odb: build/%/postlayer.key
	$(call run_openroad,$*,postlayer_extract,flow/postlayer.tcl)
	$(call run_openroad,$*,postlayer,flow/postlayer.tcl)

# Flavour swaps for the last misses, which leave every wire as it is
# (flow/postswap.tcl)
build/%/postswap.key: build/%/postlayer.odb flow/postswap.tcl flow/routed_eco.tcl $$(STRIPS_$$*) $$(BOUNDARY_$$*) $(STAGE_INPUTS) FORCE
	$(content_key)
build/%/postswap.odb: build/%/postswap.key
	$(call run_openroad,$*,postswap_extract,flow/postswap.tcl)
	$(call run_openroad,$*,postswap_hold,flow/postswap.tcl)
	$(call run_openroad,$*,postswap,flow/postswap.tcl)

ROUTED_kvp_slice := postroute
ROUTED_kvp_top   := postswap

build/%/final.key: build/%/$$(ROUTED_$$*).odb flow/finish.tcl $(STAGE_INPUTS) FORCE
	$(content_key)
build/%/final.odb: build/%/final.key
	ROUTED_STAGE=$(ROUTED_$*) $(call run_openroad,$*,final,flow/finish.tcl)
build/%/final.def build/%/final.v build/%/final.spef: build/%/final.odb ;

# The kit's cell layouts replace the LEF views, and the memories have
# no layout of their own.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS     := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach ram,fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(ram).lef)
GDS_LEFS_kvp_top := $(abspath $(SLICE)/views/kvp_slice.lef)
GDS_IN_kvp_top   := $(SLICE)/final.gds

build/%/final.gds: build/%/final.def $$(GDS_IN_$$*)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output build/$*/klayout.lyt --lef-files $(CELL_LEFS) $(GDS_LEFS_$*) --reference-dir $(abspath build/$*)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$* -rd in_def=build/$*/final.def \
	  -rd in_files="$(CELL_GDS) $(GDS_IN_$*)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=build/$*/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > build/$*/gds.log 2>&1

# ------------------------------------------------------------------
# Reports after placement
# ------------------------------------------------------------------

build/%/report.key: build/%/place.odb flow/report.tcl flow/picture.py $(STAGE_INPUTS) FORCE
	$(content_key)
build/%/place_report.txt: build/%/report.key
	$(call run_openroad,$*,report,flow/report.tcl)
	klayout -b -rd level=$* -rd lefs="$(PICTURE_LEFS_$*)" -r flow/picture.py > build/$*/picture.log

# Routed and placement pictures of a level for the run record
PICTURES := $(foreach level,kvp_slice kvp_top,runs/$(level)_final.png runs/$(level)_final_placement.png)
pictures: $(PICTURES)
runs/%_final.png runs/%_final_placement.png: build/%/final.def flow/picture_final.py $$(PICTURE_LEFS_$$*)
	klayout -b -rd level=$* -rd lefs="$(PICTURE_LEFS_$*)" -r flow/picture_final.py > build/$*/picture_final.log 2>&1

# ------------------------------------------------------------------
# Slice views for the top
# ------------------------------------------------------------------

SLICE_VIEWS := $(SLICE)/views/kvp_slice.lef $(foreach corner,ss tt ff,$(SLICE)/views/kvp_slice_$(corner).lib)
FLOORPLAN_VIEWS_kvp_top := $(SLICE_VIEWS)
SCAN_REPORTS_kvp_top    := $(SLICE)/scan_chains.txt
PICTURE_LEFS_kvp_top := $(SLICE)/views/kvp_slice.lef

$(SLICE)/views.key: $(SLICE)/final.odb $(SLICE)/final.spef flow/kvp_slice/abstract.tcl $(FLOW_BASE) flow/kvp_slice/setup.tcl \
                    $(call SDC,kvp_slice) FORCE
	$(content_key)
# One corner a session, the three side by side: each measures its check
# arcs again at six data slews, about 5 minutes (flow/kvp_slice/abstract.tcl)
$(SLICE_VIEWS) &: $(SLICE)/views.key
	pids=; for corner in ss tt ff; do \
	  CORNER=$$corner $(call run_openroad,kvp_slice,abstract_$$corner,flow/kvp_slice/abstract.tcl) & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status

# ------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------

slice: $(SLICE)/place_report.txt $(SLICE_VIEWS)
slice-gplace: $(SLICE)/gplace.odb
slice-cts: $(SLICE)/cts.odb
slice-groute: $(SLICE)/groute.odb
slice-final: $(SLICE)/final.gds $(SLICE_VIEWS)

# The part of the flow that CI runs on every landing
flow-ci: slice-gplace
	$(MAKE) check-floorplan-slice SLICE_DB=$(SLICE)/gplace.odb
top: $(TOP)/place_report.txt

# ------------------------------------------------------------------
# Port paths of the top
# ------------------------------------------------------------------

# The enables of the port registers (res_ready, wt_tvalid, act_valid)
# at setup and every input bus at hold, placed and routed
port-paths: $(TOP)/place.odb $(TOP)/final.odb
	status=0; for corner in ss ff; do \
	  LEVEL=kvp_top STAGE_NAME=place CORNER=$$corner openroad -no_init -exit scripts/port_paths.tcl || status=1; \
	  LEVEL=kvp_top STAGE_NAME=final CORNER=$$corner SPEF=$(TOP)/final.spef openroad -no_init -exit scripts/port_paths.tcl || status=1; \
	done; exit $$status

# The check fails on weight inputs 100 ps later than their budget
port-paths-fault: $(TOP)/final.odb
	mkdir -p build/port_paths_fault
	scripts/expect_fail.sh "port_paths: FAIL, 1 input buses miss setup at SS" env LEVEL=kvp_top STAGE_NAME=final \
	  CORNER=ss SPEF=$(TOP)/final.spef EXTRA_SDC=tests/cases/port_paths_late.sdc \
	  REPORT=build/port_paths_fault/final_port_paths_ss.rpt openroad -no_init -exit scripts/port_paths.tcl

# ------------------------------------------------------------------
# Floorplan and scan targets of the placed levels
# ------------------------------------------------------------------

SLICE_DB ?= $(lastword $(wildcard $(SLICE)/gplace.odb $(SLICE)/place.odb))
TOP_DB   ?= $(TOP)/place.odb

check-floorplan: check-floorplan-slice check-floorplan-top
check-floorplan-slice:
	LEVEL=kvp_slice DATABASE=$(SLICE_DB) openroad -no_init -exit scripts/check_floorplan.tcl
check-floorplan-top:
	LEVEL=kvp_top DATABASE=$(TOP_DB) openroad -no_init -exit scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(SLICE) $(TOP)

# ------------------------------------------------------------------
# Four-state reset simulation
# ------------------------------------------------------------------

FOUR_STATE_FAULT := scripts/expect_fail.sh "wt_tready .*FAIL" \
  scripts/four_state_reset.sh --case tests/cases/kvp_wt_dist_no_ready_reset.sv

four-state:
	scripts/four_state_reset.sh

four-state-fault:
	$(FOUR_STATE_FAULT)

# ------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------

SCAN_FAULT := scripts/expect_fail.sh "scan_shift: FAIL \(1 of 2 chains\)" \
  scripts/scan_shift.sh --level kvp_slice --netlist tests/cases/scan_cut_si.v \
  --chains tests/cases/scan_cut_si_chains.txt --build build/scan_shift/fault

scan-shift: scan-shift-slice scan-shift-top
scan-shift-slice: $(SLICE)/final.v $(SLICE)/scan_chains.txt
	scripts/scan_shift.sh --level kvp_slice --netlist $(SLICE)/final.v --chains $(SLICE)/scan_chains.txt
scan-shift-top: $(TOP)/final.v $(TOP)/scan_chains.txt $(SLICE)/final.v
	scripts/scan_shift.sh --level kvp_top --netlist $(TOP)/final.v --chains $(TOP)/scan_chains.txt \
	  --slice-netlist $(SLICE)/final.v
scan-shift-fault:
	$(SCAN_FAULT)

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

SIGNOFF_OUT := build/signoff
CHECK_LOGS  := build/checks
FLAT_FAULT  := build/flat_timing_fault

# A whole sign-off run removes each corner's SPEF once its checks are
# done, so flat timing reads the layout and SPEFs of a run of the
# parasitics check alone on each level, each in a folder of its own.
FLAT_OUT := $(SIGNOFF_OUT)/flat
flat-timing:
	mkdir -p $(FLAT_OUT)
	signoff run signoff/kvp_slice.toml --only parasitics --out $(FLAT_OUT)/kvp_slice > $(FLAT_OUT)/kvp_slice.log
	signoff run signoff/kvp_top.toml --only parasitics --out $(FLAT_OUT)/kvp_top > $(FLAT_OUT)/kvp_top.log
	SLICE_OUT=$(FLAT_OUT)/kvp_slice TOP_OUT=$(FLAT_OUT)/kvp_top REPORT_DIR=build/flat_timing \
	  THREADS=$(THREADS) scripts/flat_timing.sh
flat-timing-fault:
	rm -rf $(FLAT_FAULT) && mkdir -p $(FLAT_FAULT)/slice/parasitics
	ln -s $(abspath $(FLAT_OUT)/kvp_slice/layout) $(FLAT_FAULT)/slice/layout
	cp tests/cases/flat_timing_stale.spef $(FLAT_FAULT)/slice/parasitics/SS.spef
	scripts/expect_fail.sh "parasitics u_slice_0 .* not found" env SLICE_OUT=$(FLAT_FAULT)/slice \
	  TOP_OUT=$(FLAT_OUT)/kvp_top CORNERS=SS REPORT_DIR=$(FLAT_FAULT)/report scripts/flat_timing.sh
ir-sum:
	scripts/ir_sum.py $(SIGNOFF_OUT)/kvp_slice/report.json $(SIGNOFF_OUT)/kvp_top/report.json \
	  --top-spread $(IR_SPREAD)/base

# The top's drop with each slice's current entering its straps where
# the slice draws it, on the inputs of the top's sign-off run. It stands
# in for the sign-off's ir check at the top, whose solver draws each
# slice's current at the middle of each supply strap (README).
IR_SPREAD := build/ir_spread
ir-spread: ir-spread-base ir-spread-eco
ir-spread-base:
	SLICE_DB=$(SLICE)/final.odb SLICE_POWER=$(SIGNOFF_OUT)/kvp_slice/power/instances.tsv TOP_DB=$(TOP)/final.odb \
	  RUN=$(SIGNOFF_OUT)/kvp_top REPORT_DIR=$(IR_SPREAD)/base THREADS=$(THREADS) scripts/ir_spread.sh
ir-spread-eco:
	SLICE_DB=$(ECO_SLICE)/final.odb SLICE_POWER=$(SIGNOFF_OUT)/kvp_slice_eco/power/instances.tsv \
	  TOP_DB=$(ECO_TOP)/final.odb RUN=$(SIGNOFF_OUT)/kvp_top_eco REPORT_DIR=$(IR_SPREAD)/eco THREADS=$(THREADS) \
	  scripts/ir_spread.sh
# Each rail's whole slice power on one segment at the slice's middle
ir-spread-fault:
	scripts/expect_fail.sh "^ir_spread: FAIL$$" env MAP=tests/cases/ir_spread_point_map.tsv \
	  TOP_DB=$(TOP)/final.odb RUN=$(SIGNOFF_OUT)/kvp_top REPORT_DIR=$(IR_SPREAD)/fault THREADS=$(THREADS) \
	  scripts/ir_spread.sh
IR_SUM_FAULT := scripts/expect_fail.sh "ir_sum_no_figure.json has no ir_drop_mv figure" \
  scripts/ir_sum.py tests/cases/ir_sum_no_figure.json tests/cases/ir_sum_no_figure.json
ir-sum-fault:
	$(IR_SUM_FAULT)

# The floorplan targets are read before fill, which would count as
# used area, and the final checks after it.
check-final:
	LEVEL=kvp_slice DATABASE=$(SLICE)/$(ROUTED_kvp_slice).odb openroad -no_init -exit scripts/check_floorplan.tcl
	LEVEL=kvp_top DATABASE=$(TOP)/$(ROUTED_kvp_top).odb openroad -no_init -exit scripts/check_floorplan.tcl
	LEVEL=kvp_slice DATABASE=$(SLICE)/final.odb openroad -no_init -exit scripts/check_final.tcl
	LEVEL=kvp_top DATABASE=$(TOP)/final.odb openroad -no_init -exit scripts/check_final.tcl
CHECK_FINAL_FAULT := scripts/expect_fail.sh "final_keepout_wires +FAIL" \
  env LEVEL=kvp_top DATABASE=tests/cases/keepout_wire.def openroad -no_init -exit scripts/check_final.tcl
check-final-fault:
	$(CHECK_FINAL_FAULT)

# The slice's content at its earlier, larger outline, which both
# utilization checks must fail
UTILIZATION_CASE := build/cases/slice_outline_large.def
UTILIZATION_FAULT_FLOORPLAN := { mkdir -p $(dir $(UTILIZATION_CASE)) && \
  python3 tests/cases/slice_outline_large.py $(UTILIZATION_CASE) && \
  scripts/expect_fail.sh "^utilization +FAIL" \
  env LEVEL=kvp_slice DATABASE=$(UTILIZATION_CASE) openroad -no_init -exit scripts/check_floorplan.tcl; }
UTILIZATION_FAULT_FINAL := { mkdir -p $(dir $(UTILIZATION_CASE)) && \
  python3 tests/cases/slice_outline_large.py $(UTILIZATION_CASE) && \
  scripts/expect_fail.sh "^final_utilization +FAIL" \
  env LEVEL=kvp_slice DATABASE=$(UTILIZATION_CASE) openroad -no_init -exit scripts/check_final.tcl; }
check-utilization-fault:
	$(UTILIZATION_FAULT_FLOORPLAN)
	$(UTILIZATION_FAULT_FINAL)

# Slew at every pin of each level's clock tree, in every mode and at
# every corner, on the flow's own extraction
clock-slew: clock-slew-slice clock-slew-top
clock-slew-slice: $(SLICE)/final.odb $(SLICE)/final.spef
	LEVEL=kvp_slice scripts/clock_slew.sh

# Arrivals of both clocks at the crossing registers of the routed top,
# one corner a session (a report, with no bar)
# CROSSING_SPEF_DIR names a folder of extractions by corner (SS.spef,
# FF.spef), such as a sign-off run's parasitics; by default the flow's.
crossing-arrivals: $(TOP)/final.odb $(TOP)/final.spef
	for corner in ss ff; do LEVEL=kvp_top CORNER=$$corner \
	  SPEF=$(if $(CROSSING_SPEF_DIR),$(CROSSING_SPEF_DIR)/$${corner^^}.spef,$(TOP)/final.spef) openroad -no_init -exit \
	  -threads $(THREADS) scripts/crossing_arrivals.tcl | grep -v '^\[INFO' | tee $(TOP)/crossing_$$corner.txt; done

clock-slew-top: $(TOP)/final.odb $(TOP)/final.spef $(SLICE_VIEWS)
	LEVEL=kvp_top scripts/clock_slew.sh
CLOCK_SLEW_FAULT := scripts/expect_fail.sh "u_register/CLK [0-9.]+ ps over 60 ps" env LEVEL=kvp_slice \
  DATABASE=tests/cases/clock_slew_long_wire.def SPEF=tests/cases/clock_slew_long_wire.spef \
  CONFIG=tests/cases/clock_slew_long_wire.toml REPORT_DIR=build/clock_slew/fault scripts/clock_slew.sh
clock-slew-fault:
	$(CLOCK_SLEW_FAULT)
# The slice clock pins of the routed top against the clock pin slew that
# the slice's views are characterised at, with views assumed at 30 ps
clock-slew-view-fault: $(TOP)/final.odb $(TOP)/final.spef $(SLICE_VIEWS)
	scripts/expect_fail.sh "u_slice_[0-9]/clk [0-9.]+ ps, the views assume 30.0 ps" env LEVEL=kvp_top CORNERS=ff \
	  VIEW_SLEW_SOURCE=tests/cases/view_clock_slew_far.tcl REPORT_DIR=build/clock_slew/view_fault scripts/clock_slew.sh

# ECO provisions of the routed slice: the free strips beside the
# latent banks, the rounding stage's setup slack at SS and its spares
eco-provisions: $(SLICE)/final.odb $(SLICE)/final.spef
	LEVEL=kvp_slice DATABASE=$(SLICE)/final.odb SPEF=$(SLICE)/final.spef REPORT=build/eco/stage_path.rpt \
	  openroad -no_init -exit -threads 2 scripts/eco_provisions.tcl
ECO_FAULT := { mkdir -p build/cases && python3 tests/cases/eco_spares_far.py build/cases/eco_spares_far.def && \
  scripts/expect_fail.sh "^eco_spare_distance +FAIL" env LEVEL=kvp_slice DATABASE=build/cases/eco_spares_far.def \
  SPEF=tests/cases/eco_spares_far.spef SDC=tests/cases/eco_spares_far.sdc openroad -no_init -exit scripts/eco_provisions.tcl; }
eco-provisions-fault:
	$(ECO_FAULT)

# Both revisions of both levels are built to GDS, signed off, and then
# checked by the project's own scripts. Every step runs, and the summary
# counts them. Under make -j, each level's sign-off starts as soon as its
# layout is built, beside the builds still running, and the project's
# checks then run in three lanes that share no files and no stage key:
# flat timing, the top's IR, and the rest one after another, the only
# lane whose steps have build prerequisites. Flat timing and the IR steps
# read the top's sign-off runs, so the lanes wait for all four.
SIGNOFF_LEVEL_STEPS := signoff-slice signoff-top signoff-slice-eco signoff-top-eco
SIGNOFF_LANE_flat   := flat-timing flat-timing-fault
SIGNOFF_LANE_ir     := ir-spread-base ir-spread-eco ir-spread-fault ir-sum ir-sum-fault
SIGNOFF_LANE_rest   := scan-shift-slice scan-shift-top scan-shift-fault four-state four-state-fault check-final \
                       check-final-fault check-utilization-fault clock-slew-slice clock-slew-top clock-slew-fault \
                       clock-slew-view-fault eco-provisions eco-provisions-fault port-paths port-paths-fault
SIGNOFF_STEPS := $(SIGNOFF_LEVEL_STEPS) $(SIGNOFF_LANE_flat) $(SIGNOFF_LANE_ir) $(SIGNOFF_LANE_rest)

# Cores and flags of each level's sign-off run: all cores when unset
# (signoff's default). SIGNOFF_FLAGS=--record writes the figures to
# runs/signoff.csv.
SIGNOFF_JOBS  ?=
SIGNOFF_FLAGS ?=
SIGNOFF_RUN    = signoff run $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) $(SIGNOFF_FLAGS)

# One step of the sign-off: its log, and a .pass or .fail beside it
signoff_step = if $(MAKE) --no-print-directory $(1) > $(CHECK_LOGS)/$(1).log 2>&1; then \
  echo "signoff: $(1) pass"; touch $(CHECK_LOGS)/$(1).pass; \
  else echo "signoff: $(1) FAIL"; touch $(CHECK_LOGS)/$(1).fail; fi

.PHONY: signoff-logs $(addprefix signoff-step-,$(SIGNOFF_LEVEL_STEPS)) $(addprefix signoff-lane-,flat ir rest)
signoff-logs:
	@rm -rf $(CHECK_LOGS) && mkdir -p $(CHECK_LOGS)
signoff-step-signoff-slice: $(SLICE)/final.gds $(SLICE_VIEWS) | signoff-logs
	@+$(call signoff_step,signoff-slice)
signoff-step-signoff-top: $(TOP)/final.gds | signoff-logs
	@+$(call signoff_step,signoff-top)
signoff-step-signoff-slice-eco: eco-slice | signoff-logs
	@+$(call signoff_step,signoff-slice-eco)
signoff-step-signoff-top-eco: eco-top | signoff-logs
	@+$(call signoff_step,signoff-top-eco)
signoff-lane-flat signoff-lane-ir signoff-lane-rest: $(addprefix signoff-step-,$(SIGNOFF_LEVEL_STEPS))
	@+for step in $(SIGNOFF_LANE_$(subst signoff-lane-,,$@)); do $(call signoff_step,$$step); done

signoff: signoff-lane-flat signoff-lane-ir signoff-lane-rest
	@failed=$$(ls $(CHECK_LOGS)/*.fail 2>/dev/null | wc -l); \
	passed=$$(ls $(CHECK_LOGS)/*.pass 2>/dev/null | wc -l); \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq $(words $(SIGNOFF_STEPS))

# A level's run passes on SIGNOFF PASS only; OPEN leaves it open.
signoff-slice:
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF_RUN) signoff/kvp_slice.toml --out $(SIGNOFF_OUT)/kvp_slice | tee $(SIGNOFF_OUT)/kvp_slice.log
	tail -1 $(SIGNOFF_OUT)/kvp_slice.log | grep -q "^SIGNOFF PASS"
signoff-top:
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF_RUN) signoff/kvp_top.toml --out $(SIGNOFF_OUT)/kvp_top | tee $(SIGNOFF_OUT)/kvp_top.log
	tail -1 $(SIGNOFF_OUT)/kvp_top.log | grep -q "^SIGNOFF PASS"

# The ECO revision of each level
signoff-slice-eco:
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF_RUN) signoff/kvp_slice_eco.toml --out $(SIGNOFF_OUT)/kvp_slice_eco | tee $(SIGNOFF_OUT)/kvp_slice_eco.log
	tail -1 $(SIGNOFF_OUT)/kvp_slice_eco.log | grep -q "^SIGNOFF PASS"
signoff-top-eco:
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF_RUN) signoff/kvp_top_eco.toml --out $(SIGNOFF_OUT)/kvp_top_eco | tee $(SIGNOFF_OUT)/kvp_top_eco.log
	tail -1 $(SIGNOFF_OUT)/kvp_top_eco.log | grep -q "^SIGNOFF PASS"

# ------------------------------------------------------------------
# Hand-off views of both revisions
# ------------------------------------------------------------------

# Build folders of each revision. The ECO's stages write the base's
# file names into folders of their own.
HANDOFF            := build/handoff
HANDOFF_SLICE_base := $(SLICE)
HANDOFF_TOP_base   := $(TOP)
HANDOFF_SLICE_eco  := build/kvp_slice_eco
HANDOFF_TOP_eco    := build/kvp_top_eco
HANDOFF_CORNERS    := ss tt ff

HANDOFF_SDC_func  = $(call SDC,$(1))
HANDOFF_SDC_shift = $(wildcard constraints/$(1)_shift.sdc constraints/$(1)_scan.sdc)

.PHONY: handoff handoff-base handoff-eco
handoff: handoff-base handoff-eco

# Netlist and SPEF of one level come from a sign-off run of the
# parasitics check alone. It runs in a folder of the hand-off's own,
# since a whole run deletes its SPEFs and flat-timing empties its own
# folders. $(1) revision, $(2) level
define handoff_parasitics
@mkdir -p $(HANDOFF)/$(1)/runs
signoff run $(HANDOFF)/$(1)/config/$(2).toml --only parasitics -j $(THREADS) --out $(HANDOFF)/$(1)/runs/$(2) \
  > $(HANDOFF)/$(1)/runs/$(2).log
grep -q "^PASS  *parasitics" $(HANDOFF)/$(1)/runs/$(2).log
cp $(HANDOFF)/$(1)/runs/$(2)/layout/final.v $(HANDOFF)/$(1)/$(2).v
for corner in $(HANDOFF_CORNERS); do \
  cp $(HANDOFF)/$(1)/runs/$(2)/parasitics/$${corner^^}.spef $(HANDOFF)/$(1)/$(2)_$$corner.spef; done
endef

# One mode's SDC of one level, with the port delays' reference
# register named. $(1) revision, $(2) level, $(3) mode, $(4) settings
handoff_sdc = @mkdir -p $(HANDOFF)/$(1)/work/$(2) && $(4) LEVEL=$(2) BUILD_DIR=$(HANDOFF)/$(1)/work/$(2) \
  RUN_DIR=$(HANDOFF)/$(1)/runs/$(2) MODE_SDC="$(call HANDOFF_SDC_$(3),$(2))" OUTPUT=$@ \
  openroad -no_init -exit -threads $(THREADS) -log $(HANDOFF)/$(1)/work/$(2)/sdc_$(3).log scripts/handoff_sdc.tcl > /dev/null

# $(1) revision, $(2) its slice build, $(3) its top build
define handoff_revision
HANDOFF_VIEWS_$(1) := $(addprefix $(HANDOFF)/$(1)/,kvp_slice.gds kvp_top.gds kvp_slice.lef kvp_slice.v kvp_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),kvp_slice_$(corner).lib kvp_slice_$(corner).spef kvp_top_$(corner).spef) \
  $(foreach mode,func shift,kvp_slice_$(mode).sdc kvp_top_$(mode).sdc))

handoff-$(1): $(HANDOFF)/$(1)/SHA256SUMS
$(HANDOFF)/$(1)/SHA256SUMS: $$(HANDOFF_VIEWS_$(1))
	cd $$(@D) && sha256sum $$(notdir $$^) > $$(@F)

# Layouts and slice views as built
$(HANDOFF)/$(1)/kvp_slice.gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/kvp_top.gds: $(3)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/kvp_slice.lef: $(2)/views/kvp_slice.lef
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/kvp_slice_%.lib: $(2)/views/kvp_slice_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

# Sign-off configurations that read this revision's builds
$(HANDOFF)/$(1)/config/%.toml: signoff/%.toml
	@mkdir -p $$(@D)
	sed -e 's#build/kvp_slice/#$(2)/#g' -e 's#build/kvp_top/#$(3)/#g' $$< > $$@

# Netlists and parasitics
$(HANDOFF)/$(1)/kvp_slice.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/kvp_slice_$(corner).spef) &: \
    $(HANDOFF)/$(1)/config/kvp_slice.toml $(2)/final.odb
	$$(call handoff_parasitics,$(1),kvp_slice)
$(HANDOFF)/$(1)/kvp_top.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/kvp_top_$(corner).spef) &: \
    $(HANDOFF)/$(1)/config/kvp_top.toml $(3)/final.odb $(2)/views/kvp_slice.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(2)/views/kvp_slice_$(corner).lib)
	$$(call handoff_parasitics,$(1),kvp_top)

# Constraints by mode
$(HANDOFF)/$(1)/kvp_slice_%.sdc: $(HANDOFF)/$(1)/kvp_slice.v scripts/handoff_sdc.tcl $(FLOW_BASE) \
    flow/kvp_slice/setup.tcl $(wildcard constraints/kvp_slice*.sdc)
	$$(call handoff_sdc,$(1),kvp_slice,$$*)
$(HANDOFF)/$(1)/kvp_top_%.sdc: $(HANDOFF)/$(1)/kvp_top.v scripts/handoff_sdc.tcl $(FLOW_BASE) \
    flow/kvp_top/setup.tcl $(wildcard constraints/kvp_top*.sdc) $(2)/views/kvp_slice.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(2)/views/kvp_slice_$(corner).lib)
	$$(call handoff_sdc,$(1),kvp_top,$$*,BLOCK_VIEWS=$(2)/views)
endef

$(foreach revision,base eco,$(eval $(call handoff_revision,$(revision),$(HANDOFF_SLICE_$(revision)),$(HANDOFF_TOP_$(revision)))))

# ------------------------------------------------------------------
# ECO revision
# ------------------------------------------------------------------

# The ECO's RTL is a copy of the base RTL with the rounding patch
# applied. rtl/ stays the base revision, and both revisions ship.
ECO_PATCH := eco/round_half_even.patch
ECO_RTL   := $(patsubst rtl/%,build/eco/rtl/%,$(RTL))

$(ECO_RTL) &: $(RTL) $(ECO_PATCH)
	rm -rf build/eco/rtl && mkdir -p build/eco/rtl
	cp $(RTL) build/eco/rtl/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d build/eco < $(ECO_PATCH)

eco-rtl: $(ECO_RTL)

# Synthesis of the patched RTL, the ECO's reference for equivalence
ECO_SLICE := build/kvp_slice_eco
ECO_TOP   := build/kvp_top_eco

# The patched copy is made anew in each checkout, so synthesis is keyed
# on its content, as the flow's stages are.
$(ECO_SLICE)/synth.key $(ECO_TOP)/synth.key: build/%_eco/synth.key: $(ECO_RTL) flow/synth.tcl flow/platform.tcl flow/%/setup.tcl FORCE
	$(content_key)
$(ECO_SLICE)/synth.v $(ECO_TOP)/synth.v: build/%_eco/synth.v: build/%_eco/synth.key
	mkdir -p $(@D)
	LEVEL=$* BUILD_DIR=$(@D) RTL_FILES="$(ECO_RTL)" /usr/bin/time -f "synth %e s %M kB" -o $(@D)/synth.time \
	  yosys -q -l $(@D)/synth.log -c flow/synth.tcl > /dev/null

eco-synth: $(ECO_SLICE)/synth.v

# The ECO's OpenROAD stages run on the slice's settings in a build
# folder of their own. They run at four threads whatever THREADS says,
# since the detailed route repeats exactly only at one thread count.
ECO_BASE    ?= $(SLICE)
ECO_THREADS := 4
eco_openroad = LEVEL=kvp_slice BUILD_DIR=$(ECO_SLICE) ECO_BASE=$(ECO_BASE) STAGE=$(1) \
  /usr/bin/time -f "$(1) %e s %M kB" -o $(ECO_SLICE)/$(1).time \
  openroad -no_init -exit -threads $(ECO_THREADS) -log $(ECO_SLICE)/$(1).log $(2) > /dev/null

# The mapping library that synthesis merges serves the cone too. The
# edit, placement and global route of the changed nets run in one
# session, and the detailed route of the whole slice in another.
$(ECO_SLICE)/eco_placed.key: $(ECO_BASE)/final.odb $(ECO_BASE)/final.spef $(ECO_SLICE)/synth.v $(wildcard eco/*.sv) \
                             flow/kvp_slice/eco.tcl flow/layers.tcl $(FLOW_BASE) flow/kvp_slice/setup.tcl \
                             $(call SDC,kvp_slice) FORCE
	$(content_key)
$(ECO_SLICE)/eco_placed.odb: $(ECO_SLICE)/eco_placed.key
	$(call eco_openroad,eco,flow/kvp_slice/eco.tcl)

$(ECO_SLICE)/eco.key: $(ECO_SLICE)/eco_placed.odb flow/kvp_slice/eco.tcl flow/layers.tcl $(FLOW_BASE) \
                      flow/kvp_slice/setup.tcl FORCE
	$(content_key)
$(ECO_SLICE)/eco.odb: $(ECO_SLICE)/eco.key
	$(call eco_openroad,eco_route,flow/kvp_slice/eco.tcl)

$(ECO_SLICE)/final.key: $(ECO_SLICE)/eco.odb flow/finish.tcl $(FLOW_BASE) flow/kvp_slice/setup.tcl $(call SDC,kvp_slice) FORCE
	$(content_key)
$(ECO_SLICE)/final.odb: $(ECO_SLICE)/final.key
	ROUTED_STAGE=eco $(call eco_openroad,final,flow/finish.tcl)
	$(call eco_openroad,eco_report,flow/kvp_slice/eco.tcl)
$(ECO_SLICE)/final.def $(ECO_SLICE)/final.v $(ECO_SLICE)/final.spef: $(ECO_SLICE)/final.odb ;

ECO_SLICE_VIEWS := $(ECO_SLICE)/views/kvp_slice.lef $(foreach corner,ss tt ff,$(ECO_SLICE)/views/kvp_slice_$(corner).lib)
$(ECO_SLICE)/views.key: $(ECO_SLICE)/final.odb $(ECO_SLICE)/final.spef flow/kvp_slice/abstract.tcl $(FLOW_BASE) \
                        flow/kvp_slice/setup.tcl $(call SDC,kvp_slice) FORCE
	$(content_key)
$(ECO_SLICE_VIEWS) &: $(ECO_SLICE)/views.key
	pids=; for corner in ss tt ff; do \
	  CORNER=$$corner $(call eco_openroad,abstract_$$corner,flow/kvp_slice/abstract.tcl) & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status

$(ECO_SLICE)/final.gds: $(ECO_SLICE)/final.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(CELL_LEFS) --reference-dir $(abspath $(@D))
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=kvp_slice -rd in_def=$< \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1

eco-slice: $(ECO_SLICE)/final.gds $(ECO_SLICE_VIEWS)

# The top's layout is the base one over the ECO slice, whose abstract
# must equal the base's (flow/kvp_top/eco.tcl), with the ECO slice's
# layout merged into its GDS.
$(ECO_TOP)/final.odb: $(TOP)/final.odb $(ECO_SLICE)/views/kvp_slice.lef $(SLICE)/views/kvp_slice.lef flow/kvp_top/eco.tcl
	mkdir -p $(@D)
	LEVEL=kvp_top BUILD_DIR=$(ECO_TOP) ECO_BASE=$(TOP) ECO_SLICE_LEF=$(ECO_SLICE)/views/kvp_slice.lef \
	  openroad -no_init -exit -threads $(THREADS) -log $(ECO_TOP)/final.log flow/kvp_top/eco.tcl > /dev/null

$(ECO_TOP)/final.gds: $(TOP)/final.def $(ECO_SLICE)/final.gds $(ECO_SLICE)/views/kvp_slice.lef
	mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(CELL_LEFS) $(abspath $(ECO_SLICE)/views/kvp_slice.lef) \
	  --reference-dir $(abspath $(TOP))
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=kvp_top -rd in_def=$(TOP)/final.def \
	  -rd in_files="$(CELL_GDS) $(ECO_SLICE)/final.gds" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1

eco-top: $(ECO_TOP)/synth.v $(ECO_TOP)/final.odb $(ECO_TOP)/final.gds

# The tie cases run on each revision against the other's expected
# results must fail on exactly the elements where the roundings differ,
# which the generator counts (546 of 2,560).
TIES_DIFFER := 546 of 2560 result elements differ from tests/cases/rounding_ties_results

rounding-ties-fault: $(ECO_RTL)
	scripts/expect_fail.sh "$(TIES_DIFFER)_half_even.hex" \
	  scripts/bench_run.sh --rtl rtl --build build/bench/base +test=rounding_ties +rounding=even
	scripts/expect_fail.sh "$(TIES_DIFFER).hex" \
	  scripts/bench_run.sh --rtl build/eco/rtl --build build/bench/eco +test=rounding_ties +rounding=away

# ------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------

CI_LOGS := build/ci

# The function checks and the placed slice run side by side; each step
# logs to build/ci and the summary counts the steps.
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory -k -j 3 ci-model ci-top ci-placed; \
	passed=$$(ls $(CI_LOGS)/*.pass 2>/dev/null | wc -l); \
	failed=$$(ls $(CI_LOGS)/*.fail 2>/dev/null | wc -l); \
	for miss in $$(ls $(CI_LOGS)/*.fail 2>/dev/null); do \
	  echo "--- $$(basename $$miss .fail)"; tail -40 $${miss%.fail}.log; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq 17

ci_step = if $(2) > $(CI_LOGS)/$(1).log 2>&1; then touch $(CI_LOGS)/$(1).pass; echo "ci: $(1) pass"; \
  else touch $(CI_LOGS)/$(1).fail; echo "ci: $(1) FAIL"; fi

ci-model:
	@$(call ci_step,model,python3 model/test_model.py)
	@$(call ci_step,four_state,scripts/four_state_reset.sh)
	@$(call ci_step,four_state_fault,$(FOUR_STATE_FAULT))
	@$(call ci_step,scan_fault,$(SCAN_FAULT))
	@$(call ci_step,ir_sum_fault,$(IR_SUM_FAULT))
	@$(call ci_step,final_fault,$(CHECK_FINAL_FAULT))
	@$(call ci_step,utilization_fault_floorplan,$(UTILIZATION_FAULT_FLOORPLAN))
	@$(call ci_step,utilization_fault_final,$(UTILIZATION_FAULT_FINAL))
	@$(call ci_step,clock_slew_fault,$(CLOCK_SLEW_FAULT))
	@$(call ci_step,eco_fault,$(ECO_FAULT))

# Check lists are variables, since a comma would split the call.
TOP_CHECKS   := lock,design,bench,coverage,mutants
SLICE_CHECKS := lock,design,bench

ci-top:
	@$(call ci_step,top_function,signoff run signoff/kvp_top.toml --only $(TOP_CHECKS) --out build/signoff/ci_top)
	@$(call ci_step,slice_function,signoff run signoff/kvp_slice.toml --only $(SLICE_CHECKS) --out build/signoff/ci_slice)

ci-placed:
	@$(call ci_step,slice_flow,$(MAKE) --no-print-directory flow-ci THREADS=$(THREADS))
	@$(call ci_step,slice_early,signoff run signoff/kvp_slice.toml --early $(SLICE)/gplace.odb --out build/signoff/ci_slice_early)
	@$(call ci_step,top_early,$(MAKE) --no-print-directory $(TOP)/synth.v && \
	  signoff run signoff/kvp_top.toml --early $(TOP)/synth.v --out build/signoff/ci_top_early)
	@$(call ci_step,floorplan_fault,scripts/expect_fail.sh "keepout_cells  *FAIL" \
	  env LEVEL=kvp_top DATABASE=tests/cases/keepout_cell.def openroad -no_init -exit scripts/check_floorplan.tcl)
	@$(call ci_step,supply_layer_fault,scripts/expect_fail.sh "supply_layers  *FAIL" \
	  env LEVEL=kvp_top DATABASE=tests/cases/supply_pin_m9.def openroad -no_init -exit scripts/check_floorplan.tcl)

FORCE:
