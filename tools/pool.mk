# Pool synthesis command

# $(call synthesize_pool,FILELIST,SDC_DIR,MODE,OUTDIR,WORKER_VIEWS)
define synthesize_pool
mkdir -p $(4)
$(GATESYN) tools/pool_synth.tcl $(1) $(2) $(3) $(4) $(5) > $(4)/synth.log 2>&1; \
  sh tools/hooks/check_synth_log.sh $(4)/synth.log $$?
endef

# $(call picture,SCRIPT,LOG): openroad draws, since laypnr has no picture
define picture
QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(TOOL_THREADS) -exit $(1) > $(2) 2>&1
endef

# $(call extract,DEF,SPEF,LOG,SETTINGS): openroad extracts, since the layout tool's extraction reads 11% more
# capacitance than sign-off's; SETTINGS is the level's settings script
define extract
EXTRACT_SETTINGS=$(4) EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) openroad -no_init -threads $(TOOL_THREADS) -exit flow/common/extract.tcl > $(3) 2>&1 || \
  { tail -5 $(3); echo "extract: FAIL"; exit 1; }; test -s $(2) || { echo "extract: FAIL, no $(2)"; exit 1; }
endef
