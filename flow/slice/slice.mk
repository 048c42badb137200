FLOW_HOME ?= /opt/orfs/flow

SLICE_BUILD := build/wpf_slice
SLICE_ORFS := $(SLICE_BUILD)/orfs
SLICE_ORFS_RESULTS := $(SLICE_ORFS)/results/asap7/wpf_slice/base
SLICE_THREADS := 8
SLICE_OPENROAD := openroad -no_init -exit -threads $(SLICE_THREADS)

# The platform sets its own list of cells not to use, so the addition has to
# come from the command line. DFFHQx4 has no scan twin.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

SLICE_RTL := $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv))
SLICE_SDC := constraints/wpf_slice_func.sdc
SLICE_OPEN := flow/common/open.tcl flow/slice/plan.tcl $(SLICE_SDC)

# STAMPS
# A stage is rebuilt when the content of its inputs changes. Stamps hold the
# hashes, because a fresh checkout gives every source a new date.
slice_stamp = $(shell STAMP_TEXT='$(3)' flow/common/stamp.sh $(SLICE_BUILD)/stamps/$(1) $(2))

SLICE_SYNTH_STAMP := $(call slice_stamp,synth,$(SLICE_RTL) flow/slice/config.mk $(SLICE_SDC),$(SLICE_DONT_USE))
SLICE_FLOORPLAN_STAMP := $(call slice_stamp,floorplan,flow/slice/floorplan.tcl $(SLICE_OPEN))
SLICE_MACROS_STAMP := $(call slice_stamp,macros,flow/slice/macros.tcl $(SLICE_OPEN))
SLICE_PINS_STAMP := $(call slice_stamp,pins,flow/slice/pins.tcl flow/slice/pin_order.tcl $(SLICE_OPEN))
SLICE_PDN_STAMP := $(call slice_stamp,pdn,flow/slice/pdn.tcl $(SLICE_OPEN))
SLICE_PLACE_STAMP := $(call slice_stamp,place,flow/slice/place.tcl $(SLICE_OPEN))
SLICE_PICTURE_STAMP := $(call slice_stamp,picture,flow/slice/picture.tcl)

# Run one own stage with its log, and show the end of the log when it fails.
define slice_stage
	@mkdir -p $(SLICE_BUILD)/logs
	@echo "wpf_slice: $(1)"
	@$(SLICE_OPENROAD) flow/slice/$(1).tcl > $(SLICE_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(SLICE_BUILD)/logs/$(1).log; exit 1; }
endef

# SYNTHESIS
# The flow's own steps go by date, so its results are cleared whenever the
# stamp calls for a new synthesis.
$(SLICE_BUILD)/synth.odb: $(SLICE_SYNTH_STAMP)
	rm -rf $(SLICE_ORFS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/slice/config.mk) \
	  WORK_HOME=$(abspath $(SLICE_ORFS)) \
	  FLOW_HOME=$(FLOW_HOME) \
	  DONT_USE_CELLS='$(SLICE_DONT_USE)' \
	  synth
	cp $(SLICE_ORFS_RESULTS)/1_2_yosys.v $(SLICE_BUILD)/synth.v
	cp $(SLICE_ORFS)/reports/asap7/wpf_slice/base/synth_stat.txt $(SLICE_BUILD)/synth_stat.txt
	cp $(SLICE_ORFS_RESULTS)/1_synth.odb $@

# FLOORPLAN
$(SLICE_BUILD)/floorplan.odb: $(SLICE_BUILD)/synth.odb $(SLICE_FLOORPLAN_STAMP)
	$(call slice_stage,floorplan)

$(SLICE_BUILD)/macros.odb: $(SLICE_BUILD)/floorplan.odb $(SLICE_MACROS_STAMP)
	$(call slice_stage,macros)

$(SLICE_BUILD)/pins.odb: $(SLICE_BUILD)/macros.odb $(SLICE_PINS_STAMP)
	$(call slice_stage,pins)

$(SLICE_BUILD)/pdn.odb: $(SLICE_BUILD)/pins.odb $(SLICE_PDN_STAMP)
	$(call slice_stage,pdn)

# PLACEMENT
$(SLICE_BUILD)/place.odb: $(SLICE_BUILD)/pdn.odb $(SLICE_PLACE_STAMP)
	$(call slice_stage,place)

# The picture is drawn without a display.
$(SLICE_BUILD)/place.png: export QT_QPA_PLATFORM = offscreen
$(SLICE_BUILD)/place.png: $(SLICE_BUILD)/place.odb $(SLICE_PICTURE_STAMP)
	$(call slice_stage,picture)

.PHONY: slice-synth slice-floorplan slice-place slice-check
slice-synth: $(SLICE_BUILD)/synth.odb
slice-floorplan: $(SLICE_BUILD)/pdn.odb
slice-place: $(SLICE_BUILD)/place.odb $(SLICE_BUILD)/place.png

slice-check: $(SLICE_BUILD)/place.odb
	scripts/check_floorplan.sh $(SLICE_BUILD)/place.odb
