include tools/simulation.mk

CHECKS := $(BUILD)/checks
CHECK_THREADS := 3

.PHONY: check-own check-own-eco check-targets check-vt-mix check-clock-latency check-flat-timing check-scan-shift \
  check-reset-outputs check-assertions check-faults-own

# All seven run to the end in one pass over the same layouts, whichever of them fails.
OWN_CHECKS := check-targets check-vt-mix check-clock-latency check-flat-timing check-scan-shift check-reset-outputs \
  check-assertions
check-own:
	@$(MAKE) --no-print-directory -k $(OWN_CHECKS)

# The ECO revision is read the same way: the pilot gating partition in every placement of the
# tracking flag top, their patched syntheses, and the patched RTL of both ECOs.
ECO_CHECK_SETTINGS = CHECKS=$(BUILD)/checks/eco CHECK_PARTITION_DEF=$(PILOT_GATING_LAYOUT)/final.def \
  CHECK_TOP_DEF=$(TRACKING_FLAG_LAYOUT)/final.def CHECK_PARTITION_LEF=$(PILOT_GATING_VIEWS)/rud_partition.lef \
  CHECK_PARTITION_LIB=$(PILOT_GATING_VIEWS)/rud_partition_slow.lib \
  CHECK_PARTITION_SYNTH=$(PILOT_GATING_DIR)/synth/synth.v CHECK_TOP_SYNTH=$(TRACKING_FLAG_DIR)/synth/synth.v \
  CHECK_STAGES="partition ECO final, top ECO final" \
  CHECK_RTL="+incdir+$(TRACKING_FLAG_TREE)/rtl $(filter-out %.svh,$(TRACKING_FLAG_SOURCES))"
TRACKING_FLAG_SOURCES = $(shell python3 flow/scripts/design_files.py $(TRACKING_FLAG_DESIGN))

check-own-eco:
	@$(MAKE) --no-print-directory -k $(OWN_CHECKS) $(ECO_CHECK_SETTINGS)

# LAYOUTS
# Each level is read at its latest stage, the final layout once it exists. The checks never build a
# stage: a missing layout, view or report fails them.
LAYOUT_STAGES := final eco route grt cts place
latest_layout = $(firstword $(foreach stage,$(LAYOUT_STAGES),$(wildcard $(BUILD)/$(1)/$(stage)/$(stage).def)) \
  $(BUILD)/$(1)/place/place.def)
stage_of = $(notdir $(patsubst %/,%,$(dir $(1))))
CHECK_PARTITION_DEF := $(call latest_layout,rud_partition)
CHECK_TOP_DEF := $(call latest_layout,ternion_rud)
CHECK_STAGES := partition $(call stage_of,$(CHECK_PARTITION_DEF)), top $(call stage_of,$(CHECK_TOP_DEF))
CHECK_STAGE_NAMES := $(call stage_of,$(CHECK_PARTITION_DEF)) $(call stage_of,$(CHECK_TOP_DEF))
CHECK_CLOCK_TREE := $(if $(filter place,$(CHECK_STAGE_NAMES)),0,1)
CHECK_PARTITION_LEF := $(PARTITION_LEF)
CHECK_PARTITION_LIB := $(PARTITION_LIB)
CHECK_PARTITION_SYNTH := $(PARTITION_DIR)/synth/synth.v
CHECK_TOP_SYNTH := $(TOP_DIR)/synth/synth.v

# SNAPSHOTS
# The flow may rewrite a stage while the checks run, so each run reads its own copy of both layouts.
CHECK_PARTITION_LAYOUT := $(CHECKS)/layouts/rud_partition.def
CHECK_TOP_LAYOUT := $(CHECKS)/layouts/ternion_rud.def
CHECK_PARTITION_NETLIST := $(CHECKS)/layouts/rud_partition.v
CHECK_TOP_NETLIST := $(CHECKS)/layouts/ternion_rud.v
CHECK_PARTITION_SPEF := $(CHECKS)/layouts/rud_partition.spef
CHECK_TOP_SPEF := $(CHECKS)/layouts/ternion_rud.spef
fail_with_log = { echo "FAIL $(1), see $(2)"; tail -n 5 $(2); exit 1; }

$(CHECK_PARTITION_LAYOUT): FORCE
	@mkdir -p $(@D)
	@cp $(CHECK_PARTITION_DEF) $@ || { echo "FAIL $(CHECK_PARTITION_DEF) is missing"; exit 1; }
$(CHECK_TOP_LAYOUT): FORCE
	@mkdir -p $(@D)
	@cp $(CHECK_TOP_DEF) $@ || { echo "FAIL $(CHECK_TOP_DEF) is missing"; exit 1; }

