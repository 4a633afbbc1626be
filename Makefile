# Bandundu-OD implementation

THREADS ?= 4
RTL_DIR ?= rtl
BUILD ?= build

PARTITION := disparity_histogram
TOP := obstacle_extractor
LEVELS := $(PARTITION) $(TOP)

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all synth place FORCE

all: place

# RTL, package first
# Both levels read every file and elaborate from their own top. The top
# keeps the partition as a black box. A level whose netlist comes out the
# same does not run its later stages again.
rtl := $(RTL_DIR)/obstacle_pkg.sv $(filter-out $(RTL_DIR)/obstacle_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

# Views of the placed partition that the top reads
partition_views := $(addprefix $(BUILD)/$(PARTITION)/$(PARTITION),.lef _slow.lib _fast.lib _typ.lib)
$(PARTITION)_views :=
$(TOP)_views := $(partition_views)

# Key a stage on the content of its inputs
# The key file changes only when a hash changes, so a stage whose inputs were
# rebuilt with the same content does not run again.
define stage_key
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one tool step with its log
# $(1) level, $(2) log name, $(3) command
define run_step
	@echo "== $(1) $(2)"; start=$$(date +%s); \
	  cd $(CURDIR) && env DESIGN=$(1) OUTPUT=$(BUILD)/$(1) THREADS=$(THREADS) PARTITION_DIR=$(BUILD) \
	  SDC=constraints/$(1)/flow.sdc $(3) > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/$(2).log; echo "== $(1) $(2) failed, log in $(BUILD)/$(1)/$(2).log"; exit 1; }; \
	  grep -h "^Cells \|^Standard-cell area\|^Die \|^Cell area\|^Cells and macros\|^worst slack\|^tns " \
	  $(BUILD)/$(1)/$(2).log; echo "== $(1) $(2) done in $$(( $$(date +%s) - start )) s"
endef

openroad := openroad -exit -no_init

# Stages of one level
define level_rules

synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
pdn-$(1): $(BUILD)/$(1)/pdn.odb
pins-$(1): $(BUILD)/$(1)/pins.odb
place-$(1): $(BUILD)/$(1)/place.odb $(BUILD)/$(1)/reports/place_func_slow.rpt
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) pins-$(1) place-$(1)

$(BUILD)/$(1)/synth.key: FORCE
	$$(call stage_key,flow/synth.tcl flow/abc.script flow/scan_flops.v flow/$(1).tcl $(rtl))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.key
	$$(call run_step,$(1),synth,RTL_FILES="$(rtl)" yosys -c flow/synth.tcl)

$(BUILD)/$(1)/floorplan.key: $(BUILD)/$(1)/synth.v $$($(1)_views) FORCE
	$$(call stage_key,flow/setup.tcl flow/$(1).tcl flow/floorplan.tcl constraints/$(1)/flow.sdc $$(filter-out FORCE,$$^))

$(BUILD)/$(1)/pdn.key: $(BUILD)/$(1)/floorplan.odb FORCE
	$$(call stage_key,flow/setup.tcl flow/$(1).tcl flow/pdn.tcl $(BUILD)/$(1)/floorplan.odb)

$(BUILD)/$(1)/pins.key: $(BUILD)/$(1)/pdn.odb FORCE
	$$(call stage_key,flow/setup.tcl flow/$(1).tcl flow/pins.tcl $(BUILD)/$(1)/pdn.odb)

$(BUILD)/$(1)/place.key: $(BUILD)/$(1)/pins.odb FORCE
	$$(call stage_key,flow/setup.tcl flow/$(1).tcl flow/place.tcl constraints/$(1)/flow.sdc $(BUILD)/$(1)/pins.odb)

$(BUILD)/$(1)/%.odb: $(BUILD)/$(1)/%.key
	$$(call run_step,$(1),$$*,$(openroad) flow/$$*.tcl)

$(BUILD)/$(1)/reports/place_func_slow.rpt: $(BUILD)/$(1)/place.odb flow/timing.tcl constraints/$(1)/func.sdc
	$$(call run_step,$(1),place_func_slow,STAGE=place MODE=func CORNERS=slow $(openroad) flow/timing.tcl)

endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))


