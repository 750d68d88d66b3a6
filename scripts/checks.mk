BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS := $(BUILD)/checks
KIT_CELLS := $(ASAP7_DIR)/verilog/stdcell
CHECK_SECONDS ?= 1800
CORNERS := slow fast
MODES := func shift

# The latest database of a level from placement on, since the chains are stitched there. A database
# can be named instead, as in xbar_tile_db=build/xbar_tile/cts.odb.
# $(call level_db,LEVEL)
level_db = $(or $($(1)_db),$(firstword $(wildcard $(addprefix $(BUILD)/$(1)/,finish.odb route.odb cts.odb place.odb))))

# a level's final netlist once it is finished, else one written from its latest database
# $(call level_netlist,LEVEL)
level_netlist = $(if $($(1)_db),$(CHECKS)/$(1)/netlist.v,$(or $(wildcard $(BUILD)/$(1)/final.v),$(CHECKS)/$(1)/netlist.v))

# $(call write_netlist,LEVEL,SPEF OR EMPTY)
define write_netlist
	@test -n "$(call level_db,$(1))" || { echo "no placed database of $(1) under $(BUILD)/$(1)"; exit 1; }
	@mkdir -p $(CHECKS)/$(1)
	@rm -f $(CHECKS)/$(1)/netlist.v $(2)
	NETLIST_DB=$(call level_db,$(1)) NETLIST_OUT=$(CHECKS)/$(1)/netlist.v NETLIST_SPEF=$(2) ASAP7_DIR=$(ASAP7_DIR) \
	  $(call layout_step,scripts/write_netlist.tcl,$(CHECKS)/$(1)/netlist.log) || { tail -20 $(CHECKS)/$(1)/netlist.log; exit 1; }
endef

# $(call scan_shift,OUT,TOP,NETLISTS,MODELS)
define scan_shift
	python3 scripts/scan_shift.py prepare --out $(1) --top $(2) --netlist $(3) --cells $(KIT_CELLS) --models $(4)
	timeout $(CHECK_SECONDS) $(call simulate,$(1)/files.f,scan_shift_tb,1,$(1)/sim.log) || { tail -20 $(1)/sim.log; exit 1; }
	python3 scripts/scan_shift.py judge --out $(1)
endef

# $(call fourstate,OUT,LEVEL,SOURCE OPTIONS)
define fourstate
	python3 scripts/fourstate.py prepare --out $(1) --level $(2) --package rtl/lib/xbar_pkg.sv --cells $(KIT_CELLS) $(3)
	timeout $(CHECK_SECONDS) $(call simulate,$(1)/files.f,$$(cat $(1)/top),1,$(1)/sim.log) || { tail -20 $(1)/sim.log; exit 1; }
	python3 scripts/fourstate.py judge --out $(1)
endef

