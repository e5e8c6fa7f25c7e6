# Release 1.3's testbench against 1.2's RTL and against the 1.3 copy

BENCH13_TEST_DIR := build/bench_1_3_test
BENCH13_TEST_SRC := $(BENCH13_TEST_DIR)/src
BENCH13_TEST_DESIGN := $(BENCH13_TEST_SRC)/design.json
BENCH13_CELLS := $(BENCH13_TEST_DIR)/kit_cells.v

# The framing run of the locked run list, with the first clock's period added last as sign-off adds it
BENCH13_FRAMING = $(shell python3 -c 'import json; design = json.load(open("design.json")); \
    print(next(run for run in design["bench"]["plusargs"] if "test=framing" in run), \
          "+period_ns=%g" % design["clocks"][0]["period_ns"])')

# 1.2's copy with the 1.3 bench patch alone
$(BENCH13_TEST_DESIGN): $(ECO12_DESIGN) eco/bench_1_3.patch
	rm -rf $(BENCH13_TEST_SRC)
	mkdir -p $(BENCH13_TEST_SRC)
	cp -r $(ECO12_SRC)/rtl $(ECO12_SRC)/tb $(BENCH13_TEST_SRC)/
	patch -d $(BENCH13_TEST_SRC) -p1 --no-backup-if-mismatch < eco/bench_1_3.patch
	sed -e 's|"rtl/|"$(BENCH13_TEST_SRC)/rtl/|' -e 's|"tb/|"$(BENCH13_TEST_SRC)/tb/|' design.json > $@.new
	mv $@.new $@

# Plain models of the two kit cells that the RTL names. The kit's own models race at the reset
# synchronizers, where both stages then change at one edge.
$(BENCH13_CELLS): eco/eco_1_3_bench.mk
	@mkdir -p $(@D)
	printf '%s\n' '`timescale 1ns/1ps' \
	    'module sky130_fd_sc_hd__dfxtp_1 (input CLK, input D, output reg Q);' \
	    '  always @(posedge CLK) Q <= D;' \
	    'endmodule' \
	    'module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);' \
	    '  reg enable;' \
	    '  always @(CLK or GATE or SCE) if (!CLK) enable = GATE | SCE;' \
	    '  assign GCLK = CLK & enable;' \
	    'endmodule' > $@

# Each case and phase of the codeword starts after a FRAME write in lock, as 1.2 frames them
BENCH13_REFUSED := 'CODEWORD_LENGTH 64 to 32, visit 4064 out in R \+ 5: visit 4064 in cycle [0-9]+ \(R \+ 5\): dec_valid 1 dec_cw_start 1 dec_symbol [0-9a-f]+, expected 1 0 ' \
                   'CODEWORD_LENGTH 64 to 32, visit 4064 out in R \+ 6: visit 4064 in cycle [0-9]+ \(R \+ 6\): dec_valid 1 dec_cw_start 1 dec_symbol [0-9a-f]+, expected 1 0 ' \
                   'CODEWORD_LENGTH 112 to 48, visit 4400 out in R \+ 5: visit 4400 in cycle [0-9]+ \(R \+ 5\): dec_valid 1 dec_cw_start 0 dec_symbol [0-9a-f]+, expected 1 1 ' \
                   'CODEWORD_LENGTH 112 to 48, visit 4400 out in R \+ 6: visit 4400 in cycle [0-9]+ \(R \+ 6\): dec_valid 1 dec_cw_start 0 dec_symbol [0-9a-f]+, expected 1 1 '

.PHONY: bench-1-3-test

# The framing run must fail on 1.2's RTL with those four errors and no other, then pass on the 1.3 copy
bench-1-3-test: $(BENCH13_TEST_DESIGN) $(ECO13_DESIGN) $(BENCH13_CELLS)
	$(MAKE) --no-print-directory bench-run BENCH_RUN_DESIGN=$(BENCH13_TEST_DESIGN) BENCH_RUN_DIR=$(BENCH13_TEST_DIR)/rtl_1_2 \
	    BENCH_RUN_MODELS="$(BENCH13_CELLS) $(BENCH13_TEST_SRC)/tb/sram_model.v" BENCH_RUN_PLUSARGS="$(BENCH13_FRAMING)"
	test "$$(cat $(BENCH13_TEST_DIR)/rtl_1_2/exit_status)" != 0
	for expected in $(BENCH13_REFUSED); do \
	    grep -qE "$$expected" $(BENCH13_TEST_DIR)/rtl_1_2/run.log || { echo "not refused: $$expected"; exit 1; }; done
	grep -qx '4 errors' $(BENCH13_TEST_DIR)/rtl_1_2/run.log
	$(MAKE) --no-print-directory bench-run BENCH_RUN_DESIGN=$(ECO13_DESIGN) BENCH_RUN_DIR=$(BENCH13_TEST_DIR)/rtl_1_3 \
	    BENCH_RUN_MODELS="$(BENCH13_CELLS) $(ECO13_SRC)/tb/sram_model.v" BENCH_RUN_PLUSARGS="$(BENCH13_FRAMING)"
	test "$$(cat $(BENCH13_TEST_DIR)/rtl_1_3/exit_status)" = 0
	test "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH13_TEST_DIR)/rtl_1_3/run.log)" = "BENCH PASS"
	grep '^codeword starts' $(BENCH13_TEST_DIR)/rtl_1_3/run.log
	@echo "bench 1.3 test: 1.2's RTL refused in both cases and phases, the 1.3 copy passes"