# Stages after placement
# Scan stitching, clock tree, routing, fill and the GDS. The GDS is streamed
# by KLayout from the final DEF, with the kit's cell and SRAM layouts.
# PARTITION_FROZEN=1 takes the partition's views, chain file and GDS as they
# stand in the build folder, so that the top can be rebuilt while the
# partition's own flow changes.
BACKEND_LEVELS := $(if $(PARTITION_FROZEN),,$(PARTITION)) $(TOP)
$(PARTITION)_memories := RM_IHPSG13_2P_512x32_c2_bm_bist
$(TOP)_memories := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
$(PARTITION)_blocks :=
$(TOP)_blocks := $(BUILD)/$(PARTITION)/final.gds
$(PARTITION)_block_lefs :=
$(TOP)_block_lefs := $(CURDIR)/$(BUILD)/$(PARTITION)/$(PARTITION).lef
kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref
platform := $(FLOW_HOME)/platforms/ihp-sg13g2

# The partition routes in one stage. The top routes globally with repair
# first, then in detail (eco); its repair stage then repairs on the routed
# wires in rounds, each of which routes the level again from no wires.
# route-$(TOP) is a detailed route alone, outside the flow.
$(PARTITION)_route_from := $(BUILD)/$(PARTITION)/cts.odb
$(PARTITION)_route_script := flow/route.tcl
$(PARTITION)_scan_inputs :=
$(TOP)_scan_inputs := $(BUILD)/$(PARTITION)/chains.txt
$(TOP)_route_from := $(BUILD)/$(TOP)/groute.odb
$(TOP)_route_script := flow/droute.tcl

# The top finishes from its timing ECO, which edits the repair stage's routed
# database in place.
$(PARTITION)_final_from := route
$(TOP)_final_from := timing_eco

$(BUILD)/$(TOP)/eco.key: $(BUILD)/$(TOP)/groute.odb FORCE
	$(call stage_key,flow/setup.tcl flow/$(TOP).tcl flow/eco.tcl flow/route_procs.tcl flow/eco_procs.tcl \
	  constraints/$(TOP)/flow.sdc $(BUILD)/$(TOP)/groute.odb)

$(BUILD)/$(TOP)/repair.key: $(BUILD)/$(TOP)/eco.odb FORCE
	$(call stage_key,flow/setup.tcl flow/$(TOP).tcl flow/repair.tcl flow/route_procs.tcl flow/eco_procs.tcl \
	  flow/extract.tcl constraints/$(TOP)/flow.sdc $(BUILD)/$(TOP)/eco.odb)

$(BUILD)/$(TOP)/timing_eco.key: $(BUILD)/$(TOP)/repair.odb FORCE
	$(call stage_key,flow/setup.tcl flow/$(TOP).tcl flow/timing_eco.tcl flow/repair.tcl flow/route_procs.tcl \
	  flow/eco_procs.tcl flow/extract.tcl constraints/$(TOP)/flow.sdc $(BUILD)/$(TOP)/repair.odb)

groute-$(TOP): $(BUILD)/$(TOP)/groute.odb
eco-$(TOP): $(BUILD)/$(TOP)/eco.odb
repair-$(TOP): $(BUILD)/$(TOP)/repair.odb
timing_eco-$(TOP): $(BUILD)/$(TOP)/timing_eco.odb
.PHONY: groute-$(TOP) eco-$(TOP) repair-$(TOP) timing_eco-$(TOP)

$(BUILD)/$(TOP)/groute.key: $(BUILD)/$(TOP)/cts.odb FORCE
	$(call stage_key,flow/setup.tcl flow/$(TOP).tcl flow/groute.tcl constraints/$(TOP)/flow.sdc $(BUILD)/$(TOP)/cts.odb)

define backend_rules

scan-$(1): $(BUILD)/$(1)/scan.odb
cts-$(1): $(BUILD)/$(1)/cts.odb
route-$(1): $(BUILD)/$(1)/route.odb
final-$(1): $(BUILD)/$(1)/final.odb
gds-$(1): $(BUILD)/$(1)/final.gds
.PHONY: scan-$(1) cts-$(1) route-$(1) final-$(1) gds-$(1)

