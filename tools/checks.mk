# ============================================================================
# checks.mk  Simulator command of the own netlist checks
# ============================================================================

# run_netlist_sim FILES,CELL_MODELS,TOPS,PARAMETERS,PLUSARG_FILE,LOG
# Cell models are libraries, so no cell becomes a top. Timing checks and
# specify paths are off, and the models' own delays stay.
define run_netlist_sim
	poppy sim $(1) -v $(2) -nospecify $(addprefix --top ,$(3)) \
	    $(foreach parameter,$(4),'-G$(parameter)') $(if $(5),-f $(5)) \
	    --seed 1 --threads $(THREADS) > $(6) 2>&1
endef
