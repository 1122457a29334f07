# RTL AND BENCH PATCHES
# The frozen RTL and bench stay as they are. The patches are applied to
# copies, and the design description of the patched build names the copied
# RTL with the locked bench.
ECO_BUILD = $(BUILD)/eco
ECO_PATCHES = eco/control_registers.patch eco/bluebottle_pucch_tb.patch
ECO_SOURCES = $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/*)) design.json scripts/eco_design.py
.PHONY: eco-rtl eco-bench
eco-rtl: $(ECO_BUILD)/design.json

$(ECO_BUILD)/sources.hash: FORCE
	@mkdir -p $(ECO_BUILD)
	$(call content_hash,$(ECO_SOURCES) $(ECO_PATCHES))
$(ECO_BUILD)/design.json: $(ECO_BUILD)/sources.hash
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	cp -r rtl $(ECO_BUILD)/rtl
	cp -r tb $(ECO_BUILD)/tb
	patch --quiet --no-backup-if-mismatch $(ECO_BUILD)/rtl/control_registers.sv eco/control_registers.patch
	patch --quiet --no-backup-if-mismatch $(ECO_BUILD)/tb/bluebottle_pucch_tb.sv eco/bluebottle_pucch_tb.patch
	python3 scripts/eco_design.py --design design.json --rtl $(ECO_BUILD)/rtl --out $@

# PATCHED BENCH
# The staging run must pass on the patched RTL and fail on the frozen RTL,
# which commits whatever the staging register holds. The locked bench's
# register and reset runs must still pass on the patched RTL. The benches are
# built as sign-off builds its bench, with the unit benches' models of the
# kit cells, but without optimization, because the largest generated file
# takes about 15 minutes at -O1 and the runs here take seconds either way.
ECO_BENCH = $(abspath $(ECO_BUILD))/bench
ECO_CELLS = tests/units/control/clock_gate_cell.sv tests/units/control/reset_bypass_cell.sv
ECO_MACROS = $(sort $(wildcard rtl/macros/*.sv))
ECO_RTL = $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(RTL_FILES) $(ECO_MACROS))
ECO_VERILATOR = verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --top-module bluebottle_pucch_tb
ECO_RUN_FLAGS = +verilator+seed+1 +period_ns=1.0

# The last line that the simulator itself did not print must be BENCH PASS
define eco_run_passes
	$(ECO_BENCH)/$(1)/Vbluebottle_pucch_tb +test=$(2) $(ECO_RUN_FLAGS) > $(ECO_BENCH)/$(1)_$(2).log 2>&1
	grep -v '^- ' $(ECO_BENCH)/$(1)_$(2).log | tail -n 1 | grep -qx 'BENCH PASS'
	@echo "$(1) $(2): BENCH PASS"
endef

eco-bench: $(ECO_BENCH)/patched/Vbluebottle_pucch_tb $(ECO_BENCH)/base/Vbluebottle_pucch_tb $(ECO_BENCH)/locked/Vbluebottle_pucch_tb
	$(call eco_run_passes,patched,staging)
	! $(ECO_BENCH)/base/Vbluebottle_pucch_tb +test=staging $(ECO_RUN_FLAGS) > $(ECO_BENCH)/base_staging.log 2>&1
	grep 'BENCH FAIL high half with no low half after a core reset: access to 85c was not refused' $(ECO_BENCH)/base_staging.log
	$(call eco_run_passes,locked,registers)
	$(call eco_run_passes,locked,resets)

# Patched RTL with the patched bench, the frozen RTL with the patched bench,
# and the patched RTL with the locked bench
$(ECO_BENCH)/patched/Vbluebottle_pucch_tb: $(ECO_BUILD)/design.json
	@mkdir -p $(ECO_BENCH)
	$(ECO_VERILATOR) -Mdir $(ECO_BENCH)/patched $(ECO_CELLS) $(ECO_RTL) $(ECO_BUILD)/tb/bluebottle_pucch_tb.sv \
	  > $(ECO_BENCH)/patched_build.log 2>&1
$(ECO_BENCH)/base/Vbluebottle_pucch_tb: $(ECO_BUILD)/design.json
	@mkdir -p $(ECO_BENCH)
	$(ECO_VERILATOR) -Mdir $(ECO_BENCH)/base $(ECO_CELLS) $(RTL_FILES) $(ECO_MACROS) $(ECO_BUILD)/tb/bluebottle_pucch_tb.sv \
	  > $(ECO_BENCH)/base_build.log 2>&1
$(ECO_BENCH)/locked/Vbluebottle_pucch_tb: $(ECO_BUILD)/design.json
	@mkdir -p $(ECO_BENCH)
	$(ECO_VERILATOR) -Mdir $(ECO_BENCH)/locked $(ECO_CELLS) $(ECO_RTL) tb/bluebottle_pucch_tb.sv \
	  > $(ECO_BENCH)/locked_build.log 2>&1
