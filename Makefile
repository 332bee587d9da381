DESIGN := bletilla_gts
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

THREADS ?= 8
PLACE_DENSITY ?= 0.60
# Global placement is timing driven: wirelength-driven placements of this RTL
# spread the lock table's select nets onto long buffer chains (doc/flow.rst).
PLACE_TIMING_DRIVEN ?= 1

# The installed kit and KLayout's Python, where the environment names none.
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PYTHON_EXE ?= /opt/eda/bin/python3

export FLOW_THREADS := $(THREADS)
export PLACE_DENSITY PLACE_TIMING_DRIVEN
# Yosys's abc can hang with a long TMPDIR.
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

YOSYS := yosys
OPENROAD := openroad -exit -no_init

RTL := $(shell cat rtl/files.f)
SDC := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/setup.tcl flow/open.tcl $(SDC)

.DEFAULT_GOAL := all

include flow/content.mk
-include model/model.mk
-include tb/depth.mk
-include flow/checks.mk
-include flow/handoff.mk
-include eco/eco.mk
-include flow/eco_flow.mk

.PHONY: all synth floorplan global-place place flow-ci check-rtl-list \
	check-constraints check-floorplan check-floorplan-fails clean-flow

all: place

# SYNTHESIS
check-rtl-list:
	@test "$$(ls rtl/*.sv | sort)" = "$$(sort rtl/files.f)" || \
		{ echo "rtl/files.f does not list exactly rtl/*.sv"; exit 1; }

$(BUILD)/synth.done: $(call content,rtl/files.f $(RTL) flow/setup.tcl flow/synth.tcl) $(YOSYS_KEY) | check-rtl-list
	@rm -f $@ && mkdir -p $(LOGS)
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@cat $(REPORTS)/synth_cells.txt
	@touch $@

synth: $(BUILD)/synth.done

