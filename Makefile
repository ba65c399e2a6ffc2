# Naktong-RSE flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export PDK_ROOT ?= /opt/pdk

THREADS ?= 8
BUILD := build/rse
OPENROAD := openroad -no_init -threads $(THREADS) -exit
SIGNOFF_CONFIG := signoff/rse.toml
GRADE_CONFIG := signoff/rse_140.toml
SIGNOFF_CONFIGS := $(SIGNOFF_CONFIG) $(GRADE_CONFIG)

RTL := $(wildcard design.json) $(sort $(wildcard rtl/*.sv))
SDC := $(sort $(wildcard constraints/*.sdc))

# Inputs of a stage: its script, the shared settings, the constraints if the script reads them,
# and the previous checkpoint.
stage_inputs = flow/$(1).tcl flow/common.tcl $(if $(shell grep -l sdc_ flow/$(1).tcl 2>/dev/null),$(SDC)) $(2)

# A stage runs again only when the content of its inputs changes, since a restored build folder
# carries no useful dates. The hash is written after the stage succeeds.
# $(1) stage, $(2) inputs, $(3) checkpoint, $(4) command
define run_stage
mkdir -p $(BUILD); \
hash=$$(sha256sum $(2) | sha256sum | cut -d ' ' -f 1); \
if [[ -f $(3) && -f $(BUILD)/$(1).hash && "$$(cat $(BUILD)/$(1).hash)" == "$$hash" ]]; then \
  echo "$(1): inputs unchanged"; \
else \
  rm -f $(BUILD)/$(1).hash; \
  $(4) 2>&1 | tee $(BUILD)/$(1).log; \
  test -f $(3); \
  echo "$$hash" > $(BUILD)/$(1).hash; \
fi
endef

.PHONY: synth floorplan scan pdn global_place place
.PHONY: ci-flow ci-early ci-function ci-floorplan check-balance check-fanout check-xprop check-scan clean
.PHONY: check-placed-balance check-routed-floorplan check-routed-balance check-routed-fanout check-clocks clock-report clock-picture
.PHONY: signoff grade-design

# Design file of the 140 MHz grade, generated from design.json, so that its file list, bench and
# resets are the same and only the core clock differs
GRADE_PERIOD := 7.143
GRADE_DESIGN := build/grade/design_140.json

grade-design:
	@mkdir -p $(dir $(GRADE_DESIGN))
	python3 scripts/grade_design.py --period $(GRADE_PERIOD) --out $(GRADE_DESIGN) design.json

synth:
	@$(call run_stage,synth,flow/synth.tcl flow/share_ties.py flow/common.tcl $(SDC) $(RTL),$(BUILD)/synth.v,THREADS=$(THREADS) yosys -c flow/synth.tcl)

floorplan: synth
	@$(call run_stage,floorplan,$(call stage_inputs,floorplan,$(BUILD)/synth.v),$(BUILD)/floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

scan: floorplan
	@$(call run_stage,scan,$(call stage_inputs,scan,$(BUILD)/floorplan.odb),$(BUILD)/scan.odb,$(OPENROAD) flow/scan.tcl)

pdn: scan
	@$(call run_stage,pdn,$(call stage_inputs,pdn,$(BUILD)/scan.odb),$(BUILD)/pdn.odb,$(OPENROAD) flow/pdn.tcl)

global_place: pdn
	@$(call run_stage,global_place,$(call stage_inputs,global_place,$(BUILD)/pdn.odb),$(BUILD)/global_place.odb,$(OPENROAD) flow/global_place.tcl)

place: scan_stitch
	@$(call run_stage,detail_place,$(call stage_inputs,detail_place,$(BUILD)/scan_stitch.odb),$(BUILD)/place.odb,$(OPENROAD) flow/detail_place.tcl)

# Whole sign-off: the flow to GDS and views (a stage runs only where its inputs changed), the
# signoff command in both modes at every corner, and the project's own scripts on the routed block
# beside it. Every part runs, and the target fails if any part failed. SIGNOFF_ARGS passes more
# flags, such as --record or --release.
SIGNOFF_ARGS ?=
SIGNOFF_SCRIPTS := check-balance check-placed-balance check-xprop check-scan check-routed-floorplan check-routed-balance check-routed-fanout check-routed-ties check-clocks check-power-sources check-antenna-strict

signoff: grade-design
	@$(MAKE) --no-print-directory gds views THREADS=$(THREADS)
	@failed=""; \
	mkdir -p build/signoff; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/rse $(SIGNOFF_ARGS) > build/signoff/rse.log 2>&1 & run=$$!; \
	signoff run $(GRADE_CONFIG) --out build/signoff/rse_140 $(SIGNOFF_ARGS) > build/signoff/rse_140.log 2>&1 & grade=$$!; \
	for target in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$target THREADS=$(THREADS) || failed="$$failed $$target"; \
	done; \
	wait $$run || failed="$$failed signoff:rse"; \
	wait $$grade || failed="$$failed signoff:rse_140"; \
	cat build/signoff/rse.log build/signoff/rse_140.log; \
	if [[ -n "$$failed" ]]; then echo "signoff: failed:$$failed" >&2; exit 1; fi; \
	echo "signoff: the configuration and every script passed"

# Flow checks for CI
# The placed database is read again with the functional constraints, and every finding is printed
# on a line of its own. Scan inputs that the stitching has not reached yet are open, so they are
# the only unconstrained endpoints let through. Supply connections are checked logically here,
# because the grid check needs legal rows and the power grid stage runs it before placement.
define flow_checks
source flow/common.tcl
read_libraries
read_db $$build_dir/global_place.odb
read_sdc $$sdc_func
set block [ord::get_db_block]

tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay -loops -generated_clocks}
set open 0
set finding ""
foreach line [split $$setup_log \n] {
  if {[regexp {^Warning: There (?:is|are) [0-9]+ (.*?)\.?$$} $$line -> finding]} {
    continue
  }
  if {$$finding eq "" || ![regexp {^\s+(\S.*)$$} $$line -> name]} {
    set finding ""
    continue
  }
  if {[string match "unconstrained endpoint*" $$finding] && [regexp {^(.*)/([^/]+)$$} $$name -> instance pin]} {
    set inst [$$block findInst $$instance]
    if {$$inst eq "NULL"} {
      set inst [$$block findInst [string map {[ \\[ ] \\]} $$instance]]
    }
    if {$$inst ne "NULL" && [[$$inst findITerm $$pin] getNet] eq "NULL"} {
      incr open
      continue
    }
  }
  puts "ci-flow: $$finding: $$name"
}
puts "ci-flow: $$open open scan inputs left unconstrained"

set core [$$block getCoreArea]
foreach inst [$$block getInsts] {
  set box [$$inst getBBox]
  set inside [expr {[$$box xMin] >= [$$core xMin] && [$$box yMin] >= [$$core yMin] &&
    [$$box xMax] <= [$$core xMax] && [$$box yMax] <= [$$core yMax]}]
  if {[[$$inst getMaster] isBlock] && !([$$inst isFixed] && $$inside)} {
    puts "ci-flow: illegal macro: [$$inst getName]"
  }
  foreach iterm [$$inst getITerms] {
    if {[$$iterm getSigType] in {POWER GROUND} && [$$iterm getNet] eq "NULL"} {
      puts "ci-flow: unconnected supply: [$$inst getName]/[[$$iterm getMTerm] getName]"
    }
  }
}
endef
export flow_checks

FLOW_FAILURES := ^ci-flow: [a-z ]+:|(STA-[0-9]+\]|Warning [0-9]+:).* not found|^\[ERROR|^Error|PSM-00(38|39|69)

ci-flow: global_place
	@echo "$$flow_checks" | $(OPENROAD) /dev/stdin 2>&1 | tee $(BUILD)/ci_flow.log
	@if grep -E -H '$(FLOW_FAILURES)' $(BUILD)/{floorplan,scan,pdn,global_place,ci_flow}.log; then \
	  echo "ci-flow: the flow through global placement is not clean" >&2; exit 1; \
	fi
	@echo "ci-flow: pass"

ci-early: global_place grade-design
	signoff run $(GRADE_CONFIG) --early $(BUILD)/global_place.odb --out build/signoff/ci-early

ci-function: grade-design
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out build/signoff/ci-function-140

ci-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

# Warp-and-stack targets on the netlist, or on a database given as DB=build/rse/place.odb
check-balance: synth
	DB=$(DB) $(OPENROAD) scripts/stage_balance.tcl

check-fanout: synth
	DB=$(DB) $(OPENROAD) scripts/fanout.tcl

# Four-state reset check of the RTL, and scan flush of the final netlist
check-xprop:
	bash scripts/xprop_sim.sh rtl $(BUILD)/xprop

check-scan: final
	bash scripts/scan_shift_sim.sh $(BUILD)/final.v $(BUILD)/scan_chains.txt $(BUILD)/scan_sim

# Reference model against the vectors: its own checks, then every case regenerated into the build
# folder and compared file by file with CASES. A case that the model no longer gives, or gives
# differently, fails the target.
.PHONY: check-model
CASES ?= tests/cases
MODEL_CASES ?= $(BUILD)/model_cases

check-model:
	python3 model/check_model.py
	rm -rf $(MODEL_CASES)
	python3 model/gen_vectors.py --out $(MODEL_CASES)
	diff -r -x README.rst -x antenna $(CASES) $(MODEL_CASES) > $(MODEL_CASES).diff || { head -20 $(MODEL_CASES).diff; echo "check-model: $(CASES) differs from the model" >&2; exit 1; }
	@echo "check-model: every case in $(CASES) matches the model"

# The same targets on the routed block
check-routed-floorplan: final
	DB=$(BUILD)/final.odb $(OPENROAD) scripts/check_floorplan.tcl

check-placed-balance: place
	DB=$(BUILD)/place.odb $(OPENROAD) scripts/stage_balance.tcl

check-routed-balance: views
	DB=$(BUILD)/final.odb SPEF=$(BUILD)/views/rse_slow.spef $(OPENROAD) scripts/stage_balance.tcl

check-routed-fanout: final
	DB=$(BUILD)/final.odb $(OPENROAD) scripts/fanout.tcl

# Tie cells: pins on each tie, net length and distance from the pins' centroid, on the placed
# block (or a database given as DB=...) and on the routed block
.PHONY: check-ties check-routed-ties

check-ties: place
	DB=$(DB) $(OPENROAD) scripts/check_ties.tcl

check-routed-ties: final
	DB=$(BUILD)/final.odb $(OPENROAD) scripts/check_ties.tcl

# Clock skew, insertion delay and the SRAM clocks' lead, extracted, at both corners
check-clocks: views
	$(OPENROAD) scripts/clock_tree.tcl

# Antennas of the GDS under a stricter reading of the kit's deck, which counts a diode or driver
# only from the metal that joins it. tests/cases/antenna/long_metal2.py writes a one-gate case
# that must fail it.
.PHONY: check-antenna-strict
check-antenna-strict: gds
	THREADS=$(THREADS) bash scripts/antenna_strict.sh $(BUILD)/final.gds rse $(BUILD)/antenna_strict

# IR feed points
# power-sources rewrites the points in the sign-off configuration from the grid of DB, and
# check-power-sources fails when a committed point is not on a TopMetal1 strap of its net in DB.
.PHONY: power-sources check-power-sources

power-sources: DB ?= $(BUILD)/pdn.odb
power-sources: pdn
	DB=$(DB) CONFIG=signoff/rse.block.toml $(OPENROAD) scripts/power_sources.tcl

check-power-sources: DB ?= $(BUILD)/final.odb
check-power-sources:
	for config in $(SIGNOFF_CONFIGS); do DB=$(DB) CONFIG=$$config $(OPENROAD) scripts/check_power_sources.tcl; done

# Cells, wire, gates, stage delays and power of the routed tree, after a sign-off run
clock-report: views
	$(OPENROAD) scripts/clock_report.tcl

# Layout picture of the clk and cfg_clk trees of DB (by default the final database) in PNG
clock-picture: PNG ?= $(BUILD)/clock_tree.png
clock-picture:
	geometry=$$(mktemp); \
	trap "rm -f $$geometry" EXIT; \
	DB=$(DB) OUT=$$geometry $(OPENROAD) scripts/clock_picture.tcl; \
	$${PYTHON_EXE:-python3} scripts/clock_picture.py $$geometry $(PNG)

clean:
	rm -rf $(BUILD)

include flow/backend.mk

# Port timing of views already built, written into doc/integration.rst. RUN names the run that
# built them, for example RUN="run 05 (commit da6f831)".
VIEWS_DIR ?= $(BUILD)/views
RUN ?=

.PHONY: port-timing
port-timing:
	python3 scripts/port_timing.py $(VIEWS_DIR) --run "$(RUN)"

# Area and power split
# Cell area of the layout DB by kind and unit, and the workload power by sign-off group and unit
# from the sign-off folder SIGNOFF_OUT, written to OUT with * standing for each table's name.
# Logic cells that write_verilog has numbered (_123_) lose their unit, so they need UNIT_MAP. It is
# written first when SYNTH_NORENAME holds the same module as SYNTH, written with -norename in the
# same synthesis run (yosys -c flow/synth.tcl -p "write_verilog -norename ...").
.PHONY: area-power-split
area-power-split:
	DB=$(or $(DB),$(BUILD)/final.odb) SIGNOFF_OUT=$(or $(SIGNOFF_OUT),build/signoff/rse) OUT='$(or $(OUT),$(BUILD)/*.csv)' \
	  RUN='$(RUN)' UNIT_MAP=$(UNIT_MAP) SYNTH=$(SYNTH) SYNTH_NORENAME=$(SYNTH_NORENAME) $(OPENROAD) scripts/area_power_split.tcl
