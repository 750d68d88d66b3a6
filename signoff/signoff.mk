include scripts/checks.mk

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CORES ?= 4
SIGNOFF_SUMMARY := $(SIGNOFF_OUT)/checks_summary.txt
SIGNOFF_SLICE := signoff run signoff/xbar_slice.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/xbar_slice
SIGNOFF_TILE := signoff run signoff/xbar_tile.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/xbar_tile
SUBMAKE := $(MAKE) --no-print-directory

# $(call signoff_step,NAME,NEEDS,COMMAND,LAST LINE)
# Runs the command unless a step that it needs did not pass, logs it to checks_NAME.log and adds its
# result to the summary. A step never stops the recipe, so that one run shows every failure. Where a
# pattern is given, the step passes only if the log's last line also matches it.
define signoff_step
	@echo "=== $(1)"; begin=$$(date +%s); log=$(SIGNOFF_OUT)/checks_$(1).log; blocked=""; \
	for need in $(2); do grep -q "^$$need pass " $(SIGNOFF_SUMMARY) || blocked="$$blocked $$need"; done; \
	if [ -n "$$blocked" ]; then result=FAIL; note="not run, since$$blocked did not pass"; echo "$$note" > $$log; \
	elif $(3) > $$log 2>&1 && { [ -z '$(4)' ] || tail -n 1 $$log | grep -Eq '$(4)'; }; then result=pass; note=""; \
	else result=FAIL; note="$$(tail -n 1 $$log)"; fi; \
	seconds=$$(($$(date +%s) - begin)); \
	echo "$(1) $$result $$seconds s $$note" >> $(SIGNOFF_SUMMARY); echo "    $$result in $$seconds s $$note"; \
	[ $$result = pass ] || tail -n 15 $$log | sed 's/^/    /'
endef

# The slice is built by a make of its own first, because the top's rules take the slice's views
# only where they exist when make reads them. Signed off means SIGNOFF PASS at both levels and
# every check passing; an open sign-off fails here too.
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_SUMMARY)
	$(call signoff_step,build_xbar_slice,,$(SUBMAKE) xbar_slice.gds xbar_slice.views)
	$(call signoff_step,build_xbar_tile,build_xbar_slice,$(SUBMAKE) gds views)
	$(call signoff_step,signoff_xbar_slice,build_xbar_slice,$(SIGNOFF_SLICE),^SIGNOFF PASS)
	$(call signoff_step,signoff_xbar_tile,build_xbar_tile,$(SIGNOFF_TILE),^SIGNOFF PASS)
	$(call signoff_step,scan_shift,,$(SUBMAKE) scan_shift)
	$(call signoff_step,fourstate,,$(SUBMAKE) fourstate)
	$(call signoff_step,flat_timing,,$(SUBMAKE) flat_timing)
	$(call signoff_step,check_targets,,$(SUBMAKE) check_targets)
	$(call signoff_step,route_check,,$(SUBMAKE) route_check)
	$(call signoff_step,power_ir,,$(SUBMAKE) power_ir)
	@echo "=== summary"; cat $(SIGNOFF_SUMMARY)
	@failed=$$(awk '$$2 != "pass" { print $$1 }' $(SIGNOFF_SUMMARY)); \
	if [ -n "$$failed" ]; then echo "SIGNOFF STEPS FAILED:" $$failed; exit 1; fi; \
	echo "SIGNOFF STEPS PASS"
