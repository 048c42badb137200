FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

TOP_BUILD := build/wpf_top
TOP_SIGNATURES := $(TOP_BUILD)/signatures
TOP_ORFS := $(abspath $(TOP_BUILD))/orfs
# Fixed, so that placement and routing repeat from run to run
TOP_THREADS := 8

TOP_SLICE_ODB := build/wpf_slice/place.odb
TOP_SLICE_SDC := constraints/wpf_slice_func.sdc
TOP_SLICE_VIEWS := build/wpf_slice/views
TOP_VIEW_FILES := $(TOP_SLICE_VIEWS)/wpf_slice.lef $(TOP_SLICE_VIEWS)/wpf_slice_slow.lib \
                    $(TOP_SLICE_VIEWS)/wpf_slice_typical.lib $(TOP_SLICE_VIEWS)/wpf_slice_fast.lib

TOP_SDC := constraints/wpf_top_func.sdc
TOP_RTL := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/slice/*.sv))
TOP_SCRIPTS := flow/top/open.tcl $(TOP_SDC) $(TOP_SLICE_VIEWS)/wpf_slice_slow.lib

# The platform sets DONT_USE_CELLS outright, so the extra name goes on the
# command line. DFFHQx4 has no scan twin.
TOP_ORFS_MAKE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(TOP_ORFS) NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/asap7/wpf_top/base

TOP_ENV := TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
  TOP_IMAGES=$(TOP_BUILD)/images QT_QPA_PLATFORM=offscreen

# Each stage has a signature file holding the SHA-256 of its inputs. The file
# is rewritten only when that content changes, so a stage reruns when an input
# really differs and never for a new date alone.
define top_signature
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

define top_openroad
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) openroad -exit -no_init -threads $(TOP_THREADS) \
	  flow/top/$(1).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/$(1).log; exit 1; }
endef

.PHONY: top-views top-synth top-floorplan top-place top-groute FORCE

top-views: $(TOP_VIEW_FILES)
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb
top-groute: $(TOP_BUILD)/groute.odb

FORCE:

# SLICE VIEWS
$(TOP_SIGNATURES)/views.sig: $(TOP_SLICE_ODB) $(TOP_SLICE_SDC) flow/top/slice_views.tcl FORCE
	$(top_signature)

$(TOP_VIEW_FILES) &: $(TOP_SIGNATURES)/views.sig
	@mkdir -p $(TOP_BUILD)/logs
	for corner in slow typical fast; do \
	  SLICE_ODB=$(TOP_SLICE_ODB) SLICE_SDC=$(TOP_SLICE_SDC) SLICE_VIEWS=$(TOP_SLICE_VIEWS) VIEW_CORNER=$$corner \
	    openroad -exit -no_init -threads $(TOP_THREADS) flow/top/slice_views.tcl \
	    > $(TOP_BUILD)/logs/views_$$corner.log 2>&1 \
	    || { tail -n 30 $(TOP_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done

# SYNTHESIS
$(TOP_SIGNATURES)/synth.sig: $(TOP_RTL) $(TOP_SDC) flow/top/config.mk flow/top/synth_blackbox.tcl FORCE
	$(top_signature)

$(TOP_BUILD)/synth.v: $(TOP_SIGNATURES)/synth.sig
	$(TOP_ORFS_MAKE) clean_synth
	$(TOP_ORFS_MAKE) $(TOP_ORFS_RESULTS)/1_2_yosys.v
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP_ORFS)/reports/asap7/wpf_top/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt

# FLOORPLAN, PINS AND GRID
$(TOP_SIGNATURES)/floorplan.sig: $(TOP_BUILD)/synth.v $(TOP_SLICE_VIEWS)/wpf_slice.lef \
    $(TOP_SCRIPTS) flow/top/floorplan.tcl FORCE
	$(top_signature)

$(TOP_BUILD)/floorplan.odb: $(TOP_SIGNATURES)/floorplan.sig
	$(call top_openroad,floorplan)

$(TOP_SIGNATURES)/pins.sig: $(TOP_BUILD)/floorplan.odb $(TOP_SCRIPTS) flow/top/pins.tcl FORCE
	$(top_signature)

$(TOP_BUILD)/pins.odb: $(TOP_SIGNATURES)/pins.sig
	$(call top_openroad,pins)

$(TOP_SIGNATURES)/pdn.sig: $(TOP_BUILD)/pins.odb $(TOP_SCRIPTS) flow/top/pdn.tcl FORCE
	$(top_signature)

$(TOP_BUILD)/pdn.odb: $(TOP_SIGNATURES)/pdn.sig
	$(call top_openroad,pdn)

# PLACEMENT
$(TOP_SIGNATURES)/place.sig: $(TOP_BUILD)/pdn.odb $(TOP_SCRIPTS) flow/top/place.tcl FORCE
	$(top_signature)

$(TOP_BUILD)/place.odb: $(TOP_SIGNATURES)/place.sig
	$(call top_openroad,place)

# GLOBAL ROUTE
$(TOP_SIGNATURES)/groute.sig: $(TOP_BUILD)/place.odb $(TOP_SCRIPTS) flow/top/groute.tcl FORCE
	$(top_signature)

$(TOP_BUILD)/groute.odb: $(TOP_SIGNATURES)/groute.sig
	$(call top_openroad,groute)
