# -----------------------------------------------------------------------------
# Makefile : Dardanelles-RX build, stage by stage
# -----------------------------------------------------------------------------

SHELL         := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

# =============================================================================
# Kit
# =============================================================================

KIT_ROOT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_CORNER    := slow_1p08V_125C
KIT_TECH_LEF  := $(KIT_PLATFORM)/lef/sg13g2_tech.lef
KIT_CELL_LIB  := $(KIT_PLATFORM)/lib/sg13g2_stdcell_$(KIT_CORNER).lib
kit_sram_lib   = $(KIT_ROOT)/sg13g2_sram/lib/$(1)_$(KIT_CORNER).lib

# Python with KLayout's module, for the GDS merge
PYTHON_EXE    ?= python3

# =============================================================================
# Partition
# =============================================================================

PART          := build/partition
STAMPS        := build/stamps

# Synthesis reads the same file list as sign-off.
PARTITION_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                   designs/rx_partition.json)

# Two interpolator taps bring the partition nearest its planned 19,000 cells.
PARTITION_PARAMS := TAPS=2

PARTITION_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

PARTITION_LIBS := $(KIT_CELL_LIB) \
                  $(call kit_sram_lib,RM_IHPSG13_1P_512x64_c2_bm_bist) \
                  $(call kit_sram_lib,RM_IHPSG13_1P_256x64_c2_bm_bist)

PARTITION_SDC := constraints/rx_partition.func.sdc

VIEW_CORNERS  := slow typ fast

PARTITION_FLOW := flow/common/kit.tcl \
                  flow/common/checks.tcl \
                  flow/common/control_tree.tcl \
                  flow/common/net_trees.tcl \
                  flow/partition/settings.tcl \
                  constraints/grade.tcl \
                  $(PARTITION_SDC) \
                  tools/tools.mk

.PHONY: synth-partition floorplan-partition pins-partition scan-partition \
        pdn-partition gpl-partition spares-partition place-partition reports-partition \
        image-partition equiv-partition clean-partition \
        cts-partition repair-partition grt-partition drt-partition \
        antennas-partition eco-partition fill-partition gds-partition views-partition \
        final-partition signoff-partition

synth-partition:     $(PART)/synth.v
floorplan-partition: $(PART)/1_floorplan.$(PNR_DB_EXT)
pins-partition:      $(PART)/2_pins.$(PNR_DB_EXT)
scan-partition:      $(PART)/3_scan.$(PNR_DB_EXT)
pdn-partition:       $(PART)/4_pdn.$(PNR_DB_EXT)
gpl-partition:       $(PART)/5_gpl.$(PNR_DB_EXT)
spares-partition:    $(PART)/5_spares.$(PNR_DB_EXT)
place-partition:     $(PART)/6_dpl.$(PNR_DB_EXT)
reports-partition:   $(PART)/reports/summary.txt
image-partition:     $(PART)/partition.png $(PART)/clock.png
equiv-partition:     $(PART)/equiv/report.json
cts-partition:       $(PART)/7_cts.$(PNR_DB_EXT)
repair-partition:    $(PART)/8_repair.$(PNR_DB_EXT)
grt-partition:       $(PART)/9_grt.$(PNR_DB_EXT)
drt-partition:       $(PART)/10_drt.$(PNR_DB_EXT)
antennas-partition:  $(PART)/11_antennas.$(PNR_DB_EXT)
eco-partition:       $(PART)/12_eco.$(PNR_DB_EXT)
fill-partition:      $(PART)/final.def
gds-partition:       $(PART)/final.gds
views-partition:     $(PART)/views/rx_partition.lef $(foreach corner,$(VIEW_CORNERS),$(PART)/views/rx_partition_$(corner).lib)
final-partition:     $(PART)/reports/final/summary.txt

clean-partition:
	rm -rf $(PART) $(STAMPS)/partition-*

# Synthesis
$(PART)/synth.v: $(STAMPS)/partition-synth.hash
	@mkdir -p $(@D)
	$(call synthesize,rx_partition,$(PARTITION_RTL),$(PARTITION_SDC),$(PARTITION_LIBS),$(PARTITION_PARAMS),$@,$(PART)/synth.log)

$(STAMPS)/partition-synth.hash: $(PARTITION_RTL) $(PARTITION_SDC) constraints/grade.tcl designs/rx_partition.json \
                                $(SYNTH_SCRIPT) tools/tools.mk
settings_partition-synth = $(PARTITION_PARAMS) $(PARTITION_RTL) $(PARTITION_LIBS) $(KIT_TECH_LEF)

# Layout stages: name, script, output, input checkpoint
define partition_stage
$(3): $(STAMPS)/partition-$(1).hash
	$$(call place_and_route,$(2),$(PART)/$(1).log)

$(STAMPS)/partition-$(1).hash: $(2) $(4) $(PARTITION_FLOW)
endef

# Spare islands go in after global placement, so that legalization moves the
# logic around them.
SPARE_FLOW    := flow/common/spares.tcl flow/common/spare_sites.py

