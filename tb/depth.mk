DEPTH_DIR    := build/bench/depth
DEPTH_RTL    := rtl/gts_pkg.sv $(filter-out rtl/gts_pkg.sv,$(wildcard rtl/*.sv))
DEPTH_BENCH  := model/gts_ref_model.sv tb/gts_bench_pkg.sv tb/bletilla_gts_tb.sv
DEPTH_MACROS := $(wildcard tb/macros/*.sv)
DEPTH_FLAGS  := --binary --timing --timescale 1ns/1ps -O1 -j 4 -Wno-fatal -Wno-lint -Wno-style \
                -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module bletilla_gts_tb +define+GTS_DEPTH_SWEEP

.PHONY: bench-depth

# The kit's clock gate model is built from UDPs that Verilator does not take, so a
# latch-and-gate model of the same cell stands in for it.
$(DEPTH_DIR)/icg.sv:
	mkdir -p $(DEPTH_DIR)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic enabled;' \
	  '  always_latch if (!CLK) enabled = ENA | SE;' \
	  '  assign GCLK = CLK & enabled;' \
	  'endmodule' > $@

$(DEPTH_DIR)/depth%/bench: $(DEPTH_RTL) $(DEPTH_MACROS) $(DEPTH_BENCH) $(DEPTH_DIR)/icg.sv
	verilator $(DEPTH_FLAGS) -GLOCK_DEPTH=$* --Mdir $(DEPTH_DIR)/depth$* -o bench \
	  $(DEPTH_RTL) $(DEPTH_MACROS) $(DEPTH_DIR)/icg.sv $(DEPTH_BENCH) > $(DEPTH_DIR)/build$*.log

bench-depth: $(DEPTH_DIR)/depth24/bench $(DEPTH_DIR)/depth48/bench
	for depth in 24 48; do \
	  echo "LOCK_DEPTH=$$depth"; \
	  $(DEPTH_DIR)/depth$$depth/bench +test=workload +period_ns=1.25 | grep -E '^(LOCK_PEAK|FIGURE|BENCH)'; \
	done
