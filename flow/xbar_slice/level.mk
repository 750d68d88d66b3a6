SLICE := $(BUILD)/xbar_slice
SLICE_RTL = $(call rtl_files,xbar_slice,slice)
SLICE_SDC ?= constraints/xbar_slice_func.sdc
# only the hooks of the slice's own stages, so that a hook of the top leaves the slice built
SLICE_STAGES := floorplan place cts route detail repair finish
SLICE_FLOW := flow/xbar_slice/setup.tcl $(addprefix flow/lib/,kit.tcl pins.tcl scan.tcl report.tcl) tools/tools.mk \
  $(wildcard $(SLICE_STAGES:%=tools/hooks/%.tcl))
SLICE_MACROS := fakeram7_64x256 fakeregfile_32x46

slice_env = FLOW_NETLIST=$(SLICE)/synth.v FLOW_SDC=$(SLICE_SDC) FLOW_REPORTS=$(SLICE)/reports \
  FLOW_IN=$(SLICE)/$(1).odb FLOW_OUT=$(SLICE)/$(2)

.PHONY: xbar_slice.synth xbar_slice.floorplan xbar_slice.place xbar_slice.cts xbar_slice.route \
  xbar_slice.detail xbar_slice.repair xbar_slice.finish xbar_slice.gds xbar_slice.views xbar_slice.pictures
synth: xbar_slice.synth
floorplan: xbar_slice.floorplan
place: xbar_slice.place
cts: xbar_slice.cts
route: xbar_slice.route
finish: xbar_slice.finish
gds: xbar_slice.gds
views: xbar_slice.views

xbar_slice.synth: $(SLICE)/synth.v
xbar_slice.floorplan: $(SLICE)/floorplan.odb
xbar_slice.place: $(SLICE)/place.odb
xbar_slice.cts: $(SLICE)/cts.odb
xbar_slice.route: $(SLICE)/route.odb
xbar_slice.detail: $(SLICE)/detail.odb
xbar_slice.repair: $(SLICE)/repair.odb
xbar_slice.finish: $(SLICE)/finish.odb
xbar_slice.gds: $(SLICE)/final.gds
xbar_slice.views: $(addprefix $(SLICE)/views/xbar_slice,.lef _slow.lib _typical.lib _fast.lib)
xbar_slice.pictures: $(SLICE)/floorplan.png $(SLICE)/place.png

# synthesis
$(SLICE)/synth.inputs: $(SLICE_RTL) tools/synth.tcl tools/tools.mk $(SLICE_SDC) FORCE
	$(call stamp_inputs,$(SLICE_RTL))

$(SLICE)/synth.v: $(SLICE)/synth.inputs
	printf '%s\n' $(SLICE_RTL) > $(SLICE)/rtl.f
	$(call synthesize,xbar_slice,$(SLICE)/rtl.f,$(SLICE_SDC),$@,$(SLICE)/synth.log) || { tail -20 $(SLICE)/synth.log; exit 1; }

# layout stages, each from the database of the one before
$(SLICE)/floorplan.inputs: $(SLICE)/synth.v $(SLICE_SDC) $(SLICE_FLOW) flow/xbar_slice/floorplan.tcl FORCE
	$(call stamp_inputs)

$(SLICE)/floorplan.odb $(SLICE)/floorplan.def &: $(SLICE)/floorplan.inputs
	$(call slice_env,none,floorplan) $(call layout_step,flow/xbar_slice/floorplan.tcl,$(SLICE)/floorplan.log) \
	  || { tail -20 $(SLICE)/floorplan.log; exit 1; }

$(SLICE)/place.inputs: $(SLICE)/floorplan.odb $(SLICE_FLOW) flow/xbar_slice/place.tcl FORCE
	$(call stamp_inputs)

$(SLICE)/place.odb $(SLICE)/place.def &: $(SLICE)/place.inputs
	$(call slice_env,floorplan,place) $(call layout_step,flow/xbar_slice/place.tcl,$(SLICE)/place.log) \
	  || { tail -20 $(SLICE)/place.log; exit 1; }

$(SLICE)/cts.inputs: $(SLICE)/place.odb $(SLICE_FLOW) flow/xbar_slice/clock.tcl flow/lib/clock.tcl FORCE
	$(call stamp_inputs)

$(SLICE)/cts.odb $(SLICE)/cts.def &: $(SLICE)/cts.inputs
	$(call slice_env,place,cts) $(call layout_step,flow/xbar_slice/clock.tcl,$(SLICE)/cts.log) \
	  || { tail -20 $(SLICE)/cts.log; exit 1; }

$(SLICE)/route.inputs: $(SLICE)/cts.odb $(SLICE_FLOW) flow/xbar_slice/route.tcl FORCE
	$(call stamp_inputs)

