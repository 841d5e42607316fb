# Monterova-FRG build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE all ci worker worker-synth worker-floorplan worker-place worker-equivalence worker-early \
	worker-final worker-views worker-picture worker-sim check-floorplan check-floorplan-cases signoff-ci signoff-ci-worker signoff-ci-pool signoff \
	signoff-worker signoff-pool pool-early

all: worker

include tools/tools.mk
include model/model.mk
include flow/frg_pool/pool.mk
include flow/frg_pool/backend.mk
include tools/gate.mk

# Two sign-off runs started together lost files of their own folders, so they take turns
SIGNOFF := mkdir -p build && flock build/signoff.lock signoff
WORKER := build/frg_worker
WORKER_RTL := $(shell grep -v '^ *\#' rtl/worker/frg_worker.f)
POOL_EARLY_INPUT ?= build/frg_pool/1_synth.v

# Content stamps
# A stamp lists the hashes of a stage's inputs and is rewritten only when they change, so a stage is redone
# when the content of an input changes, not its date.
define content_stamp
@mkdir -p $(dir $(1))
@sha256sum $(2) > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef
FORCE:

# Worker synthesis
$(WORKER)/stamps/synth: FORCE
	$(call content_stamp,$@,rtl/worker/frg_worker.f $(WORKER_RTL) constraints/frg_worker/func.sdc \
		tools/synth.tcl tools/hooks/check_synth_log.sh)

$(WORKER)/1_synth.v: $(WORKER)/stamps/synth
	$(call synthesize,frg_worker,rtl/worker/frg_worker.f,constraints/frg_worker/func.sdc,$(WORKER)/synth,$(RF_LIB))
	cp $(WORKER)/synth/synth.v $@

# Worker floorplan, pins, memories, taps, power grid and scan flops
$(WORKER)/stamps/floorplan: $(WORKER)/1_synth.v FORCE
	$(call content_stamp,$@,$(WORKER)/1_synth.v constraints/frg_worker/func.sdc flow/frg_worker/settings.tcl \
		flow/frg_worker/floorplan.tcl flow/frg_worker/power.tcl flow/common/read_kit.tcl flow/common/scan_swap.tcl)

$(WORKER)/2_floorplan.odb: $(WORKER)/stamps/floorplan
	@mkdir -p $(WORKER)/logs
	NETLIST=$(WORKER)/1_synth.v OUT=$(WORKER) $(call layout_stage,flow/frg_worker/floorplan.tcl,$(WORKER)/logs/2_floorplan.log)

# Worker placement, scan chains and repair
$(WORKER)/stamps/place: $(WORKER)/2_floorplan.odb FORCE
	$(call content_stamp,$@,$(WORKER)/2_floorplan.odb constraints/frg_worker/func.sdc flow/frg_worker/settings.tcl \
		flow/frg_worker/place.tcl flow/common/read_kit.tcl flow/common/scan_stitch.tcl \
		flow/common/scan_enable_tree.tcl flow/common/stage_checks.tcl)

$(WORKER)/3_place.odb: $(WORKER)/stamps/place
	OUT=$(WORKER) $(call layout_stage,flow/frg_worker/place.tcl,$(WORKER)/logs/3_place.log)

$(WORKER)/3_place.def: $(WORKER)/3_place.odb

# Worker equivalence, placed netlist against the RTL
$(WORKER)/eq/in/ref.v: $(WORKER)/stamps/synth
	@mkdir -p $(dir $@)
	$(call equivalence_reference,frg_worker,rtl/worker/frg_worker.f,$@,$(RF_LIB))

$(WORKER)/eq/in/net.v: $(WORKER)/3_place.odb flow/common/functional_netlist.tcl
	@mkdir -p $(dir $@)
	DB=$(WORKER)/3_place.odb NETLIST=$@ $(call layout_stage,flow/common/functional_netlist.tcl,$(WORKER)/logs/eq_netlist.log)

$(WORKER)/eq/pass: $(WORKER)/eq/in/ref.v $(WORKER)/eq/in/net.v
	rm -rf $(WORKER)/eq/in/stages $@
	cp -r $(WORKER)/synth/stages $(WORKER)/eq/in/stages
	$(call equivalence_job,$(WORKER)/eq,frg_worker,$(RF_LIB))
	$(call equivalence_run,$(WORKER)/eq)
	touch $@

# Worker constraints and taps on the placed layout
$(WORKER)/early.pass: $(WORKER)/3_place.def signoff/frg_worker.toml signoff/frg_worker.impl.toml \
		constraints/frg_worker/func.sdc constraints/frg_worker/shift.sdc
	rm -f $@
	$(SIGNOFF) run signoff/frg_worker.toml --early $(WORKER)/3_place.def --out build/signoff/frg_worker.early
	touch $@

# Floorplan and scan targets on the placed layout
check-floorplan: $(WORKER)/3_place.def
	python3 scripts/check_floorplan.py --def $(WORKER)/3_place.def --settings flow/frg_worker/settings.tcl

