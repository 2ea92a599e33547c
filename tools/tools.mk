# -----------------------------------------------------------------------------
# tools.mk : tool commands and options for every flow step
# -----------------------------------------------------------------------------

THREADS       ?= 6

# =============================================================================
# Synthesis
# =============================================================================

SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl

# $(call synthesize,TOP,FILES,SDC,LIBS,PARAMS,NETLIST,LOG)
synthesize = SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' \
             SYNTH_LIBS='$(4)' SYNTH_LEF='$(KIT_TECH_LEF)' SYNTH_PARAMS='$(5)' \
             SYNTH_OUT='$(6)' SYNTH_THREADS='$(THREADS)' \
             $(SYNTH) $(SYNTH_SCRIPT) > $(7) 2>&1 \
             || { tail -20 $(7); false; }

# =============================================================================
# Place and route
# =============================================================================

# Flow scripts source the hooks in TOOL_HOOKS for options of laypnr's own.
PNR           := TOOL_HOOKS=tools/hooks laypnr -no_init -threads $(THREADS) -exit
PNR_HOOKS     := tools/hooks/cts.tcl

# $(call place_and_route,SCRIPT,LOG)
place_and_route = $(PNR) $(1) > $(2) 2>&1 || { tail -20 $(2); false; }

# The router's database is its own, so a stage that hands its layout to the
# open viewer writes DEF as well.
PNR_DB_EXT    := odb

# =============================================================================
# Simulation and equivalence
# =============================================================================

SIM           := poppy sim
SIM_VERILATE  := poppy verilate
EQUIV         := eqcheck --config

# $(call prove_equivalent,TOP,RTL,PARAMS,LIBS,NETLIST,REMOVED_PORTS,CONSTANTS,DIR)
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below.
prove_equivalent = \
    mkdir -p $(8)/in && \
    gatesyn ref --top $(1) $(addprefix -G ,$(3)) $(addprefix --lib ,$(4)) \
        $(addprefix --remove-port ,$(6)) --threads $(THREADS) \
        --findings $(8)/in/findings.txt -o $(8)/in/ref.v $(2) > $(8)/ref.log 2>&1 && \
    cp $(5) $(8)/in/net.v && \
    { echo "input_paths:"; \
      echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
      echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
      echo "verilog_design1_top: '$(1)'"; \
      echo "verilog_design2_top: '$(1)'"; \
      echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(4),'$(lib)'))]"; \
      echo "mode: replace"; \
      echo "golden_x: free"; \
      echo "coarse_cells: true"; \
      echo "clock: ['clk']"; \
      echo "constants: {$(7)}"; \
      echo "threads: $(THREADS)"; \
      echo "budget_wall_s: 900"; \
      echo "report_json: 'report.json'"; } > $(8)/job.yaml && \
    cd $$(realpath $(8)) && $(EQUIV) job.yaml > equiv.log 2>&1 \
    || { tail -5 $$(realpath $(8))/equiv.log; false; }

comma := ,
