# Hand-off views of both levels

.PHONY: views views-worker views-pool views-case

VIEWS := build/views
VIEW_CORNERS := slow typical fast
WORKER_HANDOFF := $(VIEWS)/frg_worker
POOL_HANDOFF := $(VIEWS)/frg_pool
POOL_VIEWS := $(POOL_BACKEND)/views

WORKER_HANDOFF_FILES := $(addprefix $(WORKER_HANDOFF)/,frg_worker.gds frg_worker.lef \
	$(VIEW_CORNERS:%=frg_worker_%.lib) frg_worker.v $(VIEW_CORNERS:%=frg_worker_%.spef) \
	frg_worker_func.sdc frg_worker_shift.sdc)
POOL_HANDOFF_FILES := $(addprefix $(POOL_HANDOFF)/,frg_pool.gds frg_pool.lef \
	$(VIEW_CORNERS:%=frg_pool_%.lib) frg_pool.v $(VIEW_CORNERS:%=frg_pool_%.spef) \
	frg_pool_func.sdc frg_pool_iso.sdc frg_pool_shift.sdc frg_pool.upf)

# Worker parasitics of each corner and constraints of each mode, one session each
$(WORKER_HANDOFF)/frg_worker_slow.spef: $(WORKER)/6_final.odb flow/frg_worker/handoff.tcl \
		constraints/frg_worker/func.sdc constraints/frg_worker/shift.sdc
	@mkdir -p $(dir $@)
	OUT=$(WORKER) VIEWS=$(WORKER_HANDOFF) VIEW_CORNER=typical VIEW_MODE=func \
		$(call layout_stage,flow/frg_worker/handoff.tcl,$(WORKER)/logs/8_handoff_typical.log)
	OUT=$(WORKER) VIEWS=$(WORKER_HANDOFF) VIEW_CORNER=fast VIEW_MODE=func \
		$(call layout_stage,flow/frg_worker/handoff.tcl,$(WORKER)/logs/8_handoff_fast.log)
	OUT=$(WORKER) VIEWS=$(WORKER_HANDOFF) VIEW_CORNER=slow VIEW_MODE=shift \
		$(call layout_stage,flow/frg_worker/handoff.tcl,$(WORKER)/logs/8_handoff_shift.log)
	OUT=$(WORKER) VIEWS=$(WORKER_HANDOFF) VIEW_CORNER=slow VIEW_MODE=func \
		$(call layout_stage,flow/frg_worker/handoff.tcl,$(WORKER)/logs/8_handoff_slow.log)

$(WORKER_HANDOFF)/frg_worker_typical.spef $(WORKER_HANDOFF)/frg_worker_fast.spef \
	$(WORKER_HANDOFF)/frg_worker_func.sdc $(WORKER_HANDOFF)/frg_worker_shift.sdc: $(WORKER_HANDOFF)/frg_worker_slow.spef

# Worker views that the top reads, copied as they are
$(WORKER_HANDOFF)/frg_worker.lef $(VIEW_CORNERS:%=$(WORKER_HANDOFF)/frg_worker_%.lib): $(WORKER_HANDOFF)/%: $(WORKER)/views/%
	@mkdir -p $(dir $@)
	cp $< $@

$(WORKER_HANDOFF)/frg_worker.v: $(WORKER)/6_final.v
	@mkdir -p $(dir $@)
	cp $< $@

$(WORKER_HANDOFF)/frg_worker.gds: $(WORKER)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

# Top constraints of the iso and shift modes, written at the slow corner
$(POOL_VIEWS)/frg_pool_iso.sdc $(POOL_VIEWS)/frg_pool_shift.sdc: $(POOL_VIEWS)/frg_pool_%.sdc: \
		$(POOL_BACKEND)/6_final.odb flow/frg_pool/views.tcl $(POOL_SDC) $(WORKER_VIEWS)/frg_worker_slow.lib
	@mkdir -p $(dir $@)
	VIEW_CORNER=slow VIEW_MODE=$* $(call pool_backend_stage,flow/frg_pool/views.tcl,7_views_$*)

