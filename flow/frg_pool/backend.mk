# Pool clock tree, routing, finishing and views

.PHONY: pool-cts pool-global-route pool-route pool-eco pool-final pool-views pool-picture-final

POOL_BACKEND ?= build/pool_backend
POOL_BACKEND_SCRIPTS := flow/frg_pool/settings.tcl flow/common/read_kit.tcl flow/common/stage_checks.tcl
POOL_WORKER_LIBS := $(WORKER_VIEWS)/frg_worker_slow.lib $(WORKER_VIEWS)/frg_worker_fast.lib
POOL_WORKER_GDS ?= build/frg_worker/6_final.gds
pool_backend_stage = POOL_BUILD=$(POOL_BACKEND) WORKER_VIEWS=$(WORKER_VIEWS) $(call layout_stage,$(1),$(POOL_BACKEND)/logs/$(2).log)

# The log check of every stage from the tree on allows the unread inputs as unconstrained endpoints
$(POOL_BACKEND)/%: export LAYOUT_UNREAD_INPUTS = $(POOL_UNREAD_INPUTS)

# Copy the placed layout, so that the placement can be redone meanwhile
$(POOL_BACKEND)/stamps/input: $(POOL)/4_place.odb FORCE
	$(call content_stamp,$@,$(POOL)/4_place.odb $(POOL)/4_place.def)

$(POOL_BACKEND)/4_place.odb: $(POOL_BACKEND)/stamps/input
	@mkdir -p $(POOL_BACKEND)/logs $(POOL_BACKEND)/reports
	cp $(POOL)/4_place.def $(POOL_BACKEND)/4_place.def
	cp $(POOL)/4_place.odb $@

# Clock tree, SRAM clocks and repair
$(POOL_BACKEND)/stamps/cts: $(POOL_BACKEND)/4_place.odb $(WORKER_VIEWS)/frg_worker.lef FORCE
	$(call content_stamp,$@,$(POOL_BACKEND)/4_place.odb $(POOL_SDC) $(POOL_BACKEND_SCRIPTS) flow/frg_pool/cts.tcl flow/frg_pool/clock_structure.tcl flow/common/clock_gates.tcl flow/common/scan_order.tcl \
		$(POOL_WORKER_LIBS) $(WORKER_VIEWS)/frg_worker_clock.txt)

$(POOL_BACKEND)/5_cts.odb: $(POOL_BACKEND)/stamps/cts
	$(call pool_backend_stage,flow/frg_pool/cts.tcl,5_cts)

$(POOL_BACKEND)/5_cts.def: $(POOL_BACKEND)/5_cts.odb

# Global route and repair, which stops on overflow, then detailed route and fill
$(POOL_BACKEND)/stamps/route: $(POOL_BACKEND)/5_cts.odb FORCE
	$(call content_stamp,$@,$(POOL_BACKEND)/5_cts.odb $(POOL_SDC) $(POOL_BACKEND_SCRIPTS) flow/frg_pool/route.tcl \
		$(POOL_WORKER_LIBS))

$(POOL_BACKEND)/6_1_grt.odb: $(POOL_BACKEND)/stamps/route
	POOL_ROUTE_STEP=global $(call pool_backend_stage,flow/frg_pool/route.tcl,6_1_grt)

$(POOL_BACKEND)/6_2_route.odb: $(POOL_BACKEND)/6_1_grt.odb
	POOL_ROUTE_STEP=detail $(call pool_backend_stage,flow/frg_pool/route.tcl,6_2_route)

$(POOL_BACKEND)/6_2_route.def: $(POOL_BACKEND)/6_2_route.odb

