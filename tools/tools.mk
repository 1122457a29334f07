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
# stage before it. The timer settings make the tool's timer read as
# sign-off's, and the repair settings hold the tool's own repair options. The
# second argument, where given, names the log.
define run_layout
	FLOW_BUILD=$(FLOW_BUILD) TIMER_SETTINGS=$(abspath tools/timer_settings.tcl) REPAIR_SETTINGS=$(abspath tools/repair_settings.tcl) $(LAYOUT) flow/$(1).tcl > $(LOG_DIR)/$(or $(2),$(1)).log 2>&1
endef

# EQUIVALENCE
# The reference is the RTL as synthesis read it, in word-level cells, with
# every register under the name that the netlist keeps, so registers are
# paired one to one. The scan outputs are taken off both sides and scan_en is
# held low, so the check covers the functional logic with the chains stitched
# in. Tap and filler cells have no function and are dropped, and so are the
# unused spare cells, whose flops drive only scan inputs. The checker
# refuses inputs in its working folder, so they go one folder below.
drop_scan_out = sed -e '/TAPCELL_ASAP7_75t/d' -e '/ FILLER\(xp5\)\?_ASAP7_75t_[RLS]* FILLER_[0-9_]* ();$$/d' -e '/^ *wire \[15:0\] scan_out;$$/d' \
	  -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' $(1) | sed -z 's/,[[:space:]]*scan_out)/)/' \
	  | python3 scripts/drop_spares.py > $(2)

define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(call drop_scan_out,$(3),$(1)/in/words.v)
	$(call drop_scan_out,$(2),$(1)/in/netlist.v)
	sed -e "s|@LIBERTY@|[$(foreach library,$(SLOW_LIBRARIES) $(MACRO_LIBRARIES),'$(library)',)]|" -e 's|,]|]|' \
	  tools/eqcheck.yaml > $(1)/job.yaml
	cd $(1) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1
endef