$(POOL_VIEWS)/frg_pool.v $(VIEW_CORNERS:%=$(POOL_VIEWS)/frg_pool_%.spef) $(POOL_VIEWS)/frg_pool_func.sdc: \
	$(POOL_VIEWS)/frg_pool.lef

# Top timing views, one session a corner with the worker's view of that corner
$(POOL_VIEWS)/frg_pool_slow.lib: $(POOL_BACKEND)/6_final.odb flow/frg_pool/liberty.tcl $(POOL_SDC) \
		$(VIEW_CORNERS:%=$(POOL_VIEWS)/frg_pool_%.spef) $(VIEW_CORNERS:%=$(WORKER_VIEWS)/frg_worker_%.lib)
	@mkdir -p $(dir $@)
	VIEW_CORNER=typical $(call pool_backend_stage,flow/frg_pool/liberty.tcl,7_liberty_typical)
	VIEW_CORNER=fast $(call pool_backend_stage,flow/frg_pool/liberty.tcl,7_liberty_fast)
	VIEW_CORNER=slow $(call pool_backend_stage,flow/frg_pool/liberty.tcl,7_liberty_slow)

$(POOL_VIEWS)/frg_pool_typical.lib $(POOL_VIEWS)/frg_pool_fast.lib: $(POOL_VIEWS)/frg_pool_slow.lib

# Top views copied into the hand-off folder
$(filter-out %.gds %.upf,$(POOL_HANDOFF_FILES)): $(POOL_HANDOFF)/%: $(POOL_VIEWS)/%
	@mkdir -p $(dir $@)
	cp $< $@

$(POOL_HANDOFF)/frg_pool.gds: $(POOL_BACKEND)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(POOL_HANDOFF)/frg_pool.upf: constraints/frg_pool.upf
	@mkdir -p $(dir $@)
	cp $< $@

# Check that each level's views agree
# The worker has no power intent of its own, because the top's places it in the switched domain.
views-worker: $(WORKER_HANDOFF_FILES) scripts/check_views.py
	python3 scripts/check_views.py --design frg_worker $(WORKER_HANDOFF_FILES)

views-pool: $(POOL_HANDOFF_FILES) scripts/check_views.py
	python3 scripts/check_views.py --design frg_pool $(POOL_HANDOFF_FILES)

views: views-worker views-pool
	@ls -l $(WORKER_HANDOFF) $(POOL_HANDOFF)

# The check must pass the case's own views and reject each spoiled fast-corner Liberty
VIEW_CASE := tests/cases/views
VIEW_CASE_FILES := $(addprefix $(VIEW_CASE)/,case_block.v case_block.lef case_block_slow.lib case_block_typical.lib)
define view_case
@echo "views case $(1), expected to fail"
@mkdir -p $(VIEWS)
@python3 scripts/check_views.py --design case_block $(VIEW_CASE_FILES) $(VIEW_CASE)/$(1)/case_block_fast.lib \
	> $(VIEWS)/case_$(1).log; status=$$?; cat $(VIEWS)/case_$(1).log; \
	if [ $$status -eq 0 ]; then echo "views case $(1): FAIL, the check passed a bad view"; exit 1; fi; \
	if ! grep -qF 'FAIL, $(VIEW_CASE)/$(1)/case_block_fast.lib $(2)' $(VIEWS)/case_$(1).log; then \
		echo "views case $(1): FAIL, not rejected for the spoiled port"; exit 1; fi
@echo "views case $(1): rejected as expected"
endef

views-case:
	python3 scripts/check_views.py --design case_block $(VIEW_CASE_FILES) $(VIEW_CASE)/case_block_fast.lib
	$(call view_case,direction_flipped,gives out_valid as input)
	$(call view_case,port_dropped,lacks 1 port of the netlist: scan_en)
	$(call view_case,bus_narrowed,declares in_data[2:0])