$(SLICE)/route.odb $(SLICE)/route.def &: $(SLICE)/route.inputs
	$(call slice_env,cts,route) $(call layout_step,flow/xbar_slice/route.tcl,$(SLICE)/route.log) \
	  || { tail -20 $(SLICE)/route.log; exit 1; }

$(SLICE)/detail.inputs: $(SLICE)/route.odb $(SLICE_FLOW) flow/xbar_slice/detail.tcl FORCE
	$(call stamp_inputs)

$(SLICE)/detail.odb $(SLICE)/detail.def &: $(SLICE)/detail.inputs
	$(call slice_env,route,detail) $(call layout_step,flow/xbar_slice/detail.tcl,$(SLICE)/detail.log) \
	  || { tail -20 $(SLICE)/detail.log; exit 1; }

$(SLICE)/repair.inputs: $(SLICE)/detail.odb $(SLICE_FLOW) flow/xbar_slice/repair.tcl FORCE
	$(call stamp_inputs)

$(SLICE)/repair.odb $(SLICE)/repair.def &: $(SLICE)/repair.inputs
	$(call slice_env,detail,repair) $(call layout_step,flow/xbar_slice/repair.tcl,$(SLICE)/repair.log) \
	  || { tail -20 $(SLICE)/repair.log; exit 1; }

$(SLICE)/finish.inputs: $(SLICE)/repair.odb $(SLICE_FLOW) flow/xbar_slice/finish.tcl FORCE
	$(call stamp_inputs)

$(SLICE)/finish.odb $(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.spef &: $(SLICE)/finish.inputs
	$(call slice_env,repair,finish) $(call layout_step,flow/xbar_slice/finish.tcl,$(SLICE)/finish.log) \
	  || { tail -20 $(SLICE)/finish.log; exit 1; }

# GDS of the cells and the routed DEF; the macros have no layout of their own
SLICE_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(SLICE_MACROS),$(ASAP7_DIR)/lef/$(macro).lef)
SLICE_CELL_GDS := $(foreach flavour,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(SLICE)/final.gds: $(SLICE)/final.def flow/lib/merge_gds.py
	$(KLAYOUT) -zz -rd top=xbar_slice -rd layout_def=$< -rd out=$@ -rd tech=$(ASAP7_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(SLICE_LEFS)" -rd cells="$(SLICE_CELL_GDS)" -rd empty='fake.*' -r flow/lib/merge_gds.py \
	  > $(SLICE)/gds.log 2>&1 || { tail -20 $(SLICE)/gds.log; exit 1; }

# Views for the top, one corner a session, each with the mean clock arrival at the registers (.clock), from the finished slice or, with SLICE_VIEWS_STAGE=cts, from
# its clock tree. The constraints lose their input drivers, which the timing model would add to every arc.
SLICE_VIEWS_STAGE ?= finish
slice_views_env = $(call slice_env,$(SLICE_VIEWS_STAGE),views) FLOW_SDC=$(SLICE)/views/views.sdc \
  VIEWS_CLOCKS=propagated VIEWS_PARASITICS=$(if $(filter finish,$(SLICE_VIEWS_STAGE)),$(SLICE)/final.spef,placement)

$(SLICE)/views/views.inputs: $(SLICE)/$(SLICE_VIEWS_STAGE).odb $(SLICE_SDC) flow/xbar_slice/views.tcl flow/lib/kit.tcl \
  tools/tools.mk FORCE
	$(call stamp_inputs,$(SLICE_VIEWS_STAGE))

$(SLICE)/views/views.sdc: $(SLICE)/views/views.inputs
	grep -v '^set_driving_cell' $(SLICE_SDC) > $@

$(SLICE)/views/xbar_slice.lef $(SLICE)/views/xbar_slice_slow.lib $(SLICE)/views/xbar_slice_slow.clock &: \
  $(SLICE)/views/views.inputs $(SLICE)/views/views.sdc
	VIEWS_CORNER=slow $(slice_views_env) $(call layout_step,flow/xbar_slice/views.tcl,$(SLICE)/views/slow.log) \
	  || { tail -20 $(SLICE)/views/slow.log; exit 1; }

$(SLICE)/views/xbar_slice_%.lib $(SLICE)/views/xbar_slice_%.clock: $(SLICE)/views/views.inputs $(SLICE)/views/views.sdc
	VIEWS_CORNER=$* $(slice_views_env) $(call layout_step,flow/xbar_slice/views.tcl,$(SLICE)/views/$*.log) \
	  || { tail -20 $(SLICE)/views/$*.log; exit 1; }

# pictures
$(SLICE)/%.png: $(SLICE)/%.def flow/lib/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_MACROS="$(SLICE_MACROS)" $(call draw,flow/lib/picture.tcl,$(SLICE)/$*.picture.log)
