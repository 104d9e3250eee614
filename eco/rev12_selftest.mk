# Selftest of the revision 1.2 bench

# See the revision 1.2 checks fail on revision 1.1's RTL: revision 1.2's
# bench patch on top of revision 1.1's copy, in a folder of its own, with the
# grade's core period as in the revision 1.2 copy. Every failed run must
# fail on a revision 1.2 check, and both the out_stall and the REVISION
# checks must fail.
REV12_SELFTEST_BUILD = build/r12-selftest
REV12_SELFTEST_PATCHES = eco/rev11_rtl.patch eco/rev11_bench.patch eco/rev12_bench.patch
REV12_SELFTEST_OUT = build/signoff/r12-selftest
REV12_SELFTEST_ERRORS = BENCH ERROR: .*\(out_stall\|REVISION\)

.PHONY: rev12-bench-selftest
rev12-bench-selftest:
	@$(MAKE) --no-print-directory rev12-src REV12_BUILD=$(REV12_SELFTEST_BUILD) \
	    REV12_PATCHES="$(REV12_SELFTEST_PATCHES)"
	@echo "rev12-bench-selftest: bench of revision 1.2 on revision 1.1's RTL, log in $(REV12_SELFTEST_BUILD)/selftest.log"
	@if signoff run signoff/wmsp_125_rev12.toml -D rev12=$(REV12_SELFTEST_BUILD) --only design,bench -j 4 \
	    --out $(REV12_SELFTEST_OUT) > $(REV12_SELFTEST_BUILD)/selftest.log 2>&1; then \
	    tail -n 5 $(REV12_SELFTEST_BUILD)/selftest.log; \
	    echo "rev12-bench-selftest: FAIL, the bench passed revision 1.1's RTL"; exit 1; \
	fi
	@grep -q '^PASS  *design' $(REV12_SELFTEST_BUILD)/selftest.log || \
	    { tail -n 20 $(REV12_SELFTEST_BUILD)/selftest.log; \
	      echo "rev12-bench-selftest: FAIL, the design check did not pass"; exit 1; }
	@status=0; \
	for log in $$(grep -l '^BENCH FAIL' $(REV12_SELFTEST_OUT)/bench/run.*.log); do \
	    grep -q '$(REV12_SELFTEST_ERRORS)' $$log || \
	        { grep -m 3 'BENCH ERROR' $$log; echo "rev12-bench-selftest: $$log failed for another reason"; status=1; }; \
	done; \
	grep -h -m 3 'BENCH ERROR: .*out_stall' $(REV12_SELFTEST_OUT)/bench/run.*.log || \
	    { echo "rev12-bench-selftest: no out_stall check failed"; status=1; }; \
	grep -h -m 2 'BENCH ERROR: .*REVISION' $(REV12_SELFTEST_OUT)/bench/run.*.log || \
	    { echo "rev12-bench-selftest: no REVISION check failed"; status=1; }; \
	if [ $$status -eq 0 ]; then \
	    echo "rev12-bench-selftest: PASS, the out_stall and REVISION checks failed on revision 1.1's RTL"; \
	else \
	    tail -n 20 $(REV12_SELFTEST_BUILD)/selftest.log; \
	    echo "rev12-bench-selftest: FAIL"; exit 1; \
	fi
