# HAND-OFF VIEWS
# Each revision gets its views in build/handoff/REV from its own final
# database: the base, and every ECO whose final database is finished. Every
# OpenROAD session loads the database once, and each timing model has a
# session with its own corner alone. A session writes its views under their
# own names, so its stamp (views.done, sdc_MODE.done, model_MODE_CORNER.done)
# is written last.
HANDOFF_ROOT := build/handoff
ECO_REVS ?= $(patsubst eco/%.patch,%,$(wildcard eco/*.patch))
HANDOFF_BASE_DB ?= $(BUILD)/final.odb
HANDOFF_BASE_GDS ?= $(BUILD)/final.gds
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_REVS := base $(foreach rev,$(ECO_REVS),$(if $(wildcard build/$(DESIGN)_$(rev)/final.done),$(rev)))

handoff_db = $(if $(filter base,$(1)),$(HANDOFF_BASE_DB),build/$(DESIGN)_$(1)/final.odb)
handoff_gds = $(if $(filter base,$(1)),$(HANDOFF_BASE_GDS),build/$(DESIGN)_$(1)/final.gds)
handoff_key = $(call stamp_of,$(call handoff_db,$(1))) $(call content,$(FLOW_COMMON) flow/handoff.tcl) $(OPENROAD_KEY)
handoff_run = HANDOFF_DB=$(call handoff_db,$(1)) HANDOFF_DIR=$(HANDOFF_ROOT)/$(1) $(2) \
	/usr/bin/time -f "%e s, %M kB peak" $(OPENROAD) flow/handoff.tcl > $(HANDOFF_ROOT)/$(1)/logs/$(3).log 2>&1 || \
	{ tail -20 $(HANDOFF_ROOT)/$(1)/logs/$(3).log; exit 1; }; \
	grep -E "^HANDOFF|kB peak" $(HANDOFF_ROOT)/$(1)/logs/$(3).log

define handoff_rules
$(HANDOFF_ROOT)/$(1)/views.done: $(call handoff_key,$(1))
	@rm -f $$@ && mkdir -p $(HANDOFF_ROOT)/$(1)/logs
	$(call handoff_run,$(1),HANDOFF_VIEW=views,views)
	@touch $$@

$(HANDOFF_ROOT)/$(1)/sdc_%.done: $(call handoff_key,$(1)) $(call content,constraints/%.sdc)
	@rm -f $$@ && mkdir -p $(HANDOFF_ROOT)/$(1)/logs
	$(call handoff_run,$(1),HANDOFF_VIEW=sdc HANDOFF_MODE=$$*,sdc_$$*)
	@! grep -nE "^source|/opt/" $(HANDOFF_ROOT)/$(1)/$(DESIGN)_$$*.sdc || \
		{ echo "HANDOFF: $(DESIGN)_$$*.sdc does not stand alone"; exit 1; }
	@touch $$@

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_ROOT)/$(1)/model_$(mode)_$(corner).done: $(HANDOFF_ROOT)/$(1)/views.done $(HANDOFF_ROOT)/$(1)/sdc_$(mode).done
	@rm -f $$@
	$(call handoff_run,$(1),HANDOFF_VIEW=model HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner),model_$(mode)_$(corner))
	@touch $$@
))

$(HANDOFF_ROOT)/$(1)/$(DESIGN).gds: $(call handoff_gds,$(1))
	@mkdir -p $(HANDOFF_ROOT)/$(1)
	cp $$< $$@.part && mv $$@.part $$@

$(HANDOFF_ROOT)/$(1)/$(DESIGN).pins.csv: $(call content,doc/pin_order.csv)
	@mkdir -p $(HANDOFF_ROOT)/$(1)
	cp doc/pin_order.csv $$@.part && mv $$@.part $$@

handoff-$(1): $(addprefix $(HANDOFF_ROOT)/$(1)/,views.done $(DESIGN).gds $(DESIGN).pins.csv \
	$(foreach mode,$(HANDOFF_MODES),sdc_$(mode).done $(foreach corner,$(HANDOFF_CORNERS),model_$(mode)_$(corner).done)))
	@ls $(HANDOFF_ROOT)/$(1)
endef

$(foreach rev,$(HANDOFF_REVS),$(eval $(call handoff_rules,$(rev))))

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVS)) pin-order check-pin-order check-pin-order-fails
handoff: $(addprefix handoff-,$(HANDOFF_REVS))

# PIN ORDER
# doc/pin_order.csv is committed. make pin-order writes it again from the
# base final database, and the check holds every hand-off LEF to it.
pin-order: $(call stamp_of,$(HANDOFF_BASE_DB)) flow/pin_order.tcl
	PIN_DB=$(HANDOFF_BASE_DB) PIN_ORDER=doc/pin_order.csv $(CHECK_OPENROAD) flow/pin_order.tcl > $(LOGS)/pin_order.log 2>&1 || \
		{ tail -20 $(LOGS)/pin_order.log; exit 1; }
	@grep "^PIN_ORDER" $(LOGS)/pin_order.log

check-pin-order: $(foreach rev,$(HANDOFF_REVS),$(HANDOFF_ROOT)/$(rev)/views.done)
	@mkdir -p $(CHECK_DIR)
	@for rev in $(HANDOFF_REVS); do \
		tclsh flow/checks/check_pin_order.tcl doc/pin_order.csv $(HANDOFF_ROOT)/$$rev/$(DESIGN).lef \
			> $(CHECK_DIR)/pin_order_$$rev.log 2>&1; status=$$?; \
		sed "s/^PIN_ORDER /PIN_ORDER $$rev /" $(CHECK_DIR)/pin_order_$$rev.log; \
		grep -q "^PIN_ORDER PASS" $(CHECK_DIR)/pin_order_$$rev.log && test $$status -eq 0 || exit 1; \
	done

# One copy of the base LEF has two west pins traded, another a west pin
# traded with an east pin. Both must fail.
check-pin-order-fails: $(HANDOFF_ROOT)/base/views.done
	@mkdir -p $(CHECK_DIR)
	@tclsh flow/checks/plant_pin_order.tcl $(HANDOFF_ROOT)/base/$(DESIGN).lef $(CHECK_DIR)/pin_swap.lef \
		prs0_valid 'prs1_data[0]' || { echo "PIN_ORDER planted failure missed: no planted LEF"; exit 1; }
	@tclsh flow/checks/check_pin_order.tcl doc/pin_order.csv $(CHECK_DIR)/pin_swap.lef > $(CHECK_DIR)/pin_swap.log 2>&1; \
		status=$$?; $(call planted,PIN_ORDER,$(CHECK_DIR)/pin_swap.log,$$status,west edge place [0-9]+ is prs1_data)
	@tclsh flow/checks/plant_pin_order.tcl $(HANDOFF_ROOT)/base/$(DESIGN).lef $(CHECK_DIR)/pin_edge.lef \
		prs0_valid exp_valid || { echo "PIN_ORDER planted failure missed: no planted LEF"; exit 1; }
	@tclsh flow/checks/check_pin_order.tcl doc/pin_order.csv $(CHECK_DIR)/pin_edge.lef > $(CHECK_DIR)/pin_edge.log 2>&1; \
		status=$$?; $(call planted,PIN_ORDER,$(CHECK_DIR)/pin_edge.log,$$status,east edge place [0-9]+ is prs0_valid)
