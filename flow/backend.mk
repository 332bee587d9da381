# The detailed router runs with jemalloc (Debian's libjemalloc2). Under the C
# library's allocator the memory that a batch of routing windows had freed
# stayed with the process: a probe on the r20 global route held 30 GB at 30%
# of the first iteration, where jemalloc gave back down to 10 GB between
# batches (runs/r21). The peak within a batch stays.
JEMALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_ENV = LD_PRELOAD=$(JEMALLOC)
.PHONY: check-jemalloc
check-jemalloc:
	@test -f $(JEMALLOC) || { echo "missing $(JEMALLOC): apt-get install libjemalloc2"; exit 1; }

.PHONY: cts global-route route eco close eco-vt finish gds clock-tree-check clock-tree-check-fails \
	route-image clean-backend clean-eco signoff

# CLOCK TREE
$(BUILD)/cts.done: $(BUILD)/place.done $(call content,$(FLOW_COMMON) flow/cts.tcl \
		$(if $(filter 1,$(CLOCK_TRUNK)),flow/clock_trunk.tcl)) \
		$(call settings,CLOCK_TRUNK CLOCK_TRUNK_STAGES REPAIR_PASSES) $(OPENROAD_KEY)
	@rm -f $@
	$(OPENROAD) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || { tail -20 $(LOGS)/cts.log; exit 1; }
	@grep -E "^CTS:|worst slack|^tns" $(LOGS)/cts.log | tail -4
	@touch $@

cts: $(BUILD)/cts.done

# Insertion delay and skew over every register and macro clock pin, one corner a session.
$(REPORTS)/clock_tree_%.txt: $(BUILD)/cts.done $(call content,$(FLOW_COMMON) flow/clock_tree_check.tcl) $(OPENROAD_KEY)
	CHECK_CORNER=$* CHECK_DB=$(BUILD)/cts.odb $(OPENROAD) flow/clock_tree_check.tcl > $(LOGS)/clock_tree_$*.log 2>&1; \
		grep CLOCK_TREE $(LOGS)/clock_tree_$*.log > $@.part; cat $@.part; \
		grep -q "CLOCK_TREE PASS $*" $@.part || { rm -f $@.part; exit 1; }
	mv $@.part $@

clock-tree-check: $(REPORTS)/clock_tree_slow.txt $(REPORTS)/clock_tree_fast.txt

# The same check on each revision's final database, with parasitics extracted
# from its routes. These are the figures that the limits judge.
clock_final_db = $(if $(filter base,$(1)),$(BUILD),build/$(DESIGN)_$(1))

define clock_final_rule
$(call clock_final_db,$(1))/reports/clock_tree_final_%.txt: $(call clock_final_db,$(1))/final.done \
		$(call content,$(FLOW_COMMON) flow/clock_tree_check.tcl) $(OPENROAD_KEY)
	mkdir -p $$(@D) $(call clock_final_db,$(1))/logs
	CHECK_CORNER=$$* CHECK_PARASITICS=extracted CHECK_DB=$(call clock_final_db,$(1))/final.odb \
		$(OPENROAD) flow/clock_tree_check.tcl > $(call clock_final_db,$(1))/logs/clock_tree_final_$$*.log 2>&1; \
		grep CLOCK_TREE $(call clock_final_db,$(1))/logs/clock_tree_final_$$*.log > $$@.part; cat $$@.part; \
		grep -q "CLOCK_TREE PASS $$*" $$@.part || { rm -f $$@.part; exit 1; }
	mv $$@.part $$@

clock-tree-final-$(1): $(call clock_final_db,$(1))/reports/clock_tree_final_slow.txt \
	$(call clock_final_db,$(1))/reports/clock_tree_final_fast.txt
endef

$(foreach rev,base $(ECO_REVS),$(eval $(call clock_final_rule,$(rev))))
.PHONY: $(addprefix clock-tree-final-,base $(ECO_REVS))

# A copy of the tree with one macro clock pin left open must fail the check.
clock-tree-check-fails: $(BUILD)/cts.done
	CHECK_DB=$(BUILD)/cts.odb BAD_DB=$(BUILD)/bad_clock.odb $(OPENROAD) flow/plant_open_clock.tcl > $(LOGS)/plant_open_clock.log 2>&1
	CHECK_CORNER=slow CHECK_DB=$(BUILD)/bad_clock.odb $(OPENROAD) flow/clock_tree_check.tcl \
		> $(LOGS)/clock_tree_bad.log 2>&1; status=$$?; \
		grep CLOCK_TREE $(LOGS)/clock_tree_bad.log; \
		test $$status -ne 0 && grep -q "CLOCK_TREE FAIL slow" $(LOGS)/clock_tree_bad.log && \
		grep -q "macro .* has no clk arrival" $(LOGS)/clock_tree_bad.log

# ROUTING
$(BUILD)/groute.done: $(BUILD)/cts.done $(call content,$(FLOW_COMMON) flow/global_route.tcl) \
		$(call settings,REPAIR_PASSES) $(OPENROAD_KEY)
	@rm -f $@
	$(OPENROAD) flow/global_route.tcl > $(LOGS)/global_route.log 2>&1 || { tail -20 $(LOGS)/global_route.log; exit 1; }
	@grep -E "^Total|worst slack|^tns" $(LOGS)/global_route.log | tail -6
	@touch $@

global-route: $(BUILD)/groute.done

$(BUILD)/route.done: $(BUILD)/groute.done $(call content,$(FLOW_COMMON) flow/detail_route.tcl) \
		$(call settings,ROUTE_ITERATIONS ANTENNA_ROUNDS) $(OPENROAD_KEY) | check-jemalloc
	@rm -f $@
	$(ROUTE_ENV) $(OPENROAD) flow/detail_route.tcl > $(LOGS)/detail_route.log 2>&1 || { tail -20 $(LOGS)/detail_route.log; exit 1; }
	@grep -E "DRT-0199|Total wire length|Design area" $(LOGS)/detail_route.log | tail -4
	@touch $@

route: $(BUILD)/route.done

# ECO
# The routed database is first closed by flavour swaps alone, which move no
# wire: hold at the fast corner by the closing round, then setup at the slow
# corner by the setup round, each on the route's own extraction (swap.odb).
# On the r27 route this met hold with 24 swaps and took setup from -10.3 to
# -3.1 ps with 16 (r33). Only where the swaps leave setup, hold or slew
# unmet is the database repaired with new buffers and routed again from its
# guides (flow/eco.tcl), which costs an hour and 40 GB. The log says which.
# OpenROAD 26Q2 can crash in the global router's destructor as it exits,
# after the last write_db (r40). Such a crash, and only that, keeps the
# database, because eco.odb is removed before the session and written last.
SWAP_DB = $(abspath $(BUILD)/swap.odb)

