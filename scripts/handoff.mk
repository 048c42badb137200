# HAND-OFF SOURCES
# The signed-off databases of both levels. The slice's views are those the
# top was built and signed off on.
HANDOFF_SLICE_BUILD ?= build/wpf_slice
HANDOFF_SLICE_SIGNOFF ?= build/signoff/wpf_slice
HANDOFF_TOP_BUILD ?= build/wpf_top
HANDOFF_TOP_SIGNOFF ?= build/signoff/wpf_top
HANDOFF_OUT ?= build/handoff

# The manifest names the run that made the databases, so it is never guessed.
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(strip $(HANDOFF_RUN)),)
$(error name the run whose databases are handed off: make handoff HANDOFF_RUN=<run>)
endif
endif

HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SLICE := $(HANDOFF_OUT)/wpf_slice
HANDOFF_TOP := $(HANDOFF_OUT)/wpf_top
HANDOFF_WORK := $(HANDOFF_OUT)/work
HANDOFF_LOGS := $(HANDOFF_OUT)/logs
HANDOFF_DONE := $(HANDOFF_OUT)/read_back
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads 1
HANDOFF_STA := sta -no_init -no_splash -exit -threads 1

handoff_env = FLOW_HOME=$(FLOW_HOME) HANDOFF_LEVEL=$(1) HANDOFF_VIEWS=$(HANDOFF_OUT)/$(1) \
  HANDOFF_SLICE_VIEWS=$(HANDOFF_SLICE) HANDOFF_WORK=$(HANDOFF_WORK)

# Run one session with its log, and show the end of the log when it fails.
# A read-back also fails on any warning, such as an SDC object or a SPEF net
# that the netlist lacks.
define handoff_session
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK) $(@D)
	@echo "handoff: $(2)"
	@$(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 || { tail -n 30 $(HANDOFF_LOGS)/$(2).log; exit 1; }
endef

define handoff_read_back
	$(call handoff_session,$(1),$(2))
	@if grep -i '^\[\?warning' $(HANDOFF_LOGS)/$(2).log | grep -v 'STA-1212'; then \
	  echo "handoff: $(2) read back with warnings"; exit 1; fi
	@touch $@
endef

define handoff_copy
	@mkdir -p $(@D)
	cp $< $@.partial
	mv $@.partial $@
endef

# WPF_SLICE
$(HANDOFF_SLICE)/wpf_slice.gds: $(HANDOFF_SLICE_BUILD)/final.gds
	$(handoff_copy)

$(HANDOFF_SLICE)/wpf_slice.def: $(HANDOFF_SLICE_BUILD)/final.def
	$(handoff_copy)

$(HANDOFF_SLICE)/wpf_slice_physical.v: $(HANDOFF_SLICE_BUILD)/final.v
	$(handoff_copy)

$(HANDOFF_SLICE)/wpf_slice.v: $(HANDOFF_SLICE_SIGNOFF)/layout/final.v
	$(handoff_copy)

$(HANDOFF_SLICE)/wpf_slice_%.lib: $(HANDOFF_SLICE_BUILD)/views/wpf_slice_%.lib
	$(handoff_copy)

# One extraction serves every corner, because the kit's rules have one
# process corner. Each corner still gets a file of its own name.
$(HANDOFF_SLICE)/wpf_slice_%.spef: $(HANDOFF_SLICE_BUILD)/views/wpf_slice.spef
	$(handoff_copy)

# Two slices stand mirrored in the top. The abstract says that it may be.
$(HANDOFF_SLICE)/wpf_slice.lef: $(HANDOFF_SLICE_BUILD)/views/wpf_slice.lef
	@mkdir -p $(@D)
	sed '/^  CLASS BLOCK ;$$/a\  SYMMETRY X Y ;' $< > $@.partial
	grep -q '^  SYMMETRY X Y ;$$' $@.partial
	mv $@.partial $@

# WPF_TOP
$(HANDOFF_TOP)/wpf_top.gds: $(HANDOFF_TOP_BUILD)/final.gds
	$(handoff_copy)

$(HANDOFF_TOP)/wpf_top.def: $(HANDOFF_TOP_BUILD)/final.def
	$(handoff_copy)

$(HANDOFF_TOP)/wpf_top_physical.v: $(HANDOFF_TOP_BUILD)/final.v
	$(handoff_copy)

$(HANDOFF_TOP)/wpf_top.v: $(HANDOFF_TOP_SIGNOFF)/layout/final.v
	$(handoff_copy)

# Sign-off extracts once and names the copy of each corner by its library.
$(HANDOFF_TOP)/wpf_top_slow.spef: $(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef
	$(handoff_copy)

$(HANDOFF_TOP)/wpf_top_typical.spef: $(HANDOFF_TOP_SIGNOFF)/parasitics/TT.spef
	$(handoff_copy)

$(HANDOFF_TOP)/wpf_top_fast.spef: $(HANDOFF_TOP_SIGNOFF)/parasitics/FF.spef
	$(handoff_copy)

$(HANDOFF_TOP)/wpf_top.lef: $(HANDOFF_TOP_BUILD)/final.odb scripts/handoff/abstract.tcl
	$(call handoff_session,HANDOFF_ODB=$< HANDOFF_LEF=$(HANDOFF_WORK)/wpf_top.lef \
	  $(HANDOFF_OPENROAD) scripts/handoff/abstract.tcl,abstract_wpf_top)
	sed '/^  CLASS BLOCK ;$$/a\  SYMMETRY X Y ;' $(HANDOFF_WORK)/wpf_top.lef > $@.partial
	grep -q '^  SYMMETRY X Y ;$$' $@.partial
	mv $@.partial $@

$(HANDOFF_TOP)/wpf_top_%.lib: $(HANDOFF_TOP)/wpf_top.v $(HANDOFF_TOP)/wpf_top_%.spef \
    $(HANDOFF_SLICE)/wpf_slice_%.lib $(HANDOFF_SLICE)/wpf_slice.lef constraints/wpf_top_func.sdc \
    scripts/handoff/model.tcl scripts/handoff/session.tcl
	$(call handoff_session,$(call handoff_env,wpf_top) HANDOFF_CORNER=$* HANDOFF_SDC=constraints/wpf_top_func.sdc \
	  $(HANDOFF_OPENROAD) scripts/handoff/model.tcl,model_wpf_top_$*)

# SDC OF EACH MODE AND CORNER
# Sign-off reads one corner a session, and its clock procedures count the
# port budgets from the register nearest that corner's mean clock arrival.
# Each SDC is written in a session of its own corner, so that it names the
# register sign-off timed against there.
define handoff_sdc
$(HANDOFF_SLICE)/wpf_slice_%_$(1).sdc: $(HANDOFF_SLICE)/wpf_slice.v $(HANDOFF_SLICE)/wpf_slice_$(1).spef \
    constraints/wpf_slice_%.sdc scripts/handoff/sdc.tcl scripts/handoff/session.tcl
	$$(call handoff_session,$$(call handoff_env,wpf_slice) HANDOFF_CORNER=$(1) HANDOFF_MODE=$$* \
	  HANDOFF_SDC=constraints/wpf_slice_$$*.sdc $(HANDOFF_OPENROAD) scripts/handoff/sdc.tcl,sdc_wpf_slice_$$*_$(1))

$(HANDOFF_TOP)/wpf_top_%_$(1).sdc: $(HANDOFF_TOP)/wpf_top.v $(HANDOFF_TOP)/wpf_top_$(1).spef \
    $(HANDOFF_SLICE)/wpf_slice_$(1).lib $(HANDOFF_SLICE)/wpf_slice.lef \
    constraints/wpf_top_%.sdc scripts/handoff/sdc.tcl scripts/handoff/session.tcl
	$$(call handoff_session,$$(call handoff_env,wpf_top) HANDOFF_CORNER=$(1) HANDOFF_MODE=$$* \
	  HANDOFF_SDC=constraints/wpf_top_$$*.sdc $(HANDOFF_OPENROAD) scripts/handoff/sdc.tcl,sdc_wpf_top_$$*_$(1))
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(corner))))