# FLOORPLAN
$(BUILD)/floorplan.done: $(BUILD)/synth.done $(call content,$(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl \
		flow/macros.tcl flow/pins.tcl flow/pdn.tcl) $(OPENROAD_KEY)
	@rm -f $@
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || { tail -20 $(LOGS)/floorplan.log; exit 1; }
	@cat $(REPORTS)/floorplan.txt
	@touch $@

floorplan: $(BUILD)/floorplan.done

# PLACEMENT
$(BUILD)/global_place.done: $(BUILD)/floorplan.done $(call content,$(FLOW_COMMON) flow/global_place.tcl \
		flow/scan_stitch.tcl flow/spares.tcl) $(call settings,PLACE_DENSITY PLACE_TIMING_DRIVEN) $(OPENROAD_KEY)
	@rm -f $@
	$(OPENROAD) flow/global_place.tcl > $(LOGS)/global_place.log 2>&1 || { tail -20 $(LOGS)/global_place.log; exit 1; }
	@touch $@

global-place: $(BUILD)/global_place.done

$(BUILD)/place.done: $(BUILD)/global_place.done $(call content,$(FLOW_COMMON) flow/place.tcl) \
		$(call settings,REPAIR_PASSES) $(OPENROAD_KEY)
	@rm -f $@
	$(OPENROAD) flow/place.tcl > $(LOGS)/place.log 2>&1 || { tail -20 $(LOGS)/place.log; exit 1; }
	@touch $@

$(REPORTS)/place_func.txt $(REPORTS)/place_shift.txt: $(REPORTS)/place_%.txt: $(BUILD)/place.done \
		$(call content,$(FLOW_COMMON) flow/report.tcl) $(OPENROAD_KEY)
	REPORT_MODE=$* $(OPENROAD) flow/report.tcl > $(LOGS)/report_$*.log 2>&1 || { tail -20 $(LOGS)/report_$*.log; exit 1; }
	@head -4 $@

# The picture is drawn from the placed cells, coloured by unit, because the
# headless renderer leaves standard cells out.
$(REPORTS)/place.png: $(BUILD)/place.done $(call content,flow/cell_map.tcl flow/cell_map.py)
	IMAGE_DB=$(BUILD)/place.odb MAP_FILE=$(REPORTS)/place_cells.txt $(OPENROAD) flow/cell_map.tcl > $(LOGS)/image.log 2>&1
	python3 flow/cell_map.py $(REPORTS)/place_cells.txt $@

place: $(REPORTS)/place_func.txt $(REPORTS)/place_shift.txt $(REPORTS)/place.png

# CHECKS
# Each check runs in its own session, so that a warning in its log belongs to it alone.
check-constraints: $(BUILD)/global_place.done
	@for mode in flow func shift; do \
		CHECK_MODE=$$mode CHECK_DB=$(BUILD)/global_place.odb $(OPENROAD) flow/check_constraints.tcl \
			> $(LOGS)/check_constraints_$$mode.log 2>&1; status=$$?; \
		grep -E "CONSTRAINTS|not found|no valid objects" $(LOGS)/check_constraints_$$mode.log; \
		test $$status -eq 0 || exit 1; \
		! grep -qE "not found|no valid objects" $(LOGS)/check_constraints_$$mode.log || exit 1; \
	done

check-floorplan: $(BUILD)/global_place.done
	CHECK_DB=$(BUILD)/global_place.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | grep FLOORPLAN
	@grep -q "FLOORPLAN PASS" $(LOGS)/check_floorplan.log

# A copy of the database with prs0_valid moved to the east edge must fail the check.
check-floorplan-fails: $(BUILD)/global_place.done
	CHECK_DB=$(BUILD)/global_place.odb BAD_DB=$(BUILD)/bad_pin.odb $(OPENROAD) flow/plant_wrong_pin.tcl \
		> $(LOGS)/plant_wrong_pin.log 2>&1
	CHECK_DB=$(BUILD)/bad_pin.odb $(OPENROAD) flow/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; \
		grep FLOORPLAN $(LOGS)/check_floorplan_bad.log; \
		grep -q "FLOORPLAN FAIL" $(LOGS)/check_floorplan_bad.log
	@# A utilization outside the band passes only while the pending list states its
	@# figure: the same database against a pending list without that row must fail.
	@CHECK_DB=$(BUILD)/global_place.odb $(OPENROAD) flow/check_floorplan.tcl > $(LOGS)/check_floorplan_band.log 2>&1; \
	if grep -q "a miss listed" $(LOGS)/check_floorplan_band.log; then \
		grep -v "^utilization" signoff/pending > $(BUILD)/pending_unlisted; \
		PENDING_FILE=$(BUILD)/pending_unlisted CHECK_DB=$(BUILD)/global_place.odb $(OPENROAD) flow/check_floorplan.tcl \
			> $(LOGS)/check_floorplan_unlisted.log 2>&1; \
		grep "FLOORPLAN.*utilization" $(LOGS)/check_floorplan_unlisted.log; \
		grep -q "FLOORPLAN FAIL" $(LOGS)/check_floorplan_unlisted.log || exit 1; \
	else \
		echo "FLOORPLAN: utilization inside 40 to 50%, so the listed-miss case was not run"; \
	fi

flow-ci: check-constraints check-floorplan check-floorplan-fails

clean-flow:
	rm -f $(BUILD)/*.done $(BUILD)/*.odb $(BUILD)/synth.v

# CONTINUOUS INTEGRATION
# signoff exits 0 on PASS, PARTIAL and OPEN (every miss listed in signoff/pending), 1 on FAIL.
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: ci ci-function ci-flow ci-early ci-probe

# Goals are left to the whole run, because the outline goals need its placement check.
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j $(THREADS)

ci-flow:
	$(MAKE) flow-ci PLACE_TIMING_DRIVEN=0

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/global_place.odb --out build/signoff/ci_early -j $(THREADS)

# The probes reach inside the block, which the sign-off bench does not.
ci-probe:
	$(MAKE) -f tb/depth.mk bench-probe-close
	$(MAKE) -f tb/depth.mk bench-probe-eco-a
	$(MAKE) -f tb/depth.mk bench-probe-keep

ci: ci-function ci-early ci-probe

-include flow/backend.mk
