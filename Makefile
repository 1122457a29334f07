SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
DESIGN = bluebottle_pucch
BUILD ?= build
FLOW_BUILD = $(abspath $(BUILD))/flow
LOG_DIR = $(FLOW_BUILD)/logs
export FLOW_HOME ?= /opt/orfs/flow

RTL_FILES ?= rtl/bluebottle_pkg.sv $(filter-out rtl/bluebottle_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLOW_LIBRARIES := $(shell echo 'source flow/settings.tcl; puts $$slow_libraries' | tclsh)
MACRO_LIBRARIES := $(shell echo 'source flow/settings.tcl; puts $$macro_libraries' | tclsh)
TYPICAL_LIBRARIES := $(shell echo 'source flow/settings.tcl; puts $$typical_libraries' | tclsh)
FAST_LIBRARIES := $(shell echo 'source flow/settings.tcl; puts $$fast_libraries' | tclsh)
FLOW_SCRIPTS = flow/settings.tcl flow/libraries.tcl flow/checks.tcl tools/timer_settings.tcl tools/repair_settings.tcl
CONSTRAINTS = constraints/func.sdc constraints/scan_shift.sdc

include tools/tools.mk

.PHONY: all ci-flow synth floorplan power-grid scan-insert global-place place clock-tree global-route route gds eqcheck eqcheck-final check-floorplan picture clean FORCE
all: place eqcheck check-floorplan

# CI runs the flow through detailed placement, because the floorplan targets
# need a legal placement and the equivalence check takes the last netlist.
ci-flow: place eqcheck check-floorplan

# CONTENT HASHES
# A stage runs again only when the content of one of its inputs changes. Each
# hash file is rewritten only when it differs, so its date moves with content.
define content_hash
	@mkdir -p $(LOG_DIR)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
synth: $(FLOW_BUILD)/synth/$(DESIGN).v
$(FLOW_BUILD)/synth.hash: FORCE
	$(call content_hash,$(RTL_FILES) $(CONSTRAINTS) flow/settings.tcl tools/synth.tcl tools/tools.mk)
$(FLOW_BUILD)/synth/$(DESIGN).v: $(FLOW_BUILD)/synth.hash
	$(call run_synthesis,$(FLOW_BUILD)/synth,$(RTL_FILES))

# LAYOUT STAGES
floorplan: $(FLOW_BUILD)/floorplan/$(DESIGN).odb
$(FLOW_BUILD)/floorplan.hash: $(FLOW_BUILD)/synth/$(DESIGN).v FORCE
	$(call content_hash,$< $(CONSTRAINTS) $(FLOW_SCRIPTS) flow/floorplan.tcl)
$(FLOW_BUILD)/floorplan/$(DESIGN).odb: $(FLOW_BUILD)/floorplan.hash
	$(call run_layout,floorplan)

power-grid: $(FLOW_BUILD)/power_grid/$(DESIGN).odb
$(FLOW_BUILD)/power_grid.hash: $(FLOW_BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call content_hash,$< $(FLOW_SCRIPTS) flow/power_grid.tcl)
$(FLOW_BUILD)/power_grid/$(DESIGN).odb: $(FLOW_BUILD)/power_grid.hash
	$(call run_layout,power_grid)

scan-insert: $(FLOW_BUILD)/scan_insert/$(DESIGN).odb
$(FLOW_BUILD)/scan_insert.hash: $(FLOW_BUILD)/power_grid/$(DESIGN).odb FORCE
	$(call content_hash,$< $(FLOW_SCRIPTS) flow/scan_insert.tcl)
$(FLOW_BUILD)/scan_insert/$(DESIGN).odb: $(FLOW_BUILD)/scan_insert.hash
	$(call run_layout,scan_insert)

global-place: $(FLOW_BUILD)/global_place/$(DESIGN).odb
$(FLOW_BUILD)/global_place.hash: $(FLOW_BUILD)/scan_insert/$(DESIGN).odb FORCE
	$(call content_hash,$< $(CONSTRAINTS) $(FLOW_SCRIPTS) flow/global_place.tcl flow/scan_stitch.tcl)
$(FLOW_BUILD)/global_place/$(DESIGN).odb: $(FLOW_BUILD)/global_place.hash
	$(call run_layout,global_place)

place: $(FLOW_BUILD)/detail_place/$(DESIGN).odb
$(FLOW_BUILD)/detail_place.hash: $(FLOW_BUILD)/global_place/$(DESIGN).odb FORCE
	$(call content_hash,$< $(CONSTRAINTS) $(FLOW_SCRIPTS) flow/detail_place.tcl flow/scan_enable_tree.tcl)
$(FLOW_BUILD)/detail_place/$(DESIGN).odb: $(FLOW_BUILD)/detail_place.hash
	$(call run_layout,detail_place)

# CLOCK TREE AND ROUTING
# These stages run outside CI. Global routing keeps a route with overflow so
# that its congestion can be read.
clock-tree: $(FLOW_BUILD)/clock_tree/$(DESIGN).odb
$(FLOW_BUILD)/clock_tree.hash: $(FLOW_BUILD)/detail_place/$(DESIGN).odb FORCE
	$(call content_hash,$< $(CONSTRAINTS) $(FLOW_SCRIPTS) flow/corners.tcl flow/clock_tree.tcl)
$(FLOW_BUILD)/clock_tree/$(DESIGN).odb: $(FLOW_BUILD)/clock_tree.hash
	$(call run_layout,clock_tree)

global-route: $(FLOW_BUILD)/global_route/$(DESIGN).odb
$(FLOW_BUILD)/global_route.hash: $(FLOW_BUILD)/clock_tree/$(DESIGN).odb FORCE
	$(call content_hash,$< $(CONSTRAINTS) $(FLOW_SCRIPTS) flow/corners.tcl flow/global_route.tcl)
$(FLOW_BUILD)/global_route/$(DESIGN).odb: $(FLOW_BUILD)/global_route.hash
	$(call run_layout,global_route)

route: $(FLOW_BUILD)/final/$(DESIGN).odb
$(FLOW_BUILD)/route.hash: $(FLOW_BUILD)/global_route/$(DESIGN).odb FORCE
	$(call content_hash,$< $(CONSTRAINTS) $(FLOW_SCRIPTS) flow/corners.tcl flow/route.tcl)
$(FLOW_BUILD)/route/$(DESIGN).odb: $(FLOW_BUILD)/route.hash
	$(call run_layout,route)

# EXTRACTION, ECO AND LEAKAGE RECOVERY
# OpenROAD extracts the routed block as sign-off does, because the router's
# own extraction reads the worst paths up to 12 ps slower
# (runs/timing_correlation.rst). The ECO stage mends the last hold misses on
# those wires, its block is extracted again, and the recovery stage swaps
# cells to higher threshold flavors on those wires. The final block is
# extracted once more for the hand-off views.
OPENROAD_RUN = FLOW_BUILD=$(FLOW_BUILD) openroad -no_init -no_splash -threads 4 -exit
EXTRACT_SCRIPTS = flow/settings.tcl flow/extract.tcl flow/handoff_design.tcl
.PHONY: extract eco route-timing correlation
$(FLOW_BUILD)/extract_route.hash: $(FLOW_BUILD)/route/$(DESIGN).odb FORCE
	$(call content_hash,$(FLOW_BUILD)/route/$(DESIGN).def $(EXTRACT_SCRIPTS))
$(FLOW_BUILD)/route/$(DESIGN).spef: $(FLOW_BUILD)/extract_route.hash
	EXTRACT_STAGE=route $(OPENROAD_RUN) flow/extract.tcl > $(LOG_DIR)/extract_route.log 2>&1

eco: $(FLOW_BUILD)/eco/$(DESIGN).odb
$(FLOW_BUILD)/eco.hash: $(FLOW_BUILD)/route/$(DESIGN).spef FORCE
	$(call content_hash,$< $(FLOW_BUILD)/route/$(DESIGN).odb $(CONSTRAINTS) $(FLOW_SCRIPTS) flow/eco.tcl)
$(FLOW_BUILD)/eco/$(DESIGN).odb: $(FLOW_BUILD)/eco.hash
	$(call run_layout,eco)

$(FLOW_BUILD)/extract_eco.hash: $(FLOW_BUILD)/eco/$(DESIGN).odb FORCE
	$(call content_hash,$(FLOW_BUILD)/eco/$(DESIGN).def $(EXTRACT_SCRIPTS))
$(FLOW_BUILD)/eco/$(DESIGN).spef: $(FLOW_BUILD)/extract_eco.hash
	EXTRACT_STAGE=eco $(OPENROAD_RUN) flow/extract.tcl > $(LOG_DIR)/extract_eco.log 2>&1

# Leakage and nominal delay of every cell at the three corners, from Liberty
CELL_LEAKAGE = $(FLOW_BUILD)/cell_leakage.tsv
$(CELL_LEAKAGE): flow/settings.tcl scripts/cell_leakage.py
	@mkdir -p $(LOG_DIR)
	python3 scripts/cell_leakage.py --corner slow $(SLOW_LIBRARIES) $(MACRO_LIBRARIES) \
	  --corner typical $(TYPICAL_LIBRARIES) $(MACRO_LIBRARIES) --corner fast $(FAST_LIBRARIES) $(MACRO_LIBRARIES) \
	  --out $@ > $(LOG_DIR)/cell_leakage.log 2>&1

.PHONY: recovery
recovery: $(FLOW_BUILD)/final/$(DESIGN).odb
$(FLOW_BUILD)/vt_recovery.hash: $(FLOW_BUILD)/eco/$(DESIGN).spef $(CELL_LEAKAGE) FORCE
	$(call content_hash,$< $(FLOW_BUILD)/eco/$(DESIGN).odb $(CELL_LEAKAGE) $(CONSTRAINTS) $(FLOW_SCRIPTS) flow/vt_recovery.tcl)
$(FLOW_BUILD)/final/$(DESIGN).odb: $(FLOW_BUILD)/vt_recovery.hash
	$(call run_layout,vt_recovery)

extract: $(FLOW_BUILD)/final/$(DESIGN).spef
$(FLOW_BUILD)/extract_final.hash: $(FLOW_BUILD)/final/$(DESIGN).odb FORCE
	$(call content_hash,$(FLOW_BUILD)/final/$(DESIGN).def $(EXTRACT_SCRIPTS))
$(FLOW_BUILD)/final/$(DESIGN).spef: $(FLOW_BUILD)/extract_final.hash
	EXTRACT_STAGE=final $(OPENROAD_RUN) flow/extract.tcl > $(LOG_DIR)/extract_final.log 2>&1

# LEAKAGE
# Leakage of every cell at the three corners, and the setup slack through it
# at SS, on the routed database of one stage, with a summary by flavor and
# slack band. The summary must also fail on its kept bad case.
LEAKAGE_STAGE ?= final
LEAKAGE_DIR = $(FLOW_BUILD)/$(LEAKAGE_STAGE)/leakage
.PHONY: leakage
leakage: $(FLOW_BUILD)/$(LEAKAGE_STAGE)/$(DESIGN).spef
	$(MAKE) -j 3 $(foreach corner,slow typical fast,$(LEAKAGE_DIR)/$(corner).tsv)
	python3 scripts/leakage.py $(LEAKAGE_DIR) | tee $(LEAKAGE_DIR)/summary.txt
	! python3 scripts/leakage.py tests/cases/leakage > $(LEAKAGE_DIR)/leakage_bad.txt 2>&1
	grep -q 'typical.tsv line 3' $(LEAKAGE_DIR)/leakage_bad.txt
$(LEAKAGE_DIR)/%.tsv: $(FLOW_BUILD)/$(LEAKAGE_STAGE)/$(DESIGN).spef flow/leakage.tcl
	LEAKAGE_STAGE=$(LEAKAGE_STAGE) LEAKAGE_CORNER=$* $(OPENROAD_RUN) flow/leakage.tcl > $(LOG_DIR)/leakage_$(LEAKAGE_STAGE)_$*.log 2>&1

# HOLD CELLS
# The hold cells of one stage's routed database by class of endpoint, with
# the clock skew, margin and SRAM hold time behind each class, at SS and FF.
# The count must also fail on its kept bad case.
HOLD_STAGE ?= final
HOLD_DIR = $(FLOW_BUILD)/$(HOLD_STAGE)/hold
.PHONY: hold-cells
hold-cells: $(FLOW_BUILD)/$(HOLD_STAGE)/$(DESIGN).spef
	$(MAKE) -j 2 $(HOLD_DIR)/slow.cells.tsv $(HOLD_DIR)/fast.cells.tsv
	python3 scripts/hold_cells.py $(HOLD_DIR) | tee $(HOLD_DIR)/hold_cells.txt
	python3 scripts/hold_cells.py tests/cases/hold_cells/truncated_path > $(HOLD_DIR)/hold_cells_bad.txt 2>&1; test $$? -eq 1
	grep -q 'report ends inside a path' $(HOLD_DIR)/hold_cells_bad.txt
$(HOLD_DIR)/%.cells.tsv: $(FLOW_BUILD)/$(HOLD_STAGE)/$(DESIGN).spef flow/hold_report.tcl
	HOLD_STAGE=$(HOLD_STAGE) HOLD_CORNER=$* $(OPENROAD_RUN) flow/hold_report.tcl > $(LOG_DIR)/hold_$(HOLD_STAGE)_$*.log 2>&1

# POST-ROUTE TIMING
# Each mode and corner is timed in a session of its own on the extracted
# wires. The four sessions are independent, so they run side by side.
TIMING_DIR = $(FLOW_BUILD)/final/timing
ROUTE_TIMING = $(foreach mode,func scan_shift,$(foreach corner,slow fast,$(TIMING_DIR)/$(mode)_$(corner).max.tsv))
route-timing: $(FLOW_BUILD)/final/$(DESIGN).spef
	$(MAKE) -j 4 $(ROUTE_TIMING)
$(FLOW_BUILD)/route_timing.hash: $(FLOW_BUILD)/final/$(DESIGN).spef FORCE
	$(call content_hash,$< $(CONSTRAINTS) $(FLOW_SCRIPTS) flow/route_timing.tcl)
$(TIMING_DIR)/%.max.tsv: $(FLOW_BUILD)/route_timing.hash
	TIMING_MODE=$(patsubst %_slow,%,$(patsubst %_fast,%,$*)) TIMING_CORNER=$(lastword $(subst _, ,$*)) \
	  $(call run_layout,route_timing,route_timing_$*)

# The flow's endpoint slacks must lie within 10 ps of sign-off's on the 20
# worst endpoints of each mode, corner and side. The check must also fail on
# its kept bad case.
correlation:
	python3 scripts/timing_correlation.py --flow $(TIMING_DIR) --signoff $(SIGNOFF_BUILD)/full/timing | tee $(TIMING_DIR)/correlation.txt
	! python3 scripts/timing_correlation.py --flow tests/cases/correlation/flow \
	  --signoff tests/cases/correlation/signoff > $(TIMING_DIR)/correlation_bad.txt
	grep -q 'FAIL func SS setup' $(TIMING_DIR)/correlation_bad.txt

# GDS
# The platform's KLayout technology is written with this design's LEF files,
# and the merge takes the cells' layouts from the platform. The SRAMs have
# no layout in the platform, so their cells stay empty in the GDS.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS := $(shell echo 'source flow/settings.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh)
# The technology is written beside the DEF, because its LEF paths count from
# the DEF's folder.
define write_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/$(1)/klayout.lyt --lef-files $(LAYOUT_LEFS) --reference-dir $(FLOW_BUILD)/$(1) \
	  > $(LOG_DIR)/gds_$(1).log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FLOW_BUILD)/$(1)/$(DESIGN).def \
	  -rd in_files="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)" -rd seal_file= \
	  -rd out_file=$(FLOW_BUILD)/$(1)/$(DESIGN).gds -rd tech_file=$(FLOW_BUILD)/$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(LOG_DIR)/gds_$(1).log 2>&1
