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

# STREAM
# The kit ships no layout for fakeram and fakeregfile, so the GDS keeps them as
# empty cells, and sign-off reads them by their LEF.
SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7
KLAYOUT_TEMPLATE := $(SLICE_PLATFORM)/KLayout/asap7.lyt
SLICE_STREAM_SCRIPT := $(FLOW_HOME)/util/def2stream.py
SLICE_GDS_FILES := $(foreach vt,L R SL,$(SLICE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_LEFS := $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(SLICE_PLATFORM)/lef/fakeram7_256x32.lef $(SLICE_PLATFORM)/lef/fakeregfile_64x64.lef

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

SLICE_CORNERS := flow/common/corners.tcl flow/slice/plan.tcl $(SLICE_SDC)
SLICE_SHIFT_SDC := constraints/wpf_slice_shift.sdc
SLICE_SCAN_STAMP := $(call slice_stamp,scan,flow/slice/scan.tcl $(SLICE_OPEN))
SLICE_CTS_STAMP := $(call slice_stamp,cts,flow/slice/cts.tcl flow/slice/clock_ports.tcl $(SLICE_CORNERS))
SLICE_GROUTE_STAMP := $(call slice_stamp,groute,flow/slice/groute.tcl flow/slice/clock_ports.tcl flow/slice/budget.tcl $(SLICE_CORNERS))
SLICE_ROUTE_STAMP := $(call slice_stamp,route,flow/slice/route.tcl $(SLICE_CORNERS))
SLICE_ECO_STAMP := $(call slice_stamp,eco,flow/slice/eco.tcl flow/slice/budget.tcl flow/slice/time_in.tcl flow/common/extract_session.tcl $(SLICE_CORNERS) $(SLICE_SHIFT_SDC))
SLICE_TRIM_FILES := flow/slice/trim_common.tcl flow/slice/repair.tcl flow/slice/time_in.tcl flow/slice/budget.tcl flow/common/extract_session.tcl $(SLICE_CORNERS)
SLICE_TRIM_STAMP := $(call slice_stamp,trim,flow/slice/trim.tcl $(SLICE_TRIM_FILES))
SLICE_TRIM_REPAIR_STAMP := $(call slice_stamp,trim_repair,flow/slice/trim_repair.tcl flow/slice/repair_round.tcl $(SLICE_TRIM_FILES))
SLICE_SWAP_STAMP := $(call slice_stamp,swap,flow/slice/swap.tcl flow/slice/time_in.tcl flow/slice/budget.tcl flow/common/extract_session.tcl $(SLICE_CORNERS) $(SLICE_SHIFT_SDC))
SLICE_LEAVES_STAMP := $(call slice_stamp,leaves,flow/slice/leaves.tcl flow/slice/repair.tcl flow/common/extract_session.tcl)
SLICE_FINAL_STAMP := $(call slice_stamp,final,flow/slice/final.tcl flow/common/open.tcl)
SLICE_GDS_STAMP := $(call slice_stamp,gds,$(KLAYOUT_TEMPLATE) $(SLICE_STREAM_SCRIPT),$(SLICE_GDS_FILES) $(SLICE_LEFS))
SLICE_EXTRACT_STAMP := $(call slice_stamp,extract,flow/slice/extract.tcl flow/common/open.tcl)
SLICE_VIEWS_STAMP := $(call slice_stamp,views,flow/slice/views.tcl $(SLICE_SDC))
SLICE_SIGNOFF_STAMP := $(call slice_stamp,signoff,signoff/wpf_slice.toml signoff/wpf_slice.limits.toml $(SLICE_SDC) $(SLICE_SHIFT_SDC) $(SLICE_RTL))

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

# The synthesis rule writes the netlist beside the database.
$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/synth.odb
	@test -f $@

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

# SCAN AND CLOCK TREE
$(SLICE_BUILD)/scan.odb: $(SLICE_BUILD)/place.odb $(SLICE_SCAN_STAMP)
	$(call slice_stage,scan)

$(SLICE_BUILD)/cts.odb: $(SLICE_BUILD)/scan.odb $(SLICE_CTS_STAMP)
	$(call slice_stage,cts)

# ROUTING
$(SLICE_BUILD)/groute.odb: $(SLICE_BUILD)/cts.odb $(SLICE_GROUTE_STAMP)
	$(call slice_stage,groute)

$(SLICE_BUILD)/route.odb: $(SLICE_BUILD)/groute.odb $(SLICE_ROUTE_STAMP)
	$(call slice_stage,route)

# ECO
# Repairs on the extracted route, and a new route of the changed nets only.
$(SLICE_BUILD)/eco.odb: $(SLICE_BUILD)/route.odb $(SLICE_ECO_STAMP)
	$(call slice_stage,eco)

# Hold buffers out of time_in paths that the ECO's full route left short
# of setup, and a route of the whole slice when one came out.
$(SLICE_BUILD)/trim_route.odb: $(SLICE_BUILD)/eco.odb $(SLICE_TRIM_STAMP)
	$(call slice_stage,trim)

# Rounds of repair of the violations that the trim's route left, each round
# in a session of its own.
$(SLICE_BUILD)/trimmed.odb: $(SLICE_BUILD)/trim_route.odb $(SLICE_TRIM_REPAIR_STAMP)
	$(call slice_stage,trim_repair)

# Threshold swaps on the trimmed route, which keep every wire.
$(SLICE_BUILD)/swapped.odb: $(SLICE_BUILD)/trimmed.odb $(SLICE_SWAP_STAMP)
	$(call slice_stage,swap)

# Clock leaves moved to their registers, with only the changed nets routed.
$(SLICE_BUILD)/leaves.odb: $(SLICE_BUILD)/swapped.odb $(SLICE_LEAVES_STAMP)
	$(call slice_stage,leaves)

$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/leaves.odb $(SLICE_FINAL_STAMP)
	$(call slice_stage,final)

# The .lyt names its LEFs relative to the DEF's folder. Streamed with paths
# from anywhere else, the GDS would lose its vias with only a warning.
$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.odb $(SLICE_GDS_STAMP)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) \
	  --output $(SLICE_BUILD)/klayout.lyt --lef-files $(SLICE_LEFS) \
	  --reference-dir $(SLICE_BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=wpf_slice \
	  -rd in_def=$(SLICE_BUILD)/final.def -rd in_files="$(SLICE_GDS_FILES)" \
	  -rd seal_file="" -rd out_file=$(@:.gds=.partial.gds) -rd tech_file=$(SLICE_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(SLICE_STREAM_SCRIPT) > $(SLICE_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(SLICE_BUILD)/logs/gds.log; exit 1; }
	mv $(@:.gds=.partial.gds) $@

$(SLICE_BUILD)/route.png: export QT_QPA_PLATFORM = offscreen
$(SLICE_BUILD)/route.png: $(SLICE_BUILD)/final.odb $(SLICE_PICTURE_STAMP)
	@mkdir -p $(SLICE_BUILD)/logs
	PICTURE_ODB=$(SLICE_BUILD)/final.odb PICTURE_PNG=$@ \
	  $(SLICE_OPENROAD) flow/slice/picture.tcl > $(SLICE_BUILD)/logs/route_picture.log 2>&1

# VIEWS
# Each Liberty view is written in a session of its own, with one corner.
SLICE_VIEWS := $(SLICE_BUILD)/views
$(SLICE_VIEWS)/wpf_slice.spef: $(SLICE_BUILD)/final.odb $(SLICE_EXTRACT_STAMP)
	$(call slice_stage,extract)

$(SLICE_VIEWS)/wpf_slice_%.lib: $(SLICE_VIEWS)/wpf_slice.spef $(SLICE_VIEWS_STAMP)
	@echo "wpf_slice: views $*"
	@VIEW_CORNER=$* $(SLICE_OPENROAD) flow/slice/views.tcl > $(SLICE_BUILD)/logs/views_$*.log 2>&1 \
	  || { tail -n 30 $(SLICE_BUILD)/logs/views_$*.log; exit 1; }

# Arrival and slew at the macro clock pins, from the three view sessions.
$(SLICE_BUILD)/reports/macro_clocks.rpt: $(foreach corner,slow typical fast,$(SLICE_VIEWS)/wpf_slice_$(corner).lib) flow/slice/macro_clocks.tcl
	@$(SLICE_OPENROAD) flow/slice/macro_clocks.tcl > $(SLICE_BUILD)/logs/macro_clocks.log 2>&1 \
	  || { tail -n 30 $(SLICE_BUILD)/logs/macro_clocks.log; exit 1; }
	@tail -n 1 $(SLICE_BUILD)/logs/macro_clocks.log

# SIGN-OFF
# Sign-off writes its report whatever the verdict, so the run is marked done
# by a stamp that only SIGNOFF PASS writes, and a slice that is not signed
# off runs again in the next make. The run itself succeeds on any verdict,
# so that the top's sign-off still follows it, and slice-signoff judges it.
SLICE_SIGNED_OFF := $(SLICE_BUILD)/signed_off
SLICE_SIGNOFF_THREADS := 3

$(SLICE_SIGNED_OFF): $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/synth.v $(SLICE_SIGNOFF_STAMP)
	@rm -f $@
	-signoff run signoff/wpf_slice.toml --record --out build/signoff/wpf_slice -j $(SLICE_SIGNOFF_THREADS) \
	  > $(SLICE_BUILD)/logs/signoff.log 2>&1
	@tail -n 3 $(SLICE_BUILD)/logs/signoff.log
	@if $(call signoff_passed,$(SLICE_BUILD)/logs/signoff.log); then tail -n 1 $(SLICE_BUILD)/logs/signoff.log > $@; fi

.PHONY: slice-scan slice-cts slice-groute slice-route slice-eco slice-trim slice-swap slice-leaves slice-final slice-views slice-signoff
slice-scan: $(SLICE_BUILD)/scan.odb
slice-cts: $(SLICE_BUILD)/cts.odb
slice-groute: $(SLICE_BUILD)/groute.odb
slice-route: $(SLICE_BUILD)/route.odb
slice-eco: $(SLICE_BUILD)/eco.odb
slice-trim: $(SLICE_BUILD)/trimmed.odb
slice-swap: $(SLICE_BUILD)/swapped.odb
slice-leaves: $(SLICE_BUILD)/leaves.odb
slice-final: $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/route.png
slice-views: $(foreach corner,slow typical fast,$(SLICE_VIEWS)/wpf_slice_$(corner).lib) \
  $(SLICE_BUILD)/reports/macro_clocks.rpt
slice-signoff: $(SLICE_SIGNED_OFF)
	@test -f $< || { echo "wpf_slice: not signed off"; exit 1; }
