# SYNTHESIS, LAYOUT AND EQUIVALENCE TOOLS
SYNTHESIS = gatesyn
LAYOUT = laypnr -exit
EQUIVALENCE = eqcheck

# SYNTHESIS
define run_synthesis
	$(SYNTHESIS) tools/synth.tcl $(1) $(2) > $(LOG_DIR)/synth.log 2>&1
endef

# LAYOUT
# Each stage script runs in a fresh session and reads the database of the
# stage before it.
define run_layout
	FLOW_BUILD=$(FLOW_BUILD) $(LAYOUT) flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1
endef

# EQUIVALENCE
# The scan outputs are taken off both sides and scan_en is held low, so the
# check covers the functional logic with the chains stitched in. Tap cells
# have no function and are dropped from the copy of the netlist. The checker
# refuses inputs in its working folder, so they go one folder below.
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTHESIS) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBRARIES) $(MACRO_LIBRARIES)) \
	  --remove-port scan_out -o $(1)/in/reference.v $(RTL_FILES) > $(1)/reference.log 2>&1
	sed -e '/TAPCELL_ASAP7_75t/d' -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' $(2) \
	  | sed -z 's/,[[:space:]]*scan_out)/)/' > $(1)/in/netlist.v
	cp -r $(3) $(1)/in/stages
	sed -e "s|@LIBERTY@|[$(foreach library,$(SLOW_LIBRARIES) $(MACRO_LIBRARIES),'$(library)',)]|" -e 's|,]|]|' \
	  tools/eqcheck.yaml > $(1)/job.yaml
	cd $(1) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1
endef
