# Equivalence of the placed netlist of LEVEL with its RTL, by eqcheck.
#   equiv   proves build/LEVEL/LEVEL_placed.v equal to the RTL with scan_en at 0
# Include after flow.mk, which gives the level's sources and libraries.

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so the job runs in the real folder behind build/ with its inputs one below
EQUIV_DIR = $(realpath $(PROJECT_ROOT)/build)/$(LEVEL)/equiv
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(LIBS_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIBS_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIBS_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIBS_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(LIBS_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(LEVEL_MACRO_LIBS)
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equiv

# The scan outputs are tied low in the RTL and carry the chains in the
# netlist, so both sides lose them, and scan_en is held at 0 in the job.
# The lockup latches of the chains drive only SI pins, which scan_en at 0
# masks, so the netlist's copy has a wire in each latch's place; eqcheck
# would otherwise find their outputs on compared pins with no partner.
# The job turns control_rule off because the layout's repair rebuilds the
# gates in front of the clock gates' enables, which eqcheck takes for new
# readers on a clock path; those enables are latched inside the ICG cells.
equiv: placed-def
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	cd $(PROJECT_ROOT) && gatesyn ref --top $(LEVEL) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
		-I rtl/include --remove-port scan_out -o $(EQUIV_DIR)/inputs/reference.v $(LEVEL_SOURCES) \
		> $(EQUIV_DIR)/reference.log 2>&1 || { tail $(EQUIV_DIR)/reference.log; exit 1; }
	sed -e '/^module $(LEVEL) *(/,/);/{/^ *scan_out,$$/d;s/, *scan_out)/)/;s/ scan_out,//}' \
		-e 's/^ *output \[7:0\] scan_out;/  wire [7:0] scan_out;/' \
		$(PROJECT_ROOT)/build/$(LEVEL)/$(LEVEL)_placed.v \
		| perl -0pe 's/^\s*DLLx1_ASAP7_75t_\w+\s+\S+\s*\(\s*\.CLK\([^)]*\),\s*\.D\(([^)]*)\),\s*\.Q\(([^)]*)\)\);/ assign $$2 = $$1;/mg' \
		> $(EQUIV_DIR)/inputs/netlist.v
	! grep -q DLLx1_ASAP7 $(EQUIV_DIR)/inputs/netlist.v
	cp -r $(PROJECT_ROOT)/build/$(LEVEL)/synth/hints $(EQUIV_DIR)/inputs/hints
	sed -e "s|LEVEL|$(LEVEL)|g" \
		-e "s|LIBERTY_FILES|$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))|" \
		$(PROJECT_ROOT)/tools/equiv_job.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml
