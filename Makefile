# Monterova-FRG build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE all ci worker worker-synth worker-floorplan worker-place worker-equivalence worker-early \
	worker-final worker-views worker-picture worker-picture-doc worker-sim check-floorplan check-floorplan-cases check-layout-log-cases signoff-ci signoff-ci-worker signoff-ci-pool signoff \
	signoff-worker signoff-pool pool-early macro-libs macro-libs-case check-top check-top-case

all: worker

include tools/tools.mk
include model/model.mk
include flow/frg_pool/pool.mk
include flow/frg_pool/backend.mk
include tools/gate.mk

# Two sign-off runs started together lost files of their own folders, so they take turns
SIGNOFF := mkdir -p build && flock build/signoff.lock signoff
WORKER := build/frg_worker

# Macro views for sign-off's power, without the kit's placeholder power tables
MACRO_LIBS := $(addprefix build/macro_libs/,fakeregfile_128x64.lib fakeram_256x128.lib fakeram7_256x32.lib)
build/macro_libs/%.lib: $(KIT_LIB)/%.lib scripts/macro_liberty.py
	@mkdir -p $(dir $@)
	python3 scripts/macro_liberty.py $< $@

macro-libs: $(MACRO_LIBS)

# The copy must refuse a view that has no power tables to remove, such as its own output
macro-libs-case: build/macro_libs/fakeram7_256x32.lib
	@echo "macro liberty case: a view without power tables, expected to fail"
	@if python3 scripts/macro_liberty.py $< build/macro_libs/case.lib; then \
		echo "macro liberty case: FAIL, the copy passed a view without power tables"; exit 1; fi
	@echo "macro liberty case: rejected as expected"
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

# Worker hold buffers by endpoint class and clock branch, on the fast view's parasitics
.PHONY: worker-hold-report
worker-hold-report: $(WORKER)/6_final.odb $(WORKER)/views/frg_worker_fast.lib
	OUT=$(WORKER) $(call layout_stage,flow/frg_worker/hold_report.tcl,$(WORKER)/logs/hold_report.log)
	@grep '^hold report:' $(WORKER)/logs/hold_report.log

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
		constraints/frg_worker/func.sdc constraints/frg_worker/shift.sdc | $(MACRO_LIBS)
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

# The layout log check must allow the pool's unread inputs and reject any other unconstrained endpoint
check-layout-log-cases:
	LAYOUT_UNREAD_INPUTS='$(POOL_UNREAD_INPUTS)' sh tools/hooks/check_layout_log.sh tests/cases/layout_log/unread_only.log 0
	@echo "layout log case unread_and_register.log, expected to fail"
	@if LAYOUT_UNREAD_INPUTS='$(POOL_UNREAD_INPUTS)' sh tools/hooks/check_layout_log.sh \
		tests/cases/layout_log/unread_and_register.log 0; then \
		echo "layout log case: FAIL, the check passed an unconstrained register"; exit 1; \
	fi
	sh tools/hooks/check_layout_log.sh tools/hooks/cases/route_closed_later.log 0
	@echo "layout log case route_left_open.log, expected to fail"
	@if sh tools/hooks/check_layout_log.sh tools/hooks/cases/route_left_open.log 0; then \
		echo "layout log case: FAIL, the check passed a route that a later call left open"; exit 1; \
	fi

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

# Function, coverage, mutants and lock at both levels; coverage is in CI from the RTL freeze on
signoff-ci: signoff-ci-worker signoff-ci-pool

signoff-ci-worker: $(MACRO_LIBS)
	$(SIGNOFF) run signoff/frg_worker.toml --only lock,design,bench,coverage,mutants --out build/signoff/frg_worker.ci

signoff-ci-pool: $(MACRO_LIBS)
	$(SIGNOFF) run signoff/frg_pool.toml --only lock,design,bench,coverage,mutants --out build/signoff/frg_pool.ci

# Top constraints on its synthesized netlist
pool-early: $(POOL_EARLY_INPUT) $(MACRO_LIBS)
	$(SIGNOFF) run signoff/frg_pool.toml --early $(POOL_EARLY_INPUT) --out build/signoff/frg_pool.early

# Checks of every landing
ci: signoff-ci worker-place worker-equivalence worker-early pool-early check-floorplan check-floorplan-cases \
	pool-power-intent pool-power-intent-cases check-layout-log-cases macro-libs-case pool-sources-check views-case \
	pool-instances-case pool-drop-map-case

# Worker clock tree, routing and finishing
$(WORKER)/stamps/cts: $(WORKER)/3_place.odb FORCE
	$(call content_stamp,$@,$(WORKER)/3_place.odb constraints/frg_worker/func.sdc flow/frg_worker/settings.tcl \
		flow/frg_worker/cts.tcl flow/common/scan_order.tcl flow/common/read_kit.tcl flow/common/stage_checks.tcl)

