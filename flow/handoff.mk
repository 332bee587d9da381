# HAND-OFF VIEWS
# Netlist, abstract, parasitics, Liberty models at SS and FF for each mode, the
# mode SDC, and the GDS, from the final database.
HANDOFF := $(BUILD)/handoff

$(HANDOFF)/$(DESIGN).v: $(BUILD)/final.odb $(FLOW_COMMON) flow/handoff.tcl
	$(OPENROAD) flow/handoff.tcl > $(LOGS)/handoff.log 2>&1 || { tail -20 $(LOGS)/handoff.log; exit 1; }
	@grep "^HANDOFF" $(LOGS)/handoff.log

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/final.gds
	cp $< $@

.PHONY: handoff
handoff: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).gds
	@ls $(HANDOFF)