# NETLISTS AND PARASITICS
$(CHECK_PARTITION_NETLIST): $(CHECK_PARTITION_LAYOUT)
	@LAYOUT_DEF=$< NETLIST=$@ SPEF=$(CHECK_PARTITION_SPEF) BLOCK_LEFS= BLOCK_LIBS= \
	  openroad -threads $(CHECK_THREADS) -no_splash -exit checks/netlist.tcl > $(@:.v=.log) 2>&1 \
	  || $(call fail_with_log,netlist of rud_partition,$(@:.v=.log))
$(CHECK_TOP_NETLIST): $(CHECK_TOP_LAYOUT)
	@LAYOUT_DEF=$< NETLIST=$@ SPEF=$(CHECK_TOP_SPEF) BLOCK_LEFS=$(CHECK_PARTITION_LEF) \
	  BLOCK_LIBS=$(CHECK_PARTITION_LIB) openroad -threads $(CHECK_THREADS) -no_splash -exit checks/netlist.tcl \
	  > $(@:.v=.log) 2>&1 || $(call fail_with_log,netlist of ternion_rud,$(@:.v=.log))

# CELL MODELS
# Functional models of the kit's cells, from their Liberty, for netlist simulation.
CHECK_CELL_MODELS := $(CHECKS)/cells/cells.v
CHECK_LIBERTY := $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
CHECK_SRAM_MODEL := $(PLATFORM_DIR)/verilog/fakeram_256x64.v

$(CHECK_CELL_MODELS):
	@mkdir -p $(@D)
	@yosys -q -p "$(foreach lib,$(CHECK_LIBERTY),read_liberty -ignore_miss_func -overwrite $(lib);) \
	  write_verilog -noattr $@" > $(@D)/yosys.log 2>&1 || $(call fail_with_log,cell models,$(@D)/yosys.log)

# 1. FLOORPLAN AND SCAN TARGETS
check-targets: $(CHECK_PARTITION_LAYOUT) $(CHECK_TOP_LAYOUT)
	@mkdir -p $(CHECKS)/targets
	@echo "layouts: $(CHECK_STAGES)"
	@openroad -python -exit checks/floorplan_targets.py --partition-def $(CHECK_PARTITION_LAYOUT) \
	  --top-def $(CHECK_TOP_LAYOUT) --partition-lef $(CHECK_PARTITION_LEF) --partition-flow flow/rud_partition \
	  --top-flow flow/ternion_rud > $(CHECKS)/targets/targets.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|INFO)|^check-targets" $(CHECKS)/targets/targets.log \
	  || echo "FAIL check-targets printed no result, see $(CHECKS)/targets/targets.log"; exit $$status

# 2. THRESHOLD VOLTAGE MIX
check-vt-mix: $(CHECK_PARTITION_LAYOUT) $(CHECK_TOP_LAYOUT)
	@echo "layouts: $(CHECK_STAGES)"
	@python3 checks/threshold_mix.py --partition-def $(CHECK_PARTITION_LAYOUT) --top-def $(CHECK_TOP_LAYOUT)

# 3. CLOCK INSERTION DELAY AND SKEW ACROSS BOTH LEVELS
# Flat timing runs its two modes side by side, each session with two threads.
FLAT_THREADS := 2
flat_inputs = PARTITION_NETLIST=$(strip $(1)) PARTITION_SPEF=$(strip $(2)) TOP_NETLIST=$(strip $(3)) \
  TOP_SPEF=$(strip $(4)) CLOCK_TREE=$(CHECK_CLOCK_TREE) STAGES="$(CHECK_STAGES)"
CHECK_FLAT := $(call flat_inputs,$(CHECK_PARTITION_NETLIST),$(CHECK_PARTITION_SPEF),$(CHECK_TOP_NETLIST),\
  $(CHECK_TOP_SPEF))

# $(call clock_latency,flat inputs,log)
clock_latency = mkdir -p $(dir $(2)); $(1) sta -no_splash -threads $(FLAT_THREADS) -exit checks/clock_latency.tcl > $(2) 2>&1; \
  status=$$?; grep -E "^(PASS|FAIL|INFO)" $(2) || echo "FAIL clock latency printed no result, see $(2)"; \
  echo "clock latency ($(CHECK_STAGES)): $$([ $$status = 0 ] && echo PASS || echo FAIL)"; exit $$status

check-clock-latency: $(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST)
	@$(call clock_latency,$(CHECK_FLAT),$(CHECKS)/latency/latency.log)