$(BUILD)/$(1)/scan.key: $(BUILD)/$(1)/place.odb $$($(1)_scan_inputs) FORCE
	$$(call stage_key,flow/setup.tcl flow/$(1).tcl flow/scan.tcl constraints/$(1)/flow.sdc $$(filter-out FORCE,$$^))

$(BUILD)/$(1)/chains.txt: $(BUILD)/$(1)/scan.odb ;

$(BUILD)/$(1)/cts.key: $(BUILD)/$(1)/scan.odb FORCE
	$$(call stage_key,flow/setup.tcl flow/$(1).tcl flow/cts.tcl constraints/$(1)/flow.sdc $(BUILD)/$(1)/scan.odb)

$(BUILD)/$(1)/route.key: $$($(1)_route_from) FORCE
	$$(call stage_key,flow/setup.tcl flow/$(1).tcl $$($(1)_route_script) flow/route_procs.tcl constraints/$(1)/flow.sdc $$($(1)_route_from))

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.key
	$$(call run_step,$(1),route,$(openroad) $$($(1)_route_script))

$(BUILD)/$(1)/final.key: $(BUILD)/$(1)/$$($(1)_final_from).odb FORCE
	$$(call stage_key,flow/setup.tcl flow/$(1).tcl flow/finish.tcl flow/extract.tcl constraints/$(1)/flow.sdc \
	  $(BUILD)/$(1)/$$($(1)_final_from).odb)

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.key
	$$(call run_step,$(1),final,FINAL_FROM=$$($(1)_final_from) $(openroad) flow/finish.tcl)

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v: $(BUILD)/$(1)/final.odb ;

$(BUILD)/$(1)/gds.key: $(BUILD)/$(1)/final.def $$($(1)_blocks) FORCE
	$$(call stage_key,flow/gds.py $(BUILD)/$(1)/final.def $$($(1)_blocks))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.key
	$$(call run_step,$(1),gds,klayout -b -r flow/gds.py -rd design=$(1) \
	  -rd def_file=$(BUILD)/$(1)/final.def -rd out_file=$(BUILD)/$(1)/final.gds \
	  -rd lyt=$(platform)/sg13g2.lyt -rd layer_map=$(platform)/sg13g2.map \
	  -rd lefs="$(kit)/sg13g2_stdcell/lef/sg13g2_tech.lef $(kit)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	    $$(foreach memory,$$($(1)_memories),$(kit)/sg13g2_sram/lef/$$(memory).lef) $$($(1)_block_lefs)" \
	  -rd gds_files="$(kit)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    $$(foreach memory,$$($(1)_memories),$(kit)/sg13g2_sram/gds/$$(memory).gds) $$($(1)_blocks)")

endef
$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_rules,$(level))))

# Partition views, one corner per session
# They come from the routed partition, with its tree and extracted wires.
# ABSTRACT_STAGE=place gives views of the placed partition without routing it.
ABSTRACT_STAGE ?= final
ifndef PARTITION_FROZEN

$(BUILD)/$(PARTITION)/$(PARTITION).lef: $(BUILD)/$(PARTITION)/$(ABSTRACT_STAGE).odb flow/abstract.tcl
	$(call run_step,$(PARTITION),abstract_lef,STAGE=$(ABSTRACT_STAGE) VIEW=lef CORNERS=slow $(openroad) flow/abstract.tcl)

$(BUILD)/$(PARTITION)/$(PARTITION)_%.lib: $(BUILD)/$(PARTITION)/$(ABSTRACT_STAGE).odb flow/abstract.tcl
	$(call run_step,$(PARTITION),abstract_$*,STAGE=$(ABSTRACT_STAGE) VIEW=lib CORNERS=$* $(openroad) flow/abstract.tcl)

abstract-$(PARTITION): $(partition_views)
.PHONY: abstract-$(PARTITION)
endif

# Both levels
synth: $(foreach level,$(LEVELS),synth-$(level))
place: $(foreach level,$(LEVELS),place-$(level))

clean-%:
	rm -rf $(BUILD)/$*