endef
gds: $(FLOW_BUILD)/final/$(DESIGN).gds
$(FLOW_BUILD)/final/$(DESIGN).gds: $(FLOW_BUILD)/final/$(DESIGN).odb
	$(call write_gds,final)

# HAND-OFF VIEWS
# The views for chip integration come from the routed database. The layout
# view and the netlist are written by the layout tool. Parasitics, the
# Liberty models and the resolved mode constraints are made with OpenROAD's
# extraction and timer from the routed DEF, as sign-off times the block,
# because the layout tool's own extraction and timer read the routed block
# slower than sign-off does (runs/handoff_views.rst). Each corner's model is
# written in a session of its own.
HANDOFF_STAGE ?= final
HANDOFF_FROM = $(FLOW_BUILD)/$(HANDOFF_STAGE)
HANDOFF_DIR = $(FLOW_BUILD)/handoff
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v .spef _slow.lib _fast.lib _func.sdc _scan_shift.sdc) $(HANDOFF_DIR)/vt_counts.txt
HANDOFF_SCRIPTS = $(FLOW_SCRIPTS) flow/handoff_design.tcl
.PHONY: handoff
# The sessions after extraction are independent, so four run side by side.
# The targets that start a make of their own build the stages they read
# first. Two makes that check one stage's hash at once would both rebuild
# it, so run such targets one at a time, as make signoff does.
handoff: $(HANDOFF_FROM)/$(DESIGN).spef $(HANDOFF_FROM)/$(DESIGN).gds
	$(MAKE) -j 4 $(HANDOFF_VIEWS)
