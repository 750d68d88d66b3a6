# Every step runs under its own time limit, in the order below, and writes its log to build/ci.
# A failed step fails the run at the end, so that one landing shows all its faults.

CI_OUT := $(BUILD)/ci
RUN_MUTANTS ?= 1
ROUTED_LEVELS ?= xbar_slice xbar_tile
LEVELS := xbar_slice xbar_tile

# stage through which the flow runs at a level: detailed routing once the level has routed, else placement
ci_stage = $(if $(filter $(1),$(ROUTED_LEVELS)),detail,place)

# $(call ci_step,NAME,MINUTES,COMMAND)
define ci_step
	@echo "=== $(1)"; begin=$$(date +%s); \
	if timeout --signal=TERM --kill-after=60 $$(($(2) * 60)) $(3) > $(CI_OUT)/$(1).log 2>&1; then result=passed; \
	else result=FAILED; echo $(1) >> $(CI_OUT)/failed; tail -25 $(CI_OUT)/$(1).log | sed 's/^/    /'; fi; \
	seconds=$$(($$(date +%s) - begin)); echo "    $$result in $$seconds s"; echo "$(1) $$result $$seconds" >> $(CI_OUT)/steps
endef

# A step that signoff/pending lists under its own name is open: it runs and reports, and it fails
# the run only when it passes while still listed, since the list must follow the design.
# $(call ci_open_step,NAME,MINUTES,COMMAND)
define ci_open_step
	@echo "=== $(1)"; begin=$$(date +%s); listed=$$(grep -c "^$(1)[[:space:]]" signoff/pending); \
	if timeout --signal=TERM --kill-after=60 $$(($(2) * 60)) $(3) > $(CI_OUT)/$(1).log 2>&1; then \
	  if [ "$$listed" -eq 0 ]; then result=passed; else result=FAILED; echo "    passes, but signoff/pending lists it"; \
	    echo $(1) >> $(CI_OUT)/failed; fi; \
	elif [ "$$listed" -gt 0 ]; then result=open; tail -5 $(CI_OUT)/$(1).log | sed 's/^/    /'; \
	else result=FAILED; echo $(1) >> $(CI_OUT)/failed; tail -25 $(CI_OUT)/$(1).log | sed 's/^/    /'; fi; \
	seconds=$$(($$(date +%s) - begin)); echo "    $$result in $$seconds s"; echo "$(1) $$result $$seconds" >> $(CI_OUT)/steps
endef

# Negative slack at the last stage of a level fails unless signoff/pending lists flow_slack_LEVEL.
# $(call ci_slack,LEVEL)
define ci_slack
	@echo "=== slack_$(1)"; figures=$(BUILD)/$(1)/reports/$(call ci_stage,$(1)).figures; \
	if [ ! -f $$figures ]; then echo "    FAILED: $$figures is missing"; echo slack_$(1) >> $(CI_OUT)/failed; \
	else negative=$$(awk '$$1 ~ /^(setup|hold)_wns_/ && $$2 < 0 { printf "%s=%s ", $$1, $$2 }' $$figures); \
	  if [ -z "$$negative" ]; then echo "    passed"; \
	  elif grep -q "^flow_slack_$(1)[[:space:]]" signoff/pending; then echo "    open, as signoff/pending lists: $$negative"; \
	  else echo "    FAILED: $$negative"; echo slack_$(1) >> $(CI_OUT)/failed; fi; fi
endef

CI_BENCH_CHECKS = lock,design,bench,coverage$(if $(filter 1,$(RUN_MUTANTS)),$(comma)mutants)

# A top that is routed takes the slice's own views, which CI builds for it; a placed one takes the
# abstract of the slice's floorplan.
CI_SLICE_VIEWS = $(if $(filter xbar_tile,$(ROUTED_LEVELS)),$(SLICE)/views,$(TILE)/abstract)

KIT_LEF = $(ASAP7_DIR)/lef
CI_CELL_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

.PHONY: ci
ci:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT) && touch $(CI_OUT)/failed $(CI_OUT)/steps
	$(call ci_step,tests,20,python3 -m pytest -q tests)
	$(call ci_step,bench,60,signoff run signoff/xbar_tile.toml --only $(CI_BENCH_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/ci_tile)
	$(call ci_step,flow_xbar_slice,60,$(MAKE) --no-print-directory xbar_slice.$(call ci_stage,xbar_slice))
	$(call ci_slack,xbar_slice)
	$(if $(filter $(SLICE)/views,$(CI_SLICE_VIEWS)),$(call ci_step,views_xbar_slice,40,$(MAKE) --no-print-directory xbar_slice.views))
	$(call ci_step,flow_xbar_tile,90,$(MAKE) --no-print-directory \
	  $(if $(filter $(TILE)/abstract,$(CI_SLICE_VIEWS)),xbar_tile.abstract) xbar_tile.$(call ci_stage,xbar_tile))
	$(call ci_slack,xbar_tile)
	$(call ci_step,early_xbar_slice,30,signoff run signoff/xbar_slice.toml \
	  --early $(SLICE)/$(call ci_stage,xbar_slice).def -j $(THREADS) --out $(BUILD)/signoff/ci_early_slice)
	$(call ci_step,early_xbar_tile,30,signoff run signoff/xbar_tile.toml \
	  --early $(TILE)/$(call ci_stage,xbar_tile).def -D slice_views=$(CI_SLICE_VIEWS) -j $(THREADS) \
	  --out $(BUILD)/signoff/ci_early_tile)
	$(call ci_step,floorplan_xbar_slice,10,python3 scripts/check_floorplan.py --def $(SLICE)/$(call ci_stage,xbar_slice).def \
	  --lef $(CI_CELL_LEFS) $(addprefix $(KIT_LEF)/,$(addsuffix .lef,$(SLICE_MACROS))) --flow flow/xbar_slice \
	  --pending signoff/pending)
	$(call ci_step,floorplan_xbar_tile,10,python3 scripts/check_floorplan.py --def $(TILE)/$(call ci_stage,xbar_tile).def \
	  --lef $(CI_CELL_LEFS) $(addprefix $(KIT_LEF)/,$(addsuffix .lef,$(TILE_MACROS))) $(CI_SLICE_VIEWS)/xbar_slice.lef \
	  --flow flow/xbar_tile --pending signoff/pending)
	$(call ci_step,equiv_xbar_tile,30,$(MAKE) --no-print-directory xbar_tile.equiv)
	$(call ci_open_step,equiv_xbar_slice,20,$(MAKE) --no-print-directory EQUIV_SECONDS=900 xbar_slice.equiv)
	@echo "=== steps"; awk '{ printf "    %-22s %-7s %6d s\n", $$1, $$2, $$3 }' $(CI_OUT)/steps
	@if [ -s $(CI_OUT)/failed ]; then echo "CI FAIL: $$(paste -sd' ' $(CI_OUT)/failed)"; exit 1; fi
	@echo "CI PASS"