$(BUILD)/eco.done: $(BUILD)/route.done $(call content,$(FLOW_COMMON) flow/eco.tcl flow/close.tcl flow/eco_close.tcl \
		flow/eco_close_setup.tcl) $(call settings,REPAIR_PASSES) $(OPENROAD_KEY) | check-jemalloc
	@rm -f $@
	CLOSE_PASS=extract CLOSE_STAGE=route CLOSE_OUT=$(SWAP_DB) $(OPENROAD) flow/close.tcl > $(LOGS)/swap_extract.log 2>&1 || \
		{ tail -20 $(LOGS)/swap_extract.log; exit 1; }
	CLOSE_STAGE=route CLOSE_OUT=$(SWAP_DB) $(OPENROAD) flow/close.tcl > $(LOGS)/swap_close.log 2>&1 || \
		{ tail -20 $(LOGS)/swap_close.log; exit 1; }
	CLOSE_OUT=$(SWAP_DB) $(OPENROAD) flow/eco_close_setup.tcl > $(LOGS)/swap_setup.log 2>&1 || \
		{ tail -20 $(LOGS)/swap_setup.log; exit 1; }
	@setup=$$(sed -n 's/^ECO_SETUP: worst max slack at slow \(-*[0-9.]*\) ps.*/\1/p' $(LOGS)/swap_setup.log); \
	hold=$$(sed -n 's/^ECO_SETUP: worst min slack at fast \(-*[0-9.]*\) ps.*/\1/p' $(LOGS)/swap_setup.log); \
	slew=$$(sed -n 's/^ECO_SETUP: .* slew violations [0-9]* -> \([0-9]*\)$$/\1/p' $(LOGS)/swap_setup.log); \
	test -n "$$setup" -a -n "$$hold" -a -n "$$slew" || { echo "ECO: no result lines in swap_setup.log"; exit 1; }; \
	if awk -v s=$$setup -v h=$$hold -v n=$$slew 'BEGIN { exit !(s >= 0 && h >= 0 && n == 0) }'; then \
		echo "ECO: closed by swaps alone, setup $$setup ps, hold $$hold ps, no slew violation; no second route"; \
		cp $(SWAP_DB) $(BUILD)/eco.odb; \
	else \
		echo "ECO: swaps leave setup $$setup ps, hold $$hold ps, $$slew slew violations; repair and route again"; \
		rm -f $(BUILD)/eco.odb; \
		$(ROUTE_ENV) $(OPENROAD) flow/eco.tcl > $(LOGS)/eco.log 2>&1 || { \
			grep -q "OpenRoad::~OpenRoad" $(LOGS)/eco.log && test -s $(BUILD)/eco.odb || { tail -20 $(LOGS)/eco.log; exit 1; }; \
			echo "ECO: OpenROAD crashed while it exited, after write_db (stack in eco.log); eco.odb is kept"; }; \
		grep -E "^ECO:|worst slack|DRT-0199" $(LOGS)/eco.log | tail -6; \
	fi
	@touch $@

eco: $(BUILD)/eco.done

# CLOSING STAGE
# The last hold and slew misses of the routed database, judged on its own
# extraction and mended by threshold-voltage swaps, which move no wire. The
# setup round follows on the same extraction, because after the ECO stage's
# second route two list-bit registers of the walker missed setup by 10.9 ps
# in sign-off, which the round's swaps closed on a copy of that database
# (r37).
$(BUILD)/close.done: $(BUILD)/eco.done $(call content,$(FLOW_COMMON) flow/close.tcl flow/eco_close.tcl \
		flow/eco_close_setup.tcl) $(OPENROAD_KEY)
	@rm -f $@
	CLOSE_PASS=extract $(OPENROAD) flow/close.tcl > $(LOGS)/close_extract.log 2>&1 || { tail -20 $(LOGS)/close_extract.log; exit 1; }
	$(OPENROAD) flow/close.tcl > $(LOGS)/close.log 2>&1 || { tail -20 $(LOGS)/close.log; exit 1; }
	@grep -E "^CLOSE|^ECO_CLOSE: [0-9]" $(LOGS)/close.log | tail -8
	CLOSE_OUT=$(abspath $(BUILD)/close.odb) $(OPENROAD) flow/eco_close_setup.tcl > $(LOGS)/close_setup.log 2>&1 || \
		{ tail -20 $(LOGS)/close_setup.log; exit 1; }
	@grep -E "^ECO_SETUP: (worst|[0-9])" $(LOGS)/close_setup.log
	@touch $@

close: $(BUILD)/close.done

# Threshold-voltage swaps alone, which need no new wires, for a database that
# the full ECO stage cannot route. make finish FINISH_STAGE=eco_vt takes it on.
$(BUILD)/eco_vt.done: $(BUILD)/route.done $(call content,$(FLOW_COMMON) flow/eco_vt.tcl) $(OPENROAD_KEY)
	@rm -f $@
	$(OPENROAD) flow/eco_vt.tcl > $(LOGS)/eco_vt.log 2>&1 || { tail -20 $(LOGS)/eco_vt.log; exit 1; }
	@grep -E "^ECO_VT:|worst slack" $(LOGS)/eco_vt.log | tail -4
	@touch $@

eco-vt: $(BUILD)/eco_vt.done

# FINAL DATABASE AND GDS
FINISH_STAGE ?= close

