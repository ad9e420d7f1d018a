# Revision 1.1 sources
# The 1.0 RTL and benches stay as they are, so that make rebuilds the 1.0
# database. Revision 1.1 is a patch that make applies to copies in build/.

REV11 := build/rev1.1
REV11_PATCHES := eco/rev1.1/rtl.patch $(wildcard eco/rev1.1/tb.patch)
REV11_STAMP := $(REV11)/patched
REV11_FILES := $(addprefix $(REV11)/,rtl/hjt_bank.sv rtl/hjt_csr.sv rtl/hjt_slice.sv \
    tb/hjt_ref_model.sv tb/hjt_slice_tb.sv tb/unit/hjt_axil_csr_tb.sv)

.PHONY: rev-1.1

rev-1.1: $(REV11_STAMP)

# Patch a fresh copy and swap it in whole
$(REV11_STAMP): $(REV11_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/unit/*.sv)
	@echo "rev-1.1: applying $(REV11_PATCHES)"
	rm -rf $(REV11).new
	mkdir -p $(REV11).new
	cp -r rtl tb $(REV11).new/
	for patch in $(REV11_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(REV11).new < $$patch || exit 1; \
	done
	touch $(REV11).new/patched
	rm -rf $(REV11)
	mv $(REV11).new $(REV11)

$(REV11_FILES) $(abspath $(REV11_FILES)): $(REV11_STAMP)
