BUILD ?= build/evb
THREADS ?= 4
OPENROAD ?= openroad
PYTHON ?= python3
DEV_ESTIMATED_PARASITICS ?= 0

ifeq ($(filter 0 1,$(DEV_ESTIMATED_PARASITICS)),)
$(error DEV_ESTIMATED_PARASITICS must be 0 or 1)
endif

VIEWS = $(BUILD)/views
VIEWS_LOGS = $(BUILD)/logs
VIEWS_INPUTS = flow/views.tcl flow/kit.tcl flow/corners.tcl flow/extraction.tcl scripts/port_agreement.py \
  constraints/evb_common.sdc constraints/evb_func.sdc constraints/evb_shift.sdc \
  $(BUILD)/final.odb $(BUILD)/final.gds
VIEWS_PARASITICS = DEV_ESTIMATED_PARASITICS=$(DEV_ESTIMATED_PARASITICS)

# Each view and the step that writes it.
VIEWS_MADE = evb.gds:copy_gds evb.lef:abstract evb.v:abstract \
  evb_slow.spef:spef_slow evb_typ.spef:spef_typ evb_fast.spef:spef_fast \
  evb_func_slow.lib:model_func_slow evb_func_typ.lib:model_func_typ evb_func_fast.lib:model_func_fast \
  evb_shift_slow.lib:model_shift_slow evb_shift_typ.lib:model_shift_typ evb_shift_fast.lib:model_shift_fast \
  evb_func.sdc:copy_sdc evb_shift.sdc:copy_sdc evb_common.sdc:copy_sdc \
  evb_func_propagated.sdc:sdc_func evb_shift_propagated.sdc:sdc_shift port_agreement.txt:agreement
VIEWS_MODELS = func_slow func_typ func_fast shift_slow shift_typ shift_fast

# The read-back sessions and the agreement check each run whatever the others give, and the views fail
# after them if any of them left no line for the manifest.
VIEWS_CHECKS = readback_func readback_shift
ifeq ($(DEV_ESTIMATED_PARASITICS),0)
VIEWS_CHECKS += $(addprefix ports_,$(VIEWS_MODELS)) agreement
endif

# One openroad session at a time. Each step leaves a line for the manifest with its command and time.
define views_session
	@echo "openroad views $(1)"
	@start=$$(date +%s); \
	BUILD=$(BUILD) THREADS=$(THREADS) $(2) $(OPENROAD) -no_init -no_splash -exit flow/views.tcl \
	  > $(VIEWS_LOGS)/views_$(1).log 2>&1 \
	  || { tail -n 30 $(VIEWS_LOGS)/views_$(1).log; echo "views $(1) failed, log in $(VIEWS_LOGS)/views_$(1).log"; exit 1; }; \
	echo "openroad flow/views.tcl $(2), $$(($$(date +%s) - start)) s, log views_$(1).log" > $(VIEWS_LOGS)/views_$(1).made
endef

.PHONY: views views-agreement-case

views: $(VIEWS)/views.txt

$(VIEWS)/views.txt: $(VIEWS_INPUTS)
	@rm -rf $(VIEWS) $(BUILD)/views_sdc $(BUILD)/views_ports $(VIEWS_LOGS)/views_*
	@mkdir -p $(VIEWS) $(VIEWS_LOGS)

	@cp $(BUILD)/final.gds $(VIEWS)/evb.gds
	@echo "cp $(BUILD)/final.gds" > $(VIEWS_LOGS)/views_copy_gds.made
	@cp constraints/evb_func.sdc constraints/evb_shift.sdc constraints/evb_common.sdc $(VIEWS)/
	@echo "cp constraints/evb_*.sdc" > $(VIEWS_LOGS)/views_copy_sdc.made

	$(call views_session,abstract,VIEW=abstract)

ifeq ($(DEV_ESTIMATED_PARASITICS),0)
	$(call views_session,spef_slow,VIEW=spef CORNER=slow)
	$(call views_session,spef_typ,VIEW=spef CORNER=typ)
	$(call views_session,spef_fast,VIEW=spef CORNER=fast)
else
	@echo "no SPEF with DEV_ESTIMATED_PARASITICS=1"
