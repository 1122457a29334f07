# ECO NETS
# The nets of a flat netlist that carry the signals of the descriptor write
# rule in control_registers, found by simulation against the base RTL, then
# proved by eqcheck: each net drives an output probe_<signal>_<n> of a copy
# of the netlist, and the same ports carry the RTL signals in a copy of the
# RTL, whose word-level reference is made by the synthesis script. The proof
# must also fail with the first probe of ECO_NETS_WRONG moved to an input of
# its driver. Every step reads one copy of the netlist, because the flow can
# rewrite its own while the steps run.
NETLIST ?= $(FLOW_BUILD)/detail_place/$(DESIGN).v
ECO_NETS_WRONG ?= decode_commit
ECO_NETS_STAGE = $(notdir $(patsubst %/,%,$(dir $(abspath $(NETLIST)))))
ECO_NETS_DIR = $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/eco_nets/$(ECO_NETS_STAGE)
ECO_NETS = python3 scripts/eco_nets.py

.PHONY: eco-nets
eco-nets:
	@mkdir -p $(ECO_NETS_DIR)
	@date +%s > $(ECO_NETS_DIR)/start
	cp $(NETLIST) $(ECO_NETS_DIR)/netlist.v
	$(ECO_NETS) find --netlist $(ECO_NETS_DIR)/netlist.v --liberty $(SLOW_LIBRARIES) $(MACRO_LIBRARIES) \
	  --out $(ECO_NETS_DIR)/nets.tsv --all $(ECO_NETS_DIR)/all_nets.tsv | tee $(ECO_NETS_DIR)/find.log

	rm -rf $(ECO_NETS_DIR)/rtl $(ECO_NETS_DIR)/reference
	$(ECO_NETS) probe-rtl --table $(ECO_NETS_DIR)/nets.tsv --rtl $(RTL_FILES) --out $(ECO_NETS_DIR) > $(ECO_NETS_DIR)/rtl_files.txt
	$(SYNTHESIS) tools/synth.tcl $(ECO_NETS_DIR)/reference $$(cat $(ECO_NETS_DIR)/rtl_files.txt) > $(ECO_NETS_DIR)/reference.log 2>&1

	$(ECO_NETS) probe-netlist --netlist $(ECO_NETS_DIR)/netlist.v --table $(ECO_NETS_DIR)/nets.tsv --out $(ECO_NETS_DIR)/probed.v
	$(call run_equivalence,$(ECO_NETS_DIR)/proof,$(ECO_NETS_DIR)/probed.v,$(ECO_NETS_DIR)/reference/words.v) \
	  || { grep -h 'Found difference for\|Verdict:' $(ECO_NETS_DIR)/proof/run.log; exit 1; }
	grep -m 1 'Verdict: EQUIVALENT (exit 0)' $(ECO_NETS_DIR)/proof/run.log | tee $(ECO_NETS_DIR)/proof.txt

	$(ECO_NETS) probe-netlist --netlist $(ECO_NETS_DIR)/netlist.v --table $(ECO_NETS_DIR)/nets.tsv \
	  --wrong $(ECO_NETS_WRONG) --out $(ECO_NETS_DIR)/probed_wrong.v | tee $(ECO_NETS_DIR)/wrong.txt
	$(call run_equivalence,$(ECO_NETS_DIR)/proof_wrong,$(ECO_NETS_DIR)/probed_wrong.v,$(ECO_NETS_DIR)/reference/words.v); \
	  test $$? -eq 1 || { echo 'FAIL the proof did not find the wrong net of $(ECO_NETS_WRONG)'; exit 1; }
	grep -m 1 'Found difference for PO: probe_$(ECO_NETS_WRONG)_0 ' $(ECO_NETS_DIR)/proof_wrong/run.log | tee -a $(ECO_NETS_DIR)/wrong.txt
	@echo "eco-nets on $(ECO_NETS_STAGE) took $$(( $$(date +%s) - $$(cat $(ECO_NETS_DIR)/start) )) s"
