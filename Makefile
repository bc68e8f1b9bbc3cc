THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOP_DESIGN ?= design.json
PARTITION_DESIGN ?= designs/rud_partition.json
BUILD ?= build

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export PLATFORM_DIR TECH_LEF CELL_LEFS

include tools/tools.mk

P := $(BUILD)/rud_partition
T := $(BUILD)/ternion_rud
PARTITION_SOURCES := $(shell python3 flow/scripts/design_files.py $(PARTITION_DESIGN))
TOP_SOURCES := $(shell python3 flow/scripts/design_files.py $(TOP_DESIGN))
LAYOUT_COMMON := flow/common.tcl flow/checks.tcl
PARTITION_SDC := constraints/rud_partition_func.sdc constraints/rud_partition_ports.sdc constraints/derates.sdc
TOP_SDC := constraints/ternion_rud_func.sdc constraints/ternion_rud_ports.sdc constraints/ternion_rud_async.sdc \
  constraints/derates.sdc
SCAN_SCRIPTS := flow/scripts/kit.py flow/scripts/scan_insert.py
STITCH_SCRIPTS := flow/scripts/kit.py flow/scripts/scan_stitch.py

.PHONY: check-flow all synth-partition floorplan-partition place-partition abstract-partition \
  synth-top floorplan-top place-top clean clean-partition clean-top FORCE
.DELETE_ON_ERROR:

all: place-partition place-top

synth-partition: $(P)/synth/synth.v
floorplan-partition: $(P)/floorplan/floorplan.def
place-partition: $(P)/place/place.def
abstract-partition: $(P)/abstract/rud_partition.lef
synth-top: $(T)/synth/synth.v
floorplan-top: $(T)/floorplan/floorplan.def
place-top: $(T)/place/place.def

# Each of the flow's own checks is fed a bad input and must stop on it.
check-flow: $(P)/place/place.def
	@$(call timed,$(call lay_out,flow/tests/check_faults.tcl,$(P),$(P)/check_faults.log),$(P)/check_faults.log)
	@grep -E "^(caught|missed)|passed, .* failed" $(P)/check_faults.log

clean: clean-partition clean-top
clean-partition:
	rm -rf $(P)
clean-top:
	rm -rf $(T)

