# Gate-level checks in the simulator

.PHONY: check-gate check-scan-worker check-scan-pool check-fourstate-worker check-fourstate-pool check-poweroff-pool \
	check-gate-cases

GATE_MAKEFILE := $(lastword $(MAKEFILE_LIST))
FLOW_HOME ?= /opt/orfs/flow
GATE_SIM := poppy
GATE_SIM_OPTIONS := sim --seed 1 -nospecify --threads 4 --build-threads 4 --timescale 1ns/1ps
GATE_TIME_LIMIT := 1800
GATE_BUILD := build/gate
GATE_QUERY := python3 tb/gate/netlist_query.py
GATE_KIT_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
GATE_MACROS := $(sort $(wildcard sim/macros/*.sv))

# The routed netlist is used once it exists
GATE_WORKER_NETLIST ?= $(firstword $(wildcard build/frg_worker/6_final.v) build/frg_worker/3_place.v)
GATE_POOL_NETLIST ?= $(firstword $(wildcard build/pool_backend/6_final.v) build/frg_pool/4_place.v)

# $(call gate_netlists,FOLDER,NETLISTS): fail on a missing netlist, then map the LVT and SLVT cells
define gate_netlists
@mkdir -p $(1)
@for netlist in $(2); do \
  if [ ! -s $$netlist ]; then echo "gate check: FAIL, netlist $$netlist does not exist yet"; exit 1; fi; \
  echo "gate check: netlist $$netlist"; \
done
@if [ -z "$(GATE_KIT_MODELS)" ]; then echo "gate check: FAIL, no cell models under $(FLOW_HOME)"; exit 1; fi
$(GATE_QUERY) cells $(addprefix --netlist ,$(2)) --out $(1)/vt_cells.v
endef

# $(call gate_simulate,FOLDER,RUN,TOP,SOURCES,OPTIONS): the run passes only on exit 0 and a last verdict of CHECK PASS
# A run that exceeds the time limit ends with exit 124 and fails.
define gate_simulate
@echo "gate check: simulating $(2), log $(1)/$(2).log"
@set -o pipefail; timeout $(GATE_TIME_LIMIT) $(GATE_SIM) $(GATE_SIM_OPTIONS) $(GATE_KIT_MODELS) $(1)/vt_cells.v tb/gate/cells/*.v $(GATE_MACROS) \
  $(4) -I $(1) -I tb/gate -I tb/pool --top $(3) $(5) 2>&1 | tee $(1)/$(2).log; \
  status=$$?; verdict=$$(grep -E '^CHECK (PASS|FAIL)' $(1)/$(2).log | tail -1); \
  if [ $$status -ne 0 ] || [ "$$verdict" != "CHECK PASS" ]; then \
    echo "gate check $(2): FAIL (exit $$status, verdict '$$verdict')"; exit 1; fi; \
  echo "gate check $(2): PASS"
endef

# Scan shift through every chain
check-scan-worker:
	$(call gate_netlists,$(GATE_BUILD)/scan_worker,$(GATE_WORKER_NETLIST))
	$(GATE_QUERY) chains --netlist $(GATE_WORKER_NETLIST) --top frg_worker --chains 4 --out $(GATE_BUILD)/scan_worker/chains.svh
	$(call gate_simulate,$(GATE_BUILD)/scan_worker,scan_worker,gate_scan_tb,$(GATE_WORKER_NETLIST) tb/gate/gate_scan_tb.sv)

check-scan-pool:
	$(call gate_netlists,$(GATE_BUILD)/scan_pool,$(GATE_POOL_NETLIST) $(GATE_WORKER_NETLIST))
	$(GATE_QUERY) chains --netlist $(GATE_POOL_NETLIST) --netlist $(GATE_WORKER_NETLIST) --top frg_pool --chains 32 \
		--out $(GATE_BUILD)/scan_pool/chains.svh
	$(call gate_simulate,$(GATE_BUILD)/scan_pool,scan_pool,gate_scan_tb,$(GATE_POOL_NETLIST) $(GATE_WORKER_NETLIST) \
		tb/gate/gate_scan_tb.sv,+define+GATE_POOL)

# Control outputs known after the reset
check-fourstate-worker:
	$(call gate_netlists,$(GATE_BUILD)/fourstate_worker,$(GATE_WORKER_NETLIST))
	$(call gate_simulate,$(GATE_BUILD)/fourstate_worker,fourstate_worker,gate_fourstate_worker_tb,\
		$(GATE_WORKER_NETLIST) tb/gate/gate_fourstate_worker_tb.sv)

GATE_POOL_BENCH := tb/pool/frg_pool_if.sv tb/pool/frg_pool_model_pkg.sv tb/pool/frg_pool_stim_pkg.sv \
	tb/pool/frg_pool_env_pkg.sv

check-fourstate-pool:
	$(call gate_netlists,$(GATE_BUILD)/fourstate_pool,$(GATE_POOL_NETLIST) $(GATE_WORKER_NETLIST))
	$(call gate_simulate,$(GATE_BUILD)/fourstate_pool,fourstate_pool,gate_fourstate_pool_tb,\
		$(GATE_POOL_NETLIST) $(GATE_WORKER_NETLIST) $(GATE_POOL_BENCH) tb/gate/gate_fourstate_pool_tb.sv)

# Worker power-off with its outputs, flops and register files unknown
# $(call gate_poweroff_queries,FOLDER,POOL_NETLIST): the worker outputs and state, the top flops and the clamps.
# The clamp list is always taken from the released top, so that the clamp that a bad case alters stays on it.
GATE_CLAMP_CELLS := 1064

define gate_poweroff_queries
$(GATE_QUERY) outputs --netlist $(2) --netlist $(GATE_WORKER_NETLIST) --top frg_pool \
	--module frg_worker --out $(1)/worker_outputs.svh
$(GATE_QUERY) flops --netlist $(2) --netlist $(GATE_WORKER_NETLIST) --top frg_pool \
	--module frg_worker --private clk,scan_en,scan_in --out $(1)/worker_state.svh
$(GATE_QUERY) flops --netlist $(2) --top frg_pool --out $(1)/top_flops.svh
$(GATE_QUERY) clamps --netlist $(GATE_POOL_NETLIST) --netlist $(GATE_WORKER_NETLIST) --top frg_pool \
	--module frg_worker --expect $(GATE_CLAMP_CELLS) --out $(1)/worker_clamps.svh
endef

check-poweroff-pool:
	$(call gate_netlists,$(GATE_BUILD)/poweroff_pool,$(GATE_POOL_NETLIST) $(GATE_WORKER_NETLIST))
	$(call gate_poweroff_queries,$(GATE_BUILD)/poweroff_pool,$(GATE_POOL_NETLIST))
	$(call gate_simulate,$(GATE_BUILD)/poweroff_pool,poweroff_pool,gate_poweroff_pool_tb,\
		$(GATE_POOL_NETLIST) $(GATE_WORKER_NETLIST) $(GATE_POOL_BENCH) tb/gate/gate_poweroff_pool_tb.sv)

# The scan check must reject a chain with one link cut
check-gate-cases:
	$(call gate_netlists,$(GATE_BUILD)/scan_cut,$(GATE_WORKER_NETLIST))
	$(GATE_QUERY) chains --netlist $(GATE_WORKER_NETLIST) --top frg_worker --chains 4 --out $(GATE_BUILD)/scan_cut/chains.svh
	$(GATE_QUERY) cut --case tests/cases/gate/worker_cut_link.txt --netlist $(GATE_WORKER_NETLIST) --top frg_worker \
		--out $(GATE_BUILD)/scan_cut/cut.v
	@if $(MAKE) -f $(GATE_MAKEFILE) --no-print-directory gate-case-scan-cut; then \
		echo "gate case worker_cut_link: FAIL, the scan check passed a cut chain"; exit 1; fi
	@echo "gate case worker_cut_link: rejected as expected"
	$(call gate_netlists,$(GATE_BUILD)/fourstate_no_reset,$(GATE_WORKER_NETLIST))
	@if $(MAKE) -f $(GATE_MAKEFILE) --no-print-directory gate-case-no-reset; then \
		echo "gate case worker without reset: FAIL, the four-state check passed"; exit 1; fi
	@echo "gate case worker without reset: rejected as expected"

# The power-off check must reject a worker whose outputs go unknown while it is on, and a clamp built as a
# buffer. The idle clamp case runs without the clamp check (+skip_clamp_check), which would otherwise stop it
# first, and counts only when the watch on the top's flops and outputs is what stops it. The tx_data clamp
# case is masked by the top's logic, so only the clamp check can stop it, and it counts only when the check
# names that clamp.
GATE_CLAMP_CASE := tests/cases/gate/worker_clamp_buffer.txt
GATE_MASKED_CASE := tests/cases/gate/worker_clamp_tx_data.txt

check-gate-cases-pool: check-poweroff-pool
	@if $(MAKE) -f $(GATE_MAKEFILE) --no-print-directory gate-case-worker-on; then \
		echo "gate case worker left on: FAIL, the power-off check passed"; exit 1; fi
	@echo "gate case worker left on: rejected as expected"
	$(call gate_netlists,$(GATE_BUILD)/poweroff_clamp,$(GATE_POOL_NETLIST) $(GATE_WORKER_NETLIST))
	$(GATE_QUERY) open-clamp --case $(GATE_CLAMP_CASE) --netlist $(GATE_POOL_NETLIST) --netlist $(GATE_WORKER_NETLIST) \
		--top frg_pool --out $(GATE_BUILD)/poweroff_clamp/open_clamp.v
	$(call gate_poweroff_queries,$(GATE_BUILD)/poweroff_clamp,$(GATE_BUILD)/poweroff_clamp/open_clamp.v)
	@if $(MAKE) -f $(GATE_MAKEFILE) --no-print-directory gate-case-clamp-buffer; then \
		echo "gate case worker_clamp_buffer: FAIL, the power-off check passed"; exit 1; fi
	@if ! grep -q '^CHECK FAIL: the top lost a value' $(GATE_BUILD)/poweroff_clamp/poweroff_clamp.log; then \
		echo "gate case worker_clamp_buffer: FAIL, the run failed for another reason"; exit 1; fi
	@echo "gate case worker_clamp_buffer: rejected as expected"
	$(call gate_netlists,$(GATE_BUILD)/poweroff_masked,$(GATE_POOL_NETLIST) $(GATE_WORKER_NETLIST))
	$(GATE_QUERY) open-clamp --case $(GATE_MASKED_CASE) --netlist $(GATE_POOL_NETLIST) --netlist $(GATE_WORKER_NETLIST) \
		--top frg_pool --out $(GATE_BUILD)/poweroff_masked/open_clamp.v
	$(call gate_poweroff_queries,$(GATE_BUILD)/poweroff_masked,$(GATE_BUILD)/poweroff_masked/open_clamp.v)
	@if $(MAKE) -f $(GATE_MAKEFILE) --no-print-directory gate-case-masked-clamp; then \
		echo "gate case worker_clamp_tx_data: FAIL, the power-off check passed"; exit 1; fi
	@clamp=$$(sed -n 's/^clamp=//p' $(GATE_MASKED_CASE)); \
	if ! grep -q '^CHECK FAIL: clamp of u_worker2 lets 1 of ' $(GATE_BUILD)/poweroff_masked/poweroff_masked.log || \
	   ! grep -qF "clamp $$clamp (" $(GATE_BUILD)/poweroff_masked/poweroff_masked.log; then \
		echo "gate case worker_clamp_tx_data: FAIL, the run failed for another reason"; exit 1; fi
	@echo "gate case worker_clamp_tx_data: rejected as expected"

.PHONY: check-gate-cases-pool gate-case-scan-cut gate-case-no-reset gate-case-worker-on gate-case-clamp-buffer \
	gate-case-masked-clamp
gate-case-scan-cut:
	$(call gate_simulate,$(GATE_BUILD)/scan_cut,scan_cut,gate_scan_tb,$(GATE_BUILD)/scan_cut/cut.v tb/gate/gate_scan_tb.sv)

gate-case-no-reset:
	$(call gate_simulate,$(GATE_BUILD)/fourstate_no_reset,fourstate_no_reset,gate_fourstate_worker_tb,\
		$(GATE_WORKER_NETLIST) tb/gate/gate_fourstate_worker_tb.sv,+reset_cycles=0)

gate-case-worker-on:
	$(call gate_simulate,$(GATE_BUILD)/poweroff_pool,poweroff_worker_on,gate_poweroff_pool_tb,\
		$(GATE_POOL_NETLIST) $(GATE_WORKER_NETLIST) $(GATE_POOL_BENCH) tb/gate/gate_poweroff_pool_tb.sv,\
		+skip_power_down +watchdog_ns=20000)

gate-case-clamp-buffer:
	$(call gate_simulate,$(GATE_BUILD)/poweroff_clamp,poweroff_clamp,gate_poweroff_pool_tb,\
		$(GATE_BUILD)/poweroff_clamp/open_clamp.v $(GATE_WORKER_NETLIST) $(GATE_POOL_BENCH) tb/gate/gate_poweroff_pool_tb.sv,\
		+skip_clamp_check)

gate-case-masked-clamp:
	$(call gate_simulate,$(GATE_BUILD)/poweroff_masked,poweroff_masked,gate_poweroff_pool_tb,\
		$(GATE_BUILD)/poweroff_masked/open_clamp.v $(GATE_WORKER_NETLIST) $(GATE_POOL_BENCH) tb/gate/gate_poweroff_pool_tb.sv)

check-gate: check-scan-worker check-fourstate-worker check-scan-pool check-fourstate-pool check-poweroff-pool