$(WORKER)/4_cts.odb: $(WORKER)/stamps/cts
	OUT=$(WORKER) $(call layout_stage,flow/frg_worker/cts.tcl,$(WORKER)/logs/4_cts.log)

$(WORKER)/stamps/route: $(WORKER)/4_cts.odb FORCE
	$(call content_stamp,$@,$(WORKER)/4_cts.odb constraints/frg_worker/func.sdc flow/frg_worker/settings.tcl \
		flow/frg_worker/route.tcl flow/common/read_kit.tcl flow/common/stage_checks.tcl)

$(WORKER)/5_route.odb: $(WORKER)/stamps/route
	OUT=$(WORKER) $(call layout_stage,flow/frg_worker/route.tcl,$(WORKER)/logs/5_route.log)

# Hold ECO on the routed layout, timed on parasitics extracted as sign-off extracts them
$(WORKER)/stamps/eco: $(WORKER)/5_route.odb FORCE
	$(call content_stamp,$@,$(WORKER)/5_route.odb $(WORKER)/5_route.def constraints/frg_worker/func.sdc flow/frg_worker/settings.tcl \
		flow/frg_worker/eco.tcl flow/common/extract.tcl flow/common/read_kit.tcl flow/common/stage_checks.tcl)

$(WORKER)/5_1_eco.odb: $(WORKER)/stamps/eco
	$(call extract,$(WORKER)/5_route.def,$(WORKER)/5_1_eco_input.spef,$(WORKER)/logs/5_1_eco_extract.log,flow/frg_worker/settings.tcl)
	OUT=$(WORKER) ECO_SPEF=$(WORKER)/5_1_eco_input.spef $(call layout_stage,flow/frg_worker/eco.tcl,$(WORKER)/logs/5_1_eco.log)

$(WORKER)/stamps/finish: $(WORKER)/5_1_eco.odb FORCE
	$(call content_stamp,$@,$(WORKER)/5_1_eco.odb constraints/frg_worker/func.sdc flow/frg_worker/settings.tcl \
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

$(WORKER)/views/frg_worker_slow.lib $(WORKER)/views/frg_worker_typical.lib $(WORKER)/views/frg_worker_fast.lib \
	$(WORKER)/views/frg_worker_clock.txt: \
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

# README picture of the routed worker, a reduced copy of its layout picture
doc/images/frg_worker_final.png: $(WORKER)/6_final.png
	convert $< -resize 560x -colors 32 $@

worker-picture-doc: doc/images/frg_worker_final.png

# Full sign-off, every level from a clean build to GDS
# SIGNOFF_FLAGS passes --record or --release to both runs
signoff-worker: $(WORKER)/6_final.def $(WORKER)/6_final.gds $(MACRO_LIBS)
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/frg_worker.toml --out build/signoff/frg_worker

# The top's chain waits for the worker's run, which gives the ECO the worker's parasitics, so that
# a parallel make runs the worker's sign-off once
signoff-pool: signoff-worker worker-views $(MACRO_LIBS)
	$(MAKE) pool-final
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/frg_pool.toml --out build/signoff/frg_pool

# Top floorplan, threshold mix, clocks and the drop of each rail over both levels
check-top: $(POOL_BACKEND)/6_final.def $(WORKER)/6_final.def
	python3 scripts/check_top.py --def $(POOL_BACKEND)/6_final.def --worker-def $(WORKER)/6_final.def \
		--settings flow/frg_pool/settings.tcl --worker-lef $(WORKER_VIEWS)/frg_worker.lef \
		--top-report build/signoff/frg_pool/report.json --worker-report build/signoff/frg_worker/report.json

# The check must fail on a report that lacks the clock figures
check-top-case: $(POOL_BACKEND)/6_final.def $(WORKER)/6_final.def
	@echo "top check case report_without_clocks.json, expected to fail"
	@if python3 scripts/check_top.py --def $(POOL_BACKEND)/6_final.def --worker-def $(WORKER)/6_final.def \
		--settings flow/frg_pool/settings.tcl --worker-lef $(WORKER_VIEWS)/frg_worker.lef \
		--top-report tests/cases/check_top/report_without_clocks.json --worker-report build/signoff/frg_worker/report.json; then \
		echo "top check case: FAIL, the check passed a report without clock figures"; exit 1; fi
	@echo "top check case: rejected as expected"

# Every level from a clean checkout to GDS, both sign-off runs, then the project's own checks on the
# final netlists; -k lets every check report
signoff: signoff-worker signoff-pool
	$(MAKE) -k -j3 check-floorplan check-top check-top-case check-gate check-gate-cases check-gate-cases-pool flat-timing flat-timing-case \
		views views-case pool-instances clock-report clock-report-case buffer-split buffer-split-case \
		power-split power-split-case power-split-activity-case GATE_POOL_NETLIST=$(POOL_BACKEND)/6_final.v

# Flat timing across the hierarchy: the top's netlist with the worker's netlist and the
# sign-off parasitics of both levels, one mode and one corner a session
FLAT := build/flat
FLAT_MODES := func iso shift
FLAT_CORNERS := slow fast
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner).pass))
flat_spef = $(if $(filter slow,$(1)),SS,FF)
define flat_timing
@mkdir -p $(FLAT)
@for file in $(WORKER)/6_final.v $(POOL_BACKEND)/6_final.v build/signoff/frg_worker/parasitics/$(call flat_spef,$(2)).spef \
	build/signoff/frg_pool/parasitics/$(call flat_spef,$(2)).spef; do \
	if [ ! -s $$file ]; then echo "flat timing: FAIL, $$file does not exist"; exit 1; fi; done
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_WORKER_NETLIST=$(WORKER)/6_final.v FLAT_TOP_NETLIST=$(POOL_BACKEND)/6_final.v \
	FLAT_WORKER_SPEF=build/signoff/frg_worker/parasitics/$(call flat_spef,$(2)).spef \
	FLAT_TOP_SPEF=build/signoff/frg_pool/parasitics/$(call flat_spef,$(2)).spef $(3) \
	sta -no_splash -exit scripts/flat_timing.tcl > $(4) 2>&1; status=$$?; grep '^flat timing:' $(4); exit $$status
