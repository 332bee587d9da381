CHECK_DB ?= $(BUILD)/final.odb
CHECK_DIR ?= $(BUILD)/checks
CHECK_OPENROAD := openroad -exit -no_init -threads 1
CHECK_TIMEOUT ?= 3600
IVERILOG := iverilog -g2012

# The kit ships behavioural models of its RVT cells only.
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_SEQ_MODEL := $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_MODELS := $(addprefix $(KIT_VERILOG)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
	OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v) $(KIT_SEQ_MODEL)
MACRO_MODELS := $(wildcard tb/macros/*.sv)

.PHONY: own-checks own-checks-fails check-xstate check-xstate-fails check-utilization \
	check-utilization-fails check-slvt check-slvt-fails check-pins check-pins-fails \
	check-scan-shift check-scan-shift-fails

own-checks: check-xstate check-utilization check-slvt check-pins check-scan-shift

own-checks-fails: check-xstate-fails check-utilization-fails check-slvt-fails check-pins-fails \
	check-scan-shift-fails

# VERDICTS
# $(call verdict,NAME,LOG,STATUS) shows the check's lines and fails unless it
# printed its PASS line and exited cleanly.
verdict = grep -E '^$(1)( PASS| FAIL|:)' $(2) | head -40; \
	if [ $(3) -ne 0 ] || ! grep -q '^$(1) PASS' $(2); then \
	  grep -q '^$(1) FAIL' $(2) || echo "$(1) FAIL: no verdict (exit $(3)), see $(2)"; \
	  exit 1; \
	fi

# $(call planted,NAME,LOG,STATUS,SYMPTOM) passes only when the check failed on
# its planted fault and printed that fault's symptom.
planted = grep -E '^$(1)( PASS| FAIL|:)' $(2) | head -20; \
	if [ $(3) -ne 0 ] && grep -q '^$(1) FAIL' $(2) && grep -qE '$(4)' $(2); then \
	  echo "$(1) planted failure seen"; \
	else \
	  echo "$(1) planted failure missed"; \
	  exit 1; \
	fi

need_db = test -f $(1) || { echo "$(2) FAIL: $(1) does not exist"; exit 1; }

# FOUR-STATE SIMULATION
# The first pclk edge comes once before and once after the core leaves reset,
# which is 6.9 ns after power-up with both resets at their minimum length.
XSTATE_RISES := 6.0 9.5

# $(call xstate_run,RTL_DIR,WORK_DIR,RISES,JUDGE,SYMPTOM)
define xstate_run
@command -v iverilog > /dev/null || { echo "XSTATE FAIL: iverilog is missing (Debian package iverilog)"; exit 1; }
@mkdir -p $(2)
@RTL_DIR=$(1) RTL_VERILOG=$(2)/rtl.v $(YOSYS) -q -l $(2)/yosys.log -c flow/checks/rtl_verilog.tcl > /dev/null 2>&1 || \
	{ echo "XSTATE FAIL: Yosys did not write the RTL, see $(2)/yosys.log"; exit 1; }
@$(IVERILOG) -o $(2)/sim.vvp -s gts_reset_x_tb tb/checks/gts_reset_x_tb.sv $(2)/rtl.v $(MACRO_MODELS) $(KIT_SEQ_MODEL) \
	> $(2)/iverilog.log 2>&1 || { echo "XSTATE FAIL: Icarus did not compile, see $(2)/iverilog.log"; exit 1; }
@failed=0; \
	for rise in $(3); do \
	  timeout $(CHECK_TIMEOUT) vvp -n $(2)/sim.vvp +pclk_rise_ns=$$rise > $(2)/run_$$rise.log 2>&1; status=$$?; \
	  grep -E '^XSTATE' $(2)/run_$$rise.log | sed -E "s/^XSTATE (PASS|FAIL):/XSTATE: pclk from $$rise ns, \1:/"; \
	  if [ $$status -eq 124 ]; then echo "XSTATE: pclk from $$rise ns, timed out after $(CHECK_TIMEOUT) s"; fi; \
	  if [ $$status -ne 0 ] || ! grep -q '^XSTATE PASS' $(2)/run_$$rise.log; then failed=$$((failed + 1)); fi; \
	done > $(2)/xstate.log; \
	if [ $$failed -eq 0 ]; then echo "XSTATE PASS: no control output unknown after reset, pclk from $(3) ns" >> $(2)/xstate.log; \
	else echo "XSTATE FAIL: $$failed of $(words $(3)) runs failed (pclk from $(3) ns)" >> $(2)/xstate.log; fi; \
	$(call $(4),XSTATE,$(2)/xstate.log,$$failed,$(5))
endef

check-xstate:
	$(call xstate_run,rtl,$(CHECK_DIR)/xstate,$(XSTATE_RISES),verdict)

# A copy of the RTL in which the banks' clear_done flag has lost its reset must
# show unknown readies. The run that passes on the clean RTL is used.
check-xstate-fails:
	@rm -rf $(CHECK_DIR)/xstate_plant && mkdir -p $(CHECK_DIR)/xstate_plant
	@cp -r rtl $(CHECK_DIR)/xstate_plant/rtl
	@sed -i '/^      clear_done <= 1.b0;$$/d' $(CHECK_DIR)/xstate_plant/rtl/gts_bank_state.sv
	@! cmp -s rtl/gts_bank_state.sv $(CHECK_DIR)/xstate_plant/rtl/gts_bank_state.sv || \
		{ echo "XSTATE planted failure missed: the reset of clear_done was not found"; exit 1; }
	$(call xstate_run,$(CHECK_DIR)/xstate_plant/rtl,$(CHECK_DIR)/xstate_plant,$(firstword $(XSTATE_RISES)),planted,unknown samples of the control outputs)

# UTILIZATION
check-utilization:
	@$(call need_db,$(CHECK_DB),UTILIZATION)
	@mkdir -p $(CHECK_DIR)
	@CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) flow/checks/check_utilization.tcl > $(CHECK_DIR)/utilization.log 2>&1; \
		status=$$?; $(call verdict,UTILIZATION,$(CHECK_DIR)/utilization.log,$$status)

# A copy of the database with a tenth cut off the core must fail.
check-utilization-fails:
	@$(call need_db,$(CHECK_DB),UTILIZATION)
	@mkdir -p $(CHECK_DIR)
	@CHECK_DB=$(CHECK_DB) BAD_DB=$(CHECK_DIR)/small_core.odb $(CHECK_OPENROAD) flow/checks/plant_small_core.tcl \
		> $(CHECK_DIR)/plant_small_core.log 2>&1
	@CHECK_DB=$(CHECK_DIR)/small_core.odb $(CHECK_OPENROAD) flow/checks/check_utilization.tcl \
		> $(CHECK_DIR)/utilization_plant.log 2>&1; \
		status=$$?; $(call planted,UTILIZATION,$(CHECK_DIR)/utilization_plant.log,$$status,at the floorplan)

# SLVT SHARE
check-slvt:
	@$(call need_db,$(CHECK_DB),SLVT)
	@mkdir -p $(CHECK_DIR)
	@CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) flow/checks/check_slvt.tcl > $(CHECK_DIR)/slvt.log 2>&1; \
		status=$$?; $(call verdict,SLVT,$(CHECK_DIR)/slvt.log,$$status)

# A copy of the database with a third of its instances swapped to SLVT must fail.
check-slvt-fails:
	@$(call need_db,$(CHECK_DB),SLVT)
	@mkdir -p $(CHECK_DIR)
	@CHECK_DB=$(CHECK_DB) BAD_DB=$(CHECK_DIR)/slvt.odb $(CHECK_OPENROAD) flow/checks/plant_slvt.tcl \
		> $(CHECK_DIR)/plant_slvt.log 2>&1
	@CHECK_DB=$(CHECK_DIR)/slvt.odb $(CHECK_OPENROAD) flow/checks/check_slvt.tcl > $(CHECK_DIR)/slvt_plant.log 2>&1; \
		status=$$?; $(call planted,SLVT,$(CHECK_DIR)/slvt_plant.log,$$status,% of [0-9]+ instances)

# PIN SIDES
check-pins:
	@$(call need_db,$(CHECK_DB),PINS)
	@mkdir -p $(CHECK_DIR)
	@CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) flow/checks/check_pins.tcl > $(CHECK_DIR)/pins.log 2>&1; \
		status=$$?; $(call verdict,PINS,$(CHECK_DIR)/pins.log,$$status)

# One copy of the database has prs0_valid on the east edge, another has
# scan_out[0] at the east end of the south edge. Both must fail.
check-pins-fails:
	@$(call need_db,$(CHECK_DB),PINS)
	@mkdir -p $(CHECK_DIR)
	@CHECK_DB=$(CHECK_DB) BAD_DB=$(CHECK_DIR)/pin_edge.odb $(CHECK_OPENROAD) flow/plant_wrong_pin.tcl \
		> $(CHECK_DIR)/plant_pin_edge.log 2>&1
	@CHECK_DB=$(CHECK_DIR)/pin_edge.odb $(CHECK_OPENROAD) flow/checks/check_pins.tcl > $(CHECK_DIR)/pins_edge.log 2>&1; \
		status=$$?; $(call planted,PINS,$(CHECK_DIR)/pins_edge.log,$$status,prs0_valid is on the east edge)
	@CHECK_DB=$(CHECK_DB) BAD_DB=$(CHECK_DIR)/pin_stretch.odb $(CHECK_OPENROAD) flow/checks/plant_pin_stretch.tcl \
		> $(CHECK_DIR)/plant_pin_stretch.log 2>&1
	@CHECK_DB=$(CHECK_DIR)/pin_stretch.odb $(CHECK_OPENROAD) flow/checks/check_pins.tcl > $(CHECK_DIR)/pins_stretch.log 2>&1; \
		status=$$?; $(call planted,PINS,$(CHECK_DIR)/pins_stretch.log,$$status,scan_out\[0\] lies outside the west 45%)

# SCAN SHIFT SIMULATION
# The LVT and SLVT cells share the function of their RVT twins, so the netlist
# is simulated with the RVT models under their names.
define scan_shift_run
@command -v iverilog > /dev/null || { echo "SCAN FAIL: iverilog is missing (Debian package iverilog)"; exit 1; }
@sed -E 's/^( *[A-Za-z0-9_]+)_ASAP7_75t_(L|SL) /\1_ASAP7_75t_R /' $(1)/netlist.v > $(1)/netlist_rvt.v
@$(IVERILOG) -o $(1)/shift.vvp -s gts_scan_shift_tb tb/checks/gts_scan_shift_tb.sv $(1)/netlist_rvt.v $(MACRO_MODELS) \
	$(KIT_MODELS) > $(1)/iverilog.log 2>&1 || { echo "SCAN FAIL: Icarus did not compile, see $(1)/iverilog.log"; exit 1; }
@timeout $(CHECK_TIMEOUT) vvp -n $(1)/shift.vvp $$(cat $(1)/chains.txt) > $(1)/shift.log 2>&1; status=$$?; \
	cat $(1)/netlist.log $(1)/shift.log > $(1)/scan.log; \
	if [ $$status -eq 124 ]; then echo "SCAN FAIL: timed out after $(CHECK_TIMEOUT) s" >> $(1)/scan.log; fi; \
	$(call $(2),SCAN,$(1)/scan.log,$$status,$(3))
endef

check-scan-shift:
	@$(call need_db,$(CHECK_DB),SCAN)
	@mkdir -p $(CHECK_DIR)/scan
	@CHECK_DB=$(CHECK_DB) SCAN_DIR=$(CHECK_DIR)/scan $(CHECK_OPENROAD) flow/checks/scan_netlist.tcl \
		> $(CHECK_DIR)/scan/netlist.log 2>&1; \
		status=$$?; test $$status -eq 0 || { $(call verdict,SCAN,$(CHECK_DIR)/scan/netlist.log,$$status); }
	$(call scan_shift_run,$(CHECK_DIR)/scan,verdict)

# A netlist in which the middle flop of chain 3 takes its scan input from two
# flops back must fail against the chain lengths of the clean database.
check-scan-shift-fails:
	@$(call need_db,$(CHECK_DB),SCAN)
	@mkdir -p $(CHECK_DIR)/scan_plant
	@CHECK_DB=$(CHECK_DB) SCAN_DIR=$(CHECK_DIR)/scan_plant $(CHECK_OPENROAD) flow/checks/scan_netlist.tcl \
		> $(CHECK_DIR)/scan_plant/netlist.log 2>&1; \
		status=$$?; test $$status -eq 0 || { $(call verdict,SCAN,$(CHECK_DIR)/scan_plant/netlist.log,$$status); }
	@CHECK_DB=$(CHECK_DB) BAD_NETLIST=$(CHECK_DIR)/scan_plant/netlist.v $(CHECK_OPENROAD) flow/checks/plant_broken_chain.tcl \
		> $(CHECK_DIR)/scan_plant/plant.log 2>&1 || { echo "SCAN planted failure missed: no broken netlist"; exit 1; }
	$(call scan_shift_run,$(CHECK_DIR)/scan_plant,planted,chain 3 of)