$(FLOW_BUILD)/handoff.hash: $(HANDOFF_FROM)/$(DESIGN).def FORCE
	$(call content_hash,$< $(CONSTRAINTS) $(HANDOFF_SCRIPTS) $(wildcard flow/handoff_*.tcl) scripts/lef_notch.py)
$(HANDOFF_DIR)/$(DESIGN).lef: $(FLOW_BUILD)/handoff.hash
	HANDOFF_STAGE=$(HANDOFF_STAGE) $(call run_layout,handoff_layout)
	python3 scripts/lef_notch.py --def $(HANDOFF_FROM)/$(DESIGN).def --lef $(HANDOFF_DIR)/work/$(DESIGN).lef --out $@
$(HANDOFF_DIR)/$(DESIGN).v: $(HANDOFF_DIR)/$(DESIGN).lef
	test -s $@
$(HANDOFF_DIR)/$(DESIGN).spef: $(HANDOFF_FROM)/$(DESIGN).spef $(FLOW_BUILD)/handoff.hash
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_DIR)/$(DESIGN).spef
	HANDOFF_STAGE=$(HANDOFF_STAGE) HANDOFF_CORNER=$* $(OPENROAD_RUN) flow/handoff_timing.tcl > $(LOG_DIR)/handoff_$*.log 2>&1
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_DIR)/$(DESIGN).spef
	HANDOFF_STAGE=$(HANDOFF_STAGE) HANDOFF_MODE=$* $(OPENROAD_RUN) flow/handoff_constraints.tcl > $(LOG_DIR)/handoff_$*.log 2>&1