SLICE_MODELS := rtl/models/fakeram7_64x256.sv rtl/models/fakeregfile_32x46.sv
TILE_MODELS := $(SLICE_MODELS) rtl/models/fakeregfile_64x64.sv
CHECK_RTL = $(filter-out rtl/lib/xbar_pkg.sv,$(wildcard rtl/lib/*.sv)) $(wildcard rtl/slice/*.sv rtl/tile/*.sv)
SLICE_NETLIST = $(call level_netlist,xbar_slice)
TILE_NETLIST = $(call level_netlist,xbar_tile)

.PHONY: checks scan_shift fourstate check_targets flat_timing budgets route_check xbar_slice.route_check \
  xbar_tile.route_check route_check.def xbar_slice.netlist xbar_tile.netlist \
  xbar_slice.scan_shift xbar_tile.scan_shift xbar_slice.fourstate xbar_tile.fourstate \
  scan_shift.netlist fourstate.sources flat_timing.placed power_ir xbar_slice.power xbar_tile.power_ir
# flat timing ahead of the targets, which read its clock means
checks: scan_shift fourstate flat_timing check_targets route_check power_ir
scan_shift: xbar_slice.scan_shift xbar_tile.scan_shift
fourstate: xbar_tile.fourstate xbar_slice.fourstate

# netlists of the placed databases, where a level is not finished
xbar_slice.netlist xbar_tile.netlist: %.netlist: FORCE
	$(if $(filter $(CHECKS)/%,$(call level_netlist,$*)),$(call write_netlist,$*),@echo "$* netlist: $(call level_netlist,$*)")

# scan shift through every chain, the tile's through its four slices
xbar_slice.scan_shift: xbar_slice.netlist
	$(call scan_shift,$(CHECKS)/xbar_slice/scan_shift,xbar_slice,$(SLICE_NETLIST),$(SLICE_MODELS))

xbar_tile.scan_shift: xbar_tile.netlist xbar_slice.netlist
	$(call scan_shift,$(CHECKS)/xbar_tile/scan_shift,xbar_tile,$(TILE_NETLIST) $(SLICE_NETLIST),$(TILE_MODELS))

# any netlist by hand: make scan_shift.netlist NETLIST="TOP.v BLOCK.v" TOP=NAME OUT=DIR
scan_shift.netlist: FORCE
	$(call scan_shift,$(OUT),$(TOP),$(NETLIST),$(TILE_MODELS))

# Four-state resets: the tile's RTL, and the slice's synthesized netlist. The stitched netlist is
# left out, since there the scan outputs carry unreset data registers.
xbar_tile.fourstate: FORCE
	$(call fourstate,$(CHECKS)/xbar_tile/fourstate,xbar_tile,--rtl $(CHECK_RTL) --models $(wildcard rtl/models/*.sv))

xbar_slice.fourstate: FORCE
	@test -f $(BUILD)/xbar_slice/synth.v || { echo "no synthesized netlist of xbar_slice"; exit 1; }
	$(call fourstate,$(CHECKS)/xbar_slice/fourstate,xbar_slice,--netlist $(BUILD)/xbar_slice/synth.v --models $(SLICE_MODELS))

# any sources by hand: make fourstate.sources LEVEL=xbar_tile SOURCES="--rtl FILES" OUT=DIR
fourstate.sources: FORCE
	$(call fourstate,$(OUT),$(LEVEL),$(SOURCES))

# Timing of the slice pins in the placed top, one session a mode and corner: first the mean clock
# arrival inside the slice, then the top with the slice's views.
SLICE_SPEF ?= $(BUILD)/xbar_slice/final.spef
TILE_SPEF ?= $(if $(xbar_tile_db),,$(wildcard $(BUILD)/xbar_tile/final.spef))
BUDGETS := $(CHECKS)/budgets
budget_env = BUDGET_MODE=$(1) BUDGET_CORNER=$(2) ASAP7_DIR=$(ASAP7_DIR)

budgets: FORCE
	@mkdir -p $(BUDGETS)
	@rm -f $(BUDGETS)/*.txt
	@test -n "$(call level_db,xbar_tile)" || { echo "no placed database of xbar_tile under $(BUILD)/xbar_tile"; exit 1; }
	@set -e; $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
	  echo "budgets $(mode) $(corner)"; \
	  BUDGET_LEVEL=xbar_slice BUDGET_OUT=$(BUDGETS)/slice_$(mode)_$(corner).txt $(call budget_env,$(mode),$(corner)) \
	    BUDGET_SLICE_NETLIST=$(SLICE_NETLIST) BUDGET_SLICE_SPEF=$(SLICE_SPEF) \
	    $(call layout_step,scripts/port_budgets.tcl,$(BUDGETS)/slice_$(mode)_$(corner).log) \
	    || { tail -20 $(BUDGETS)/slice_$(mode)_$(corner).log; exit 1; }; \
	  BUDGET_LEVEL=xbar_tile BUDGET_OUT=$(BUDGETS)/$(mode)_$(corner).txt $(call budget_env,$(mode),$(corner)) \
	    BUDGET_TILE_DB=$(call level_db,xbar_tile) BUDGET_TILE_SPEF=$(TILE_SPEF) \
	    BUDGET_SLICE_LIB=$(BUILD)/xbar_slice/views/xbar_slice_$(corner).lib \
	    BUDGET_LATENCY=$(BUDGETS)/slice_$(mode)_$(corner).txt \
	    $(call layout_step,scripts/port_budgets.tcl,$(BUDGETS)/$(mode)_$(corner).log) \
	    || { tail -20 $(BUDGETS)/$(mode)_$(corner).log; exit 1; };))

# Targets that sign-off does not measure. A missing input leaves its target unmeasured, which fails.
TILE_DEF = $(or $(wildcard $(basename $(xbar_tile_db)).def),$(firstword $(wildcard $(addprefix $(BUILD)/xbar_tile/,final.def route.def cts.def place.def))))
TILE_SLICE_LEF = $(firstword $(wildcard $(BUILD)/xbar_slice/views/xbar_slice.lef $(BUILD)/xbar_tile/abstract/xbar_slice.lef))
check_targets: FORCE
	-@$(MAKE) -k --no-print-directory -f tools/tools.mk -f scripts/checks.mk xbar_slice.netlist xbar_tile.netlist budgets
	python3 scripts/check_targets.py --build $(BUILD) --signoff $(BUILD)/signoff --budgets $(BUDGETS) --flat $(FLAT) \
	  $(if $(TILE_DEF),--tile-def $(TILE_DEF)) $(if $(TILE_SLICE_LEF),--slice-lef $(TILE_SLICE_LEF)) \
	  $(if $(wildcard $(TILE_NETLIST)),--tile-netlist $(TILE_NETLIST)) \
	  $(if $(wildcard $(SLICE_NETLIST)),--slice-netlist $(SLICE_NETLIST))

# Flat timing of both levels from their final netlists and extractions, the slice's under each of
# its four instances, in one session a mode and corner.
FLAT_TILE_NETLIST ?= $(BUILD)/xbar_tile/final.v
FLAT_TILE_SPEF ?= $(BUILD)/xbar_tile/final.spef
FLAT_SLICE_NETLIST ?= $(BUILD)/xbar_slice/final.v
FLAT_SLICE_SPEF ?= $(BUILD)/xbar_slice/final.spef
FLAT := $(CHECKS)/flat_timing
FLAT_RUNS := $(foreach mode,$(MODES),$(addprefix flat_timing.$(mode).,$(CORNERS)))

# every session runs, and the target fails at the end if one did not pass
flat_timing:
	@mkdir -p $(FLAT); rm -f $(FLAT)/*.figures $(FLAT)/*.log; failed=""; \
	for run in $(FLAT_RUNS); do $(MAKE) --no-print-directory -f tools/tools.mk -f scripts/checks.mk $$run || failed="$$failed $$run"; done; \
	grep -h '^flat .* worst\|^flat .* clock mean' $(FLAT)/*.log || true; \
	if [ -n "$$failed" ]; then echo "FLAT TIMING FAIL:$$failed"; exit 1; fi

$(FLAT_RUNS): flat_timing.%: FORCE
	@mkdir -p $(FLAT)
	FLAT_MODE=$(word 1,$(subst ., ,$*)) FLAT_CORNER=$(word 2,$(subst ., ,$*)) ASAP7_DIR=$(ASAP7_DIR) \
	  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_TILE_WIRES=$(FLAT_TILE_WIRES) \
	  FLAT_FIGURES=$(FLAT)/$(subst .,_,$*).figures \
	  $(call layout_step,scripts/flat_timing.tcl,$(FLAT)/$(subst .,_,$*).log) \
	  || { grep -h '^flat\|^FLAT' $(FLAT)/$(subst .,_,$*).log | tail -30; exit 1; }
	@grep -h '^FLAT' $(FLAT)/$(subst .,_,$*).log

# Before the top is finished: its placed database as a netlist, with wires estimated from the
# placement. The figures are estimates and the run is no sign-off.
flat_timing.placed: FORCE
	$(call write_netlist,xbar_tile,$(CHECKS)/xbar_tile/estimate.spef)
	$(MAKE) --no-print-directory -f tools/tools.mk -f scripts/checks.mk flat_timing \
	  FLAT_TILE_NETLIST=$(CHECKS)/xbar_tile/netlist.v FLAT_TILE_SPEF=$(CHECKS)/xbar_tile/estimate.spef FLAT_TILE_WIRES=estimated

# The routing of each level's final DEF read back and judged over the whole die by the layout
# tool's own checker, which holds the technology LEF's rules (LEF58 end-of-line and corner spacing
# among them), and every signal net with wire. It stands in for the sign-off command's routing check
# (runs/2026-12-25-closure.rst).
ROUTE := $(CHECKS)/route_check
route_env = ASAP7_DIR=$(ASAP7_DIR) ROUTE_DEF=$(1) ROUTE_MACROS="$(2)" ROUTE_LEFS="$(3)" ROUTE_OUT=$(4)

route_check: xbar_slice.route_check xbar_tile.route_check
xbar_slice.route_check: FORCE
	@mkdir -p $(ROUTE)
	$(call route_env,$(BUILD)/xbar_slice/final.def,fakeram7_64x256 fakeregfile_32x46,,$(ROUTE)/xbar_slice.rpt) \
	  $(call layout_step,scripts/route_check.tcl,$(ROUTE)/xbar_slice.log) || { tail -25 $(ROUTE)/xbar_slice.log; exit 1; }
	@tail -2 $(ROUTE)/xbar_slice.log

xbar_tile.route_check: FORCE
	@mkdir -p $(ROUTE)
	$(call route_env,$(BUILD)/xbar_tile/final.def,fakeram7_64x256 fakeregfile_32x46 fakeregfile_64x64,$(BUILD)/xbar_slice/views/xbar_slice.lef,$(ROUTE)/xbar_tile.rpt) \
	  $(call layout_step,scripts/route_check.tcl,$(ROUTE)/xbar_tile.log) || { tail -25 $(ROUTE)/xbar_tile.log; exit 1; }
	@tail -2 $(ROUTE)/xbar_tile.log

# Power and static drop of the top on its final layout, standing in for the sign-off command's power
# and IR checks, which stop at the top (runs/2026-12-26-top-whole-run.rst). The slice's power, at the
# same activity, is each slice instance's. The top's drop is judged against its 2.0% of each rail.
POWER := $(CHECKS)/power_ir
POWER_ACTIVITY ?= 0.2
power_env = ASAP7_DIR=$(ASAP7_DIR) POWER_LEVEL=$(1) POWER_DB=$(BUILD)/$(1)/finish.odb POWER_SPEF=$(BUILD)/$(1)/final.spef \
  POWER_SDC=constraints/$(1)_func.sdc POWER_OUT=$(POWER) POWER_ACTIVITY=$(POWER_ACTIVITY)

power_ir: xbar_tile.power_ir
xbar_slice.power: FORCE
	@mkdir -p $(POWER)
	@rm -f $(POWER)/xbar_slice_mw.txt
	$(call power_env,xbar_slice) $(call layout_step,scripts/power_ir.tcl,$(POWER)/xbar_slice.log) \
	  || { grep -h '^POWER_IR' $(POWER)/xbar_slice.log; tail -5 $(POWER)/xbar_slice.log; exit 1; }
	@grep -h '^power\|^POWER_IR' $(POWER)/xbar_slice.log

xbar_tile.power_ir: xbar_slice.power
	$(call power_env,xbar_tile) POWER_SLICE_LIB=$(BUILD)/xbar_slice/views/xbar_slice_typical.lib \
	  POWER_SLICE_MW=$(POWER)/xbar_slice_mw.txt POWER_DROP_PCT=2.0 \
	  $(call layout_step,scripts/power_ir.tcl,$(POWER)/xbar_tile.log) \
	  || { grep -h '^power\|^drop\|^POWER_IR' $(POWER)/xbar_tile.log; exit 1; }
	@grep -h '^power\|^drop\|^POWER_IR' $(POWER)/xbar_tile.log

# any DEF by hand: make route_check.def DEF=FILE MACROS="NAMES" LEFS="FILES" OUT=DIR
route_check.def: FORCE
	@mkdir -p $(OUT)
	$(call route_env,$(DEF),$(MACROS),$(LEFS),$(OUT)/route.rpt) \
	  $(call layout_step,scripts/route_check.tcl,$(OUT)/route.log) || { tail -5 $(OUT)/route.log; exit 1; }
	@tail -2 $(OUT)/route.log

FORCE:
