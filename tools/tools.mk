# Synthesis and equivalence

GATESYN ?= gatesyn
EQCHECK ?= eqcheck

SYN_DIR := build/syn
SYNTH_NETLIST := $(SYN_DIR)/ioc.synth.v
SYNTH_RTL ?= $(sort $(wildcard rtl/*.v))
SYNTH_SDC ?= constraints/ioc_full.sdc

# SS libraries in the order of the synthesis script, SRAM views last
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_SS_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(ASAP7_LIB)/asap7sc7p5t_,\
    AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
    SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
ASAP7_SS_LIBS += $(addprefix $(ASAP7_LIB)/,fakeregfile_128x64.lib fakeram7_64x256.lib fakeram7_64x28.lib)

.PHONY: synth equiv tools-inputs

# Stamp the content of every synthesis input, so that a touched but unchanged file redoes nothing.
# Each make writes its own temporary file and replaces the stamp under the synthesis lock, because two
# makes in one checkout may start side by side.
SYN_LOCK := $(SYN_DIR)/synth.lock

$(SYN_DIR)/synth.sha256: tools-inputs
	@mkdir -p $(@D)
	@next=$@.$$$$; \
	{ $(GATESYN) --version; echo $(SYNTH_RTL) $(SYNTH_SDC); sha256sum tools/synth.tcl constraints/*.sdc $(SYNTH_RTL); } > $$next \
	    || { rm -f $$next; exit 1; }; \
	exec 9> $(SYN_LOCK); \
	flock -n 9 || { echo "synthesis: waiting for the run of another make"; flock 9; }; \
	if cmp -s $$next $@; then rm $$next; else mv $$next $@; echo "synthesis inputs changed"; fi

synth: $(SYNTH_NETLIST)

# Skip the run when another make wrote the netlist while this one waited for the lock
$(SYNTH_NETLIST): $(SYN_DIR)/synth.sha256
	@seen=$$(stat -c %y $@ 2>/dev/null); \
	exec 9> $(SYN_LOCK); \
	flock -n 9 || { echo "synthesis: waiting for the run of another make"; flock 9; }; \
	if [ -e $@ ] && [ "$$(stat -c %y $@)" != "$$seen" ]; then echo "synthesis: $@ written by another make"; exit 0; fi; \
	echo "synthesis: $(words $(SYNTH_RTL)) RTL files, constraints $(SYNTH_SDC)"; \
	rm -rf $(SYN_DIR)/stages; \
	$(GATESYN) tools/synth.tcl $(SYN_DIR) $(SYNTH_SDC) $(SYNTH_RTL) > $(SYN_DIR)/synth.log 2>&1 \
	    || { rm -f $@; tail -20 $(SYN_DIR)/synth.log; echo "synthesis failed, see $(SYN_DIR)/synth.log"; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(SYN_DIR)/synth.log
	@cat $(SYN_DIR)/ioc.synth.summary.txt

# Equivalence of a netlist with the RTL. EQ_SCAN=1 once scan is stitched: in a copy of the netlist each
# scan flop becomes the plain flop that it equals with SE low, and scan_out a wire, and the reference has
# no scan_out. scan_en stays free for the clock gates (tools/README.rst tells why).
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_SCAN ?= 0
# The synthesis run whose stages hint the proof, and where it works
EQ_SYN_DIR ?= $(SYN_DIR)
EQ_DIR := $(EQ_SYN_DIR)/eq
comma := ,
empty :=
space := $(empty) $(empty)

equiv: $(EQ_NETLIST)
	@echo "eqcheck: $(EQ_NETLIST) against the RTL"
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@$(GATESYN) ref --top ioc $(addprefix --lib ,$(ASAP7_SS_LIBS)) --findings $(EQ_DIR)/in/ref.findings \
	    $(if $(filter 1,$(EQ_SCAN)),--remove-port scan_out) -o $(EQ_DIR)/in/ref.v $(SYNTH_RTL) > $(EQ_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	@if [ "$(EQ_SCAN)" = 1 ]; then \
	    perl -0pe 's{(module\s+ioc\s*\()([^;]*)(\)\s*;)}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . $$3}e; \
	        s{\boutput\s+(\[15:0\]\s*scan_out\s*;)}{wire $$1}; \
	        s{\bSDF([HL])x\d+(_ASAP7_75t_[A-Z]+)(\s+\S+\s*\()([^;]*)\);}{my ($$pins, $$cell) = ($$4, "DFF$$1QNx1$$2$$3"); $$pins =~ s/\s*\.S[EI]\([^)]*\)\s*,?//g; $$pins =~ s/,(\s*)$$/$$1/; "$$cell$$pins);"}ge' \
	        $(EQ_NETLIST) > $(EQ_DIR)/in/netlist.v; \
	else cp $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v; fi
	@if [ -d $(EQ_SYN_DIR)/stages ]; then cp -r $(EQ_SYN_DIR)/stages $(EQ_DIR)/in/stages; else mkdir $(EQ_DIR)/in/stages; fi
	@sed 's|LIBERTY_FILES|$(subst $(space),$(comma) ,$(strip $(ASAP7_SS_LIBS)))|' tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	@cd $$(readlink -f $(EQ_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep "Verdict" eqcheck.out; exit $$status
