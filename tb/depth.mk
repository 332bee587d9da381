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

# SIGN-OFF RUNS
# The twelve bench runs of design.json, on a bench built as for the depth
# sweep but at the RTL's own LOCK_DEPTH. Each run also takes the cases that
# folded_cases in tb/bletilla_gts_tb.sv lists against it.
RUNS_DIR    := build/bench/runs
BENCH_FLAGS := $(filter-out +define+GTS_DEPTH_SWEEP,$(DEPTH_FLAGS))
BENCH_RUNS  := $(patsubst +test=%,%,$(shell grep -o '+test=[a-z0-9_]*' design.json))

# Each run writes TEST.log in the bench's folder and shows its verdict, the
# result lines of its cases and its first errors. The loop fails unless
# every run ends in BENCH PASS.
define run_bench
	@status=0; for test in $(2); do \
	  $(1)/bench +test=$$test +period_ns=1.25 > $(1)/$$test.log 2>&1; \
	  verdict=$$(grep '^BENCH' $(1)/$$test.log | tail -n 1); \
	  echo "$$test: $${verdict:-no verdict}"; \
	  { grep -E '^[a-z0-9_]+: ' $(1)/$$test.log; grep '^ERROR' $(1)/$$test.log | head -n 4; } | sed 's/^/  /'; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; exit $$status
endef

$(RUNS_DIR)/bench: $(DEPTH_RTL) $(DEPTH_MACROS) $(DEPTH_BENCH) $(DEPTH_DIR)/icg.sv
	verilator $(BENCH_FLAGS) --Mdir $(RUNS_DIR) -o bench \
	  $(DEPTH_RTL) $(DEPTH_MACROS) $(DEPTH_DIR)/icg.sv $(DEPTH_BENCH) > $(RUNS_DIR).log

.PHONY: bench-runs bench-misses

bench-runs: $(RUNS_DIR)/bench
	$(call run_bench,$(RUNS_DIR),$(BENCH_RUNS))

# LISTED MISSES
# Cases that fail on this RTL and so stay out of the sign-off runs.
# bench-misses fails while any of them does.
MISS_RUNS := commit_overtake

bench-misses: $(RUNS_DIR)/bench
	$(call run_bench,$(RUNS_DIR),$(MISS_RUNS))

# LIST ENGINE PROBE
# A bench of the sources with a probe bound into every bank's list engine and
# into the lock table. Each run prints, summed over the eight banks, the
# operations of each kind and the mean cycles that they hold the engine in
# each phase (by the phase's code), and the reasons why queued work or a lane
# waits.
PROBE_DIR   := build/probe_engine
PROBE_FILES := tb/probe/gts_link_probe.sv tb/probe/gts_lock_probe.sv
PROBE_RUNS  := workload rates cascade session

# A probe port bound to a name that the design no longer has would become an
# implicit net that reads zero and still builds, so the probes are built with
# that warning as an error.
PROBE_FLAGS := $(BENCH_FLAGS) -Wwarn-IMPLICIT -Werror-IMPLICIT

$(PROBE_DIR)/bench: $(DEPTH_RTL) $(DEPTH_MACROS) $(DEPTH_BENCH) $(DEPTH_DIR)/icg.sv $(PROBE_FILES)
	mkdir -p $(@D)
	verilator $(PROBE_FLAGS) --Mdir $(@D) -o bench \
	  $(DEPTH_RTL) $(DEPTH_MACROS) $(DEPTH_DIR)/icg.sv $(DEPTH_BENCH) $(PROBE_FILES) > $(@D).log

.PHONY: bench-probe-engine

bench-probe-engine: $(PROBE_DIR)/bench
	@for test in $(PROBE_RUNS); do \
	  $(PROBE_DIR)/bench +test=$$test +period_ns=1.25 > $(PROBE_DIR)/$$test.log 2>&1; \
	  echo "$$test: $$(grep '^BENCH' $(PROBE_DIR)/$$test.log | tail -n 1)"; \
	  awk -f tb/probe/probe_sum.awk $(PROBE_DIR)/$$test.log; \
	done

# DRAIN END PROBE
# The bench with a probe bound into the wheel. It reports every cycle in
# which an insertion onto the draining session list is granted while all
# draining lists show empty, whether the drain ended there, and insertions
# onto a drained list after its drain ended.
DRAIN_PROBE_DIR := build/probe_drain

$(DRAIN_PROBE_DIR)/bench: $(DEPTH_RTL) $(DEPTH_MACROS) $(DEPTH_BENCH) $(DEPTH_DIR)/icg.sv tb/probe/gts_drain_probe.sv
	mkdir -p $(@D)
	verilator $(PROBE_FLAGS) --Mdir $(@D) -o bench \
	  $(DEPTH_RTL) $(DEPTH_MACROS) $(DEPTH_DIR)/icg.sv $(DEPTH_BENCH) tb/probe/gts_drain_probe.sv > $(@D).log

