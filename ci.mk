include tools/equivalence.mk

# CONTINUOUS INTEGRATION
CI_DIR := $(BUILD)/ci
# The function lane's simulations and the layout lane's runs share the machine: ten threads and four.
CI_FUNCTION_THREADS := 10
CI_LAYOUT_THREADS := 4
CI_FUNCTION_STEPS := cases model function assertions lock-partition power-check
CI_LAYOUT_STEPS := place-partition equivalence-partition early-partition place-top early-top check-targets \
  early-partition-1ghz
CI_STEPS := $(CI_FUNCTION_STEPS) $(CI_LAYOUT_STEPS)

.PHONY: ci ci-lane equivalence-partition $(addprefix ci-,$(CI_STEPS))

# The two lanes share no result, so they run side by side, each logging to its own file, which is
# shown once both have ended.
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/steps.function.txt $(CI_DIR)/steps.layout.txt
	@$(MAKE) --no-print-directory ci-lane LANE=function LANE_THREADS=$(CI_FUNCTION_THREADS) \
	  LANE_STEPS="$(CI_FUNCTION_STEPS)" > $(CI_DIR)/function.log 2>&1 & \
	$(MAKE) --no-print-directory ci-lane LANE=layout LANE_THREADS=$(CI_LAYOUT_THREADS) \
	  LANE_STEPS="$(CI_LAYOUT_STEPS)" > $(CI_DIR)/layout.log 2>&1; \
	wait
	@for lane in function layout; do echo "==== $$lane lane"; cat $(CI_DIR)/$$lane.log; echo; done
	@cat $(CI_DIR)/steps.function.txt $(CI_DIR)/steps.layout.txt > $(CI_DIR)/steps.txt 2>/dev/null; true
	@echo
	@cat $(CI_DIR)/steps.txt
	@echo
	@for step in $(CI_STEPS); do \
	  grep -q "^$$step " $(CI_DIR)/steps.txt || echo "$$step   did not run  failed" >> $(CI_DIR)/steps.txt; \
	done
	@passed=$$(grep -c " passed$$" $(CI_DIR)/steps.txt); \
	failed=$$(grep -c " failed$$" $(CI_DIR)/steps.txt); \
	open=$$(grep -c "open, listed" $(CI_DIR)/steps.txt); \
	if [ $$open -gt 0 ]; then echo "$$open open: a project check whose miss is listed in signoff/pending"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$((passed + open)) -eq $(words $(CI_STEPS)) ]

# Each step runs even when an earlier one failed, so that the closing count covers them all.
# A project check whose miss stands in signoff/pending under the step's own name counts as
# open, neither passed nor failed, as the sign-off command counts its own pending rows.
ci-lane:
	@for step in $(LANE_STEPS); do \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory THREADS=$(LANE_THREADS) ci-$$step; then \
	    verdict=passed; \
	  elif [ "$${step#check-}" != "$$step" ] && grep -q "^$$step " signoff/pending; then \
	    verdict="open, listed in signoff/pending"; \
	  else \
	    verdict=failed; \
	  fi; \
	  printf '%-22s %5d s  %s\n' $$step $$(( $$(date +%s) - start )) "$$verdict" >> $(CI_DIR)/steps.$(LANE).txt; \
	done

# FUNCTION
# The bench reads its vectors from build/cases, wherever BUILD points.
ci-cases:
	python3 tests/cases/generate.py build/cases

# pytest exits 5 when it finds no test, which counts as a failure here.
ci-model:
	python3 -m pytest -q -p no:cacheprovider tests/model

ci-function:
	signoff run signoff/ternion_rud.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(CI_DIR)/signoff/ternion_rud

# The bench again in the simulator, with the RTL's assertions on, one run a job.
ci-assertions:
	@$(MAKE) --no-print-directory -j $(THREADS) check-assertions

ci-lock-partition:
	signoff run signoff/rud_partition.toml --only lock --out $(CI_DIR)/signoff/rud_partition

# PARTITION
ci-place-partition: place-partition

EQUIVALENCE_DIR := $(CI_DIR)/equivalence/rud_partition
EQUIVALENCE_BUDGET := 1800
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
EQUIVALENCE_LIBS := $(foreach vt,RVT LVT SLVT,$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_, \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) $(KIT_LIB_DIR)/fakeram_256x64.lib
PARTITION_RTL := $(filter-out %.svh %.vh,$(PARTITION_SOURCES))
PARTITION_INCLUDES := $(sort $(dir $(filter %.svh %.vh,$(PARTITION_SOURCES))))

# The placed netlist has scan flops and stitched chains that the RTL lacks. The check holds scan_en
# low and compares scan_out, which the RTL ties low, on neither side.
equivalence-partition: $(PARTITION_DIR)/place/place.def
	@rm -rf $(EQUIVALENCE_DIR)
	@mkdir -p $(EQUIVALENCE_DIR)/inputs
	@echo "netlist of the placed rud_partition"
	@NETLIST=$(EQUIVALENCE_DIR)/placed.v $(call lay_out,flow/scripts/write_netlist.tcl,$(PARTITION_DIR),\
	  $(EQUIVALENCE_DIR)/netlist.log) || $(call show_log,$(EQUIVALENCE_DIR)/netlist.log)
	@echo "reference of rud_partition"
	@$(call write_reference,rud_partition,$(PARTITION_RTL),$(PARTITION_INCLUDES),$(EQUIVALENCE_LIBS),scan_out,\
	  $(EQUIVALENCE_DIR)) || $(call show_log,$(EQUIVALENCE_DIR)/reference.log)
	@$(call write_job,$(EQUIVALENCE_DIR),--top rud_partition --netlist $(EQUIVALENCE_DIR)/placed.v \
	  --findings $(EQUIVALENCE_DIR)/findings.txt --hints $(PARTITION_DIR)/synth/stages \
	  $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --clock clk \
	  --reset rst_n=0 --reset-cycles 2 --hold scan_en=0 --remove-port scan_out --budget $(EQUIVALENCE_BUDGET) \
	  --threads $(THREADS))
	@echo "equivalence of rud_partition"
	@$(call timed,$(call prove,$(EQUIVALENCE_DIR)),$(EQUIVALENCE_DIR)/check.log)

ci-equivalence-partition: equivalence-partition

ci-early-partition: $(PARTITION_DIR)/place/place.def
	signoff run signoff/rud_partition.toml --early $< -j $(THREADS) --out $(CI_DIR)/signoff/rud_partition.early

# TOP
ci-place-top: place-top

ci-early-top: $(TOP_DIR)/place/place.def
	signoff run signoff/ternion_rud.toml --early $< -j $(THREADS) --out $(CI_DIR)/signoff/ternion_rud.early

# TARGET FIGURES
ci-check-targets: check-targets

# PARTITION POWER AT THE TOP
ci-power-check: check-partition-power-faults

# 1 GHZ GRADE
# The grade's partition, placed from its own synthesis and constraints, and its constraints and taps
# judged early. The grade's top needs the grade's routed partition for its views, which is left to
# make signoff-1ghz.
ci-early-partition-1ghz:
	$(MAKE) --no-print-directory GRADE=1ghz BUILD=$(BUILD)/1ghz place-partition
	signoff run signoff/rud_partition_1ghz.toml --early $(BUILD)/1ghz/rud_partition/place/place.def -j $(THREADS) \
	  --out $(CI_DIR)/signoff/rud_partition_1ghz.early
