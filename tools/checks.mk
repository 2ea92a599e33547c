# -----------------------------------------------------------------------------
# checks.mk : simulator and timer commands of the project's own checks
# -----------------------------------------------------------------------------

CHECK_THREADS   ?= 2
CHECKS          ?= build/checks
PYTHON          ?= python3

PART            ?= build/partition
TOP_BUILD       ?= build/top_flow
PARTITION_SIGNOFF ?= build/signoff/rx_partition
TOP_SIGNOFF     ?= build/signoff/rx_top

# =============================================================================
# Commands
# =============================================================================

# The scripts fill in {top}, {files} and {script}.
CHECK_SIM       := poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
                   +define+FUNCTIONAL --top {top} -f {files}
CHECK_SIM_GATES := $(CHECK_SIM) -nospecify
CHECK_TIMER     := sta -no_splash -exit {script}
CHECK_ROUTER    := laypnr -no_init -threads 1 -exit {script}

# =============================================================================
# Views under check
# =============================================================================

# The stitched netlists are the placed ones until the levels are routed.
PARTITION_STITCHED ?= $(PART)/6_dpl.v
TOP_STITCHED       ?= $(TOP_BUILD)/5_place.v
CHECK_VIEWS        ?= $(if $(PARTITION_VIEW_DIR),$(PARTITION_VIEW_DIR),$(TOP_BUILD))

# The netlists that the GDS holds, after the tree, repair and routed ECO
# stages, with fill, diodes and ties. The kit's cell models cover all three.
PARTITION_LAYOUT   ?= $(PART)/final.v
TOP_LAYOUT         ?= $(TOP_BUILD)/final.v

PARTITION_FINAL    ?= $(PARTITION_SIGNOFF)/layout/final.v
PARTITION_SPEF     ?= $(PARTITION_SIGNOFF)/parasitics/{corner}.spef
PARTITION_ROUTED   ?= $(PART)/final.def
TOP_FINAL          ?= $(TOP_SIGNOFF)/layout/final.v
TOP_SPEF           ?= $(TOP_SIGNOFF)/parasitics/{corner}.spef
TOP_ROUTED         ?= $(TOP_BUILD)/final.def

# =============================================================================
# Checks
# =============================================================================

.PHONY: checks check-reset check-scan check-grade check-flat check-clock-layers check-rules check-memory-access \
        check-crossing check-bad-inputs

checks: check-reset check-scan check-grade check-flat check-clock-layers check-spares check-rules \
        check-memory-access check-crossing check-bad-inputs

check-reset:
	$(PYTHON) scripts/check_reset.py --level rx_partition --simulator '$(CHECK_SIM)' \
	  --out $(CHECKS)/reset/rx_partition_rtl
	$(PYTHON) scripts/check_reset.py --level rx_partition --netlist $(PARTITION_LAYOUT) \
	  --simulator '$(CHECK_SIM_GATES)' --out $(CHECKS)/reset/rx_partition_netlist
	$(PYTHON) scripts/check_reset.py --level rx_top --simulator '$(CHECK_SIM)' \
	  --out $(CHECKS)/reset/rx_top_rtl
	$(PYTHON) scripts/check_reset.py --level rx_top --netlist $(TOP_LAYOUT) $(PARTITION_LAYOUT) \
	  --simulator '$(CHECK_SIM_GATES)' --out $(CHECKS)/reset/rx_top_netlist

check-scan:
	$(PYTHON) scripts/check_scan_shift.py --level rx_partition --netlist $(PARTITION_LAYOUT) \
	  --simulator '$(CHECK_SIM_GATES)' --out $(CHECKS)/scan/rx_partition
	$(PYTHON) scripts/check_scan_shift.py --level rx_top --netlist $(TOP_LAYOUT) $(PARTITION_LAYOUT) \
	  --simulator '$(CHECK_SIM_GATES)' --out $(CHECKS)/scan/rx_top

check-grade:
	$(PYTHON) scripts/check_grade.py --level rx_partition --netlist $(PARTITION_STITCHED) \
	  --timer '$(CHECK_TIMER)' --out $(CHECKS)/grade/rx_partition
	$(PYTHON) scripts/check_grade.py --level rx_top --netlist $(TOP_STITCHED) --views $(CHECK_VIEWS) \
	  --timer '$(CHECK_TIMER)' --out $(CHECKS)/grade/rx_top

check-flat:
	$(PYTHON) scripts/check_flat_timing.py --level rx_partition --netlist $(PARTITION_FINAL) \
	  --spef '$(PARTITION_SPEF)' --timer '$(CHECK_TIMER)' --out $(CHECKS)/flat/rx_partition
	$(PYTHON) scripts/check_flat_timing.py --level rx_top --netlist $(TOP_FINAL) --spef '$(TOP_SPEF)' \
	  --block-netlist $(PARTITION_FINAL) --block-spef '$(PARTITION_SPEF)' \
	  --timer '$(CHECK_TIMER)' --out $(CHECKS)/flat/rx_top

check-clock-layers:
	$(PYTHON) scripts/check_clock_layers.py --def $(PARTITION_ROUTED) --report $(CHECKS)/clock_layers_rx_partition.txt
	$(PYTHON) scripts/check_clock_layers.py --def $(TOP_ROUTED) --report $(CHECKS)/clock_layers_rx_top.txt

# The benches again, with the interface rules bound into the RTL units,
# which the sign-off's bench check does not allow
check-rules:
	$(PYTHON) scripts/check_rules.py --level rx_partition --simulator '$(CHECK_SIM)' --out $(CHECKS)/rules/rx_partition
	$(PYTHON) scripts/check_rules.py --level rx_top --simulator '$(CHECK_SIM)' --out $(CHECKS)/rules/rx_top

# Working memory reads and writes of every pass of the partition's workload
check-memory-access:
	$(PYTHON) scripts/check_memory_access.py --simulator '$(CHECK_SIM)' --out $(CHECKS)/access/rx_partition

# The top bench at its own clk period and at 7.97 ns, which is not
# commensurate with ring_clk, with the crossing monitor bound into the RTL
CROSSING_JOBS   ?= 3

check-crossing:
	$(PYTHON) scripts/check_crossing.py --simulator '$(CHECK_SIM)' --jobs $(CROSSING_JOBS) \
	  --out $(CHECKS)/crossing

# Each check must fail on its own bad input.
check-bad-inputs:
	CHECK_SIM='$(CHECK_SIM_GATES)' CHECK_TIMER='$(CHECK_TIMER)' CHECK_ROUTER='$(CHECK_ROUTER)' CHECKS=$(CHECKS) \
	  $(PYTHON) tests/checks/run_bad_inputs.py