# 4. FLAT TIMING ACROSS THE HIERARCHY
# $(call flat_timing,flat inputs,folder) times both modes side by side.
flat_timing = mkdir -p $(2); for mode in func shift; do rm -f $(2)/$$mode.rpt; \
  ( $(1) MODE=$$mode REPORT=$(2)/$$mode.rpt sta -no_splash -threads $(FLAT_THREADS) -exit checks/flat_timing.tcl \
  > $(2)/$$mode.log 2>&1; echo $$? > $(2)/$$mode.status ) & done; wait; status=0; \
  for mode in func shift; do grep -E "^(PASS|FAIL|INFO)" $(2)/$$mode.log \
  || echo "FAIL flat timing in $$mode mode printed no result, see $(2)/$$mode.log"; \
  [ "$$(cat $(2)/$$mode.status)" = 0 ] || status=1; done; \
  echo "flat timing ($(CHECK_STAGES)): $$([ $$status = 0 ] && echo PASS || echo FAIL)"; exit $$status

check-flat-timing: $(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST)
	@$(call flat_timing,$(CHECK_FLAT),$(CHECKS)/timing)

# 5. SCAN SHIFT THROUGH EVERY CHAIN
# $(call scan_shift,partition netlist,top netlist,folder) flushes the partition's chains, then all
# chains of the top with the partition's netlist in each placement.
scan_shift = mkdir -p $(3); status=0; \
  for level in rud_partition ternion_rud; do \
  if [ $$level = rud_partition ]; then files="$(1)"; else files="$(2) $(1)"; fi; \
  python3 checks/scan_shift.py --netlist $${files%% *} --partition-netlist $(1) --top $$level \
  --output $(3)/$${level}_tb.sv || { status=1; continue; }; \
  printf '%s\n' $(3)/$${level}_tb.sv $$files $(CHECK_CELL_MODELS) checks/clock_gate_model.v $(CHECK_SRAM_MODEL) \
  > $(3)/$$level.f; \
  $(call simulate,$(3)/$$level.f,scan_shift_tb,$(3)/$$level.log,$(CHECK_THREADS)) || status=1; \
  grep -E "^(PASS|FAIL)|^scan shift" $(3)/$$level.log || { echo "FAIL scan shift of $$level, see $(3)/$$level.log"; \
  status=1; }; done; exit $$status

check-scan-shift: $(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_CELL_MODELS)
	@echo "layouts: $(CHECK_STAGES)"
	@$(call scan_shift,$(CHECK_PARTITION_NETLIST),$(CHECK_TOP_NETLIST),$(CHECKS)/scan)

# 6. KNOWN OUTPUTS AFTER RESET
# $(call reset_outputs,label,files,folder) runs the reset bench on the RTL or a netlist.
reset_outputs = mkdir -p $(3); printf '%s\n' $(2) checks/clock_gate_model.v $(CHECK_SRAM_MODEL) \
  checks/reset_outputs_tb.sv > $(3)/$(1).f; \
  $(call simulate_without_assertions,$(3)/$(1).f,reset_outputs_tb,$(3)/$(1).log,$(CHECK_THREADS)); status=$$?; \
  echo "$(1): $$(grep -E "^(PASS|FAIL) reset outputs" $(3)/$(1).log || echo "FAIL no result, see $(3)/$(1).log")"; \
  exit $$status

CHECK_RTL := +incdir+rtl $(filter-out %.svh,$(TOP_SOURCES))
CHECK_SYNTH_FILES := $(CHECK_TOP_SYNTH) $(CHECK_PARTITION_SYNTH) $(CHECK_CELL_MODELS)

check-reset-outputs: $(CHECK_CELL_MODELS)
	@status=0; ( $(call reset_outputs,rtl,$(CHECK_RTL),$(CHECKS)/reset) ) || status=1; \
	  ( $(call reset_outputs,netlist,$(CHECK_SYNTH_FILES),$(CHECKS)/reset) ) || status=1; exit $$status

# 7. RTL ASSERTIONS IN THE TESTBENCH
# Every bench run on the base RTL with its assertions on. A run passes only on exit status 0, no
# failed assertion or error, and BENCH PASS as its verdict. The kit's SRAM model ORs each write into
# the old word, so the bench reads its own.
ASSERTION_CHECKS := $(CHECKS)/assertions
ASSERTION_RUNS := $(patsubst +test=%,%,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['plusargs']))"))
ASSERTION_BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
ASSERTION_FILES := +incdir+rtl $(filter-out %.svh,$(TOP_SOURCES)) checks/sram_model.v checks/clock_gate_model.v \
  $(ASSERTION_BENCH)

ASSERTION_RESULTS := $(addprefix $(ASSERTION_CHECKS)/,$(addsuffix .result,$(ASSERTION_RUNS)))