# The check must reject each bad case
check-floorplan-cases:
	@for case in tests/cases/floorplan/*.def; do \
		echo "floorplan case $$case, expected to fail"; \
		if python3 scripts/check_floorplan.py --def $$case --settings flow/frg_worker/settings.tcl; then \
			echo "floorplan case $$case: FAIL, the check passed a bad layout"; exit 1; \
		fi; \
	done

# One run of the worker's testbench in the simulator, such as make worker-sim TEST=random SEED=3
TEST ?= workload
SEED ?= 1
worker-sim:
	$(call simulate,rtl/worker/frg_worker.f tb/worker/frg_worker_tb.f,frg_worker_tb,$(SEED),+test=$(TEST) +seed=$(SEED))

worker-synth: $(WORKER)/1_synth.v
worker-floorplan: $(WORKER)/2_floorplan.odb
worker-place: $(WORKER)/3_place.odb
worker-equivalence: $(WORKER)/eq/pass
worker-early: $(WORKER)/early.pass
worker: worker-place

# Function, mutants and lock at both levels
signoff-ci: signoff-ci-worker signoff-ci-pool

signoff-ci-worker:
	$(SIGNOFF) run signoff/frg_worker.toml --only lock,design,bench,mutants --out build/signoff/frg_worker.ci

signoff-ci-pool:
	$(SIGNOFF) run signoff/frg_pool.toml --only lock,design,bench,mutants --out build/signoff/frg_pool.ci

# Top constraints on its synthesized netlist
pool-early: $(POOL_EARLY_INPUT)
	$(SIGNOFF) run signoff/frg_pool.toml --early $(POOL_EARLY_INPUT) --out build/signoff/frg_pool.early

# Checks of every landing
ci: signoff-ci worker-place worker-equivalence worker-early pool-early check-floorplan check-floorplan-cases \
	pool-power-intent pool-power-intent-cases

# Worker clock tree, routing and finishing
$(WORKER)/stamps/cts: $(WORKER)/3_place.odb FORCE
	$(call content_stamp,$@,$(WORKER)/3_place.odb constraints/frg_worker/func.sdc flow/frg_worker/settings.tcl \
		flow/frg_worker/cts.tcl flow/common/read_kit.tcl flow/common/stage_checks.tcl)

$(WORKER)/4_cts.odb: $(WORKER)/stamps/cts
	OUT=$(WORKER) $(call layout_stage,flow/frg_worker/cts.tcl,$(WORKER)/logs/4_cts.log)

$(WORKER)/stamps/route: $(WORKER)/4_cts.odb FORCE
	$(call content_stamp,$@,$(WORKER)/4_cts.odb constraints/frg_worker/func.sdc flow/frg_worker/settings.tcl \
		flow/frg_worker/route.tcl flow/common/read_kit.tcl flow/common/stage_checks.tcl)

$(WORKER)/5_route.odb: $(WORKER)/stamps/route
	OUT=$(WORKER) $(call layout_stage,flow/frg_worker/route.tcl,$(WORKER)/logs/5_route.log)

$(WORKER)/stamps/finish: $(WORKER)/5_route.odb FORCE
	$(call content_stamp,$@,$(WORKER)/5_route.odb constraints/frg_worker/func.sdc flow/frg_worker/settings.tcl \
		flow/frg_worker/finish.tcl flow/common/read_kit.tcl flow/common/stage_checks.tcl)

$(WORKER)/6_final.odb: $(WORKER)/stamps/finish
	OUT=$(WORKER) $(call layout_stage,flow/frg_worker/finish.tcl,$(WORKER)/logs/6_finish.log)

$(WORKER)/6_final.def $(WORKER)/6_final.gds $(WORKER)/6_final.v: $(WORKER)/6_final.odb

# Worker views for the top, one session a corner
$(WORKER)/views/frg_worker.lef: $(WORKER)/6_final.odb flow/frg_worker/views.tcl flow/common/block_abstract.py
	@mkdir -p $(dir $@)
	OUT=$(WORKER) VIEW_CORNER=slow $(call layout_stage,flow/frg_worker/views.tcl,$(WORKER)/logs/7_views_slow.log)
	OUT=$(WORKER) VIEW_CORNER=fast $(call layout_stage,flow/frg_worker/views.tcl,$(WORKER)/logs/7_views_fast.log)
	OUT=$(WORKER) VIEW_CORNER=typical $(call layout_stage,flow/frg_worker/views.tcl,$(WORKER)/logs/7_views_typical.log)
	python3 flow/common/block_abstract.py $(WORKER)/views/frg_worker_drawn.lef $@ M6

$(WORKER)/views/frg_worker_slow.lib $(WORKER)/views/frg_worker_typical.lib $(WORKER)/views/frg_worker_fast.lib: \
	$(WORKER)/views/frg_worker.lef

# The top's flow reads the worker's views from its synthesis on
$(POOL)/stamps/synth $(POOL)/stamps/floorplan: $(WORKER)/views/frg_worker.lef

# Layout picture
$(WORKER)/6_final.png: $(WORKER)/6_final.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen SETTINGS=flow/frg_worker/settings.tcl DEF=$< IMAGE=$@ \
		openroad -no_init -exit flow/common/picture.tcl > $(WORKER)/logs/picture.log 2>&1

worker-final: $(WORKER)/6_final.odb
worker-views: $(WORKER)/views/frg_worker.lef
worker-picture: $(WORKER)/6_final.png

# Full sign-off, every level from a clean build to GDS
signoff-worker: $(WORKER)/6_final.def $(WORKER)/6_final.gds
	$(SIGNOFF) run signoff/frg_worker.toml --out build/signoff/frg_worker

signoff-pool: signoff-worker worker-views pool-final
	$(SIGNOFF) run signoff/frg_pool.toml --out build/signoff/frg_pool

signoff: signoff-worker signoff-pool check-floorplan check-gate
