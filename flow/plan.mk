# -----------------------------------------------------------------------------
# plan.mk : timing plan from the sign-off views of a build
# -----------------------------------------------------------------------------

# The build whose sign-off netlists and parasitics are timed, and the run
# folders of both levels in it. A build of release 1.2 names its ECO top
# with PLAN_TOP=$(PLAN_BUILD)/signoff/rx_top_eco1.
PLAN_BUILD       ?= build
PLAN_PARTITION   ?= $(PLAN_BUILD)/signoff/rx_partition
PLAN_TOP         ?= $(PLAN_BUILD)/signoff/rx_top
PLAN_OUT         ?= $(BUILD)/plan

PLAN_LEVELS      := rx_partition rx_top
PLAN_MODES       := func shift
PLAN_CORNERS     := slow typical fast

# =============================================================================
# Views by corner and level
# =============================================================================

# The memories' fast view is characterized at -55 C, the nearest to the
# cells' -40 C.
plan_cells_slow       := slow_1p08V_125C
plan_memories_slow    := slow_1p08V_125C
plan_cells_typical    := typ_1p20V_25C
plan_memories_typical := typ_1p20V_25C
plan_cells_fast       := fast_1p32V_m40C
plan_memories_fast    := fast_1p32V_m55C

plan_macros_rx_partition   := $(PARTITION_SRAMS)
plan_macros_rx_top         := $(PARTITION_SRAMS) $(TOP_MEMORIES)

plan_libs = $(KIT_PLATFORM)/lib/sg13g2_stdcell_$(plan_cells_$(2)).lib \
            $(foreach macro,$(plan_macros_$(1)),$(KIT_ROOT)/sg13g2_sram/lib/$(macro)_$(plan_memories_$(2)).lib)

# The top is timed flat, with the partition's netlist and parasitics in each
# of its four copies.
plan_netlists_rx_partition := $(PLAN_PARTITION)/layout/final.v
plan_netlists_rx_top       := $(PLAN_TOP)/layout/final.v $(PLAN_PARTITION)/layout/final.v
plan_spef_rx_partition      = $(PLAN_PARTITION)/parasitics/$(plan_cells_$(1)).spef
plan_spef_rx_top            = $(PLAN_TOP)/parasitics/$(plan_cells_$(1)).spef
plan_block_spef_rx_top      = $(PLAN_PARTITION)/parasitics/$(plan_cells_$(1)).spef
plan_copies_rx_top         := u_part0 u_part1 u_part2 u_part3

# =============================================================================
# Sessions
# =============================================================================

# One session for each level, mode and corner: level, mode, corner
define plan_session
$(PLAN_OUT)/$(1)/$(2)/$(3)/classes.txt: flow/common/timing_plan.tcl constraints/$(1).$(2).sdc constraints/grade.tcl \
    $(plan_netlists_$(1)) $(call plan_spef_$(1),$(3)) $(call plan_block_spef_$(1),$(3))
	@mkdir -p $$(@D)
	SIGNOFF_MODE=$(2) SIGNOFF_ROLE=$(3) SIGNOFF_CORNER=$(plan_cells_$(3)) PLAN_LEVEL=$(1) PLAN_OUT=$$(@D) \
	PLAN_LIBS='$(call plan_libs,$(1),$(3))' PLAN_NETLISTS='$(plan_netlists_$(1))' \
	PLAN_SPEF=$(call plan_spef_$(1),$(3)) PLAN_BLOCK_SPEF='$(call plan_block_spef_$(1),$(3))' \
	PLAN_COPIES='$(plan_copies_$(1))' PLAN_SDC=constraints/$(1).$(2).sdc \
	$$(call place_and_route,flow/common/timing_plan.tcl,$$(@D)/plan.log)
	@grep -q '^PLAN DONE $(1) $(2) $(3)$$$$' $$(@D)/plan.log || { echo "no end line in $$(@D)/plan.log"; false; }
endef

PLAN_SESSIONS    := $(foreach level,$(PLAN_LEVELS),$(foreach mode,$(PLAN_MODES),$(foreach corner,$(PLAN_CORNERS),\
                      $(PLAN_OUT)/$(level)/$(mode)/$(corner)/classes.txt)))

$(foreach level,$(PLAN_LEVELS),$(foreach mode,$(PLAN_MODES),$(foreach corner,$(PLAN_CORNERS),\
  $(eval $(call plan_session,$(level),$(mode),$(corner))))))

# Every session's classes and memory clocks in one file
.PHONY: timing-plan
timing-plan: $(PLAN_OUT)/classes.txt

$(PLAN_OUT)/classes.txt: $(PLAN_SESSIONS)
	cat $^ > $@
	grep '^WORST' $@
