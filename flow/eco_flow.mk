# ECO REVISIONS
# A revision REV comes from eco/REV.patch and builds in build/bletilla_gts_REV.
# Its sources are the patched copy in build/REV/src.
ECO_REVS ?= $(patsubst eco/%.patch,%,$(wildcard eco/*.patch))
# The base routed database after its ECO and closing stages, without fillers.
ECO_BASE_DB ?= $(BUILD)/close.odb
ECO_BASE_SYNTH ?= $(BUILD)/synth.v
ECO_THREADS ?= 4
ECO_LIMIT ?= 300
ECO_OPENROAD := openroad -exit -no_init -threads $(ECO_THREADS)
ECO_TIME := /usr/bin/time -f "%C: %e s, %M kB peak"

.PHONY: eco-revisions check-eco-size-fails

# Every stage result is kept, though make reaches most of them through
# pattern rules alone.
.PRECIOUS: build/$(DESIGN)_%/synth.v build/$(DESIGN)_%/eco.patch build/$(DESIGN)_%/eco_placed.done \
	build/$(DESIGN)_%/eco_routed.done build/$(DESIGN)_%/eco_close.done build/$(DESIGN)_%/final.done \
	build/$(DESIGN)_eco_a/eco_repaired.done build/$(DESIGN)_eco_a/eco_rerouted.done

eco-revisions: $(foreach rev,$(ECO_REVS),build/$(DESIGN)_$(rev)/eco_placed.done)

# SYNTHESIS OF THE PATCHED RTL
# The synthesis script finds its sources next to itself, so it runs unchanged
# from a copy beside the patched RTL and its netlist is moved out after.
build/$(DESIGN)_%/synth.v: build/%/src/applied $(call content,flow/setup.tcl flow/synth.tcl) $(YOSYS_KEY)
	rm -rf build/$*/src/flow build/$*/src/build && mkdir -p build/$*/src/flow $(@D)/reports $(@D)/logs
	cp flow/setup.tcl flow/synth.tcl build/$*/src/flow/
	cd build/$*/src && test "$$(ls rtl/*.sv | sort)" = "$$(sort rtl/files.f)" || \
		{ echo "build/$*/src/rtl/files.f does not list exactly its rtl/*.sv"; exit 1; }
	$(ECO_TIME) $(YOSYS) -c build/$*/src/flow/synth.tcl > $(@D)/logs/synth.log 2>&1 || \
		{ tail -20 $(@D)/logs/synth.log; exit 1; }
	cp build/$*/src/build/$(DESIGN)/reports/* $(@D)/reports/
	mv build/$*/src/build/$(DESIGN)/synth.v $@
	@cat $(@D)/reports/synth_cells.txt

# CHANGED REGISTERS
# The patch lists the registers whose fan-in differs from the base netlist
# and the new cones that feed them. ECO_REGISTERS_REV, where an ECO states
# its registers, must name exactly the registers that the comparison finds.
# ECO_SIGNALS_REV names kept nets of the new logic with their base values.
# The hash seed is fixed because the search walks sets, whose order would
# otherwise change the points from one run to the next.
ECO_SIGNALS_eco_a := u_lock_table.fill_wins=0

build/$(DESIGN)_%/eco.patch: build/$(DESIGN)_%/synth.v $(call stamp_of,$(ECO_BASE_SYNTH)) \
		$(call content,flow/eco_diff.py flow/eco_equiv.tcl flow/setup.tcl) $(call settings,ECO_REGISTERS_% ECO_SIGNALS_%) \
		$(YOSYS_KEY)
	PYTHONHASHSEED=0 $(ECO_TIME) python3 flow/eco_diff.py $(ECO_BASE_SYNTH) $< $@.part --work $(@D)/equiv \
		--equiv-script flow/eco_equiv.tcl --registers "$(ECO_REGISTERS_$*)" --signals "$(ECO_SIGNALS_$*)" \
		> $(@D)/logs/eco_diff.log 2>&1 || { tail -5 $(@D)/logs/eco_diff.log; exit 1; }
	@grep -E "^ECO_DIFF: [0-9]" $(@D)/logs/eco_diff.log
	mv $@.part $@

# PATCHED DATABASE
# The patch stage ends with the incremental global route. Detailed routing
# of this design needs about 45 GB, so it is a stage of its own.
ECO_SCRIPT ?=

build/$(DESIGN)_%/eco_placed.done: build/$(DESIGN)_%/eco.patch $(call stamp_of,$(ECO_BASE_DB)) \
		$(call content,$(FLOW_COMMON) flow/eco_lib.tcl flow/eco_spares.tcl flow/checks/scan_chains.tcl $(or $(ECO_SCRIPT),flow/%.tcl)) \
		$(call settings,ECO_SCRIPT) $(OPENROAD_KEY)
	@rm -f $@
	ECO_DIR=$(@D) ECO_BASE_DB=$(ECO_BASE_DB) FLOW_THREADS=$(ECO_THREADS) $(ECO_TIME) $(ECO_OPENROAD) $(or $(ECO_SCRIPT),flow/$*.tcl) \
		> $(@D)/logs/eco_patch.log 2>&1 || { tail -20 $(@D)/logs/eco_patch.log; exit 1; }
	@grep -E "^ECO:|^ECO_LIMITS|worst slack|kB peak" $(@D)/logs/eco_patch.log | tail -12
	@touch $@

# The route stage runs only when asked for with ECO_ROUTE=1, so that no other
# target starts a detailed route on its own.
build/$(DESIGN)_%/eco_routed.done: build/$(DESIGN)_%/eco_placed.done \
		$(call content,$(FLOW_COMMON) flow/eco_route.tcl) $(OPENROAD_KEY) | check-jemalloc
	@test "$(ECO_ROUTE)" = 1 || { echo "ECO: $@ needs detailed routing, run it with ECO_ROUTE=1"; exit 1; }
	@rm -f $@
	ECO_DIR=$(@D) FLOW_THREADS=$(THREADS) $(ROUTE_ENV) $(ECO_TIME) $(OPENROAD) flow/eco_route.tcl \
		> $(@D)/logs/eco_route.log 2>&1 || { tail -20 $(@D)/logs/eco_route.log; exit 1; }
	@touch $@

# The closing stage of the base, on the revision's routed database.
define eco_close_steps
	@rm -f $@
	CLOSE_PASS=extract CLOSE_STAGE=$(abspath $(<:.done=.odb)) CLOSE_OUT=$(abspath $(@:.done=.odb)) FLOW_THREADS=$(ECO_THREADS) $(ECO_TIME) \
		$(ECO_OPENROAD) flow/close.tcl > $(@D)/logs/eco_close_extract.log 2>&1 || { tail -20 $(@D)/logs/eco_close_extract.log; exit 1; }
	CLOSE_STAGE=$(abspath $(<:.done=.odb)) CLOSE_OUT=$(abspath $(@:.done=.odb)) FLOW_THREADS=$(ECO_THREADS) $(ECO_TIME) $(ECO_OPENROAD) flow/close.tcl \
		> $(@D)/logs/eco_close.log 2>&1 || { tail -20 $(@D)/logs/eco_close.log; exit 1; }
	@grep -E "^CLOSE|^ECO_CLOSE: [0-9]" $(@D)/logs/eco_close.log | tail -8
endef

# Each closed database takes a setup round after the closing round, on the
# same extraction. ECO A's paths through new logic missed setup after the
# route (r28), and ECO B's route on revision 3 left a base path of the
# walker 1.2 ps short at sign-off (r41).
define eco_setup_steps
	CLOSE_OUT=$(abspath $(@:.done=.odb)) FLOW_THREADS=$(ECO_THREADS) $(ECO_TIME) $(ECO_OPENROAD) flow/eco_close_setup.tcl \
		> $(@D)/logs/eco_close_setup.log 2>&1 || { tail -20 $(@D)/logs/eco_close_setup.log; exit 1; }
	@grep -E "^ECO_SETUP: (worst|[0-9])" $(@D)/logs/eco_close_setup.log
endef

build/$(DESIGN)_%/eco_close.done: build/$(DESIGN)_%/eco_routed.done \
		$(call content,$(FLOW_COMMON) flow/close.tcl flow/eco_close.tcl flow/eco_close_setup.tcl) $(OPENROAD_KEY)
	$(eco_close_steps)
	$(eco_setup_steps)
	@touch $@

# ECO A is repaired on the extraction of its first route and routed again
# from its guides, as the base's ECO stage does, because its first route lost
# up to 41 ps of setup against the global-route estimate on base paths (r29).
build/$(DESIGN)_eco_a/eco_repaired.done: build/$(DESIGN)_eco_a/eco_routed.done \
		$(call content,$(FLOW_COMMON) flow/eco_repair.tcl flow/eco_spares.tcl flow/checks/scan_chains.tcl) $(call settings,ECO_REPAIR_SETUP_MARGIN) $(OPENROAD_KEY)
	@rm -f $@
	ECO_DIR=$(@D) FLOW_THREADS=$(ECO_THREADS) $(ECO_TIME) $(ECO_OPENROAD) flow/eco_repair.tcl \
		> $(@D)/logs/eco_repair.log 2>&1 || { tail -20 $(@D)/logs/eco_repair.log; exit 1; }
	@grep -E "^ECO_REPAIR|^worst slack|^tns|kB peak" $(@D)/logs/eco_repair.log
	@touch $@

build/$(DESIGN)_eco_a/eco_rerouted.done: build/$(DESIGN)_eco_a/eco_repaired.done \
		$(call content,$(FLOW_COMMON) flow/eco_route.tcl) $(OPENROAD_KEY) | check-jemalloc
	@test "$(ECO_ROUTE)" = 1 || { echo "ECO: $@ needs detailed routing, run it with ECO_ROUTE=1"; exit 1; }
	@rm -f $@
	ECO_DIR=$(@D) ECO_ROUTE_IN=eco_repaired.odb ECO_ROUTE_OUT=eco_rerouted.odb FLOW_THREADS=$(THREADS) $(ROUTE_ENV) \
		$(ECO_TIME) $(OPENROAD) flow/eco_route.tcl > $(@D)/logs/eco_reroute.log 2>&1 || { tail -20 $(@D)/logs/eco_reroute.log; exit 1; }
	@touch $@

build/$(DESIGN)_eco_a/eco_close.done: build/$(DESIGN)_eco_a/eco_rerouted.done \
		$(call content,$(FLOW_COMMON) flow/close.tcl flow/eco_close.tcl flow/eco_close_setup.tcl) $(OPENROAD_KEY)
	$(eco_close_steps)
	$(eco_setup_steps)
	@touch $@

build/$(DESIGN)_%/final.done: build/$(DESIGN)_%/eco_close.done $(call content,$(FLOW_COMMON) flow/eco_finish.tcl) \
		$(OPENROAD_KEY)
	@rm -f $@
	ECO_DIR=$(@D) FLOW_THREADS=$(ECO_THREADS) $(ECO_TIME) $(ECO_OPENROAD) flow/eco_finish.tcl \
		> $(@D)/logs/eco_finish.log 2>&1 || { tail -20 $(@D)/logs/eco_finish.log; exit 1; }
	@touch $@

build/$(DESIGN)_%/final.gds: build/$(DESIGN)_%/final.done $(call content,flow/gds.py) $(KLAYOUT_KEY)
	$(PYTHON_EXE) flow/gds.py $(@D)/final.def $(@:.gds=.part.gds) > $(@D)/logs/gds.log 2>&1 || \
		{ tail -20 $(@D)/logs/gds.log; exit 1; }
	mv $(@:.gds=.part.gds) $@

# INSTANCE COUNT
# Instances added or moved against the base routed database, where the ECO
# started, count toward the limit. Spares taken, resized and removed
# instances are reported beside them. ECO_SIZE_STAGE picks the ECO database
# (final, or eco_placed before routing).
ECO_SIZE_STAGE ?= final
ECO_CHECK_DIR := build/eco_checks

check-eco-size-%:
	@mkdir -p $(ECO_CHECK_DIR)
	@CHECK_DB=$(ECO_BASE_DB) INSTANCE_LIST=$(ECO_CHECK_DIR)/base_$(ECO_SIZE_STAGE).txt \
		$(CHECK_OPENROAD) flow/checks/eco_instances.tcl > $(ECO_CHECK_DIR)/$*_base.log 2>&1; \
		status=$$?; test $$status -eq 0 || { $(call verdict,ECO_SIZE,$(ECO_CHECK_DIR)/$*_base.log,$$status); }
	@CHECK_DB=build/$(DESIGN)_$*/$(ECO_SIZE_STAGE).odb INSTANCE_LIST=$(ECO_CHECK_DIR)/$*_$(ECO_SIZE_STAGE).txt \
		$(CHECK_OPENROAD) flow/checks/eco_instances.tcl > $(ECO_CHECK_DIR)/$*.log 2>&1; \
		status=$$?; test $$status -eq 0 || { $(call verdict,ECO_SIZE,$(ECO_CHECK_DIR)/$*.log,$$status); }
	@tclsh flow/checks/eco_size.tcl $(ECO_CHECK_DIR)/base_$(ECO_SIZE_STAGE).txt \
		$(ECO_CHECK_DIR)/$*_$(ECO_SIZE_STAGE).txt $(ECO_LIMIT) >> $(ECO_CHECK_DIR)/$*.log 2>&1; \
		status=$$?; $(call verdict,ECO_SIZE,$(ECO_CHECK_DIR)/$*.log,$$status)

# A copy of the base routed database with 200 cells moved and 120 buffers
# added must fail.
check-eco-size-fails:
	@$(call need_db,$(ECO_BASE_DB),ECO_SIZE)
	@mkdir -p $(ECO_CHECK_DIR)
	@CHECK_DB=$(ECO_BASE_DB) BAD_DB=$(ECO_CHECK_DIR)/oversize.odb $(CHECK_OPENROAD) flow/checks/plant_eco_size.tcl \
		> $(ECO_CHECK_DIR)/plant_oversize.log 2>&1 || { echo "ECO_SIZE planted failure missed: no planted database"; exit 1; }
	@CHECK_DB=$(ECO_BASE_DB) INSTANCE_LIST=$(ECO_CHECK_DIR)/plant_base.txt $(CHECK_OPENROAD) flow/checks/eco_instances.tcl \
		> $(ECO_CHECK_DIR)/oversize.log 2>&1 && \
	CHECK_DB=$(ECO_CHECK_DIR)/oversize.odb INSTANCE_LIST=$(ECO_CHECK_DIR)/plant_oversize.txt \
		$(CHECK_OPENROAD) flow/checks/eco_instances.tcl >> $(ECO_CHECK_DIR)/oversize.log 2>&1 && \
	tclsh flow/checks/eco_size.tcl $(ECO_CHECK_DIR)/plant_base.txt $(ECO_CHECK_DIR)/plant_oversize.txt $(ECO_LIMIT) \
		>> $(ECO_CHECK_DIR)/oversize.log 2>&1; \
		status=$$?; $(call planted,ECO_SIZE,$(ECO_CHECK_DIR)/oversize.log,$$status,320 instances .* above $(ECO_LIMIT))
