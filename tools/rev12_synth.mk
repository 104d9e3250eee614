# Synthesis of revision 1.2 with gatesyn
# The revision 1.2 copy is synthesized at the 125 MHz grade's core period,
# with the grade's constraints.

REV12_SYNTH_DIR ?= $(REV12_BUILD)/synth
REV12_SYNTH_INPUTS = $(REV12_SRC)/design.json $(GRADE_SDC) $(wildcard constraints/*.tcl $(GRADE_SDC_DIR)/*.tcl) \
	tools/synth.tcl

.PHONY: rev12-synth rev12-synth-inputs
rev12-synth: $(REV12_SYNTH_DIR)/wmsp_chip.v

# Renew the stamp only when LANES or the content of an input changes
$(REV12_SYNTH_DIR)/inputs.sha256: rev12-synth-inputs $(REV12_SRC)/design.json
	@mkdir -p $(@D)
	@{ echo "LANES $(LANES)"; sha256sum $(REV12_SYNTH_INPUTS) $$(sed -e 's@//.*@@' $(REV12_SRC)/wmsp.f); } > $@.$$$$; \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(REV12_SYNTH_DIR)/wmsp_chip.v: $(REV12_SYNTH_DIR)/inputs.sha256
	@echo "synth: revision 1.2 copy at $(GRADE_PERIOD_NS) ns, LANES=$(LANES), log in $(REV12_SYNTH_DIR)/synth.log"
	@gatesyn tools/synth.tcl $(LANES) $(REV12_SYNTH_DIR) $(REV12_SRC)/wmsp.f $(GRADE_SDC) > $(REV12_SYNTH_DIR)/synth.log 2>&1 || \
	    { tail -n 20 $(REV12_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(REV12_SYNTH_DIR)/synth.log || true
	@cat $(REV12_SYNTH_DIR)/cells.txt
