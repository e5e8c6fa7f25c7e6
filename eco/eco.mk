# Release 1.1: a functional change made as an ECO on release 1.0's routed layout. The 1.0 RTL and
# flow stay as they are; the changed RTL and bench are patches applied to a copy in the ECO's own
# build folder, and the layout change is a script on 1.0's routed database. The recipes that run
# the synthesis and layout tools are in tools/tools.mk.

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_DESIGN := $(ECO_SRC)/design.json
export ECO_DIR

.PHONY: eco-source

# Patched copy of the RTL, the bench and the design description, whose files then point into it
eco-source: $(ECO_DESIGN)
$(ECO_DESIGN): design.json $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.v)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed -e 's|"rtl/|"$(ECO_SRC)/rtl/|' -e 's|"tb/|"$(ECO_SRC)/tb/|' design.json > $@.new
	mv $@.new $@
