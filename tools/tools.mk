# Tool layer

GATESYN := gatesyn
LAYPNR := laypnr
POPPY := poppy
EQCHECK := eqcheck
TOOL_THREADS := 4

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT_DIR)/lib/NLDM
KIT_SS_LIBS := $(foreach vt,LVT RVT,$(wildcard $(KIT_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
RF_LIB := $(KIT_LIB)/fakeregfile_128x64.lib

# Synthesis: $(call synthesize,TOP,FILELIST,SDC,OUTDIR,MACRO_LIBS)
define synthesize
mkdir -p $(4)
SYNTH_MACRO_LIBS="$(5)" SYNTH_RESET=rst_n $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) > $(4)/synth.log 2>&1; \
  sh tools/hooks/check_synth_log.sh $(4)/synth.log $$?
endef

# Layout session for a script, for rules that judge its exit status themselves
LAYOUT_RUN := $(LAYPNR) -threads $(TOOL_THREADS) -exit

# Layout stage: $(call layout_stage,SCRIPT,LOG), with the stage's variables in the environment
define layout_stage
$(LAYPNR) -threads $(TOOL_THREADS) -exit $(1) > $(2) 2>&1; \
  sh tools/hooks/check_layout_log.sh $(2) $$?
endef

# Equivalence reference from the RTL: $(call equivalence_reference,TOP,FILELIST,OUTFILE,MACRO_LIBS)
# Scan outputs are not in the reference, because the RTL ties them and the layout drives them.
define equivalence_reference
$(GATESYN) ref --top $(1) $(addprefix --lib ,$(KIT_SS_LIBS) $(4)) --remove-port scan_out \
  --findings $(3).findings -o $(3) $$(grep -v '^ *#' $(2)) > $(3).log 2>&1 || { tail -5 $(3).log; exit 1; }
endef

# Equivalence job: $(call equivalence_job,FOLDER,TOP,MACRO_LIBS)
# FOLDER holds in/ref.v, in/ref.v.boxes, in/net.v and in/stages. Scan shifts are held off by scan_en.
define equivalence_job
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: $(2)" \
  "verilog_design2_top: $(2)" \
  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(KIT_SS_LIBS) $(3)))]" \
  "mode: replace" \
  "golden_x: dont_care" \
  "coarse_cells: true" \
  "clock: [clk]" \
  "constants: {scan_en: 0}" \
  "hints: ['in/stages']" \
  "budget_wall_s: 1800" \
  "threads: $(TOOL_THREADS)" \
  "report_json: report.json" \
  "log_file: eqcheck.log" > $(1)/job.yaml
endef
comma := ,
empty :=
space := $(empty) $(empty)

# Equivalence run: $(call equivalence_run,FOLDER); only exit 0 is a proof
define equivalence_run
folder=$$(realpath $(1)); cd $$folder && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
  tail -3 $$folder/run.log; \
  if [ $$status -ne 0 ]; then echo "equivalence: FAIL (eqcheck exit $$status)"; exit 1; fi; \
  echo "equivalence: pass"
endef

# Simulation: $(call simulate,FILELISTS,TOP,SEED,PLUSARGS)
define simulate
$(POPPY) sim $(addprefix -f ,$(1)) --top $(2) --timescale 1ns/1ps --seed $(3) $(4)
endef