# Timing ECO on the routed layout. Flat timing of the routed top with the worker's routed netlist
# and sign-off parasitics, at the slow corner in func and iso, lists the failing paths; the ECO
# resizes the top's cells on them and routes their nets again.
# The ECO works on paths within 20 ps of setup and endpoints within 6 ps of hold, to keep 15 ps
# and 5 ps at sign-off
POOL_ECO_SETUP_MARGIN := 20
POOL_ECO_HOLD_MARGIN := 6
POOL_WORKER_SPEF := build/signoff/frg_worker/parasitics/SS.spef
POOL_WORKER_FAST_SPEF := build/signoff/frg_worker/parasitics/FF.spef
# The worker's sign-off parasitics come from its sign-off run, which signoff-worker starts once
# for both files; the worker's folder is named here, since make reads prerequisites before the
# Makefile defines WORKER
$(POOL_WORKER_SPEF) $(POOL_WORKER_FAST_SPEF) &: build/frg_worker/6_final.def build/frg_worker/6_final.gds
	$(MAKE) signoff-worker

$(POOL_BACKEND)/stamps/eco_input: $(POOL_BACKEND)/6_2_route.odb FORCE
	$(call content_stamp,$@,$(POOL_BACKEND)/6_2_route.odb $(POOL_BACKEND_SCRIPTS) flow/frg_pool/eco_input.tcl)

$(POOL_BACKEND)/6_3_eco_input.v: $(POOL_BACKEND)/stamps/eco_input
	$(call pool_backend_stage,flow/frg_pool/eco_input.tcl,6_3_eco_input)

# Parasitics of the routed layout from the extraction that sign-off runs
$(POOL_BACKEND)/6_3_eco_input.spef: $(POOL_BACKEND)/6_3_eco_input.v flow/common/extract.tcl
	WORKER_VIEWS=$(WORKER_VIEWS) $(call extract,$(POOL_BACKEND)/6_2_route.def,$@,$(POOL_BACKEND)/logs/6_3_eco_extract.log,flow/frg_pool/settings.tcl)

$(POOL_BACKEND)/6_3_eco_paths.txt: $(POOL_BACKEND)/6_3_eco_input.v $(POOL_BACKEND)/6_3_eco_input.spef $(POOL_WORKER_SPEF) $(POOL_WORKER_FAST_SPEF) \
		scripts/flat_timing.tcl $(POOL_SDC)
	@rm -f $@.*
	for mode in func iso; do \
		FLAT_MODE=$$mode FLAT_CORNER=slow FLAT_WORKER_NETLIST=$(WORKER)/6_final.v FLAT_TOP_NETLIST=$< \
		FLAT_WORKER_SPEF=$(POOL_WORKER_SPEF) FLAT_TOP_SPEF=$(POOL_BACKEND)/6_3_eco_input.spef FLAT_PATHS=$@.$$mode FLAT_PATH_MARGIN=$(POOL_ECO_SETUP_MARGIN) \
		sta -no_splash -exit scripts/flat_timing.tcl > $(POOL_BACKEND)/logs/6_3_eco_flat_$$mode.log 2>&1 & \
		FLAT_MODE=$$mode FLAT_CORNER=fast FLAT_WORKER_NETLIST=$(WORKER)/6_final.v FLAT_TOP_NETLIST=$< \
		FLAT_WORKER_SPEF=$(POOL_WORKER_FAST_SPEF) FLAT_TOP_SPEF=$(POOL_BACKEND)/6_3_eco_input.spef \
		FLAT_ENDPOINTS=$@.$$mode.hold FLAT_ENDPOINT_MARGIN=$(POOL_ECO_HOLD_MARGIN) \
		sta -no_splash -exit scripts/flat_timing.tcl > $(POOL_BACKEND)/logs/6_3_eco_flat_$${mode}_hold.log 2>&1 & \
	done; wait; grep -h '^flat timing: .* slack' $(POOL_BACKEND)/logs/6_3_eco_flat_*.log
	@for file in func iso func.hold iso.hold; do test -f $@.$$file || { echo "eco: FAIL, flat timing wrote no list $@.$$file"; exit 1; }; done
	cat $@.func $@.iso > $@
	cat $@.func.hold $@.iso.hold > $(POOL_BACKEND)/6_3_eco_hold.txt