# Sign-off
# The levels are built to GDS first. signoff then runs every check of each
# level, and of each level's shift-power variant its power and IR. The
# project's own checks follow: scan shift through every chain, the four-state
# reset check, flat timing across the hierarchy in every mode at both
# corners, the physical figures of both levels, the top's shift IR solved
# slot by slot, the IR budget across the levels and the floorplan rules. Every step runs and leaves its verdict and
# log in $(SIGNOFF_OUT)/steps, so that make -j runs them side by side, and
# the target fails at the end if any of them failed.
SIGNOFF_OUT := $(BUILD)/signoff
STEPS_OUT := $(SIGNOFF_OUT)/steps
.PHONY: signoff signoff-built

signoff-built: $(foreach level,$(BACKEND_LEVELS),gds-$(level)) $(if $(PARTITION_FROZEN),,abstract-$(PARTITION))

step_signoff-$(PARTITION) := signoff run signoff/$(PARTITION).toml --out $(SIGNOFF_OUT)/$(PARTITION)
step_signoff-$(TOP) := signoff run signoff/$(TOP).toml --out $(SIGNOFF_OUT)/$(TOP)
step_shift-power-$(PARTITION) := signoff run signoff/$(PARTITION)_shift.toml --only power,ir --out $(SIGNOFF_OUT)/$(PARTITION)_shift
step_shift-power-$(TOP) := signoff run signoff/$(TOP)_shift.toml --only power,ir --out $(SIGNOFF_OUT)/$(TOP)_shift
step_scan-$(PARTITION) := python3 scripts/scan_shift.py --top $(PARTITION) --netlist $(BUILD)/$(PARTITION)/final.v \
  --chains $(BUILD)/$(PARTITION)/chains.txt --build $(BUILD)/checks/scan_$(PARTITION)
step_scan-$(TOP) := python3 scripts/scan_shift.py --top $(TOP) --netlist $(BUILD)/$(TOP)/final.v \
  --netlist $(BUILD)/$(PARTITION)/final.v --chains $(BUILD)/$(TOP)/chains.txt --build $(BUILD)/checks/scan_$(TOP)
step_reset-rtl-$(PARTITION) := python3 scripts/reset_check.py --top $(PARTITION) --rtl $(RTL_DIR) \
  --build $(BUILD)/checks/reset_rtl_$(PARTITION)
step_reset-netlist-$(PARTITION) := python3 scripts/reset_check.py --top $(PARTITION) --netlist $(BUILD)/$(PARTITION)/final.v \
  --build $(BUILD)/checks/reset_netlist_$(PARTITION)
step_reset-rtl-$(TOP) := python3 scripts/reset_check.py --top $(TOP) --rtl $(RTL_DIR) --build $(BUILD)/checks/reset_rtl_$(TOP)
step_reset-netlist-$(TOP) := python3 scripts/reset_check.py --top $(TOP) --netlist $(BUILD)/$(TOP)/final.v \
  --netlist $(BUILD)/$(PARTITION)/final.v --build $(BUILD)/checks/reset_netlist_$(TOP)
# The scan_en run times the scan enable as data, which every sign-off mode
# holds by case analysis, and must find its paths.
flat_steps := $(foreach corner,slow fast,$(foreach mode,func capture shift scan_en,flat-$(mode)-$(corner)))
$(foreach step,$(flat_steps),$(eval step_$(step) := env FLAT_MODE=$(word 2,$(subst -, ,$(step))) \
  FLAT_CORNER=$(word 3,$(subst -, ,$(step))) FLAT_OUT=$(BUILD)/checks/flat_timing \
  $(if $(findstring scan_en,$(step)),FLAT_FROM=scan_en) \
  sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl))
$(foreach level,$(LEVELS),$(eval step_physical-$(level) := sh -c "PHYS_LEVEL=$(level) openroad -no_init -no_splash \
  -threads 2 -exit scripts/physical_report.tcl && python3 scripts/physical_judge.py build/reports/physical_$(level).tsv"))
step_shift-ir-$(TOP) := env SHIFT_IR_ODB=$(SIGNOFF_OUT)/$(TOP)_shift/layout/final.odb \
  SHIFT_IR_POWER=$(SIGNOFF_OUT)/$(TOP)_shift/power/instances.tsv \
  SHIFT_IR_PARTITION=$(SIGNOFF_OUT)/$(PARTITION)_shift/report.json SHIFT_IR_OUT=$(BUILD)/checks/shift_ir \
  openroad -no_init -no_splash -threads 2 -exit scripts/shift_ir.tcl