endif

	$(call views_session,model_func_slow,VIEW=model MODE=func CORNER=slow $(VIEWS_PARASITICS))
	$(call views_session,model_func_typ,VIEW=model MODE=func CORNER=typ $(VIEWS_PARASITICS))
	$(call views_session,model_func_fast,VIEW=model MODE=func CORNER=fast $(VIEWS_PARASITICS))
	$(call views_session,model_shift_slow,VIEW=model MODE=shift CORNER=slow $(VIEWS_PARASITICS))
	$(call views_session,model_shift_typ,VIEW=model MODE=shift CORNER=typ $(VIEWS_PARASITICS))
	$(call views_session,model_shift_fast,VIEW=model MODE=shift CORNER=fast $(VIEWS_PARASITICS))
	$(call views_session,sdc_func,VIEW=sdc MODE=func $(VIEWS_PARASITICS))
	$(call views_session,sdc_shift,VIEW=sdc MODE=shift $(VIEWS_PARASITICS))
	-$(call views_session,readback_func,VIEW=readback MODE=func $(VIEWS_PARASITICS))
	-$(call views_session,readback_shift,VIEW=readback MODE=shift $(VIEWS_PARASITICS))

ifeq ($(DEV_ESTIMATED_PARASITICS),0)
	-$(call views_session,ports_func_slow,VIEW=ports MODE=func CORNER=slow)
	-$(call views_session,ports_func_typ,VIEW=ports MODE=func CORNER=typ)
	-$(call views_session,ports_func_fast,VIEW=ports MODE=func CORNER=fast)
	-$(call views_session,ports_shift_slow,VIEW=ports MODE=shift CORNER=slow)
	-$(call views_session,ports_shift_typ,VIEW=ports MODE=shift CORNER=typ)
	-$(call views_session,ports_shift_fast,VIEW=ports MODE=shift CORNER=fast)
	-@echo "port agreement"; start=$$(date +%s); \
	$(PYTHON) scripts/port_agreement.py --report $(VIEWS)/port_agreement.txt \
	  $(foreach model,$(VIEWS_MODELS),--check $(subst _, ,$(model)) $(BUILD)/views_ports/ports_$(model).txt $(VIEWS)/evb_$(model).lib) \
	  > $(VIEWS_LOGS)/views_agreement.log 2>&1 \
	  || { grep -A 20 "^tolerance" $(VIEWS_LOGS)/views_agreement.log; echo "port agreement failed, table in $(VIEWS)/port_agreement.txt"; exit 1; }; \
	tail -n 3 $(VIEWS_LOGS)/views_agreement.log; \
	echo "$(PYTHON) scripts/port_agreement.py, $$(($$(date +%s) - start)) s, log views_agreement.log" > $(VIEWS_LOGS)/views_agreement.made
else
	@echo "no port agreement with DEV_ESTIMATED_PARASITICS=1"
endif

	@failed=""; \
	for step in $(VIEWS_CHECKS); do [ -f $(VIEWS_LOGS)/views_$$step.made ] || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "views failed:$$failed"; exit 1; fi

	@{ echo "views of $(BUILD)/final.odb, sha256 $$(sha256sum < $(BUILD)/final.odb | cut -c1-64)"; \
	  printf '%-26s %10s  %s\n' view bytes step; } > $@.new
	@missing=""; \
	for entry in $(VIEWS_MADE); do \
	  file=$${entry%%:*}; \
	  if [ -s $(VIEWS)/$$file ]; then \
	    step=$$(cat $(VIEWS_LOGS)/views_$${entry#*:}.made) || exit 1; \
	    printf '%-26s %10s  %s\n' $$file $$(wc -c < $(VIEWS)/$$file) "$$step" >> $@.new; \
	  else \
	    missing="$$missing $$file"; \
	  fi; \
	done; \
	if [ -n "$$missing" ]; then echo "views missing or empty:$$missing, manifest so far in $@.new"; exit 1; fi
	@for mode in func shift; do echo "read back by $$(cat $(VIEWS_LOGS)/views_readback_$$mode.made)"; done >> $@.new
	@mv $@.new $@
	@cat $@

# PORT AGREEMENT CASE
# The r07 model of func at the slow corner, cut down to three inputs and with the hold values of
# adc_valid taken to 0.8 times, against the block's own timing of those inputs. The refuses macro
# comes from checks.mk.
views-agreement-case:
	$(call refuses,$(PYTHON) scripts/port_agreement.py --interfaces adc_ free_ page_ready \
	  --check func slow tests/cases/port_agreement_block.txt tests/cases/port_agreement_bad.lib,views_agreement_case,the most adc_valid hold)