$(POOL_BACKEND)/stamps/eco: $(POOL_BACKEND)/6_2_route.odb $(POOL_BACKEND)/6_3_eco_paths.txt FORCE
	$(call content_stamp,$@,$(POOL_BACKEND)/6_2_route.odb $(POOL_BACKEND)/6_3_eco_input.spef $(POOL_BACKEND)/6_3_eco_paths.txt $(POOL_BACKEND)/6_3_eco_hold.txt $(POOL_SDC) \
		$(POOL_BACKEND_SCRIPTS) flow/frg_pool/eco.tcl $(POOL_WORKER_LIBS))

$(POOL_BACKEND)/6_3_eco.odb: $(POOL_BACKEND)/stamps/eco
	ECO_PATHS=$(POOL_BACKEND)/6_3_eco_paths.txt ECO_HOLD=$(POOL_BACKEND)/6_3_eco_hold.txt \
		$(call pool_backend_stage,flow/frg_pool/eco.tcl,6_3_eco)

# Final database, netlist and timing on extracted wires
$(POOL_BACKEND)/stamps/finish: $(POOL_BACKEND)/6_3_eco.odb FORCE
	$(call content_stamp,$@,$(POOL_BACKEND)/6_3_eco.odb $(POOL_SDC) $(POOL_BACKEND_SCRIPTS) flow/frg_pool/finish.tcl \
		$(POOL_WORKER_LIBS))

$(POOL_BACKEND)/6_final.odb: $(POOL_BACKEND)/stamps/finish
	$(call pool_backend_stage,flow/frg_pool/finish.tcl,6_final)

$(POOL_BACKEND)/6_final.def $(POOL_BACKEND)/6_final.v: $(POOL_BACKEND)/6_final.odb

# KLayout technology naming every LEF of the DEF, made at run time, because the kit's
# copy finds its LEFs relative to the DEF and would drop the vias
POOL_GDS_LEFS := $(abspath $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram7_256x32.lef \
	$(WORKER_VIEWS)/frg_worker.lef)
