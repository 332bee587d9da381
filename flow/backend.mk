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
$(BUILD)/cts.odb: $(BUILD)/place.odb $(FLOW_COMMON) flow/cts.tcl
	$(OPENROAD) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || { tail -20 $(LOGS)/cts.log; exit 1; }
	@grep -E "^CTS:|worst slack|^tns" $(LOGS)/cts.log | tail -4

cts: $(BUILD)/cts.odb

# Insertion delay and skew over every register and macro clock pin, one corner a session.
$(REPORTS)/clock_tree_%.txt: $(BUILD)/cts.odb flow/clock_tree_check.tcl
	CHECK_CORNER=$* CHECK_DB=$< $(OPENROAD) flow/clock_tree_check.tcl > $(LOGS)/clock_tree_$*.log 2>&1; \
		grep CLOCK_TREE $(LOGS)/clock_tree_$*.log > $@.part; cat $@.part; \
		grep -q "CLOCK_TREE PASS $*" $@.part || { rm -f $@.part; exit 1; }
	mv $@.part $@

clock-tree-check: $(REPORTS)/clock_tree_slow.txt $(REPORTS)/clock_tree_fast.txt

# A copy of the tree with one macro clock pin left open must fail the check.
clock-tree-check-fails: $(BUILD)/cts.odb flow/clock_tree_check.tcl flow/plant_open_clock.tcl
	CHECK_DB=$< BAD_DB=$(BUILD)/bad_clock.odb $(OPENROAD) flow/plant_open_clock.tcl > $(LOGS)/plant_open_clock.log 2>&1
	CHECK_CORNER=slow CHECK_DB=$(BUILD)/bad_clock.odb $(OPENROAD) flow/clock_tree_check.tcl \
		> $(LOGS)/clock_tree_bad.log 2>&1; status=$$?; \
		grep CLOCK_TREE $(LOGS)/clock_tree_bad.log; \
		test $$status -ne 0 && grep -q "CLOCK_TREE FAIL slow" $(LOGS)/clock_tree_bad.log && \
		grep -q "macro .* has no clk arrival" $(LOGS)/clock_tree_bad.log

# ROUTING
$(BUILD)/groute.odb: $(BUILD)/cts.odb $(FLOW_COMMON) flow/global_route.tcl
	$(OPENROAD) flow/global_route.tcl > $(LOGS)/global_route.log 2>&1 || { tail -20 $(LOGS)/global_route.log; exit 1; }
	@grep -E "^Total|worst slack|^tns" $(LOGS)/global_route.log | tail -6

global-route: $(BUILD)/groute.odb

$(BUILD)/route.odb: $(BUILD)/groute.odb $(FLOW_COMMON) flow/detail_route.tcl | check-jemalloc
	$(ROUTE_ENV) $(OPENROAD) flow/detail_route.tcl > $(LOGS)/detail_route.log 2>&1 || { tail -20 $(LOGS)/detail_route.log; exit 1; }
	@grep -E "DRT-0199|Total wire length|Design area" $(LOGS)/detail_route.log | tail -4

route: $(BUILD)/route.odb

# ECO
$(BUILD)/eco.odb: $(BUILD)/route.odb $(FLOW_COMMON) flow/eco.tcl | check-jemalloc
	$(ROUTE_ENV) $(OPENROAD) flow/eco.tcl > $(LOGS)/eco.log 2>&1 || { tail -20 $(LOGS)/eco.log; exit 1; }
	@grep -E "^ECO:|worst slack|DRT-0199" $(LOGS)/eco.log | tail -6

eco: $(BUILD)/eco.odb

# CLOSING STAGE
# The last hold and slew misses of the routed database, judged on its own
# extraction and mended by threshold-voltage swaps, which move no wire.
$(BUILD)/close.odb: $(BUILD)/eco.odb $(FLOW_COMMON) flow/close.tcl flow/eco_close.tcl
	CLOSE_PASS=extract $(OPENROAD) flow/close.tcl > $(LOGS)/close_extract.log 2>&1 || { tail -20 $(LOGS)/close_extract.log; exit 1; }
	$(OPENROAD) flow/close.tcl > $(LOGS)/close.log 2>&1 || { tail -20 $(LOGS)/close.log; exit 1; }
	@grep -E "^CLOSE|^ECO_CLOSE: [0-9]" $(LOGS)/close.log | tail -8

close: $(BUILD)/close.odb

