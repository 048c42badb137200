FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

TOP_BUILD := build/wpf_top
TOP_SIGNATURES := $(TOP_BUILD)/signatures
TOP_ORFS := $(abspath $(TOP_BUILD))/orfs
# Fixed, so that placement and routing repeat from run to run. Twelve,
# since the top's build waits on the slice's and only the slice's sign-off,
# at three, runs beside it.
TOP_THREADS := 12

# SLICE VIEWS
# The top is built on the views of the routed slice. Views written from the
# slice after its clock tree can stand in (TOP_SLICE_SOURCE=estimate), so
# that the top can be placed and routed while the slice routes. They are
# kept apart from the routed ones. The estimate abstract has the outline and
# pins of the routed one, the GDS always takes the routed slice's layout, and
# sign-off times the top with the routed views in either case.
TOP_SLICE_SOURCE ?= routed
TOP_ROUTED_VIEWS := build/wpf_slice/views
TOP_SLICE_GDS := build/wpf_slice/final.gds
# The estimate is written from the slice's clock tree database once it
# exists, so that the top's tree sees a real slice latency, and from the
# placed slice before that.
TOP_SLICE_ODB ?= $(firstword $(wildcard build/wpf_slice/cts.odb) build/wpf_slice/place.odb)
TOP_SLICE_SDC := constraints/wpf_slice_func.sdc
TOP_VIEW_NAMES := wpf_slice.lef wpf_slice_slow.lib wpf_slice_typical.lib wpf_slice_fast.lib

ifeq ($(TOP_SLICE_SOURCE),estimate)
TOP_SLICE_VIEWS := $(TOP_BUILD)/slice_estimate
else ifeq ($(TOP_SLICE_SOURCE),routed)
TOP_SLICE_VIEWS := $(TOP_ROUTED_VIEWS)
else
$(error TOP_SLICE_SOURCE is routed or estimate, not $(TOP_SLICE_SOURCE))
endif
TOP_VIEW_FILES := $(addprefix $(TOP_SLICE_VIEWS)/,$(TOP_VIEW_NAMES))

TOP_SDC := constraints/wpf_top_func.sdc
TOP_RTL := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/slice/*.sv))
TOP_SCRIPTS := flow/top/open.tcl flow/top/stages.tcl $(TOP_SDC)
TOP_CORNER_SCRIPTS := flow/top/corners.tcl flow/top/stages.tcl $(TOP_SDC)

# The platform sets DONT_USE_CELLS outright, so the extra name goes on the
# command line. DFFHQx4 has no scan twin.
TOP_ORFS_MAKE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(TOP_ORFS) NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/asap7/wpf_top/base

TOP_ENV := TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
  TOP_THREADS=$(TOP_THREADS) TOP_IMAGES=$(TOP_BUILD)/images QT_QPA_PLATFORM=offscreen

# Each stage has a signature file holding the SHA-256 of its inputs. The file
# is rewritten only when that content changes, so a stage reruns when an input
# really differs and never for a new date alone. Files that another make
# fragment builds (the slice views and GDS) are hashed but are not
# prerequisites, so no top target ever starts a slice stage.
define top_signature
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(1) > $@.new \
	  || { rm -f $@.new; echo "$(notdir $@): an input is missing"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

define top_openroad
	@mkdir -p $(TOP_BUILD)/logs
	@echo "wpf_top: $(1)"
	@$(TOP_ENV) $(2) openroad -exit -no_init -threads $(TOP_THREADS) \
	  flow/top/$(1).tcl > $(TOP_BUILD)/logs/$(or $(3),$(1)).log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/$(or $(3),$(1)).log; exit 1; }
endef

.PHONY: top-views top-synth top-floorplan top-place top-place-groute top-scan top-cts \
  top-groute top-route top-eco top-swap top-final top-picture top-bumps FORCE

top-views: $(TOP_VIEW_FILES)
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb
top-place-groute: $(TOP_BUILD)/place_groute.odb
top-scan: $(TOP_BUILD)/scan.odb
top-cts: $(TOP_BUILD)/cts.odb
top-groute: $(TOP_BUILD)/groute.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-swap: $(TOP_BUILD)/swapped.odb
top-final: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds
top-bumps: $(TOP_BUILD)/power_sources.toml

FORCE:

# SLICE ESTIMATE
ifeq ($(TOP_SLICE_SOURCE),estimate)
$(TOP_SIGNATURES)/views.sig: $(TOP_SLICE_SDC) flow/top/slice_views.tcl FORCE
	$(call top_signature,$(TOP_SLICE_ODB))

$(TOP_VIEW_FILES) &: $(TOP_SIGNATURES)/views.sig
	@mkdir -p $(TOP_BUILD)/logs
	for corner in slow typical fast; do \
	  SLICE_ODB=$(TOP_SLICE_ODB) SLICE_SDC=$(TOP_SLICE_SDC) SLICE_VIEWS=$(TOP_SLICE_VIEWS) VIEW_CORNER=$$corner \
	    openroad -exit -no_init -threads $(TOP_THREADS) flow/top/slice_views.tcl \
	    > $(TOP_BUILD)/logs/views_$$corner.log 2>&1 \
	    || { tail -n 30 $(TOP_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done
TOP_VIEW_PREREQUISITES := $(TOP_VIEW_FILES)
else
TOP_VIEW_PREREQUISITES :=
endif
TOP_VIEW_HASHED := $(filter-out $(TOP_VIEW_PREREQUISITES),$(TOP_VIEW_FILES))

# SYNTHESIS
$(TOP_SIGNATURES)/synth.sig: $(TOP_RTL) $(TOP_SDC) flow/top/config.mk flow/top/synth_blackbox.tcl FORCE
	$(top_signature)

$(TOP_BUILD)/synth.v: $(TOP_SIGNATURES)/synth.sig
	$(TOP_ORFS_MAKE) clean_synth
	$(TOP_ORFS_MAKE) $(TOP_ORFS_RESULTS)/1_2_yosys.v
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP_ORFS)/reports/asap7/wpf_top/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt

# FLOORPLAN, PINS AND GRID
$(TOP_SIGNATURES)/floorplan.sig: $(TOP_BUILD)/synth.v $(TOP_VIEW_PREREQUISITES) \
    $(TOP_SCRIPTS) flow/top/floorplan.tcl FORCE
	$(call top_signature,$(TOP_VIEW_HASHED))

$(TOP_BUILD)/floorplan.odb: $(TOP_SIGNATURES)/floorplan.sig
	$(call top_openroad,floorplan)

$(TOP_SIGNATURES)/pins.sig: $(TOP_BUILD)/floorplan.odb $(TOP_SCRIPTS) flow/top/pins.tcl FORCE
	$(call top_signature,$(TOP_VIEW_FILES))

$(TOP_BUILD)/pins.odb: $(TOP_SIGNATURES)/pins.sig
	$(call top_openroad,pins)

$(TOP_SIGNATURES)/pdn.sig: $(TOP_BUILD)/pins.odb $(TOP_SCRIPTS) flow/top/pdn.tcl FORCE
	$(call top_signature,$(TOP_VIEW_FILES))

$(TOP_BUILD)/pdn.odb: $(TOP_SIGNATURES)/pdn.sig
	$(call top_openroad,pdn)

# The supply bumps as feed points for the drop analysis, to be copied into
# the power section of the sign-off configuration.
$(TOP_BUILD)/power_sources.toml: $(TOP_BUILD)/pdn.odb flow/top/bumps.tcl
	$(call top_openroad,bumps)

# PLACEMENT
$(TOP_SIGNATURES)/place.sig: $(TOP_BUILD)/pdn.odb $(TOP_SCRIPTS) flow/top/place.tcl FORCE
	$(call top_signature,$(TOP_VIEW_FILES))

$(TOP_BUILD)/place.odb: $(TOP_SIGNATURES)/place.sig
	$(call top_openroad,place)

# A global route of the placed top, without a clock tree, to judge the
# placement before the later stages are run.
$(TOP_SIGNATURES)/place_groute.sig: $(TOP_BUILD)/place.odb $(TOP_SCRIPTS) flow/top/groute.tcl FORCE
	$(call top_signature,$(TOP_VIEW_FILES))

$(TOP_BUILD)/place_groute.odb: $(TOP_SIGNATURES)/place_groute.sig
	$(call top_openroad,groute,GROUTE_FROM=place,place_groute)

# SCAN
$(TOP_SIGNATURES)/scan.sig: $(TOP_BUILD)/place.odb $(TOP_SCRIPTS) flow/top/scan.tcl FORCE
	$(call top_signature,$(TOP_VIEW_FILES))

$(TOP_BUILD)/scan.odb: $(TOP_SIGNATURES)/scan.sig
	$(call top_openroad,scan)

# CLOCK TREE
$(TOP_SIGNATURES)/cts.sig: $(TOP_BUILD)/scan.odb $(TOP_CORNER_SCRIPTS) flow/top/cts.tcl FORCE
	$(call top_signature,$(TOP_VIEW_FILES))

$(TOP_BUILD)/cts.odb: $(TOP_SIGNATURES)/cts.sig
	$(call top_openroad,cts)

# ROUTING
$(TOP_SIGNATURES)/groute.sig: $(TOP_BUILD)/cts.odb $(TOP_CORNER_SCRIPTS) flow/top/groute.tcl FORCE
	$(call top_signature,$(TOP_VIEW_FILES))

$(TOP_BUILD)/groute.odb: $(TOP_SIGNATURES)/groute.sig
	$(call top_openroad,groute,GROUTE_FROM=cts)

$(TOP_SIGNATURES)/route.sig: $(TOP_BUILD)/groute.odb $(TOP_CORNER_SCRIPTS) flow/top/route.tcl FORCE
	$(call top_signature,$(TOP_VIEW_FILES))

$(TOP_BUILD)/route.odb: $(TOP_SIGNATURES)/route.sig
	$(call top_openroad,route)

# ECO
# Repairs on the extracted route, and the slice clock feeds set from flat
# timing of the top with the routed slice, whose database and netlist are
# hashed like the views.
TOP_SLICE_FINAL_ODB := build/wpf_slice/final.odb
TOP_SLICE_NETLIST := build/wpf_slice/final.v

$(TOP_SIGNATURES)/eco.sig: $(TOP_BUILD)/route.odb $(TOP_CORNER_SCRIPTS) flow/top/eco.tcl flow/top/budget.tcl \
    flow/common/extract_session.tcl scripts/check_clock_levels.tcl scripts/flat_timing.tcl FORCE
	$(call top_signature,$(TOP_VIEW_FILES) $(TOP_SLICE_FINAL_ODB) $(TOP_SLICE_NETLIST))

$(TOP_BUILD)/eco.odb: $(TOP_SIGNATURES)/eco.sig
	$(call top_openroad,eco,SLICE_ODB=$(TOP_SLICE_FINAL_ODB) SLICE_NETLIST=$(TOP_SLICE_NETLIST))

# Threshold swaps for setup on the ECO's routed wires, without a route
$(TOP_SIGNATURES)/swap.sig: $(TOP_BUILD)/eco.odb $(TOP_CORNER_SCRIPTS) flow/top/swap.tcl flow/top/budget.tcl \
    flow/common/extract_session.tcl FORCE
	$(call top_signature,$(TOP_VIEW_FILES))

$(TOP_BUILD)/swapped.odb: $(TOP_SIGNATURES)/swap.sig
	$(call top_openroad,swap)

$(TOP_SIGNATURES)/final.sig: $(TOP_BUILD)/swapped.odb $(TOP_CORNER_SCRIPTS) flow/top/final.tcl flow/top/budget.tcl FORCE
	$(call top_signature,$(TOP_VIEW_FILES))

$(TOP_BUILD)/final.odb: $(TOP_SIGNATURES)/final.sig
	$(call top_openroad,final)

# The routed layout as a picture for the run records
top-picture: $(TOP_BUILD)/final.odb flow/slice/picture.tcl
	@mkdir -p $(TOP_BUILD)/images $(TOP_BUILD)/logs
	PICTURE_ODB=$(TOP_BUILD)/final.odb PICTURE_PNG=$(TOP_BUILD)/images/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/slice/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1

# STREAM
# The slice comes in as its own GDS, and the macros inside it stay empty
# cells, read by their LEF at sign-off. The .lyt names its LEFs relative to
# the DEF's folder. Streamed with paths from anywhere else, the GDS would lose
# its vias with only a warning.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_KLAYOUT_TEMPLATE := $(TOP_PLATFORM)/KLayout/asap7.lyt
TOP_STREAM_SCRIPT := $(FLOW_HOME)/util/def2stream.py
TOP_CELL_GDS := $(foreach vt,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_CELL_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(TOP_SIGNATURES)/gds.sig: $(TOP_BUILD)/final.odb $(TOP_KLAYOUT_TEMPLATE) $(TOP_STREAM_SCRIPT) \
    $(TOP_CELL_GDS) $(TOP_CELL_LEFS) FORCE
	$(call top_signature,$(TOP_SLICE_VIEWS)/wpf_slice.lef $(TOP_SLICE_GDS))

$(TOP_BUILD)/final.gds: $(TOP_SIGNATURES)/gds.sig
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_KLAYOUT_TEMPLATE) \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_CELL_LEFS) $(TOP_SLICE_VIEWS)/wpf_slice.lef \
	  --reference-dir $(TOP_BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=wpf_top \
	  -rd in_def=$(TOP_BUILD)/final.def -rd in_files="$(TOP_SLICE_GDS) $(TOP_CELL_GDS)" \
	  -rd seal_file="" -rd out_file=$(@:.gds=.partial.gds) -rd tech_file=$(TOP_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(TOP_STREAM_SCRIPT) > $(TOP_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/gds.log; exit 1; }
	mv $(@:.gds=.partial.gds) $@