# SCAN
$(HANDOFF_SLICE)/wpf_slice.stil: $(HANDOFF_SLICE)/wpf_slice.v scripts/handoff/scan.py
	$(call handoff_session,python3 scripts/handoff/scan.py write wpf_slice $< $@,scan_wpf_slice)

$(HANDOFF_TOP)/wpf_top.stil: $(HANDOFF_TOP)/wpf_top.v $(HANDOFF_SLICE)/wpf_slice.v \
    $(HANDOFF_SLICE)/wpf_slice.stil scripts/handoff/scan.py
	$(call handoff_session,python3 scripts/handoff/scan.py write wpf_top $< $@ \
	  --slice-netlist $(HANDOFF_SLICE)/wpf_slice.v --slice-stil $(HANDOFF_SLICE)/wpf_slice.stil,scan_wpf_top)

# VIEWS
handoff_views = $(addprefix $(HANDOFF_OUT)/$(1)/$(1),.gds .def .lef .v _physical.v .stil \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _$(corner).lib $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).sdc)))
HANDOFF_VIEWS := $(call handoff_views,wpf_slice) $(call handoff_views,wpf_top)

# READ BACK
# sta times each mode at each corner, as sign-off does, on the netlist with
# the corner's parasitics, SDC and model, so every SDC and every model is read.
# An OpenROAD session of each mode and corner then checks that the SDC counts
# every port delay from the register sign-off picks there.
define handoff_level
$(HANDOFF_DONE)/timing_$(1)_%: $(filter $(HANDOFF_OUT)/$(1)/%,$(HANDOFF_VIEWS)) $(HANDOFF_SLICE)/wpf_slice_slow.lib \
    $(HANDOFF_SLICE)/wpf_slice_typical.lib $(HANDOFF_SLICE)/wpf_slice_fast.lib \
    scripts/handoff/readback_timing.tcl scripts/handoff/session.tcl
	$$(call handoff_read_back,$$(call handoff_env,$(1)) HANDOFF_MODE=$$(firstword $$(subst _, ,$$*)) \
	  HANDOFF_CORNER=$$(lastword $$(subst _, ,$$*)) $(HANDOFF_STA) scripts/handoff/readback_timing.tcl,read_timing_$(1)_$$*)