endef

# The log stays when the run fails; the pass file is written only on a pass
$(FLAT)/%.pass: FORCE
	@rm -f $@
	$(call flat_timing,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),,$(FLAT)/$*.log)
	@touch $@

flat-timing: $(FLAT_RUNS)

# The flat timing must fail on a clock the layout cannot meet
flat-timing-case:
	@echo "flat timing case func_fast_clock.sdc, expected to fail"
	@if $(MAKE) --no-print-directory flat-timing-case-run; then \
		echo "flat timing case: FAIL, the check passed at 800 ps"; exit 1; fi
	@echo "flat timing case: rejected as expected"

flat-timing-case-run:
	$(call flat_timing,func,slow,FLAT_SDC=tests/cases/flat_timing/func_fast_clock.sdc,$(FLAT)/case_func_fast_clock.log)

.PHONY: flat-timing flat-timing-case flat-timing-case-run

# Clock tree of clk across both levels, func at the slow corner, with the sign-off parasitics
# The registers that the top's clock tree stage clocks early on purpose (clock_early_registers in
# flow/frg_pool/cts.tcl) and that its ECO clocks late (late_registers in flow/frg_pool/eco.tcl) are
# reported as a group of their own
CLOCK_USEFUL_SKEW := u_rob.u_write_port.give_up_bank$$_DFF_P_ u_rob.u_write_port.w_direct$$_DFFE_PP_
define clock_report
@mkdir -p $(FLAT)
FLAT_MODE=func FLAT_CORNER=slow FLAT_WORKER_NETLIST=$(1) FLAT_TOP_NETLIST=$(POOL_BACKEND)/6_final.v \
	FLAT_WORKER_SPEF=build/signoff/frg_worker/parasitics/SS.spef FLAT_TOP_SPEF=build/signoff/frg_pool/parasitics/SS.spef \
	CLOCK_REPORT=$(2) CLOCK_USEFUL_SKEW='$(CLOCK_USEFUL_SKEW)' sta -no_splash -exit scripts/clock_report.tcl > $(3) 2>&1; status=$$?; grep '^clock report:' $(3); exit $$status
endef

# The report is written only on a pass, and the log stays either way
$(FLAT)/clock_report.txt: FORCE
	$(call clock_report,$(WORKER)/6_final.v,$@,$(FLAT)/clock_report.log)

clock-report: $(FLAT)/clock_report.txt

# The report must fail on a worker netlist without registers, and for that reason
clock-report-case:
	@echo "clock report case worker_without_registers.v, expected to fail"
	@if $(MAKE) --no-print-directory clock-report-case-run; then \
		echo "clock report case: FAIL, the report passed a worker without registers"; exit 1; fi
	@grep -q '^clock report: FAIL, no clock pins among the u_worker0 registers' $(FLAT)/case_clock_report.log || \
		{ echo "clock report case: FAIL, the report stopped for another reason"; exit 1; }
	@echo "clock report case: rejected as expected"

clock-report-case-run:
	$(call clock_report,tests/cases/clock_report/worker_without_registers.v,$(FLAT)/case_clock_report.txt,$(FLAT)/case_clock_report.log)

.PHONY: clock-report clock-report-case clock-report-case-run
include flow/views.mk