step_ir-budget := python3 scripts/ir_budget.py --top-shift-slots $(BUILD)/checks/shift_ir/slots.tsv
$(foreach level,$(LEVELS),$(eval step_floorplan-$(level) := python3 scripts/check_floorplan.py $(BUILD)/$(level)/final.def $(level)))

signoff_steps := signoff-$(PARTITION) signoff-$(TOP) shift-power-$(PARTITION) shift-power-$(TOP) \
  scan-$(PARTITION) scan-$(TOP) reset-rtl-$(PARTITION) reset-netlist-$(PARTITION) reset-rtl-$(TOP) \
  reset-netlist-$(TOP) $(flat_steps) $(foreach level,$(LEVELS),physical-$(level)) shift-ir-$(TOP) ir-budget \
  $(foreach level,$(LEVELS),floorplan-$(level))
.PHONY: $(addprefix step-,$(signoff_steps))

# The top's sign-off reads the partition's passing run on the same GDS, flat
# timing and the physical figures read the sign-off runs' parasitics,
# the shift IR by slot reads the shift runs' powers, and the IR budget reads
# the sign-off runs' drops and the slots.
step-signoff-$(TOP): step-signoff-$(PARTITION)
$(addprefix step-,$(flat_steps)): $(addprefix step-,signoff-$(PARTITION) signoff-$(TOP))
$(foreach level,$(LEVELS),$(eval step-physical-$(level): step-signoff-$(level)))
step-shift-ir-$(TOP): $(addprefix step-,shift-power-$(PARTITION) shift-power-$(TOP))
step-ir-budget: $(addprefix step-,signoff-$(PARTITION) signoff-$(TOP) shift-power-$(PARTITION) shift-power-$(TOP) \
  shift-ir-$(TOP))

$(addprefix step-,$(signoff_steps)): step-%: signoff-built
	@mkdir -p $(STEPS_OUT); echo "== $* started"; \
	  if $(step_$*) > $(STEPS_OUT)/$*.log 2>&1; then echo pass > $(STEPS_OUT)/$*; else echo fail > $(STEPS_OUT)/$*; fi; \
	  tail -2 $(STEPS_OUT)/$*.log; echo "== $* $$(cat $(STEPS_OUT)/$*), log in $(STEPS_OUT)/$*.log"

signoff: $(addprefix step-,$(signoff_steps))
	@failed=""; for step in $(signoff_steps); do \
	  grep -qx pass $(STEPS_OUT)/$$step 2>/dev/null || failed="$$failed $$step"; done; \
	  if [ -n "$$failed" ]; then echo "== failed:$$failed"; exit 1; fi; echo "== every sign-off step passed"

# Continuous integration
# The model's tests and cases, the bench with its coverage and mutants on both
# levels, the partition through global placement with its floorplan rules,
# and the early sign-off of each level's constraints.
CI_OUT := $(BUILD)/ci
.PHONY: ci ci-model ci-bench ci-testbench ci-checks ci-flow ci-early

ci: ci-model ci-bench ci-testbench ci-checks ci-flow ci-early

ci-model:
	python3 -m unittest discover -s tests/model -v
	python3 tests/cases/gen_cases.py --check

# The project's own sign-off scripts, each on its good and bad cases
ci-checks:
	python3 scripts/scan_shift.py --self-test
	python3 scripts/reset_check.py --self-test
	sh tests/cases/flat/run.sh
	sh tests/cases/physical/run.sh
	sh tests/cases/ir/run.sh
	python3 scripts/mutant_proof.py --self-test --build $(BUILD)/checks/mutant_proof

# Equivalence proofs of the top's survivors that sign-off leaves undecided
.PHONY: proofs
proofs:
	python3 scripts/mutant_proof.py --build $(BUILD)/checks/mutant_proof

# Every run of the project's own testbench, at LANES 2 and 4, with the label watch
ci-testbench:
	BENCH_BUILD=$(BUILD)/bench bash tb/run_bench.sh

ci-bench:
	signoff run signoff/$(PARTITION).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/$(PARTITION)
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/$(TOP)