$(HANDOFF_DONE)/references_$(1)_%: $(filter $(HANDOFF_OUT)/$(1)/%,$(HANDOFF_VIEWS)) $(HANDOFF_SLICE)/wpf_slice.lef \
    $(HANDOFF_SLICE)/wpf_slice_slow.lib $(HANDOFF_SLICE)/wpf_slice_typical.lib $(HANDOFF_SLICE)/wpf_slice_fast.lib \
    scripts/handoff/readback_references.tcl scripts/handoff/session.tcl
	$$(call handoff_read_back,$$(call handoff_env,$(1)) HANDOFF_MODE=$$(firstword $$(subst _, ,$$*)) \
	  HANDOFF_CORNER=$$(lastword $$(subst _, ,$$*)) $(HANDOFF_OPENROAD) scripts/handoff/readback_references.tcl,read_references_$(1)_$$*)

$(HANDOFF_DONE)/layout_$(1): $(HANDOFF_OUT)/$(1)/$(1).lef $(HANDOFF_OUT)/$(1)/$(1).def $(HANDOFF_SLICE)/wpf_slice.lef \
    scripts/handoff/readback_layout.tcl scripts/handoff/lefs.tcl
	$$(call handoff_read_back,$$(call handoff_env,$(1)) $(HANDOFF_OPENROAD) scripts/handoff/readback_layout.tcl,read_layout_$(1))

$(HANDOFF_DONE)/netlist_$(1): $(HANDOFF_OUT)/$(1)/$(1)_physical.v $(HANDOFF_OUT)/$(1)/$(1).def \
    $(HANDOFF_SLICE)/wpf_slice.lef scripts/handoff/readback_netlist.tcl scripts/handoff/lefs.tcl
	$$(call handoff_read_back,$$(call handoff_env,$(1)) $(HANDOFF_OPENROAD) scripts/handoff/readback_netlist.tcl,read_netlist_$(1))

$(HANDOFF_DONE)/gds_$(1): $(HANDOFF_OUT)/$(1)/$(1).gds $(HANDOFF_OUT)/$(1)/$(1).def scripts/handoff/readback_gds.py
	$$(call handoff_read_back,$(PYTHON_EXE) scripts/handoff/readback_gds.py $$< $(1) $(HANDOFF_OUT)/$(1)/$(1).def,read_gds_$(1))

$(HANDOFF_DONE)/scan_$(1): $(HANDOFF_OUT)/$(1)/$(1).stil $(HANDOFF_OUT)/$(1)/$(1).v $(HANDOFF_SLICE)/wpf_slice.stil \
    $(HANDOFF_SLICE)/wpf_slice.v scripts/handoff/scan.py
	$$(call handoff_read_back,python3 scripts/handoff/scan.py check $(1) $(HANDOFF_OUT)/$(1)/$(1).v $$< \
	  --slice-netlist $(HANDOFF_SLICE)/wpf_slice.v --slice-stil $(HANDOFF_SLICE)/wpf_slice.stil,read_scan_$(1))
endef
$(foreach level,wpf_slice wpf_top,$(eval $(call handoff_level,$(level))))

HANDOFF_READ_BACK := $(foreach level,wpf_slice wpf_top,$(addprefix $(HANDOFF_DONE)/,\
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),timing_$(level)_$(mode)_$(corner) \
    references_$(level)_$(mode)_$(corner))) \
  layout_$(level) netlist_$(level) gds_$(level) scan_$(level)))

# MANIFEST
# Rewritten on every hand-off, because the run and the commit may change
# while the views stay.
handoff: $(HANDOFF_VIEWS) $(HANDOFF_READ_BACK)
	python3 scripts/handoff/manifest.py --out $(HANDOFF_OUT) --run '$(HANDOFF_RUN)' \
	  --source wpf_slice=$(HANDOFF_SLICE_BUILD) --source wpf_slice=$(HANDOFF_SLICE_SIGNOFF) \
	  --source wpf_top=$(HANDOFF_TOP_BUILD) --source wpf_top=$(HANDOFF_TOP_SIGNOFF) \
	  $(patsubst $(HANDOFF_OUT)/%,%,$(HANDOFF_VIEWS))
