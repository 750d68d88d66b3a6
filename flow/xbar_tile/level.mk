TILE := $(BUILD)/xbar_tile
TILE_RTL = $(filter-out rtl/slice/%,$(call rtl_files,xbar_tile,tile))
TILE_SDC ?= constraints/xbar_tile_func.sdc
TILE_FLOW := flow/xbar_tile/setup.tcl $(filter-out flow/lib/picture.tcl,$(wildcard flow/lib/*.tcl)) tools/tools.mk \
  $(wildcard tools/hooks/*.tcl)
TILE_MACROS := fakeregfile_64x64

# the slice's own views once it has them, else an abstract of its floorplan
TILE_SLICE_VIEWS := $(if $(wildcard $(SLICE)/views/xbar_slice.lef),$(SLICE)/views,$(TILE)/abstract)
TILE_SLICE_FILES := $(addprefix $(TILE_SLICE_VIEWS)/,xbar_slice.lef xbar_slice_slow.lib xbar_slice_fast.lib)

# The top's clock: 'stock' builds one tree from the clock port; 'spine' builds the plan's spine with a tap
# for each region and balances the regions and the slices at SS and FF (clock_spine.tcl)
TILE_CLOCK ?= spine
TILE_CLOCK_SCRIPT := flow/xbar_tile/$(if $(filter spine,$(TILE_CLOCK)),clock_spine,clock).tcl
TILE_CLOCK_FILES := $(if $(filter spine,$(TILE_CLOCK)),flow/xbar_tile/trunk.tcl \
  $(addprefix $(TILE_SLICE_VIEWS)/,xbar_slice_slow.clock xbar_slice_fast.clock))

# 1 lets a first pass of the top go on from detailed routing with violations
TILE_ALLOW_VIOLATIONS ?= 0

tile_env = FLOW_ALLOW_VIOLATIONS=$(TILE_ALLOW_VIOLATIONS) FLOW_NETLIST=$(TILE)/synth.v FLOW_SDC=$(TILE_SDC) FLOW_REPORTS=$(TILE)/reports \
  FLOW_IN=$(TILE)/$(1).odb FLOW_OUT=$(TILE)/$(2) FLOW_SLICE_LEF=$(TILE_SLICE_VIEWS)/xbar_slice.lef \
  FLOW_SLICE_LIB_SLOW=$(TILE_SLICE_VIEWS)/xbar_slice_slow.lib FLOW_SLICE_LIB_FAST=$(TILE_SLICE_VIEWS)/xbar_slice_fast.lib \
  FLOW_SLICE_CLOCK=$(TILE_SLICE_VIEWS)/xbar_slice_slow.clock FLOW_SLICE_CLOCK_FAST=$(TILE_SLICE_VIEWS)/xbar_slice_fast.clock

.PHONY: xbar_tile.synth xbar_tile.floorplan xbar_tile.place xbar_tile.cts xbar_tile.route xbar_tile.abstract \
  xbar_tile.detail xbar_tile.repair xbar_tile.finish xbar_tile.gds xbar_tile.pictures
synth: xbar_tile.synth
floorplan: xbar_tile.floorplan
place: xbar_tile.place
cts: xbar_tile.cts
route: xbar_tile.route
finish: xbar_tile.finish
gds: xbar_tile.gds

xbar_tile.abstract: $(addprefix $(TILE)/abstract/,xbar_slice.lef xbar_slice_slow.lib xbar_slice_typical.lib xbar_slice_fast.lib)
xbar_tile.synth: $(TILE)/synth.v
xbar_tile.floorplan: $(TILE)/floorplan.odb
xbar_tile.place: $(TILE)/place.odb
xbar_tile.cts: $(TILE)/cts.odb
xbar_tile.route: $(TILE)/route.odb
xbar_tile.detail: $(TILE)/detail.odb
xbar_tile.repair: $(TILE)/repair.odb
xbar_tile.finish: $(TILE)/finish.odb
xbar_tile.gds: $(TILE)/final.gds
xbar_tile.pictures: $(TILE)/place.png $(TILE)/place_band.png

# abstract of the slice, from its floorplan and constraints without the port drivers
$(TILE)/abstract/views.sdc: $(SLICE_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TILE)/abstract/xbar_slice.lef $(TILE)/abstract/xbar_slice_slow.lib $(TILE)/abstract/xbar_slice_slow.clock &: $(SLICE)/floorplan.odb $(TILE)/abstract/views.sdc \
  flow/xbar_tile/abstract.tcl
	ABSTRACT_CORNER=slow ABSTRACT_DB=$< ABSTRACT_SDC=$(TILE)/abstract/views.sdc ABSTRACT_DIR=$(TILE)/abstract \
	  $(call layout_step,flow/xbar_tile/abstract.tcl,$(TILE)/abstract/slow.log) || { tail -20 $(TILE)/abstract/slow.log; exit 1; }

$(TILE)/abstract/xbar_slice_%.lib $(TILE)/abstract/xbar_slice_%.clock: $(SLICE)/floorplan.odb $(TILE)/abstract/views.sdc flow/xbar_tile/abstract.tcl
	ABSTRACT_CORNER=$* ABSTRACT_DB=$< ABSTRACT_SDC=$(TILE)/abstract/views.sdc ABSTRACT_DIR=$(TILE)/abstract \
	  $(call layout_step,flow/xbar_tile/abstract.tcl,$(TILE)/abstract/$*.log) || { tail -20 $(TILE)/abstract/$*.log; exit 1; }

# synthesis of the top with the slice as a black box
$(TILE)/synth.inputs: $(TILE_RTL) tools/synth.tcl tools/tools.mk $(TILE_SDC) $(TILE_SLICE_VIEWS)/xbar_slice_slow.lib FORCE
	$(call stamp_inputs,$(TILE_RTL))

$(TILE)/synth.v: $(TILE)/synth.inputs
	printf '%s\n' $(TILE_RTL) > $(TILE)/rtl.f
	SYNTH_MACROS="$(TILE_MACROS)" SYNTH_BLOCKS="$(TILE_SLICE_VIEWS)/xbar_slice_slow.lib" \
	  $(call synthesize,xbar_tile,$(TILE)/rtl.f,$(TILE_SDC),$@,$(TILE)/synth.log) || { tail -20 $(TILE)/synth.log; exit 1; }

# layout stages, each from the database of the one before
$(TILE)/floorplan.inputs: $(TILE)/synth.v $(TILE_SDC) $(TILE_FLOW) $(TILE_SLICE_FILES) flow/xbar_tile/floorplan.tcl FORCE
	$(call stamp_inputs)

$(TILE)/floorplan.odb $(TILE)/floorplan.def &: $(TILE)/floorplan.inputs
	$(call tile_env,none,floorplan) $(call layout_step,flow/xbar_tile/floorplan.tcl,$(TILE)/floorplan.log) \
	  || { tail -20 $(TILE)/floorplan.log; exit 1; }

$(TILE)/place.inputs: $(TILE)/floorplan.odb $(TILE_FLOW) $(TILE_SLICE_FILES) flow/xbar_tile/place.tcl \
  flow/xbar_tile/scan.tcl flow/xbar_tile/stages.tcl FORCE
	$(call stamp_inputs)

$(TILE)/place.odb $(TILE)/place.def &: $(TILE)/place.inputs
	$(call tile_env,floorplan,place) $(call layout_step,flow/xbar_tile/place.tcl,$(TILE)/place.log) \
	  || { tail -20 $(TILE)/place.log; exit 1; }

$(TILE)/cts.inputs: $(TILE)/place.odb $(TILE_FLOW) $(TILE_SLICE_FILES) $(TILE_CLOCK_SCRIPT) $(TILE_CLOCK_FILES) FORCE
	$(call stamp_inputs,$(filter spine,$(TILE_CLOCK)))

$(TILE)/cts.odb $(TILE)/cts.def &: $(TILE)/cts.inputs
	$(call tile_env,place,cts) $(call layout_step,$(TILE_CLOCK_SCRIPT),$(TILE)/cts.log) \
	  || { tail -20 $(TILE)/cts.log; exit 1; }

$(TILE)/route.inputs: $(TILE)/cts.odb $(TILE_FLOW) $(TILE_SLICE_FILES) flow/xbar_tile/route.tcl flow/xbar_tile/stages.tcl FORCE
	$(call stamp_inputs)

$(TILE)/route.odb $(TILE)/route.def &: $(TILE)/route.inputs
	$(call tile_env,cts,route) $(call layout_step,flow/xbar_tile/route.tcl,$(TILE)/route.log) \
	  || { tail -20 $(TILE)/route.log; exit 1; }

$(TILE)/detail.inputs: $(TILE)/route.odb $(TILE_FLOW) $(TILE_SLICE_FILES) flow/xbar_tile/detail.tcl FORCE
	$(call stamp_inputs,$(TILE_ALLOW_VIOLATIONS))

$(TILE)/detail.odb $(TILE)/detail.def &: $(TILE)/detail.inputs
	$(call tile_env,route,detail) $(call layout_step,flow/xbar_tile/detail.tcl,$(TILE)/detail.log) \
	  || { tail -20 $(TILE)/detail.log; exit 1; }

$(TILE)/repair.inputs: $(TILE)/detail.odb $(TILE_FLOW) $(TILE_SLICE_FILES) flow/xbar_tile/repair.tcl $(TILE_CLOCK_FILES) FORCE
	$(call stamp_inputs,$(TILE_ALLOW_VIOLATIONS))

$(TILE)/repair.odb $(TILE)/repair.def &: $(TILE)/repair.inputs
	$(call tile_env,detail,repair) $(call layout_step,flow/xbar_tile/repair.tcl,$(TILE)/repair.log) \
	  || { tail -20 $(TILE)/repair.log; exit 1; }

$(TILE)/finish.inputs: $(TILE)/repair.odb $(TILE_FLOW) $(TILE_SLICE_FILES) flow/xbar_tile/finish.tcl FORCE
	$(call stamp_inputs)

$(TILE)/finish.odb $(TILE)/final.def $(TILE)/final.v $(TILE)/final.spef &: $(TILE)/finish.inputs
	$(call tile_env,repair,finish) $(call layout_step,flow/xbar_tile/finish.tcl,$(TILE)/finish.log) \
	  || { tail -20 $(TILE)/finish.log; exit 1; }

# GDS of the top with the slice's own GDS in place of its view
TILE_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(TILE_MACROS),$(ASAP7_DIR)/lef/$(macro).lef) $(SLICE)/views/xbar_slice.lef

$(TILE)/final.gds: $(TILE)/final.def $(SLICE)/final.gds flow/lib/merge_gds.py
	$(KLAYOUT) -zz -rd top=xbar_tile -rd layout_def=$< -rd out=$@ -rd tech=$(ASAP7_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TILE_LEFS)" -rd cells="$(SLICE_CELL_GDS) $(SLICE)/final.gds" -rd empty='fake.*' -r flow/lib/merge_gds.py \
	  > $(TILE)/gds.log 2>&1 || { tail -20 $(TILE)/gds.log; exit 1; }

# pictures
$(TILE)/%.png: $(TILE)/%.def flow/lib/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_MACROS="$(TILE_MACROS)" PICTURE_LEFS=$(TILE_SLICE_VIEWS)/xbar_slice.lef \
	  $(call draw,flow/lib/picture.tcl,$(TILE)/$*.picture.log)

# the band and the southern slice, where the top's logic stands
$(TILE)/%_band.png: $(TILE)/%.def flow/lib/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_MACROS="$(TILE_MACROS)" PICTURE_LEFS=$(TILE_SLICE_VIEWS)/xbar_slice.lef \
	  PICTURE_AREA="0 0 527 300" $(call draw,flow/lib/picture.tcl,$(TILE)/$*_band.picture.log)
