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