.PHONY: bench-probe-drain

bench-probe-drain: $(DRAIN_PROBE_DIR)/bench
	$(DRAIN_PROBE_DIR)/bench +test=drain_race +period_ns=1.25 > $(DRAIN_PROBE_DIR)/drain_race.log 2>&1 || true
	@grep -E '^(PROBE|BENCH|drain_race:)' $(DRAIN_PROBE_DIR)/drain_race.log

# CLOSE PROBE
# The bench with a probe bound into the wheel and into every bank's list
# engine. It checks the tick, stamp, epochs and window of every close against
# the cycle in which it takes effect, follows each session pop that starts
# in the cycle after a drain has ended, and counts the cycles in which the
# session drain wants a pop while placements are queued. The cases of
# CLOSE_PROBE_CASES read its counts and fail when their situation was not
# reached or the rule broke.
CLOSE_PROBE_DIR   := build/probe_close
CLOSE_PROBE_CASES := held_close_tick drain_end_pop session_stream

$(CLOSE_PROBE_DIR)/bench: $(DEPTH_RTL) $(DEPTH_MACROS) $(DEPTH_BENCH) $(DEPTH_DIR)/icg.sv tb/probe/gts_close_probe.sv
	mkdir -p $(@D)
	verilator $(PROBE_FLAGS) --Mdir $(@D) -o bench \
	  $(DEPTH_RTL) $(DEPTH_MACROS) $(DEPTH_DIR)/icg.sv $(DEPTH_BENCH) tb/probe/gts_close_probe.sv > $(@D).log

.PHONY: bench-probe-close

bench-probe-close: $(CLOSE_PROBE_DIR)/bench
	$(call run_bench,$(CLOSE_PROBE_DIR),$(CLOSE_PROBE_CASES))

# KEEP PROBE
# The bench with a probe bound into every bank. At each modify that the state
# pipeline keeps without a placement it reads the node's link word and
# reports a time order kept in a later period whose node is not on a level 1
# or level 2 list, or a session order not on the session list of its epoch.
# The target fails unless every run passes with no such report and the runs
# together check keeps of both kinds.
KEEP_PROBE_DIR  := build/probe_keep
KEEP_PROBE_RUNS := rates workload race session

$(KEEP_PROBE_DIR)/bench: $(DEPTH_RTL) $(DEPTH_MACROS) $(DEPTH_BENCH) $(DEPTH_DIR)/icg.sv tb/probe/gts_keep_probe.sv
	mkdir -p $(@D)
	verilator $(PROBE_FLAGS) --Mdir $(@D) -o bench \
	  $(DEPTH_RTL) $(DEPTH_MACROS) $(DEPTH_DIR)/icg.sv $(DEPTH_BENCH) tb/probe/gts_keep_probe.sv > $(@D).log

.PHONY: bench-probe-keep

bench-probe-keep: $(KEEP_PROBE_DIR)/bench
	@status=0; period_total=0; session_total=0; for test in $(KEEP_PROBE_RUNS); do \
	  log=$(KEEP_PROBE_DIR)/$$test.log; \
	  $(KEEP_PROBE_DIR)/bench +test=$$test +period_ns=1.25 > $$log 2>&1; \
	  verdict=$$(grep '^BENCH' $$log | tail -n 1); \
	  summary=$$(grep '^KEEP_PROBE: ' $$log | tail -n 1); \
	  echo "$$test: $${verdict:-no verdict}"; \
	  echo "  $${summary:-no KEEP_PROBE line}"; \
	  grep '^ERROR' $$log | head -n 4 | sed 's/^/  /'; \
	  fields=$$(echo "$$summary" | sed -n 's/^KEEP_PROBE: \([0-9]*\) period keeps and \([0-9]*\) session keeps checked, \([0-9]*\) errors$$/\1 \2 \3/p'); \
	  set -- $$fields x x x; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	  test -n "$$fields" && test $$3 -eq 0 || status=1; \
	  ! grep -q '^ERROR' $$log || status=1; \
	  test -n "$$fields" && { period_total=$$((period_total + $$1)); session_total=$$((session_total + $$2)); }; \
	done; \
	echo "period keeps checked: $$period_total, session keeps checked: $$session_total"; \
	test $$period_total -gt 0 && test $$session_total -gt 0 || status=1; \
	exit $$status