$(POOL_BACKEND)/klayout.lyt: $(KIT_DIR)/KLayout/asap7.lyt $(POOL_BACKEND)/4_place.odb
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(POOL_GDS_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@
	@test "$$(grep -o '<lef-files>/[^<]*' $@ | wc -l)" = $(words $(POOL_GDS_LEFS)) || { echo "gds: FAIL, LEF list not set in $@"; exit 1; }

# Stream out, merged with the cells' and the worker's layouts
# The SRAMs and the worker's register files are abstracts of the kit without a layout, so they stay empty.
POOL_CELL_GDS := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
$(POOL_BACKEND)/6_final.gds: $(POOL_BACKEND)/6_final.def $(POOL_BACKEND)/klayout.lyt $(POOL_WORKER_GDS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=frg_pool -rd in_def=$< \
		-rd in_files="$(POOL_CELL_GDS) $(POOL_WORKER_GDS)" -rd seal_file= -rd layer_map= \
		-rd out_file=$(@:.gds=.part.gds) -rd tech_file=$(POOL_BACKEND)/klayout.lyt \
		-r $(FLOW_HOME)/util/def2stream.py > $(POOL_BACKEND)/logs/6_gds.log 2>&1 || \
		{ grep -E 'ERROR|rror' $(POOL_BACKEND)/logs/6_gds.log | head; echo "gds: FAIL"; exit 1; }
	mv $(@:.gds=.part.gds) $@
	@echo "gds: written $@"

# Hand-off views: netlist, SPEF of each corner, SDC and LEF, one session a corner
$(POOL_BACKEND)/views/frg_pool.lef: $(POOL_BACKEND)/6_final.odb flow/frg_pool/views.tcl
	@mkdir -p $(dir $@)
	VIEW_CORNER=slow $(call pool_backend_stage,flow/frg_pool/views.tcl,7_views_slow)
	VIEW_CORNER=typical $(call pool_backend_stage,flow/frg_pool/views.tcl,7_views_typical)
	VIEW_CORNER=fast $(call pool_backend_stage,flow/frg_pool/views.tcl,7_views_fast)

$(POOL_BACKEND)/6_final.png: $(POOL_BACKEND)/6_final.def flow/frg_pool/picture.tcl
	POOL_STAGE=6_final POOL_BUILD=$(POOL_BACKEND) WORKER_VIEWS=$(WORKER_VIEWS) \
		$(call picture,flow/frg_pool/picture.tcl,$(POOL_BACKEND)/logs/picture_final.log)

pool-cts: $(POOL_BACKEND)/5_cts.odb
pool-global-route: $(POOL_BACKEND)/6_1_grt.odb
pool-route: $(POOL_BACKEND)/6_2_route.odb
pool-eco: $(POOL_BACKEND)/6_3_eco.odb
pool-final: $(POOL_BACKEND)/6_final.odb $(POOL_BACKEND)/6_final.gds
	@echo "pool-final: $(POOL_BACKEND)/6_final.def and $(POOL_BACKEND)/6_final.gds"
pool-views: $(POOL_BACKEND)/views/frg_pool.lef
pool-picture-final: $(POOL_BACKEND)/6_final.png

# README picture, a reduced copy of the routed layout's picture
doc/images/frg_pool_final.png: $(POOL_BACKEND)/6_final.png
	convert $< -resize 560x -colors 32 $@

pool-picture-doc: doc/images/frg_pool_final.png
.PHONY: pool-picture-doc

# Hold buffers by class at a saved stage, and the placed instances by kind
POOL_HOLD_STAGE ?= 6_final
pool-hold-report: $(POOL_BACKEND)/$(POOL_HOLD_STAGE).odb
	POOL_STAGE=$(POOL_HOLD_STAGE) $(call pool_backend_stage,flow/frg_pool/hold_report.tcl,hold_report_$(POOL_HOLD_STAGE))
	@grep '^hold report:' $(POOL_BACKEND)/logs/hold_report_$(POOL_HOLD_STAGE).log

# The worker's folder is named here, since make reads prerequisites before the Makefile defines WORKER
pool-instances: $(POOL_BACKEND)/6_final.def build/frg_worker/6_final.def scripts/instance_breakdown.py
	python3 scripts/instance_breakdown.py --def $(POOL_BACKEND)/6_final.def --csv $(POOL_BACKEND)/reports/instances.csv
	python3 scripts/instance_breakdown.py --def $(WORKER)/6_final.def --csv $(WORKER)/reports/instances.csv

.PHONY: pool-hold-report pool-instances

# The breakdown must refuse a layout without components
pool-instances-case:
	@echo "instance breakdown case no_components.def, expected to fail"
	@if python3 scripts/instance_breakdown.py --def tests/cases/instances/no_components.def; then \
		echo "instance breakdown case: FAIL, the breakdown passed an empty layout"; exit 1; fi
	@echo "instance breakdown case: rejected as expected"

.PHONY: pool-instances-case

# Drop maps of the top's rails from the sign-off run's cell voltages, for the README and the
# integration notes; the worker rail VDD_FRAG is read at the four worker pins only
POOL_DIE = $(shell awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit; exit}' $(POOL_BACKEND)/6_final.def)
doc/images/drop_%.png: build/signoff/frg_pool/ir/%.voltage.csv scripts/drop_map.py
	python3 scripts/drop_map.py --voltages $< --supply $(if $(filter VSS,$*),0,0.7) \
		--width-um $(word 1,$(POOL_DIE)) --height-um $(word 2,$(POOL_DIE)) --out $@

pool-drop-maps: doc/images/drop_VDD.png doc/images/drop_VSS.png

# The map must refuse a voltage file without cells
pool-drop-map-case:
	@echo "drop map case empty.voltage.csv, expected to fail"
	@if python3 scripts/drop_map.py --voltages tests/cases/drop_map/empty.voltage.csv --supply 0.7 \
		--width-um 10 --height-um 10 --out build/drop_map_case.png; then \
		echo "drop map case: FAIL, the map passed an empty file"; exit 1; fi
	@echo "drop map case: rejected as expected"

.PHONY: pool-drop-maps pool-drop-map-case

# Repair buffers of the top by the step that inserted them and the net group that asked for them
POOL_DEF ?= $(POOL_BACKEND)/6_final.def
POOL_NETLIST ?= $(POOL_BACKEND)/6_final.v
buffer-split:
	python3 scripts/buffer_split.py --def $(POOL_DEF) --netlist $(POOL_NETLIST) \
		$(if $(BUFFER_SPLIT_CSV),--csv $(BUFFER_SPLIT_CSV))

# The split must refuse a layout with a cell that the netlist lacks
buffer-split-case:
	@echo "buffer split case missing_component.def, expected to fail"
	@if python3 scripts/buffer_split.py --def tests/cases/buffer_split/missing_component.def \
		--netlist tests/cases/buffer_split/missing_component.v; then \
		echo "buffer split case: FAIL, the split passed a component missing from the netlist"; exit 1; fi
	@echo "buffer split case: rejected as expected"

.PHONY: buffer-split buffer-split-case

# Power at the sign-off workload by class of cell, at each level and over both levels
POWER_SPLIT_TOP ?= build/signoff/frg_pool
POWER_SPLIT_WORKER ?= build/signoff/frg_worker
POWER_SPLIT_TOP_TABLE ?= $(POWER_SPLIT_TOP)/power/instances.tsv
POWER_SPLIT_TOP_DEF ?= $(POWER_SPLIT_TOP)/layout/final.def
POWER_SPLIT_WORKER_TABLE ?= $(POWER_SPLIT_WORKER)/power/instances.tsv
POWER_SPLIT_WORKER_DEF ?= $(POWER_SPLIT_WORKER)/layout/final.def
POWER_SPLIT_TOP_ACTIVITY ?= $(POWER_SPLIT_TOP)/activity/activity.tcl
POWER_SPLIT_WORKER_ACTIVITY ?= $(POWER_SPLIT_WORKER)/activity/activity.tcl
power_split = python3 scripts/power_split.py --top-table $(1) --top-report $(POWER_SPLIT_TOP)/report.json \
	--top-def $(POWER_SPLIT_TOP_DEF) --top-config signoff/frg_pool.toml --top-activity $(or $(2),$(POWER_SPLIT_TOP_ACTIVITY)) \
	--worker-table $(POWER_SPLIT_WORKER_TABLE) --worker-report $(POWER_SPLIT_WORKER)/report.json \
	--worker-def $(POWER_SPLIT_WORKER_DEF) --worker-config signoff/frg_worker.toml \
	--worker-activity $(POWER_SPLIT_WORKER_ACTIVITY)

power-split:
	$(call power_split,$(POWER_SPLIT_TOP_TABLE))

# The split must refuse a power table with a number that it cannot read
power-split-case:
	@echo "power split case bad_number.tsv, expected to fail"
	@output=$$($(call power_split,tests/cases/power_split/bad_number.tsv) 2>&1); status=$$?; echo "$$output"; \
	if [ $$status -eq 0 ]; then echo "power split case: FAIL, the split passed a bad number"; exit 1; fi; \
	if ! grep -q "bad_number.tsv line 4: switching_w 'nan' is not a number" <<< "$$output"; then \
		echo "power split case: FAIL, the split stopped for another reason"; exit 1; fi
	@echo "power split case: rejected as expected"

# The split must refuse an activity file with a line that it cannot read
power-split-activity-case:
	@echo "power split case bad_activity.tcl, expected to fail"
	@output=$$($(call power_split,$(POWER_SPLIT_TOP_TABLE),tests/cases/power_split/bad_activity.tcl) 2>&1); status=$$?; \
	echo "$$output"; \
	if [ $$status -eq 0 ]; then echo "power split case: FAIL, the split passed a bad activity line"; exit 1; fi; \
	if ! grep -q "bad_activity.tcl line 3: '1.00106e+09 high' is not a toggle rate and a duty" <<< "$$output"; then \
		echo "power split case: FAIL, the split stopped for another reason"; exit 1; fi
	@echo "power split case: rejected as expected"

.PHONY: power-split power-split-case power-split-activity-case