$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_FROM)/$(DESIGN).gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@
$(HANDOFF_DIR)/vt_counts.txt: $(FLOW_BUILD)/handoff.hash
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/vt_mix.py $(HANDOFF_FROM)/$(DESIGN).def > $@

# EQUIVALENCE
# The last netlist of the flow, with its chains stitched and placement
# repairs in, is proved against the RTL.
eqcheck: place
	$(call run_equivalence,$(realpath $(FLOW_BUILD))/eqcheck,$(FLOW_BUILD)/detail_place/$(DESIGN).v,$(FLOW_BUILD)/synth/words.v)

# The routed netlist, with the tree, hold buffers and fillers, is proved the
# same way outside CI.
eqcheck-final: route
	$(call run_equivalence,$(realpath $(FLOW_BUILD))/eqcheck_final,$(FLOW_BUILD)/final/$(DESIGN).v,$(FLOW_BUILD)/synth/words.v)

# FLOORPLAN AND SCAN TARGETS
# Global placement is not legal, so the targets are held against the design
# after detailed placement. The check must also reject a small floorplan with
# a cell in the notch, and the placed design with one spare group taken out.
FLOORPLAN_DEF ?= $(FLOW_BUILD)/detail_place/$(DESIGN).def
SPARE_GROUPS = $(FLOW_BUILD)/global_place/spare_groups.txt
check-floorplan: place
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --chains $(FLOW_BUILD)/global_place/scan_chains.txt \
	  --settings flow/settings.tcl --spares $(SPARE_GROUPS) | tee $(LOG_DIR)/check_floorplan.log
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan/notch_filled.def \
	  --chains tests/cases/floorplan/scan_chains.txt --settings flow/settings.tcl \
	  --spares tests/cases/floorplan/spare_groups.txt > $(LOG_DIR)/check_floorplan_bad.log
	grep -q 'lies in the notch' $(LOG_DIR)/check_floorplan_bad.log
	group=$$(head -1 $(SPARE_GROUPS) | cut -d' ' -f1); grep -v "^    - $${group}_" $(FLOORPLAN_DEF) > $(LOG_DIR)/spare_group_removed.def; \
	! python3 scripts/check_floorplan.py --def $(LOG_DIR)/spare_group_removed.def --chains $(FLOW_BUILD)/global_place/scan_chains.txt \
	  --settings flow/settings.tcl --spares $(SPARE_GROUPS) > $(LOG_DIR)/check_floorplan_spare.log; \
	grep -q "spare group $${group} (grid) is missing" $(LOG_DIR)/check_floorplan_spare.log