$(BUILD)/final.done: $(BUILD)/$(FINISH_STAGE).done $(call content,$(FLOW_COMMON) flow/finish.tcl) \
		$(call settings,FINISH_STAGE) $(OPENROAD_KEY)
	@rm -f $@
	$(OPENROAD) flow/finish.tcl > $(LOGS)/finish.log 2>&1 || { tail -20 $(LOGS)/finish.log; exit 1; }
	@touch $@

finish: $(BUILD)/final.done

# KLayout names the format by the file's extension, so the GDS is written
# as final.part.gds and renamed when it is whole.
$(BUILD)/final.gds: $(BUILD)/final.done $(call content,flow/gds.py) $(KLAYOUT_KEY)
	$(PYTHON_EXE) flow/gds.py $(BUILD)/final.def $(@:.gds=.part.gds) > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	mv $(@:.gds=.part.gds) $@
	@tail -1 $(LOGS)/gds.log

gds: $(BUILD)/final.gds

# The routed pictures show the metal layers of the GDS, over the die and in a
# window at its centre.
$(REPORTS)/final.png $(REPORTS)/final_detail.png &: $(BUILD)/final.gds flow/route_image.py
	$(PYTHON_EXE) flow/route_image.py $< $(REPORTS)/final.png $(REPORTS)/final_detail.png \
		> $(LOGS)/final_image.log 2>&1 || { tail -20 $(LOGS)/final_image.log; exit 1; }

# The congestion map reads the global router's usage and capacity, which the
# database keeps for every gcell. Obstructions, macros among them, count as used.
$(REPORTS)/congestion.png: $(BUILD)/groute.done flow/congestion_map.py
	CHECK_DB=$(BUILD)/groute.odb openroad -python -no_init -exit flow/congestion_map.py $@ > $(LOGS)/congestion_map.log 2>&1 || \
		{ tail -20 $(LOGS)/congestion_map.log; exit 1; }
	@grep CONGESTION $(LOGS)/congestion_map.log

route-image: $(REPORTS)/final.png $(REPORTS)/congestion.png

clean-backend:
	rm -f $(addprefix $(BUILD)/,$(addsuffix .done,cts groute route eco eco_vt close final))
	rm -f $(BUILD)/cts.odb $(BUILD)/groute.odb $(BUILD)/route.odb $(BUILD)/eco.odb \
		$(BUILD)/close.odb $(BUILD)/close.spef $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.gds

# SIGN-OFF
# make signoff builds the base and each ECO revision to GDS, runs the
# sign-off command on each with --record, counts each ECO's instances and
# shifts its scan chains, builds the hand-off views of every revision and
# runs the project's own checks. A stage finished by an earlier call is kept,
# so an empty build folder is the way to a clean build.
SIGNOFF_REVS ?= $(filter-out eco_a,$(ECO_REVS)) $(filter eco_a,$(ECO_REVS))
SIGNOFF_JOBS ?= 3

clean-eco:
	rm -rf $(foreach rev,$(ECO_REVS),build/$(DESIGN)_$(rev) build/$(rev)) build/eco_checks

# SIGN-OFF RUNS
# A run empties its folder first, so the stamp beside the folder is the only
# mark that it ended. A run that ends in SIGNOFF FAIL leaves no stamp.
SIGNOFF_SOURCES := $(shell git ls-files signoff design.json rtl tb model constraints 2>/dev/null)
SIGNOFF_KEY := $(call content,$(SIGNOFF_SOURCES)) $(call tools,signoff verilator yosys openroad) \
	$(call settings,FLOW_HOME PDK_ROOT)

build/signoff/full.done: $(BUILD)/synth.done $(BUILD)/final.done $(BUILD)/final.gds $(SIGNOFF_KEY)
	@rm -f $@
	signoff run $(SIGNOFF_CONFIG) --record --out build/signoff/full -j $(THREADS)
	@touch $@

build/signoff/%.done: build/$(DESIGN)_%/synth.v build/$(DESIGN)_%/final.done build/$(DESIGN)_%/final.gds \
		build/%/src/applied $(BUILD)/close.done $(call content,eco/%.design.json) $(SIGNOFF_KEY)
	@rm -f $@
	signoff run signoff/$(DESIGN)_$*.toml --record --out build/signoff/$* -j $(THREADS)
	@touch $@

