# CONTENT STAMPS
# A checkout laid anew gives every file a new date, so no stage depends on a
# source file directly. Each source has a stamp in build/content that holds
# its SHA-1 and is rewritten only when the sum changes, and the stage rules
# depend on the stamps. Make settings and tool versions that change a
# stage's result have stamps of the same kind.
CONTENT := build/content

content = $(patsubst %,$(CONTENT)/%.sha1,$(1))
settings = $(patsubst %,$(CONTENT)/make/%,$(1))
tools = $(patsubst %,$(CONTENT)/tool/%,$(1))

# $(call renew,COMMAND) puts the output of COMMAND in the target only when it
# differs from what the target holds, so that the date moves with the content.
renew = mkdir -p $(@D) && $(1) > $@.$$$$ && { cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@; }

$(CONTENT)/%.sha1: FORCE
	@$(call renew,sha1sum $*)

$(CONTENT)/make/%: FORCE
	@$(call renew,echo '$($*)')

TOOL_VERSION_openroad := openroad -version
TOOL_VERSION_yosys := yosys -V
TOOL_VERSION_verilator := verilator --version
TOOL_VERSION_signoff := signoff --version

$(CONTENT)/tool/%: FORCE
	@$(call renew,$(TOOL_VERSION_$*))

# STAGE KEYS
# THREADS and ECO_THREADS are left out. A stage repeats its result exactly
# only at the thread count that made it, but a result made at another count
# is as valid, so a new count does not make a stage again.
OPENROAD_KEY := $(call tools,openroad) $(call settings,FLOW_HOME)
YOSYS_KEY := $(call tools,yosys) $(call settings,FLOW_HOME)
KLAYOUT_KEY := $(call settings,PYTHON_EXE FLOW_HOME)

# DONE STAMPS
# A stage that writes its results under fixed names is finished only when its
# stamp X.done exists. The recipe removes the stamp first and writes it last,
# so a stage cut at any point is done again from its start.
# $(call stamp_of,FILE) is the stamp of a database or of the netlist of this
# build, and the file itself for anything else.
stamp_of = $(if $(filter build/$(DESIGN)%.odb $(BUILD)/synth.v,$(1)),$(basename $(1)).done,$(1))

.PHONY: FORCE
FORCE:

# A missing stamp is always made again, even where only pattern rules name it.
.NOTINTERMEDIATE:
