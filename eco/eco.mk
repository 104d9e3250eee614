# Revision 1.1: the revision register as a functional ECO on the release 1.0
# layout. The frozen RTL and bench stay as they are; the patches in eco/ are
# applied to a copy under build/, which the ECO's synthesis, bench and
# sign-off configuration read.

ECO_BUILD ?= build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPY_INPUTS = design.json rtl/wmsp.f $(wildcard rtl/*.sv) $(wildcard tb/*.sv) \
	$(ECO_PATCHES) eco/design_copy.py

.PHONY: eco-src eco-inputs

eco-src: $(ECO_SRC)/design.json

# Renew the stamp only when the content of an input changes
$(ECO_BUILD)/src.sha256: eco-inputs
	@mkdir -p $(@D)
	@sha256sum $(ECO_COPY_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copy the RTL and bench, apply every patch, and write the copy's file list
# and design description with the paths of the copy
$(ECO_SRC)/design.json: $(ECO_BUILD)/src.sha256
	@echo "eco: patched copy in $(ECO_SRC)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || \
	        { echo "eco: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@sed -e 's@^\(rtl/\)@$(ECO_SRC)/\1@' rtl/wmsp.f > $(ECO_SRC)/wmsp.f
	@python3 eco/design_copy.py design.json $(ECO_SRC) > $(ECO_SRC)/design.json.new
	@mv $(ECO_SRC)/design.json.new $@