$(eval $(call partition_stage,floorplan,flow/partition/floorplan.tcl,$(PART)/1_floorplan.$(PNR_DB_EXT),$(PART)/synth.v))
$(eval $(call partition_stage,pins,flow/partition/pins.tcl,$(PART)/2_pins.$(PNR_DB_EXT),$(PART)/1_floorplan.$(PNR_DB_EXT) flow/partition/pin_order.tcl flow/partition/pin_places.txt))
$(eval $(call partition_stage,scan,flow/partition/scan.tcl,$(PART)/3_scan.$(PNR_DB_EXT),$(PART)/2_pins.$(PNR_DB_EXT)))
$(eval $(call partition_stage,pdn,flow/partition/pdn.tcl,$(PART)/4_pdn.$(PNR_DB_EXT),$(PART)/3_scan.$(PNR_DB_EXT)))
$(eval $(call partition_stage,gpl,flow/partition/gpl.tcl,$(PART)/5_gpl.$(PNR_DB_EXT),$(PART)/4_pdn.$(PNR_DB_EXT)))
$(eval $(call partition_stage,spares,flow/partition/spares.tcl,$(PART)/5_spares.$(PNR_DB_EXT),$(PART)/5_gpl.$(PNR_DB_EXT) $(SPARE_FLOW)))
$(eval $(call partition_stage,dpl,flow/partition/dpl.tcl,$(PART)/6_dpl.$(PNR_DB_EXT),$(PART)/5_spares.$(PNR_DB_EXT)))
$(eval $(call partition_stage,reports,flow/partition/reports.tcl,$(PART)/reports/summary.txt,$(PART)/6_dpl.$(PNR_DB_EXT)))

# Stages after placement read the settings of the tree and routing too.
LATE_FLOW     := flow/partition/settings_late.tcl flow/partition/timing_reports.tcl $(PNR_HOOKS)

$(eval $(call partition_stage,cts,flow/partition/cts.tcl,$(PART)/7_cts.$(PNR_DB_EXT),$(PART)/6_dpl.$(PNR_DB_EXT) $(LATE_FLOW) flow/common/spares.tcl))
$(eval $(call partition_stage,repair,flow/partition/repair_tree.tcl,$(PART)/8_repair.$(PNR_DB_EXT),$(PART)/7_cts.$(PNR_DB_EXT) $(LATE_FLOW) flow/common/corners.tcl))
$(eval $(call partition_stage,grt,flow/partition/grt.tcl,$(PART)/9_grt.$(PNR_DB_EXT),$(PART)/8_repair.$(PNR_DB_EXT) $(LATE_FLOW) flow/common/corners.tcl tools/hooks/trunk.tcl))
$(eval $(call partition_stage,drt,flow/partition/drt.tcl,$(PART)/10_drt.$(PNR_DB_EXT),$(PART)/9_grt.$(PNR_DB_EXT) $(LATE_FLOW) flow/common/corners.tcl))
$(eval $(call partition_stage,antennas,flow/partition/antennas.tcl,$(PART)/11_antennas.$(PNR_DB_EXT),$(PART)/10_drt.$(PNR_DB_EXT) $(LATE_FLOW)))
$(eval $(call partition_stage,eco,flow/partition/eco.tcl,$(PART)/12_eco.$(PNR_DB_EXT),$(PART)/11_antennas.$(PNR_DB_EXT) $(LATE_FLOW) flow/common/corners.tcl))
$(eval $(call partition_stage,fill,flow/partition/fill.tcl,$(PART)/final.def,$(PART)/12_eco.$(PNR_DB_EXT) $(LATE_FLOW)))
$(eval $(call partition_stage,final,flow/partition/final_reports.tcl,$(PART)/reports/final/summary.txt,$(PART)/final.def $(LATE_FLOW) flow/common/corners.tcl))

# GDS of the final layout with the kit's cells and memories
$(PART)/final.gds: $(STAMPS)/partition-gds.hash
	$(PYTHON_EXE) flow/common/merge_gds.py --def $(PART)/final.def --out $@ \
	    --tech $(KIT_PLATFORM)/sg13g2.lyt --lef $(KIT_TECH_LEF) $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(foreach sram,$(PARTITION_SRAMS),$(KIT_ROOT)/sg13g2_sram/lef/$(sram).lef) \
	    --gds $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach sram,$(PARTITION_SRAMS),$(KIT_ROOT)/sg13g2_sram/gds/$(sram).gds) \
	    > $(PART)/gds.log 2>&1 || { tail -20 $(PART)/gds.log; false; }

$(STAMPS)/partition-gds.hash: $(PART)/final.def flow/common/merge_gds.py

# Abstract and one timing view for each corner, each corner in a session of
# its own, from constraints without the port driver
$(PART)/views/rx_partition_%.lib: $(STAMPS)/partition-views-%.hash
	@mkdir -p $(PART)/views
	VIEW_CORNER=$* $(call place_and_route,flow/partition/views.tcl,$(PART)/views/$*.log)