# STAGE INPUTS
# Each stage keeps a hash of its inputs' contents and settings, which changes only when one of them
# does, so a stage is redone when what it reads has changed and not when a file was only touched.
define fingerprint
	@mkdir -p $(@D)
	@{ echo "$(1)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call stage,title) announces a stage and removes its old result.
define stage
	@echo "$(1)"
	@rm -f $@
endef
show_log = { echo "failed, see $(1)"; tail -n 20 $(1); exit 1; }

# $(call timed,command,log) runs a stage's command and prints its wall time.
timed = start=$$(date +%s); { $(1); } || $(call show_log,$(2)); echo "  $$(( $$(date +%s) - start )) s"

# PARTITION
$(P)/synth/inputs.sha256: $(PARTITION_DESIGN) $(PARTITION_SOURCES) tools/synthesis.tcl $(PARTITION_SDC) FORCE
	$(fingerprint)
$(P)/synth/synth.v: $(P)/synth/inputs.sha256
	$(call stage,synthesis of rud_partition)
	@$(call timed,$(call synthesize,rud_partition,$(PARTITION_DESIGN),$(@D)),$(@D)/synthesis.log)
	@cat $(@D)/cell_counts.txt

$(P)/floorplan/inputs.sha256: $(P)/synth/synth.v $(LAYOUT_COMMON) $(PARTITION_SDC) flow/rud_partition/setup.tcl \
  flow/rud_partition/floorplan.tcl flow/rud_partition/pins.tcl flow/rud_partition/power.tcl FORCE
	$(fingerprint)
$(P)/floorplan/floorplan.def: $(P)/floorplan/inputs.sha256
	$(call stage,floorplan of rud_partition)
	@$(call timed,$(call lay_out,flow/rud_partition/floorplan.tcl,$(P),$(@D)/floorplan.log),$(@D)/floorplan.log)

$(P)/scan/inputs.sha256: $(P)/floorplan/floorplan.def $(SCAN_SCRIPTS) FORCE
	$(fingerprint)
$(P)/scan/scan.def: $(P)/scan/inputs.sha256
	$(call stage,scan flops of rud_partition)
	@$(call timed,$(call run_database_script,flow/scripts/scan_insert.py $(P)/floorplan/floorplan.def $@ \
	  --report $(@D)/scan.rpt,$(@D)/scan.log),$(@D)/scan.log)

$(P)/global/inputs.sha256: $(P)/scan/scan.def $(LAYOUT_COMMON) $(PARTITION_SDC) flow/rud_partition/setup.tcl \
  flow/rud_partition/place_global.tcl FORCE
	$(fingerprint)
$(P)/global/global.def: $(P)/global/inputs.sha256
	$(call stage,first global placement of rud_partition)
	@$(call timed,$(call lay_out,flow/rud_partition/place_global.tcl,$(P),$(@D)/global.log),$(@D)/global.log)

PARTITION_CHAINS := clk=0,1,2,3
TOP_CHAINS := clk=32,33,34 pclk=35

$(P)/stitch/inputs.sha256: $(P)/global/global.def $(STITCH_SCRIPTS) FORCE
	$(call fingerprint,$(PARTITION_CHAINS))
$(P)/stitch/stitch.def: $(P)/stitch/inputs.sha256
	$(call stage,scan chains of rud_partition)
	@$(call timed,$(call run_database_script,flow/scripts/scan_stitch.py $(P)/global/global.def $@ --chains $(PARTITION_CHAINS) \
	  --report $(@D)/chains.rpt,$(@D)/stitch.log),$(@D)/stitch.log)

$(P)/place/inputs.sha256: $(P)/stitch/stitch.def $(LAYOUT_COMMON) $(PARTITION_SDC) flow/rud_partition/setup.tcl \
  flow/rud_partition/place.tcl FORCE
	$(fingerprint)
$(P)/place/place.def: $(P)/place/inputs.sha256
	$(call stage,placement of rud_partition)
	@$(call timed,$(call lay_out,flow/rud_partition/place.tcl,$(P),$(@D)/place.log),$(@D)/place.log)
	@cat $(@D)/utilization.txt
	@head -n 3 $(@D)/timing.rpt

$(P)/abstract/inputs.sha256: $(P)/place/place.def $(LAYOUT_COMMON) $(PARTITION_SDC) flow/rud_partition/setup.tcl \
  flow/rud_partition/abstract.tcl FORCE
	$(fingerprint)
$(P)/abstract/rud_partition.lef $(P)/abstract/rud_partition_slow.lib &: $(P)/abstract/inputs.sha256
	$(call stage,views of rud_partition for the top)
	@$(call timed,$(call lay_out,flow/rud_partition/abstract.tcl,$(P),$(@D)/abstract.log),$(@D)/abstract.log)

# TOP
TOP_ENV := PARTITION_BUILD=$(P) BLOCK_LEFS=$(P)/abstract/rud_partition.lef

$(T)/synth/inputs.sha256: $(TOP_DESIGN) $(TOP_SOURCES) tools/synthesis.tcl $(TOP_SDC) $(P)/abstract/rud_partition_slow.lib FORCE
	$(fingerprint)
$(T)/synth/synth.v: $(T)/synth/inputs.sha256
	$(call stage,synthesis of ternion_rud)
	@$(call timed,$(call synthesize,ternion_rud,$(TOP_DESIGN),$(@D),$(P)/abstract/rud_partition_slow.lib),$(@D)/synthesis.log)
	@cat $(@D)/cell_counts.txt

$(T)/floorplan/inputs.sha256: $(T)/synth/synth.v $(P)/abstract/rud_partition.lef $(P)/abstract/rud_partition_slow.lib $(LAYOUT_COMMON) $(TOP_SDC) \
  flow/ternion_rud/setup.tcl flow/ternion_rud/floorplan.tcl flow/ternion_rud/pins.tcl flow/ternion_rud/power.tcl FORCE
	$(fingerprint)
$(T)/floorplan/floorplan.def: $(T)/floorplan/inputs.sha256
	$(call stage,floorplan of ternion_rud)
	@$(call timed,$(TOP_ENV) $(call lay_out,flow/ternion_rud/floorplan.tcl,$(T),$(@D)/floorplan.log),$(@D)/floorplan.log)

$(T)/scan/inputs.sha256: $(T)/floorplan/floorplan.def $(SCAN_SCRIPTS) FORCE
	$(fingerprint)
$(T)/scan/scan.def: $(T)/scan/inputs.sha256
	$(call stage,scan flops of ternion_rud)
	@$(call timed,$(TOP_ENV) $(call run_database_script,flow/scripts/scan_insert.py $(T)/floorplan/floorplan.def $@ \
	  --report $(@D)/scan.rpt,$(@D)/scan.log),$(@D)/scan.log)

$(T)/global/inputs.sha256: $(T)/scan/scan.def $(LAYOUT_COMMON) $(TOP_SDC) flow/ternion_rud/setup.tcl \
  flow/ternion_rud/place_global.tcl FORCE
	$(fingerprint)
$(T)/global/global.def: $(T)/global/inputs.sha256
	$(call stage,first global placement of ternion_rud)
	@$(call timed,$(TOP_ENV) $(call lay_out,flow/ternion_rud/place_global.tcl,$(T),$(@D)/global.log),$(@D)/global.log)

$(T)/stitch/inputs.sha256: $(T)/global/global.def $(STITCH_SCRIPTS) FORCE
	$(call fingerprint,$(TOP_CHAINS))
$(T)/stitch/stitch.def: $(T)/stitch/inputs.sha256
	$(call stage,scan chains of ternion_rud)
	@$(call timed,$(TOP_ENV) $(call run_database_script,flow/scripts/scan_stitch.py $(T)/global/global.def $@ \
	  --chains $(TOP_CHAINS) --report $(@D)/chains.rpt,$(@D)/stitch.log),$(@D)/stitch.log)

$(T)/place/inputs.sha256: $(T)/stitch/stitch.def $(LAYOUT_COMMON) $(TOP_SDC) flow/ternion_rud/setup.tcl \
  flow/ternion_rud/place.tcl FORCE
	$(fingerprint)
$(T)/place/place.def: $(T)/place/inputs.sha256
	$(call stage,placement of ternion_rud)
	@$(call timed,$(TOP_ENV) $(call lay_out,flow/ternion_rud/place.tcl,$(T),$(@D)/place.log),$(@D)/place.log)
	@head -n 3 $(@D)/timing.rpt