$(ASSERTION_RESULTS): $(ASSERTION_CHECKS)/%.result: cases FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(ASSERTION_FILES) > $(@D)/$*.f
	@$(call simulate_bench,$(@D)/$*.f,ternion_rud_tb,ternion_rud,+test=$* +cases=$(CASES),$(@D)/$*.log,1); \
	  status=$$?; failed=$$(grep -c "^ERROR" $(@D)/$*.log); verdict=$$(grep "^BENCH " $(@D)/$*.log | tail -n 1); \
	  if [ $$status = 0 ] && [ $$failed = 0 ] && [ "$$verdict" = "BENCH PASS" ]; then echo "PASS $*" > $@; \
	  else echo "FAIL $*: exit status $$status, $$failed errors and failed assertions, $${verdict:-no verdict}" > $@; \
	  grep -m 3 "^ERROR\|^MISMATCH" $(@D)/$*.log | sed 's/^/  /' >> $@; fi; cat $@

check-assertions: $(ASSERTION_RESULTS)
	@if grep -q "^FAIL" $^; then echo "check-assertions: FAIL"; exit 1; fi; echo "check-assertions: PASS"

# BAD INPUTS
# Each check is run on an input with a known fault and must fail on the item that the pattern names,
# one that the flow's own layouts pass.
FAULTS := $(CHECKS)/faults
FAULTS_FLAT := $(call flat_inputs,$(CHECK_PARTITION_NETLIST),$(FAULTS)/heavy.spef,$(CHECK_TOP_NETLIST),\
  $(CHECK_TOP_SPEF))
# One placement is read without its parasitics.
FAULTS_UNREAD := $(CHECK_FLAT) SPEF_LEFT_OUT=u_chain1_sub2

# $(call expect_failure,command,name,pattern)
expect_failure = ( $(1) ) > $(FAULTS)/$(2).log 2>&1; status=$$?; pattern="$(strip $(3))"; \
  if [ $$status = 0 ]; then echo "missed: $(2) passed its bad input"; missed=1; \
  elif ! grep -q "$$pattern" $(FAULTS)/$(2).log; then echo "missed: $(2) failed, but not on $$pattern"; missed=1; \
  else echo "caught: $(2)"; grep "$$pattern" $(FAULTS)/$(2).log | head -n 3 | sed 's/^/  /'; fi

check-faults-own: $(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_CELL_MODELS)
	@mkdir -p $(FAULTS)
	@python3 checks/bad_inputs.py --folder $(FAULTS) --partition-def $(CHECK_PARTITION_LAYOUT) \
	  --partition-netlist $(CHECK_PARTITION_NETLIST) --partition-spef $(CHECK_PARTITION_SPEF) \
	  --top-synth $(CHECK_TOP_SYNTH)
	@missed=0; \
	$(call expect_failure,openroad -python -exit checks/floorplan_targets.py \
	  --partition-def $(FAULTS)/flipped_sram.def --top-def $(CHECK_TOP_LAYOUT) --partition-lef $(CHECK_PARTITION_LEF) \
	  --partition-flow flow/rud_partition --top-flow flow/ternion_rud,targets,^FAIL SRAM 1:); \
	$(call expect_failure,python3 checks/threshold_mix.py --partition-def $(FAULTS)/all_slvt.def \
	  --top-def $(CHECK_TOP_LAYOUT),vt-mix,^FAIL both levels); \
	$(call expect_failure,$(call clock_latency,$(FAULTS_FLAT),$(FAULTS)/latency/latency.log),clock-latency,\
	  ^FAIL partition insertion); \
	$(call expect_failure,$(call flat_timing,$(FAULTS_FLAT),$(FAULTS)/timing),flat-timing,^FAIL setup func SS); \
	$(call expect_failure,$(call clock_latency,$(FAULTS_UNREAD),$(FAULTS)/latency_unread/latency.log),\
	  clock-latency-unread,^FAIL parasitics of u_chain1_sub2); \
	$(call expect_failure,$(call flat_timing,$(FAULTS_UNREAD),$(FAULTS)/timing_unread),flat-timing-unread,\
	  ^FAIL parasitics of u_chain1_sub2); \
	$(call expect_failure,$(call scan_shift,$(FAULTS)/broken_chain.v,$(CHECK_TOP_NETLIST),$(FAULTS)/scan),scan-shift,\
	  ^FAIL chain); \
	$(call expect_failure,$(call reset_outputs,netlist,$(FAULTS)/floating_reset.v $(CHECK_PARTITION_SYNTH) \
	  $(CHECK_CELL_MODELS),$(FAULTS)/reset),reset-outputs,FAIL reset outputs); \
	[ $$missed = 0 ] && echo "check-faults-own: PASS, every check failed on its bad input" \
	|| { echo "check-faults-own: FAIL"; exit 1; }
