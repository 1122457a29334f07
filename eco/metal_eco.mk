# Release 1.3's metal-only ECO on the spare cells of the routed block. The
# RTL now holds its change, so the Makefile includes neither this file nor
# eco.mk and tools/eco_nets.mk. They run as the Makefile of commit 31a5f91
# includes them, from that commit's checkout.

# METAL-ONLY ECO
# The release's function change is made on the routed base with spare cells
# only. The hook nets are found in the routed netlist and proved equal to the
# base RTL's signals, the patch rewires spares at them and unroutes the nets
# it changes, a scratch session routes those nets with every other net held
# as special wiring, and their wiring is spliced into the patched DEF. The
# patched RTL is synthesized again for sign-off's equivalence check.
ECO_DIR = $(FLOW_BUILD)/metal_eco
ECO_SYNTH = $(FLOW_BUILD)/eco_synth
ECO_NETS_TABLE = $(abspath $(BUILD))/eco_nets/final/nets.tsv
.PHONY: metal-eco eco-synth eco-timing
metal-eco: $(ECO_DIR)/$(DESIGN).spef $(ECO_DIR)/$(DESIGN).gds

$(ECO_NETS_TABLE): $(FLOW_BUILD)/final/$(DESIGN).odb
	$(MAKE) eco-nets NETLIST=$(FLOW_BUILD)/final/$(DESIGN).v

$(FLOW_BUILD)/metal_eco.hash: $(ECO_NETS_TABLE) FORCE
	$(call content_hash,$< $(FLOW_BUILD)/final/$(DESIGN).def flow/settings.tcl flow/metal_eco.tcl flow/metal_eco_route.tcl scripts/splice_nets.py)
# The spare groups are tried nearest first, until one routes with no
# violation beside the held wiring.
ECO_GROUP_RANKS = 0 1 2 3 4 5
$(ECO_DIR)/scratch.def: $(FLOW_BUILD)/metal_eco.hash
	for rank in $(ECO_GROUP_RANKS); do \
	  ECO_NETS_TABLE=$(ECO_NETS_TABLE) ECO_GROUP_RANK=$$rank $(call run_layout,metal_eco,metal_eco_$$rank) || exit 1; \
	  $(call run_layout,metal_eco_route,metal_eco_route_$$rank) && exit 0; \
	  grep -h 'Violations left' $(LOG_DIR)/metal_eco_route_$$rank.log; \
	done; exit 1
$(ECO_DIR)/$(DESIGN).def: $(ECO_DIR)/scratch.def
	python3 scripts/splice_nets.py --patched $(ECO_DIR)/patched.def --routed $< \
	  --nets $(ECO_DIR)/touched_nets.txt --out $@ | tee $(LOG_DIR)/splice_nets.log
$(ECO_DIR)/$(DESIGN).spef: $(ECO_DIR)/$(DESIGN).def $(EXTRACT_SCRIPTS)
	EXTRACT_STAGE=metal_eco $(OPENROAD_RUN) flow/extract.tcl > $(LOG_DIR)/extract_metal_eco.log 2>&1

eco-synth: $(ECO_SYNTH)/$(DESIGN).v
$(ECO_SYNTH)/$(DESIGN).v: $(ECO_BUILD)/design.json
	$(call run_synthesis,$(ECO_SYNTH),$(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(RTL_FILES)))

# Each mode and corner of the ECO database in a session of its own, with the
# paths through every used spare held to the flow's margins. The summary must
# also fail on its kept bad case.
ECO_TIMING = $(foreach mode,func scan_shift,$(foreach corner,slow typical fast,$(ECO_DIR)/timing/$(mode)_$(corner).rpt))
eco-timing: $(ECO_TIMING)
	python3 scripts/eco_paths.py $(ECO_DIR)/timing | tee $(ECO_DIR)/timing/new_paths.txt
	! python3 scripts/eco_paths.py tests/cases/eco_paths > $(ECO_DIR)/timing/new_paths_bad.txt
	grep -q 'FAIL func_fast spare_001_flop0: hold 9.8 ps' $(ECO_DIR)/timing/new_paths_bad.txt
$(ECO_DIR)/timing/%.rpt: $(ECO_DIR)/$(DESIGN).spef flow/metal_eco_timing.tcl
	TIMING_MODE=$(patsubst %_slow,%,$(patsubst %_typical,%,$(patsubst %_fast,%,$*))) TIMING_CORNER=$(lastword $(subst _, ,$*)) \
	  $(OPENROAD_RUN) flow/metal_eco_timing.tcl > $(LOG_DIR)/metal_eco_timing_$*.log 2>&1

$(FLOW_BUILD)/metal_eco/$(DESIGN).gds: $(FLOW_BUILD)/metal_eco/$(DESIGN).def
	$(call write_gds,metal_eco)

# The ECO holds every item of the base's sign-off run.
.PHONY: eco-slack-items
eco-slack-items:
	python3 scripts/slack_items.py extract $(SIGNOFF_BUILD)/full/report.json --run base --out $(SIGNOFF_BUILD)/base_items.csv
	python3 scripts/slack_items.py compare $(SIGNOFF_BUILD)/eco/report.json --every-item $(SIGNOFF_BUILD)/base_items.csv \
	  | tee $(SIGNOFF_BUILD)/eco_slack_items.txt