# PICTURE
# The README's picture is made from the release's routed database, with the
# spare groups marked.
picture: doc/layout.png
doc/layout.png: $(FLOW_BUILD)/final/$(DESIGN).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(FLOW_BUILD) openroad -no_init -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1
	convert $(FLOW_BUILD)/layout.png -draw "$$(cat $(FLOW_BUILD)/spares.draw)" -resize 400x -colors 32 $@

clean:
	rm -rf $(FLOW_BUILD)

# CHECKS BESIDE SIGN-OFF
# Each check must also fail on its kept bad case.
CHECK_BUILD = $(abspath $(BUILD))/checks
.PHONY: checks check-scan check-reset check-vt
checks: check-scan check-reset check-vt

check-scan: place
	@mkdir -p $(CHECK_BUILD)
	python3 scripts/scan_shift_check.py --work $(CHECK_BUILD)/scan | tee $(CHECK_BUILD)/scan_shift.log
	python3 scripts/scan_shift_check.py --rewire tests/cases/scan/broken_chain.txt --work $(CHECK_BUILD)/scan_bad \
	  > $(CHECK_BUILD)/scan_shift_bad.log; test $$? -eq 1
	grep -q 'pattern of scan_in\[15\] not found' $(CHECK_BUILD)/scan_shift_bad.log