# STEPS OF EACH REVISION
.PHONY: signoff-steps signoff-base $(addprefix signoff-,$(ECO_REVS)) $(addprefix check-scan-shift-,$(ECO_REVS))

signoff-base: $(BUILD)/final.gds .WAIT build/signoff/full.done handoff-base clock-tree-check clock-tree-final-base \
	clock-tree-check-fails own-checks \
	own-checks-fails check-pin-order-fails check-eco-size-fails

$(addprefix signoff-,$(ECO_REVS)): signoff-%: build/$(DESIGN)_%/final.gds .WAIT build/signoff/%.done handoff-% \
	check-eco-size-% check-scan-shift-% clock-tree-final-%

$(addprefix check-scan-shift-,$(ECO_REVS)): check-scan-shift-%: build/$(DESIGN)_%/final.done
	$(MAKE) CHECK_DB=build/$(DESIGN)_$*/final.odb CHECK_DIR=build/$(DESIGN)_$*/checks check-scan-shift

# ORDER
# A detailed route needs about 40 GB of the machine's 47 and a sign-off run
# about 15 to 19 GB, so the steps go in phases, which .WAIT separates:
#   0. the stamps of every source, the tools and the kit
#   1. the base to global route, beside the synthesis and register comparison of every ECO
#   2. the base's two routes, alone
#   3. the base's closing stage, finish and GDS, beside the patch stage of every ECO
#   4. each ECO but the last to its GDS, alone
#   5. the last ECO's routes, alone
#   6. two sign-off runs, beside the last ECO's closing stage, the hand-off views and the own checks
#   7. the next two sign-off runs, and so on
# ECO A goes last, so that its closing stage and setup round run beside the
# sign-off runs. The stamps are renewed first and the runs of a pair lead
# their phase, because make gives a free job slot to the short steps listed
# later while a step still waits for its stamps. With -k, a failed step stops
# only the steps that need its results, and the target fails at the end.
last_route = build/$(DESIGN)_$(1)/$(if $(filter eco_a,$(1)),eco_rerouted,eco_routed).done
run_stamp = build/signoff/$(if $(filter base,$(1)),full,$(1)).done
pair = $(foreach rev,$(1),$(call run_stamp,$(rev))) $(addprefix signoff-,$(1))
in_pairs = $(call pair,$(wordlist 1,2,$(1)))$(if $(word 3,$(1)), .WAIT $(call in_pairs,$(wordlist 3,$(words $(1)),$(1))))

signoff-steps: \
	$(call content,$(shell git ls-files)) $(SIGNOFF_KEY) .WAIT \
	$(BUILD)/groute.done $(foreach rev,$(SIGNOFF_REVS),build/$(DESIGN)_$(rev)/eco.patch) .WAIT \
	$(BUILD)/eco.done .WAIT \
	$(BUILD)/final.gds $(foreach rev,$(SIGNOFF_REVS),build/$(DESIGN)_$(rev)/eco_placed.done) .WAIT \
	$(foreach rev,$(filter-out $(lastword $(SIGNOFF_REVS)),$(SIGNOFF_REVS)),build/$(DESIGN)_$(rev)/final.gds .WAIT) \
	$(foreach rev,$(lastword $(SIGNOFF_REVS)),$(call last_route,$(rev)) .WAIT build/$(DESIGN)_$(rev)/final.gds) \
	$(call in_pairs,base $(SIGNOFF_REVS)) .WAIT \
	check-pin-order

signoff:
	@grep -qs '^own-checks:' flow/checks.mk || { echo "flow/checks.mk has no own-checks target"; exit 1; }
	$(MAKE) -k -j $(SIGNOFF_JOBS) ECO_ROUTE=1 HANDOFF_REVS="base $(SIGNOFF_REVS)" signoff-steps

# Where each unit's nets pull it, read from a placed database.
$(REPORTS)/unit_pull.txt: $(BUILD)/place.done flow/unit_pull.tcl
	CHECK_DB=$(BUILD)/place.odb $(OPENROAD) flow/unit_pull.tcl 2>&1 | grep -A1 "^UNIT" > $@