# The slow corner's session writes the abstract too.
$(PART)/views/rx_partition.lef: $(PART)/views/rx_partition_slow.lib

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(STAMPS)/partition-views-$(corner).hash)
# Listed by name, since a pattern rule without a recipe would cancel the
# stamp rule below.
$(foreach corner,$(VIEW_CORNERS),$(STAMPS)/partition-views-$(corner).hash): $(PART)/final.def flow/partition/views.tcl $(PARTITION_FLOW) $(LATE_FLOW)

# One whole sign-off run of the partition
signoff-partition: $(PART)/final.def $(PART)/final.gds
	$(SIGNOFF) run signoff/rx_partition.toml --out $(BUILD)/signoff/rx_partition -j $(THREADS)

# Equivalence of the placed netlist with the RTL, with scan shift held off
$(eval $(call partition_stage,equiv_netlist,flow/partition/equiv_netlist.tcl,$(PART)/equiv/placed.v,$(PART)/6_dpl.$(PNR_DB_EXT)))

$(PART)/equiv/report.json: $(STAMPS)/partition-equiv.hash
	$(call prove_equivalent,rx_partition,$(PARTITION_RTL),$(PARTITION_PARAMS),$(PARTITION_LIBS),$(PART)/equiv/placed.v,scan_out,scan_en: 0,$(PART)/equiv)

$(STAMPS)/partition-equiv.hash: $(PART)/equiv/placed.v $(PARTITION_RTL) tools/tools.mk
settings_partition-equiv = $(PARTITION_PARAMS) $(PARTITION_LIBS)

# The detailed placement's DEF goes to the open viewer for the picture.
$(PART)/partition.png: $(STAMPS)/partition-image.hash
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PART)/6_dpl.def IMAGE_PNG=$(abspath $@) \
	    openroad -no_init -no_splash -exit flow/common/image.tcl > $(PART)/image.log 2>&1

$(STAMPS)/partition-image.hash: $(PART)/6_dpl.$(PNR_DB_EXT) flow/common/image.tcl

# The routed clock tree alone, for the run records
$(PART)/clock.png: $(STAMPS)/partition-clock-image.hash
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PART)/final.def IMAGE_PNG=$(abspath $@) \
	    openroad -no_init -no_splash -exit flow/common/image_clock.tcl > $(PART)/clock_image.log 2>&1

$(STAMPS)/partition-clock-image.hash: $(PART)/final.def flow/common/image_clock.tcl

# Complete proofs that three mutant survivors change no output or memory pin,
# and control mutants that the proofs must reject. Each proof is a target of
# its own, so that they run side by side under make -j.
MUTANT_PROOFS := result_valid exponent_reg in_cq \
                 out_valid_control sine_control multiplier_control drain_control
FFT_PROOF     := --top rx_fft_ctrl --free in_cq --loose in_cq --loose u_butterfly.w_difference,u_butterfly.w_sum \
                 --quiet in_cq=in_i,in_q --quiet u_butterfly.w_sum=u_butterfly.b_i,u_butterfly.b_q
IDLE_PROOF    := --top rx_pass_ctrl --shadow bins_q --never bin_end=1,state_q=0

proof_result_valid       := --patch tests/mutants/result_valid_unreset.patch --free u_fft.result_valid
# No --free here, because rst_n leaves reset through the top's synchronizer
# and so always holds across a clk edge, where the mutant loads a zero.
proof_exponent_reg       := --patch tests/mutants/exponent_reg_unreset.patch
proof_in_cq              := --patch tests/mutants/in_cq_unreset.patch $(FFT_PROOF)

proof_out_valid_control  := --patch tests/mutants/out_valid_unreset.patch --free power_valid --expect counterexample
proof_sine_control       := --patch tests/mutants/sine_bit_flip.patch --expect counterexample
proof_multiplier_control := --patch tests/mutants/multiplier_bit_flip.patch $(FFT_PROOF) --expect counterexample
proof_drain_control      := --patch tests/mutants/drain_end_inverted.patch $(IDLE_PROOF) --expect counterexample

.PHONY: prove-mutants $(addprefix prove-mutant-,$(MUTANT_PROOFS))
prove-mutants: $(addprefix prove-mutant-,$(MUTANT_PROOFS))

$(addprefix prove-mutant-,$(MUTANT_PROOFS)): prove-mutant-%:
	$(PYTHON) tests/mutants/prove_mutant.py $(proof_$*) --out build/mutants/$*

# =============================================================================
# Content stamps
# =============================================================================

# A stamp changes only when the content of its inputs or its settings change,
# so a stage is redone for a real change and never for a touched file. Its
# lines run under make -n too, so that a dry run lists only real changes.
$(STAMPS)/%.hash: FORCE
	+@mkdir -p $(@D)
	+@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(settings_$*)'; } | sha256sum > $@.new
	+@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

.PHONY: FORCE
FORCE:

# =============================================================================
# Top level, continuous integration and sign-off
# =============================================================================

include flow/top.mk
include tools/checks.mk
include flow/views.mk
include flow/eco2.mk
include flow/eco3.mk
include flow/plan.mk
include flow/decks.mk
