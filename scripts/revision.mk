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

# Revision 1.3 sources
# The revision 1.3 patches go on top of those of 1.1, in a folder of their own.
REV13 := build/rev1.3
REV13_PATCHES := $(REV11_PATCHES) eco/rev1.3/rtl.patch $(wildcard eco/rev1.3/tb.patch)
REV13_STAMP := $(REV13)/patched
REV13_FILES := $(addprefix $(REV13)/,rtl/hjt_bank.sv rtl/hjt_csr.sv rtl/hjt_slice.sv \
    tb/hjt_ref_model.sv tb/hjt_slice_tb.sv tb/unit/hjt_axil_csr_tb.sv)

.PHONY: rev-1.3

rev-1.3: $(REV13_STAMP)

$(REV13_STAMP): $(REV13_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/unit/*.sv)
	@echo "rev-1.3: applying $(REV13_PATCHES)"
	rm -rf $(REV13).new
	mkdir -p $(REV13).new
	cp -r rtl tb $(REV13).new/
	for patch in $(REV13_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(REV13).new < $$patch || exit 1; \
	done
	touch $(REV13).new/patched
	rm -rf $(REV13)
	mv $(REV13).new $(REV13)

$(REV13_FILES) $(abspath $(REV13_FILES)): $(REV13_STAMP)

# Revision 1.5 sources
# The revision 1.5 patches go on top of those of 1.3, in a folder of their own.
REV15 := build/rev1.5
REV15_PATCHES := $(REV13_PATCHES) eco/rev1.5/rtl.patch $(wildcard eco/rev1.5/tb.patch)
REV15_STAMP := $(REV15)/patched
REV15_FILES := $(addprefix $(REV15)/,rtl/hjt_bank.sv rtl/hjt_csr.sv rtl/hjt_slice.sv rtl/hjt_stream_in.sv \
    rtl/hjt_out_buffer.sv tb/hjt_ref_model.sv tb/hjt_slice_tb.sv tb/unit/hjt_axil_csr_tb.sv)

.PHONY: rev-1.5

rev-1.5: $(REV15_STAMP)

$(REV15_STAMP): $(REV15_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/unit/*.sv)
	@echo "rev-1.5: applying $(REV15_PATCHES)"
	rm -rf $(REV15).new
	mkdir -p $(REV15).new
	cp -r rtl tb $(REV15).new/
	for patch in $(REV15_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(REV15).new < $$patch || exit 1; \
	done
	touch $(REV15).new/patched
	rm -rf $(REV15)
	mv $(REV15).new $(REV15)

$(REV15_FILES) $(abspath $(REV15_FILES)): $(REV15_STAMP)
