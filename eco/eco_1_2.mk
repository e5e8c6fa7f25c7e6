# Release 1.2: the ERASURE interrupt cause and ID version 0x03, made in the metal layers alone on
# the spare cells of release 1.1's routed layout. Releases 1.0 and 1.1 stay as they are; the 1.2
# RTL and bench changes are patches applied on top of 1.1's patched copy.

ECO12_DIR ?= build/eco_1_2
REVB12_DIR ?= build/revb_1_2
ECO12_SRC := $(ECO12_DIR)/src
ECO12_PATCHES := eco/rtl_1_2.patch $(wildcard eco/bench_1_2.patch)
ECO12_DESIGN := $(ECO12_SRC)/design.json
export ECO12_DIR REVB12_DIR

.PHONY: eco-1-2-source

# 1.1's patched copy with the four-state bench beside it, then the 1.2 patches
eco-1-2-source: $(ECO12_DESIGN)
$(ECO12_DESIGN): $(ECO_DESIGN) $(ECO12_PATCHES) tests/xprop_tb.sv
	rm -rf $(ECO12_SRC)
	mkdir -p $(ECO12_SRC)/tests
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO12_SRC)/
	cp tests/xprop_tb.sv $(ECO12_SRC)/tests/
	for patch in $(ECO12_PATCHES); do patch -d $(ECO12_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed -e 's|"rtl/|"$(ECO12_SRC)/rtl/|' -e 's|"tb/|"$(ECO12_SRC)/tb/|' design.json > $@.new
	mv $@.new $@
