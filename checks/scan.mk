# Scan capture check

.PHONY: check-scan-capture check-scan-capture-selftest
check-scan-capture:
	@SCAN_CHAINS=$(CHECK_CHAINS) checks/scan_capture.sh

# Fail on scan_en held low for two scan cycles, and on a stuck group enable
check-scan-capture-selftest:
	$(call expect_failure,check-scan-capture-twice,\
	    SCAN_CAPTURE_CYCLES=2 SCAN_CHAINS=$(CHECK_CHAINS) CHECK_BUILD=$(CHECK_BUILD)/selftest \
	    checks/scan_capture.sh,\
	    ^scan-capture: group [0-3] .* capture edges 2,)
	$(call expect_failure,check-scan-capture-stuck,\
	    SCAN_CAPTURE_FAULT=$(CHECK_CASES)/scan_capture_stuck.sv SCAN_CHAINS=$(CHECK_CHAINS) \
	    CHECK_BUILD=$(CHECK_BUILD)/selftest checks/scan_capture.sh,\
	    ^scan-capture: group 2 .* no capture edge)

# Fail on a clock gate of the ADC FIFO stuck open, in a layout with gates
.PHONY: check-scan-capture-gate-selftest
check-scan-capture-gate-selftest:
	$(call expect_failure,check-scan-capture-gate,\
	    SCAN_CAPTURE_FAULT=$(CHECK_CASES)/scan_capture_gate_open.sv SCAN_CHAINS=$(CHECK_CHAINS) \
	    CHECK_BUILD=$(CHECK_BUILD)/selftest checks/scan_capture.sh,\
	    ^scan-capture: group [0-3] .* errors [0-9]+ load. [1-9][0-9]* unload)

# Fail on a map whose chains 1 and 2 name each other's pads and state a
# length one short. The bad map is made from the chain map under test.
.PHONY: check-scan-map-selftest
check-scan-map-selftest:
	@mkdir -p $(CHECK_BUILD)/selftest
	@awk -F, -v OFS=, 'NR == 1 { print "chain,order,instance,x_um,y_um,group,scan_clock,scan_in_pad,scan_out_pad,length"; next } \
	    NR == FNR { count[$$1]++; next } FNR > 1 { other = ($$1 == 1) ? 2 : ($$1 == 2) ? 1 : $$1; \
	    print $$1, $$2, $$3, $$4, $$5, $$1, "scan_clk" $$1, "u_pad_scan_in_" other, "u_pad_scan_out_" other, count[$$1] - 1 }' \
	    $(CHECK_CHAINS) $(CHECK_CHAINS) > $(CHECK_BUILD)/selftest/chains_bad_pads.csv
	$(call expect_failure,check-scan-map,\
	    SCAN_CHAINS=$(CHECK_BUILD)/selftest/chains_bad_pads.csv CHECK_BUILD=$(CHECK_BUILD)/selftest checks/scan_shift.sh,\
	    ^scan: chain 1 .* errors [1-9][0-9]* pad.* FAIL$$)