check-reset: synth place
	@mkdir -p $(CHECK_BUILD)
	python3 scripts/reset_x_check.py --work $(CHECK_BUILD)/reset_x | tee $(CHECK_BUILD)/reset_x.log
	python3 scripts/reset_x_check.py --design synth --rewire tests/cases/reset_x/output_reset_cut.txt \
	  --work $(CHECK_BUILD)/reset_x_bad > $(CHECK_BUILD)/reset_x_bad.log; test $$? -eq 1
	grep -q 'FAIL llr_tlast unknown' $(CHECK_BUILD)/reset_x_bad.log

check-vt: place
	@mkdir -p $(CHECK_BUILD)
	python3 scripts/vt_mix.py | tee $(CHECK_BUILD)/vt_mix.log
	python3 scripts/vt_mix.py tests/cases/vt_mix/slvt_heavy.def > $(CHECK_BUILD)/vt_mix_bad.log; test $$? -eq 1
	grep -q 'FAIL SLVT 44.4%' $(CHECK_BUILD)/vt_mix_bad.log

# ACCESS BENCH
# The project's own bench beside the locked testbench: the descriptor
# staging rule, and a core reset swept clk by clk over a HW_CONFIG read and a
# refused SLOT_CONFIG write. Both runs must also fail on a copy of the RTL in
# which the core reset clears a crossing response and a lone high half
# commits (tests/cases/access_bench). The bench is built without
# optimization, as the runs take seconds either way.
ACCESS_BENCH = $(abspath $(BUILD))/access_bench
ACCESS_SOURCES = $(RTL_FILES) $(sort $(wildcard rtl/macros/*.sv)) tests/units/control/clock_gate_cell.sv \
  tests/units/control/reset_bypass_cell.sv tests/bench/access_reset_tb.sv
ACCESS_BAD_PATCH = tests/cases/access_bench/response_cleared.patch
BENCH_VERILATOR = verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0"
ACCESS_VERILATOR = $(BENCH_VERILATOR) --top-module access_reset_tb
ACCESS_RUN = +verilator+seed+1 +period_ns=1.0
.PHONY: access-bench
access-bench: $(ACCESS_BENCH)/design/Vaccess_reset_tb $(ACCESS_BENCH)/bad/Vaccess_reset_tb
	for run in staging core_reset; do \
	  $(ACCESS_BENCH)/design/Vaccess_reset_tb +test=$$run $(ACCESS_RUN) > $(ACCESS_BENCH)/$$run.log 2>&1; \
	  grep -v '^- ' $(ACCESS_BENCH)/$$run.log | tail -n 1 | grep -qx 'BENCH PASS' || { tail -n 5 $(ACCESS_BENCH)/$$run.log; exit 1; }; \
	  grep -h '^core_reset\|^staging' $(ACCESS_BENCH)/$$run.log; echo "access bench $$run: BENCH PASS"; \
	done
	for run in staging core_reset; do \
	  $(ACCESS_BENCH)/bad/Vaccess_reset_tb +test=$$run $(ACCESS_RUN) > $(ACCESS_BENCH)/bad_$$run.log 2>&1; \
	  ! grep -v '^- ' $(ACCESS_BENCH)/bad_$$run.log | tail -n 1 | grep -qx 'BENCH PASS' || exit 1; \
	done
	grep -m 1 'BENCH FAIL high half with no low half after a core reset' $(ACCESS_BENCH)/bad_staging.log
	grep -m 1 'BENCH FAIL HW_CONFIG read with a 60-cycle core reset' $(ACCESS_BENCH)/bad_core_reset.log
	grep -m 1 'BENCH FAIL SLOT_CONFIG write with a 60-cycle core reset' $(ACCESS_BENCH)/bad_core_reset.log

$(ACCESS_BENCH)/sources.hash: FORCE
	@mkdir -p $(ACCESS_BENCH)
	$(call content_hash,$(ACCESS_SOURCES) $(ACCESS_BAD_PATCH))
$(ACCESS_BENCH)/design/Vaccess_reset_tb: $(ACCESS_BENCH)/sources.hash
	$(ACCESS_VERILATOR) -Mdir $(ACCESS_BENCH)/design $(ACCESS_SOURCES) > $(ACCESS_BENCH)/design_build.log 2>&1
$(ACCESS_BENCH)/bad/Vaccess_reset_tb: $(ACCESS_BENCH)/sources.hash
	rm -rf $(ACCESS_BENCH)/bad_rtl
	cp -r rtl $(ACCESS_BENCH)/bad_rtl
	patch --quiet --no-backup-if-mismatch -d $(ACCESS_BENCH)/bad_rtl -p2 < $(ACCESS_BAD_PATCH)
	$(ACCESS_VERILATOR) -Mdir $(ACCESS_BENCH)/bad $(patsubst rtl/%,$(ACCESS_BENCH)/bad_rtl/%,$(ACCESS_SOURCES)) \
	  > $(ACCESS_BENCH)/bad_build.log 2>&1

# TWO ANTENNA LANES
# The released build has one antenna lane, so neither the sign-off benches nor
# the access bench's runs above reach the bank engine that the de-precoder
# takes at two. Here both benches are built on a copy of the RTL whose top
# defaults to ANTENNA_LANES = 2: every run of the locked testbench, and the
# access bench's deprecoder_reset run, must pass. That run must also fail on
# two copies with a fault in the bank engine (tests/cases/lanes2_bench).
LANES2_BENCH = $(abspath $(BUILD))/lanes2_bench
LANES2_FAULTS = twiddle_offset_kept job_flags_inverted
LANES2_LOCKED_SOURCES = $(RTL_FILES) $(sort $(wildcard rtl/macros/*.sv)) tests/units/control/clock_gate_cell.sv \
  tests/units/control/reset_bypass_cell.sv tb/bluebottle_pucch_tb.sv
LANES2_BINARIES = $(LANES2_BENCH)/locked/Vbluebottle_pucch_tb $(LANES2_BENCH)/access/Vaccess_reset_tb \
  $(foreach fault,$(LANES2_FAULTS),$(LANES2_BENCH)/$(fault)/Vaccess_reset_tb)
LANES2_RUNS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')

# Copy of rtl/ in $(1) with the top at two lanes
define lanes2_copy
	rm -rf $(1)
	cp -r rtl $(1)
	sed -i 's/^  parameter int ANTENNA_LANES = 1$$/  parameter int ANTENNA_LANES = 2/' $(1)/bluebottle_pucch.sv
	grep -qx '  parameter int ANTENNA_LANES = 2' $(1)/bluebottle_pucch.sv
endef

.PHONY: lanes2-bench
lanes2-bench:
	$(MAKE) -j 2 $(LANES2_BINARIES)
	for run in $(LANES2_RUNS); do \
	  log=$(LANES2_BENCH)/locked_$${run#+test=}.log; \
	  $(LANES2_BENCH)/locked/Vbluebottle_pucch_tb $$run $(ACCESS_RUN) > $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
	  ! grep -q 'BENCH FAIL' $$log && grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' || { tail -n 5 $$log; exit 1; }; \
	  grep -h '^FIGURE' $$log || true; echo "locked testbench at two lanes $$run: BENCH PASS"; \
	done
	$(LANES2_BENCH)/access/Vaccess_reset_tb +test=deprecoder_reset $(ACCESS_RUN) > $(LANES2_BENCH)/deprecoder_reset.log 2>&1
	grep -v '^- ' $(LANES2_BENCH)/deprecoder_reset.log | tail -n 1 | grep -qx 'BENCH PASS' || { tail -n 5 $(LANES2_BENCH)/deprecoder_reset.log; exit 1; }
	grep -h '^deprecoder_reset' $(LANES2_BENCH)/deprecoder_reset.log; echo "access bench at two lanes deprecoder_reset: BENCH PASS"
	for fault in $(LANES2_FAULTS); do \
	  $(LANES2_BENCH)/$$fault/Vaccess_reset_tb +test=deprecoder_reset $(ACCESS_RUN) > $(LANES2_BENCH)/$$fault.log 2>&1; \
	  ! grep -v '^- ' $(LANES2_BENCH)/$$fault.log | tail -n 1 | grep -qx 'BENCH PASS' || exit 1; \
	done
	grep -m 1 'BENCH FAIL slot after a core reset' $(LANES2_BENCH)/twiddle_offset_kept.log
	grep -m 1 'BENCH FAIL reference slot: slot done never came' $(LANES2_BENCH)/job_flags_inverted.log

$(LANES2_BENCH)/sources.hash: FORCE
	@mkdir -p $(LANES2_BENCH)
	$(call content_hash,$(LANES2_LOCKED_SOURCES) $(ACCESS_SOURCES) $(foreach fault,$(LANES2_FAULTS),tests/cases/lanes2_bench/$(fault).patch))
$(LANES2_BENCH)/locked/Vbluebottle_pucch_tb: $(LANES2_BENCH)/sources.hash
	$(call lanes2_copy,$(LANES2_BENCH)/locked_rtl)
	$(BENCH_VERILATOR) --top-module bluebottle_pucch_tb -Mdir $(LANES2_BENCH)/locked \
	  $(patsubst rtl/%,$(LANES2_BENCH)/locked_rtl/%,$(LANES2_LOCKED_SOURCES)) > $(LANES2_BENCH)/locked_build.log 2>&1
$(LANES2_BENCH)/access/Vaccess_reset_tb: $(LANES2_BENCH)/sources.hash
	$(call lanes2_copy,$(LANES2_BENCH)/access_rtl)
	$(ACCESS_VERILATOR) -Mdir $(LANES2_BENCH)/access $(patsubst rtl/%,$(LANES2_BENCH)/access_rtl/%,$(ACCESS_SOURCES)) \
	  > $(LANES2_BENCH)/access_build.log 2>&1
$(LANES2_BENCH)/%/Vaccess_reset_tb: $(LANES2_BENCH)/sources.hash
	$(call lanes2_copy,$(LANES2_BENCH)/$*_rtl)
	patch --quiet --no-backup-if-mismatch -d $(LANES2_BENCH)/$*_rtl -p2 < tests/cases/lanes2_bench/$*.patch
	$(ACCESS_VERILATOR) -Mdir $(LANES2_BENCH)/$* $(patsubst rtl/%,$(LANES2_BENCH)/$*_rtl/%,$(ACCESS_SOURCES)) \
	  > $(LANES2_BENCH)/$*_build.log 2>&1

# MODEL, BENCH AND SIGN-OFF
SIGNOFF_BUILD = $(abspath $(BUILD))/signoff
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
.PHONY: test model landing early
model:
	python3 -m unittest discover -s tests/model -t .

# The landing check: the specification's part of sign-off on the sources,
# with coverage since RTL freeze, the flow through placement, and the early
# run on the placed design.
landing:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_BUILD)/landing

early: place
	signoff run signoff/$(DESIGN).toml --early $(FLOW_BUILD)/detail_place/$(DESIGN).def -j $(SIGNOFF_CORES) --out $(SIGNOFF_BUILD)/early

# The whole sign-off judges the routed block and its GDS. The checks beside
# it cover the targets that the command does not measure.
.PHONY: signoff
signoff: gds route-timing checks check-floorplan access-bench lanes2-bench handoff
	cat $(FLOW_BUILD)/final/skew.rpt
	signoff run signoff/$(DESIGN).toml -D flow=$(FLOW_BUILD) -j $(SIGNOFF_CORES) --out $(SIGNOFF_BUILD)/full $(SIGNOFF_FLAGS)
	$(MAKE) -k correlation slack-items

# SLACK ITEMS
# Every item of the whole sign-off run, those of the output ports too, must
# be no worse than release 1.2's (run 44). SLACK_BARS takes runs whose setup
# and hold items only are held. The comparison must also fail on its kept
# bad case.
SLACK_BARS =
SLACK_START = runs/slack_items_run44.csv
.PHONY: slack-items
slack-items:
	python3 scripts/slack_items.py compare $(SIGNOFF_BUILD)/full/report.json $(foreach bars,$(SLACK_BARS),--bars $(bars)) \
	  $(foreach bars,$(SLACK_START),--every-item $(bars)) | tee $(SIGNOFF_BUILD)/slack_items.txt
	! python3 scripts/slack_items.py compare tests/cases/slack_items/hold_lost.json --bars runs/slack_items_v1_0.csv \
	  > $(SIGNOFF_BUILD)/slack_items_bad.txt
	grep -q 'FAIL hold/func/FF' $(SIGNOFF_BUILD)/slack_items_bad.txt

test: model landing ci-flow check-scan check-vt early access-bench lanes2-bench
