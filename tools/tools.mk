# ============================================================================
# tools.mk  Tool commands behind the make stages
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# run_synthesis TOP,OUT_DIR,RTL,SDC,BLACK_BOXES,MACRO_LIBS,UNGATED_REGISTERS
define run_synthesis
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_RTL='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_BLACKBOX='$(5)' SYNTH_MACRO_LIBS='$(6)' SYNTH_UNGATED='$(7)' SYNTH_LIBS='$(CELL_LIBS)' \
	SYNTH_THREADS='$(THREADS)' \
	gatesyn tools/synth.tcl > $(2)/synthesis.log 2>&1
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# run_layout SCRIPT,LOG
define run_layout
	laypnr -exit -no_splash -threads $(THREADS) $(LAYOUT_FLAGS) $(1) > $(2) 2>&1
endef

# CI stops at any constraint that names nothing.
LAYOUT_STRICT_FLAGS := --no-guess
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# run_picture SCRIPT,LOG
define run_picture
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS) $(1) > $(2) 2>&1
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# run_equivalence TOP,NETLIST,HINTS,WORK_DIR,LIBS,RTL,BLACK_BOXES
define run_equivalence
	THREADS=$(THREADS) tools/eqcheck_job.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(5)' '$(6)' '$(7)' > $(4).log 2>&1
endef

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------
# run_fourstate FILES,TOP,PLUSARGS,LOG
define run_fourstate
	poppy sim $(1) $(foreach model,SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 AO_RVT_TT_201020, \
	    -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(model).v) \
	    --top $(2) --seed 1 $(3) > $(4) 2>&1
endef

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------
BENCH_CELL_MODELS = $(foreach model,SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 AO_RVT_TT_201020, \
                      $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(model).v)

# run_bench_fourstate FILES,TOP,PLUSARGS,LOG
define run_bench_fourstate
	poppy sim $(1) $(addprefix -v ,$(BENCH_CELL_MODELS)) --top $(2) --timescale 1ns/1ps \
	    --seed 1 --threads 1 --build-threads 1 $(3) > $(4) 2>&1
endef

# build_bench_compiled FILES,TOP,MODEL_DIR
# Split output and -O1 as in sign-off's own bench build, so that run times
# compare. At the default -Os the two largest files of the bench took over
# 45 minutes each.
define build_bench_compiled
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --output-groups 4 --output-split-cfuncs 1000 \
	    -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 -MAKEFLAGS OBJCACHE= \
	    -j $(THREADS) --top-module $(2) -Mdir $(3) $(1) $(addprefix -v ,$(BENCH_CELL_MODELS)) \
	    > $(3).log 2>&1
endef

# run_bench_compiled MODEL_DIR,TOP,PLUSARGS,LOG
# The closing report is off, and the note of the $finish line is dropped, so
# that the bench's own last line ends the log.
define run_bench_compiled
	$(1)/V$(2) +verilator+quiet $(3) 2>&1 | grep -v '^- .*: Verilog \$$finish$$' > $(4)
endef

# Assertion messages of both simulators, which fail a bench run whatever its
# last line says
BENCH_ASSERTION_MESSAGE := \[ProcAssertFail\]|%Error: .*Assertion failed