# The top's early check needs the partition's views, which CI takes from the
# placed partition so that it does not route it.
ci-flow:
	$(MAKE) ABSTRACT_STAGE=place place-$(PARTITION) abstract-$(PARTITION) synth-$(TOP)
	python3 scripts/check_floorplan.py $(BUILD)/$(PARTITION)/place.def $(PARTITION)

ci-early: ci-flow
	signoff run signoff/$(PARTITION).toml --early $(BUILD)/$(PARTITION)/place.odb --out $(CI_OUT)/early_$(PARTITION)
	signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/synth.v --out $(CI_OUT)/early_$(TOP)

# Hand-off views
# Both levels go into one folder from their final databases and extracted
# wires: database, GDS, abstract, Liberty at each corner, netlists without
# and with supply pins, SPEF, each mode's constraints and the chain
# definitions. The manifest lists each file with its size, its hash and the
# commit, and is written again at every call.
HANDOFF := $(BUILD)/handoff
handoff_corners := slow typ fast
handoff_modes := func capture shift
handoff_files := $(foreach level,$(LEVELS),$(addprefix $(HANDOFF)/$(level),.odb .gds .lef .v _power.v .chains \
  $(foreach corner,$(handoff_corners),_$(corner).lib _$(corner).spef) $(foreach mode,$(handoff_modes),_$(mode).sdc)))
.PHONY: handoff

define handoff_rules

$(BUILD)/$(1)/handoff.key: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/chains.txt $$($(1)_views) \
  FORCE | $(HANDOFF)
	$$(call stage_key,flow/setup.tcl flow/$(1).tcl flow/handoff.tcl $(sort $(wildcard constraints/$(1)/*.sdc)) \
	  $(foreach corner,$(handoff_corners),$(BUILD)/$(1)/final_$(corner).spef) $$(filter-out FORCE,$$^))

$(HANDOFF)/$(1).odb: $(BUILD)/$(1)/handoff.key
	cp $(BUILD)/$(1)/final.odb $$@

$(HANDOFF)/$(1).gds: $(BUILD)/$(1)/handoff.key
	cp $(BUILD)/$(1)/final.gds $$@

$(HANDOFF)/$(1).chains: $(BUILD)/$(1)/handoff.key
	cp $(BUILD)/$(1)/chains.txt $$@

$(HANDOFF)/$(1)_%.spef: $(BUILD)/$(1)/handoff.key
	cp $(BUILD)/$(1)/final_$$*.spef $$@

$(HANDOFF)/$(1).lef: $(BUILD)/$(1)/handoff.key
	$$(call run_step,$(1),handoff_layout,HANDOFF=$(HANDOFF) VIEW=layout CORNERS=slow $(openroad) flow/handoff.tcl)

$(HANDOFF)/$(1).v $(HANDOFF)/$(1)_power.v: $(HANDOFF)/$(1).lef ;

$(HANDOFF)/$(1)_%.lib: $(BUILD)/$(1)/handoff.key
	$$(call run_step,$(1),handoff_$$*,HANDOFF=$(HANDOFF) VIEW=lib CORNERS=$$* $(openroad) flow/handoff.tcl)

$(HANDOFF)/$(1)_%.sdc: $(BUILD)/$(1)/handoff.key
	$$(call run_step,$(1),handoff_$$*,HANDOFF=$(HANDOFF) VIEW=sdc MODE=$$* $(openroad) flow/handoff.tcl)

endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

$(HANDOFF):
	mkdir -p $@

$(HANDOFF)/manifest.tsv: $(handoff_files) FORCE
	python3 scripts/handoff_manifest.py --out $@ $(handoff_files)

handoff: $(HANDOFF)/manifest.tsv

# IR maps
# The static drop per rail of both workloads, both levels added, drawn into
# doc/images from the voltage files of the last make signoff and its shift
# solve. Run it after make signoff.
.PHONY: ir-maps
ir-maps:
	python3 scripts/ir_maps.py --signoff $(SIGNOFF_OUT) --slots $(BUILD)/checks/shift_ir --build $(BUILD) \
	  --run "make signoff at $$(git rev-parse --short HEAD)"