# MEASUREMENTS
# Two stimuli outside the sign-off runs, each over seeds 1 to 4, which print
# MEASURE lines. The workload goes with new offers taking the banks in turn,
# with each channel only changing bank, and with each new offer also apart
# from the banks of the other channels' waiting offers. MEASURE_RTL can name
# another copy of the RTL, measured with this bench in a build folder of its
# own (MEASURE_DIR).
MEASURE_RTL   := rtl
MEASURE_DIR   := build/bench/measure
MEASURE_FILES := $(MEASURE_RTL)/gts_pkg.sv $(filter-out $(MEASURE_RTL)/gts_pkg.sv,$(wildcard $(MEASURE_RTL)/*.sv))
MEASURE_RUNS  := workload_offered,banks=turn workload_offered,banks=next workload_offered,banks=apart mix_spread
MEASURE_SEEDS := 1 2 3 4

$(MEASURE_DIR)/bench: $(MEASURE_FILES) $(DEPTH_MACROS) $(DEPTH_BENCH) $(DEPTH_DIR)/icg.sv
	mkdir -p $(@D)
	verilator $(BENCH_FLAGS) --Mdir $(@D) -o bench \
	  $(MEASURE_FILES) $(DEPTH_MACROS) $(DEPTH_DIR)/icg.sv $(DEPTH_BENCH) > $(@D).log

.PHONY: bench-measure

bench-measure: $(MEASURE_DIR)/bench
	@status=0; for run in $(MEASURE_RUNS); do for seed in $(MEASURE_SEEDS); do \
	  log=$(MEASURE_DIR)/$$(echo $$run | tr ',=' '__').$$seed.log; \
	  $(MEASURE_DIR)/bench +test=$$(echo $$run | sed 's/,/ +/g') +seed=$$seed +period_ns=1.25 > $$log 2>&1; \
	  verdict=$$(grep '^BENCH' $$log | tail -n 1); \
	  echo "$$run seed $$seed: $${verdict:-no verdict}"; \
	  { grep '^MEASURE' $$log; grep '^ERROR' $$log | head -n 4; } | sed 's/^/  /'; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; done; exit $$status

# ECO A HEAD WAIT PROBE
# The ECO A patched sources with a probe bound into every bank's state
# pipeline. It reports every event taken without a start in the cycle
# before, or with the fill mark of its flop unequal to that of the head,
# and prints the events and won fills that it checked in a HEAD_WAIT line.
# A run passes only with BENCH PASS, no ERROR line and a HEAD_WAIT line of
# at least one event and no error. Only race reaches fills that won against
# an expiry, so the target also fails when its runs see none.
ECO_A_SRC        := build/eco_a/src
ECO_A_PROBE_DIR  := build/probe_eco_a
ECO_A_PROBE_RUNS := race workload

# Each patch makes the copy anew, and Verilator then writes the same files
# and leaves the bench with its old date, so the bench is touched.
$(ECO_A_PROBE_DIR)/bench: $(ECO_A_SRC)/applied $(DEPTH_DIR)/icg.sv tb/probe/gts_head_wait_probe.sv
	mkdir -p $(@D)
	verilator $(PROBE_FLAGS) --Mdir $(@D) -o bench \
	  $(addprefix $(ECO_A_SRC)/,$(DEPTH_RTL) $(DEPTH_MACROS)) $(DEPTH_DIR)/icg.sv \
	  $(addprefix $(ECO_A_SRC)/,$(DEPTH_BENCH)) tb/probe/gts_head_wait_probe.sv > $(@D).log
	touch $@

.PHONY: bench-probe-eco-a

# The rule of the patched copy needs the content stamps of the top
# Makefile, so that copy is made by a make of its own first.
bench-probe-eco-a:
	$(MAKE) $(ECO_A_SRC)/applied
	$(MAKE) -f tb/depth.mk $(ECO_A_PROBE_DIR)/bench
	@status=0; won_total=0; for test in $(ECO_A_PROBE_RUNS); do \
	  log=$(ECO_A_PROBE_DIR)/$$test.log; \
	  $(ECO_A_PROBE_DIR)/bench +test=$$test +period_ns=1.25 > $$log 2>&1; \
	  verdict=$$(grep '^BENCH' $$log | tail -n 1); \
	  summary=$$(grep '^HEAD_WAIT: ' $$log | tail -n 1); \
	  echo "$$test: $${verdict:-no verdict}"; \
	  echo "  $${summary:-no HEAD_WAIT line}"; \
	  grep '^ERROR' $$log | head -n 4 | sed 's/^/  /'; \
	  fields=$$(echo "$$summary" | sed -n 's/^HEAD_WAIT: \([0-9]*\) events checked, \([0-9]*\) won fills, \([0-9]*\) errors$$/\1 \2 \3/p'); \
	  set -- $$fields 0 0 0; events=$$1; won=$$2; errors=$$3; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	  test -n "$$fields" && test $$events -gt 0 && test $$errors -eq 0 || status=1; \
	  ! grep -q '^ERROR' $$log || status=1; \
	  won_total=$$((won_total + won)); \
	done; \
	echo "won fills checked: $$won_total"; \
	test $$won_total -gt 0 || status=1; \
	exit $$status