# Threshold-voltage swaps alone, which need no new wires, for a database that
# the full ECO stage cannot route. make finish FINISH_STAGE=eco_vt takes it on.
$(BUILD)/eco_vt.odb: $(BUILD)/route.odb $(FLOW_COMMON) flow/eco_vt.tcl
	$(OPENROAD) flow/eco_vt.tcl > $(LOGS)/eco_vt.log 2>&1 || { tail -20 $(LOGS)/eco_vt.log; exit 1; }
	@grep -E "^ECO_VT:|worst slack" $(LOGS)/eco_vt.log | tail -4

eco-vt: $(BUILD)/eco_vt.odb

# FINAL DATABASE AND GDS
$(BUILD)/final.odb $(BUILD)/final.def &: $(BUILD)/close.odb $(FLOW_COMMON) flow/finish.tcl
	$(OPENROAD) flow/finish.tcl > $(LOGS)/finish.log 2>&1 || { tail -20 $(LOGS)/finish.log; exit 1; }

finish: $(BUILD)/final.odb

$(BUILD)/final.gds: $(BUILD)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	@tail -1 $(LOGS)/gds.log

gds: $(BUILD)/final.gds

# The routed pictures show the metal layers of the GDS, over the die and in a
# window at its centre.
$(REPORTS)/final.png $(REPORTS)/final_detail.png &: $(BUILD)/final.gds flow/route_image.py
	$(PYTHON_EXE) flow/route_image.py $< $(REPORTS)/final.png $(REPORTS)/final_detail.png \
		> $(LOGS)/final_image.log 2>&1 || { tail -20 $(LOGS)/final_image.log; exit 1; }

# The congestion map reads the global router's usage and capacity, which the
# database keeps for every gcell. Obstructions, macros among them, count as used.
$(REPORTS)/congestion.png: $(BUILD)/groute.odb flow/congestion_map.py
	CHECK_DB=$< openroad -python -no_init -exit flow/congestion_map.py $@ > $(LOGS)/congestion_map.log 2>&1 || \
		{ tail -20 $(LOGS)/congestion_map.log; exit 1; }
	@grep CONGESTION $(LOGS)/congestion_map.log

route-image: $(REPORTS)/final.png $(REPORTS)/congestion.png

clean-backend:
	rm -f $(BUILD)/cts.odb $(BUILD)/groute.odb $(BUILD)/route.odb $(BUILD)/eco.odb \
		$(BUILD)/close.odb $(BUILD)/close.spef $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.gds

# SIGN-OFF
# A clean build from synthesis to GDS, the sign-off run on it with its figures
# recorded in runs/signoff.csv, then each ECO revision routed on the base
# database with its own sign-off run, instance count and scan shift, then the
# hand-off views of every revision and the project's own checks. The detailed
# routes run one after another, since each needs most of the machine's
# memory. Every step runs even when an earlier one fails, and any failure
# fails the target.
SIGNOFF_REVS ?= $(ECO_REVS)

clean-eco:
	rm -rf $(foreach rev,$(ECO_REVS),build/$(DESIGN)_$(rev) build/$(rev)) build/eco_checks

signoff:
	$(MAKE) clean-flow clean-backend clean-eco
	$(MAKE) gds
	@grep -qs '^own-checks:' flow/checks.mk || { echo "flow/checks.mk has no own-checks target"; exit 1; }
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --record --out build/signoff/full -j $(THREADS) || status=1; \
	for rev in $(SIGNOFF_REVS); do \
		$(MAKE) ECO_ROUTE=1 build/$(DESIGN)_$$rev/final.gds || status=1; \
		signoff run signoff/$(DESIGN)_$$rev.toml --record --out build/signoff/$$rev -j $(THREADS) || status=1; \
		$(MAKE) check-eco-size-$$rev || status=1; \
		$(MAKE) CHECK_DB=build/$(DESIGN)_$$rev/final.odb CHECK_DIR=build/$(DESIGN)_$$rev/checks check-scan-shift || status=1; \
	done; \
	$(MAKE) handoff || status=1; \
	$(MAKE) -k clock-tree-check clock-tree-check-fails own-checks own-checks-fails check-pin-order check-pin-order-fails \
		check-eco-size-fails || status=1; \
	exit $$status

# Where each unit's nets pull it, read from a placed database.
$(REPORTS)/unit_pull.txt: $(BUILD)/place.odb flow/unit_pull.tcl
	CHECK_DB=$< $(OPENROAD) flow/unit_pull.tcl 2>&1 | grep -A1 "^UNIT" > $@
