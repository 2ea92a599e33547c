# ----------------------------------------------------------------------------
# top.mk : top-level flow, CI and sign-off targets
# ----------------------------------------------------------------------------

BUILD            ?= build
TOP_BUILD        ?= $(BUILD)/top_flow
PARTITION_BUILD  ?= $(PART)
KIT_ROOT         ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_TECH_LEF     ?= $(KIT_ROOT)/sg13g2_stdcell/lef/sg13g2_tech.lef
KIT_CORNER       ?= slow_1p08V_125C
KIT_CELL_LIB     ?= $(KIT_ROOT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(KIT_CORNER).lib
PYTHON           ?= python3
SIGNOFF          ?= signoff

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# The top keeps its stamps in its own build folder, since their hashes name
# files of that folder and would flip between two builds sharing one stamp.
TOP_STAMPS       := $(TOP_BUILD)/stamps

# The stamp lines run under make -n too, so that a dry run compares content
# instead of listing every stage behind a stamp. A checkpoint that the dry
# run has not built yet is left out of its hash there.
$(TOP_STAMPS)/%.hash: FORCE
	+@mkdir -p $(@D)
	+@{ sha256sum $(sort $(filter-out FORCE,$^)) 2> /dev/null; echo '$(settings_$*)'; } | sha256sum > $@.new
	+@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

design_files      = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TOP_FILES        := $(call design_files,designs/rx_top.json)
PARTITION_FILES  := $(call design_files,designs/rx_partition.json)

# The partition is a hardened block at the top, so the top is synthesized
# without its RTL. The clock gate wrapper serves both levels.
TOP_OWN_RTL      := $(filter-out $(filter-out rtl/rx_clock_gate.sv,$(PARTITION_FILES)),$(TOP_FILES))
TOP_SDC          ?= constraints/rx_top.func.sdc
TOP_MEMORIES     := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The top is built on one of two partition views: the committed hand-off
# views of the routed partition (the default, so that a build without the
# partition's layout carries its measured timing), or the views that the
# partition flow has just written (built, for sign-off).
PARTITION_VIEWS  ?= committed
ifeq ($(PARTITION_VIEWS),committed)
PARTITION_VIEW_DIR := views/rx_partition
else ifeq ($(PARTITION_VIEWS),built)
PARTITION_VIEW_DIR := $(PARTITION_BUILD)/views
else
$(error PARTITION_VIEWS is committed or built, not $(PARTITION_VIEWS))
endif
PARTITION_ABSTRACT := $(PARTITION_VIEW_DIR)/rx_partition.lef
PARTITION_LEF    := $(TOP_BUILD)/rx_partition_access.lef
PARTITION_LIB    := $(PARTITION_VIEW_DIR)/rx_partition_slow.lib
PARTITION_PLACED ?= $(PARTITION_BUILD)/6_dpl.def

# The detailed placement stage writes its DEF and netlist beside its database.
$(PARTITION_BUILD)/6_dpl.def $(PARTITION_BUILD)/6_dpl.v: $(PARTITION_BUILD)/6_dpl.$(PNR_DB_EXT) ;

# The abstract blocks every layer over the whole partition, its pins too, so
# the top's copy opens a lane to each pin through the obstruction of its
# layer.
$(PARTITION_LEF): $(TOP_STAMPS)/top-access.hash
	mkdir -p $(TOP_BUILD)
	$(PYTHON) flow/top/abstract_access.py --lef $(PARTITION_ABSTRACT) --out $@

$(TOP_STAMPS)/top-access.hash: $(PARTITION_ABSTRACT) flow/top/abstract_access.py

# ----------------------------------------------------------------------------
# Top stages
# ----------------------------------------------------------------------------

TOP_LIBS         := $(KIT_CELL_LIB) \
                    $(foreach memory,$(TOP_MEMORIES),$(KIT_ROOT)/sg13g2_sram/lib/$(memory)_$(KIT_CORNER).lib) \
                    $(PARTITION_LIB)
TOP_STAGE_ENV     = TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_BUILD)/synth.v TOP_SDC=$(TOP_SDC) \
                    PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB=$(PARTITION_LIB) THREADS=$(THREADS)

# Every stage loads the partition views and the constraints. The stages up to
# the tree, and the fill, time the slow corner alone.
TOP_COMMON       := flow/top/load.tcl flow/common/control_tree.tcl flow/common/net_trees.tcl constraints/grade.tcl $(TOP_SDC) $(PARTITION_LEF) $(PARTITION_LIB) \
                    tools/tools.mk
TOP_SLOW_ONLY    := $(TOP_COMMON) flow/common/kit.tcl

# The other stages time the slow and fast corners with every partition view.
TOP_LATE         := $(TOP_COMMON) flow/common/corners.tcl $(PARTITION_VIEW_DIR)/rx_partition_fast.lib

# Synthesis
$(TOP_BUILD)/synth.v: $(TOP_STAMPS)/top-synth.hash
	mkdir -p $(TOP_BUILD)
	$(call synthesize,rx_top,$(TOP_OWN_RTL),$(TOP_SDC),$(TOP_LIBS),,$@,$(TOP_BUILD)/synth.log)

$(TOP_STAMPS)/top-synth.hash: $(TOP_OWN_RTL) $(TOP_SDC) constraints/grade.tcl designs/rx_top.json $(PARTITION_LIB) \
                              $(SYNTH_SCRIPT) tools/tools.mk
settings_top-synth = $(TOP_OWN_RTL) $(TOP_LIBS) $(KIT_TECH_LEF)

# Floorplan to placement
$(TOP_BUILD)/1_floorplan.odb: $(TOP_STAMPS)/top-floorplan.hash
	$(TOP_STAGE_ENV) $(call place_and_route,flow/top/floorplan.tcl,$(TOP_BUILD)/1_floorplan.log)

$(TOP_STAMPS)/top-floorplan.hash: $(TOP_BUILD)/synth.v flow/top/floorplan.tcl $(TOP_SLOW_ONLY)

$(TOP_BUILD)/2_pins.odb: $(TOP_STAMPS)/top-pins.hash
	$(TOP_STAGE_ENV) $(call place_and_route,flow/top/pins.tcl,$(TOP_BUILD)/2_pins.log)

$(TOP_STAMPS)/top-pins.hash: $(TOP_BUILD)/1_floorplan.odb flow/top/pins.tcl $(TOP_SLOW_ONLY)

$(TOP_BUILD)/3_scan.odb: $(TOP_STAMPS)/top-scan.hash
	$(TOP_STAGE_ENV) $(call place_and_route,flow/top/scan.tcl,$(TOP_BUILD)/3_scan.log)

$(TOP_STAMPS)/top-scan.hash: $(TOP_BUILD)/2_pins.odb flow/top/scan.tcl $(TOP_SLOW_ONLY)

$(TOP_BUILD)/4_pdn.odb: $(TOP_STAMPS)/top-pdn.hash
	$(TOP_STAGE_ENV) $(call place_and_route,flow/top/pdn.tcl,$(TOP_BUILD)/4_pdn.log)

$(TOP_STAMPS)/top-pdn.hash: $(TOP_BUILD)/3_scan.odb flow/top/pdn.tcl $(TOP_SLOW_ONLY)

$(TOP_BUILD)/5_gpl.odb: $(TOP_STAMPS)/top-place.hash
	$(TOP_STAGE_ENV) $(call place_and_route,flow/top/place.tcl,$(TOP_BUILD)/5_place.log)

$(TOP_STAMPS)/top-place.hash: $(TOP_BUILD)/4_pdn.odb flow/top/place.tcl $(TOP_SLOW_ONLY)

# Spare islands go in after global placement, so that legalisation moves the
# logic around them.
$(TOP_BUILD)/5_spares.odb: $(TOP_STAMPS)/top-spares.hash
	$(TOP_STAGE_ENV) $(call place_and_route,flow/top/spares.tcl,$(TOP_BUILD)/5_spares.log)

$(TOP_STAMPS)/top-spares.hash: $(TOP_BUILD)/5_gpl.odb flow/top/spares.tcl flow/common/spares.tcl flow/common/spare_sites.py \
                               $(TOP_SLOW_ONLY)

$(TOP_BUILD)/5_place.def $(TOP_BUILD)/5_place.odb $(TOP_BUILD)/5_place.v &: $(TOP_STAMPS)/top-dpl.hash
	$(TOP_STAGE_ENV) $(call place_and_route,flow/top/dpl.tcl,$(TOP_BUILD)/5_dpl.log)

$(TOP_STAMPS)/top-dpl.hash: $(TOP_BUILD)/5_spares.odb flow/top/dpl.tcl $(TOP_SLOW_ONLY)

# Clock tree to routing
$(TOP_BUILD)/6_cts.odb $(TOP_BUILD)/6_cts.def &: $(TOP_STAMPS)/top-cts.hash
	$(TOP_STAGE_ENV) $(call place_and_route,flow/top/cts.tcl,$(TOP_BUILD)/6_cts.log)

$(TOP_STAMPS)/top-cts.hash: $(TOP_BUILD)/5_place.odb flow/top/cts.tcl flow/top/clock.tcl flow/common/spares.tcl tools/hooks/cts.tcl \
                            $(TOP_SLOW_ONLY)

$(TOP_BUILD)/7_repair.odb: $(TOP_STAMPS)/top-repair.hash
	$(TOP_STAGE_ENV) $(call place_and_route,flow/top/repair.tcl,$(TOP_BUILD)/7_repair.log)

$(TOP_STAMPS)/top-repair.hash: $(TOP_BUILD)/6_cts.odb flow/top/repair.tcl flow/top/clock.tcl flow/top/reports.tcl $(TOP_LATE)

$(TOP_BUILD)/8_grt.odb: $(TOP_STAMPS)/top-grt.hash
	$(TOP_STAGE_ENV) $(call place_and_route,flow/top/grt.tcl,$(TOP_BUILD)/8_grt.log)

$(TOP_STAMPS)/top-grt.hash: $(TOP_BUILD)/7_repair.odb flow/top/grt.tcl flow/top/clock.tcl flow/top/reports.tcl \
                            flow/top/trunk_wires.tcl tools/hooks/trunk.tcl $(TOP_LATE)

$(TOP_BUILD)/9_shift.odb: $(TOP_STAMPS)/top-shift.hash
	$(TOP_STAGE_ENV) TOP_SHIFT_SDC=constraints/rx_top.shift.sdc $(call place_and_route,flow/top/shift.tcl,$(TOP_BUILD)/9_shift.log)

$(TOP_STAMPS)/top-shift.hash: $(TOP_BUILD)/8_grt.odb flow/top/shift.tcl flow/top/reports.tcl constraints/rx_top.shift.sdc \
                              tools/hooks/trunk.tcl $(TOP_LATE)

$(TOP_BUILD)/10_drt.odb $(TOP_BUILD)/10_drt.def &: $(TOP_STAMPS)/top-drt.hash
	$(TOP_STAGE_ENV) $(call place_and_route,flow/top/drt.tcl,$(TOP_BUILD)/10_drt.log)

$(TOP_STAMPS)/top-drt.hash: $(TOP_BUILD)/9_shift.odb flow/top/drt.tcl $(TOP_LATE)

# Repair after routing, fill and the final reports
$(TOP_BUILD)/11_antennas.odb: $(TOP_STAMPS)/top-antennas.hash
	$(TOP_STAGE_ENV) $(call place_and_route,flow/top/antennas.tcl,$(TOP_BUILD)/11_antennas.log)

$(TOP_STAMPS)/top-antennas.hash: $(TOP_BUILD)/10_drt.odb flow/top/antennas.tcl $(TOP_LATE)

$(TOP_BUILD)/12_eco.odb: $(TOP_STAMPS)/top-eco.hash
	$(TOP_STAGE_ENV) $(call place_and_route,flow/top/eco.tcl,$(TOP_BUILD)/12_eco.log)

$(TOP_STAMPS)/top-eco.hash: $(TOP_BUILD)/11_antennas.odb flow/top/eco.tcl flow/top/clock.tcl flow/top/reports.tcl \
                            tools/hooks/trunk.tcl $(TOP_LATE)

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.v &: $(TOP_STAMPS)/top-fill.hash
	$(TOP_STAGE_ENV) $(call place_and_route,flow/top/fill.tcl,$(TOP_BUILD)/final.log)

$(TOP_STAMPS)/top-fill.hash: $(TOP_BUILD)/12_eco.odb flow/top/fill.tcl $(TOP_SLOW_ONLY)

$(TOP_BUILD)/reports/final/summary.txt: $(TOP_STAMPS)/top-final.hash
	$(TOP_STAGE_ENV) $(call place_and_route,flow/top/final_reports.tcl,$(TOP_BUILD)/final_reports.log)

$(TOP_STAMPS)/top-final.hash: $(TOP_BUILD)/final.odb flow/top/final_reports.tcl flow/top/clock.tcl flow/top/reports.tcl \
                              $(TOP_LATE)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

KIT_PLATFORM     ?= $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_GDS_LEFS     := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
                    $(foreach memory,$(TOP_MEMORIES),$(KIT_ROOT)/sg13g2_sram/lef/$(memory).lef) $(PARTITION_LEF)
TOP_GDS_LAYOUTS  := $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds \
                    $(foreach memory,$(TOP_MEMORIES),$(KIT_ROOT)/sg13g2_sram/gds/$(memory).gds) \
                    $(PARTITION_BUILD)/final.gds

$(TOP_BUILD)/final.gds: $(TOP_STAMPS)/top-gds.hash
	$(PYTHON_EXE) flow/common/merge_gds.py --def $(TOP_BUILD)/final.def --out $@ \
	    --tech $(KIT_PLATFORM)/sg13g2.lyt --lef $(TOP_GDS_LEFS) --gds $(TOP_GDS_LAYOUTS) \
	    > $(TOP_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/gds.log; false; }

$(TOP_STAMPS)/top-gds.hash: $(TOP_BUILD)/final.def $(PARTITION_BUILD)/final.gds $(PARTITION_LEF) flow/common/merge_gds.py
settings_top-gds = $(TOP_GDS_LEFS) $(TOP_GDS_LAYOUTS)

.PHONY: top-synth top-floorplan top-pins top-scan top-pdn top-gpl top-spares top-place top-cts top-repair top-grt top-shift top-drt \
        top-antennas top-eco top-fill top-reports top-gds
top-synth:     $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/1_floorplan.odb
top-pins:      $(TOP_BUILD)/2_pins.odb
top-scan:      $(TOP_BUILD)/3_scan.odb
top-pdn:       $(TOP_BUILD)/4_pdn.odb
top-gpl:       $(TOP_BUILD)/5_gpl.odb
top-spares:    $(TOP_BUILD)/5_spares.odb
top-place:     $(TOP_BUILD)/5_place.def
top-cts:       $(TOP_BUILD)/6_cts.odb
top-repair:    $(TOP_BUILD)/7_repair.odb
top-grt:       $(TOP_BUILD)/8_grt.odb
top-shift:     $(TOP_BUILD)/9_shift.odb
top-drt:       $(TOP_BUILD)/10_drt.odb
top-antennas:  $(TOP_BUILD)/11_antennas.odb
top-eco:       $(TOP_BUILD)/12_eco.odb
top-fill:      $(TOP_BUILD)/final.def
top-reports:   $(TOP_BUILD)/reports/final/summary.txt
top-gds:       $(TOP_BUILD)/final.gds

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

FLOORPLAN_CASES  := tests/cases/floorplan

.PHONY: check-floorplan check-floorplan-partition check-floorplan-top check-floorplan-cases
check-floorplan: check-floorplan-partition check-floorplan-top check-floorplan-cases

check-floorplan-partition: $(PARTITION_PLACED)
	$(PYTHON) scripts/check_floorplan.py --level partition --def $(PARTITION_PLACED) \
	  --settings flow/partition/settings.tcl

check-floorplan-top: $(TOP_BUILD)/5_place.def
	$(PYTHON) scripts/check_floorplan.py --level top --def $(TOP_BUILD)/5_place.def \
	  --lef $(PARTITION_LEF) --settings flow/top/place.tcl --boundary $(TOP_BUILD)/reports/boundary_slack.txt

# Each faulty copy of the planned floorplan must fail its own item, and the
# planned one must pass it. A spare island's flops stay off the chains, and
# a loose flop beside them must still fail.
check-floorplan-cases:
	$(PYTHON) scripts/check_floorplan.py --level partition --def $(FLOORPLAN_CASES)/planned.def --only orientation chains
	$(PYTHON) scripts/check_floorplan.py --level partition --def $(FLOORPLAN_CASES)/sbuf1_flipped.def --only orientation \
	  | grep '^FAIL  floorplan/partition/orientation/u_sbuf1'
	$(PYTHON) scripts/check_floorplan.py --level partition --def $(FLOORPLAN_CASES)/chain3_open.def --only chains \
	  | grep '^FAIL  floorplan/partition/chains'
	$(PYTHON) scripts/check_floorplan.py --level partition --def $(FLOORPLAN_CASES)/spares.def --only scan_flops chains
	$(PYTHON) scripts/check_floorplan.py --level partition --def $(FLOORPLAN_CASES)/spares_loose.def --only chains \
	  | grep '^FAIL  floorplan/partition/chains .* 1 scan flops on none, such as loose_reg'

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The insertion stage of each level lists every spare it placed.
PARTITION_SPARES ?= $(PARTITION_BUILD)/reports/spares/inserted.tsv
TOP_SPARES       ?= $(TOP_BUILD)/reports/spares/inserted.tsv
SPARE_CASES      := tests/checks/bad/spares

.PHONY: check-spares check-spares-placed check-spares-cases

check-spares-placed: $(PARTITION_PLACED) $(TOP_BUILD)/5_place.def $(PARTITION_LEF)
	$(PYTHON) scripts/check_spares.py --level rx_partition --def $(PARTITION_PLACED) --inserted $(PARTITION_SPARES)
	$(PYTHON) scripts/check_spares.py --level rx_top --def $(TOP_BUILD)/5_place.def --lef $(PARTITION_LEF) \
	  --inserted $(TOP_SPARES)

check-spares:
	$(PYTHON) scripts/check_spares.py --level rx_partition --def $(PARTITION_BUILD)/final.def \
	  --inserted $(PARTITION_SPARES)
	$(PYTHON) scripts/check_spares.py --level rx_top --def $(TOP_BUILD)/final.def --lef $(PARTITION_LEF) \
	  --inserted $(TOP_SPARES)

# The faulty layouts fail in check-bad-inputs, and the good one must pass.
check-spares-cases:
	$(PYTHON) scripts/check_spares.py --level rx_partition --def $(SPARE_CASES)/good.def --inserted $(SPARE_CASES)/good.tsv

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------

# Release 2.1's RTL, benches and vectors are frozen, and so are their
# coverage and mutant scores, so CI runs the frozen levels' benches alone
# and gives coverage and mutants to the ECO top's patched copy. The layout
# checks run first, so that a failing bench still leaves their results in
# the log.
CI_FROZEN        ?= lock,design,bench
CI_FUNCTION      ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS     ?= $(THREADS)
SIGNOFF_OUT      := $(BUILD)/signoff_runs

.PHONY: ci ci-function ci-partition ci-early ci-checks signoff signoff-levels
ci-function: eco3-source
	$(SIGNOFF) run signoff/rx_partition.toml --only $(CI_FROZEN) --out $(SIGNOFF_OUT)/rx_partition.function -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/rx_top.toml --only $(CI_FROZEN) --out $(SIGNOFF_OUT)/rx_top.function -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/rx_top_eco3.toml --only $(CI_FUNCTION) --out $(SIGNOFF_OUT)/rx_top_eco3.function \
	    -j $(SIGNOFF_JOBS)

ci-partition: reports-partition equiv-partition

# CI places no ECO, so the ECO top's constraints are held to its limits on
# the patched RTL's netlist.
ci-early: $(PARTITION_PLACED) $(TOP_BUILD)/5_place.def $(BUILD)/eco3/synth.v
	$(SIGNOFF) run signoff/rx_partition.toml --early $(PARTITION_PLACED)
	$(SIGNOFF) run signoff/rx_top.toml --early $(TOP_BUILD)/5_place.def -D partition_views=$(PARTITION_VIEW_DIR)
	$(SIGNOFF) run signoff/rx_top_eco3.toml --early $(BUILD)/eco3/synth.v -D partition_views=$(PARTITION_VIEW_DIR)

# The project's own checks that need no routed layout, each after its own
# bad-input test. CI builds no routed layout, so the scan and reset
# simulations take the placed netlists there.
ci-checks: ci-partition $(TOP_BUILD)/5_place.def
	$(MAKE) check-bad-inputs check-reset check-scan check-grade check-rules check-memory-access \
	  PARTITION_LAYOUT=$(PARTITION_STITCHED) TOP_LAYOUT=$(TOP_STITCHED)

# The Doppler loop's acquisition and tracking sweep on the reference model,
# then the top's unit tests, which hold the loop's cycles to 14
.PHONY: check-loop
check-loop:
	JOBS=$(THREADS) tests/unit/loop/run.sh
	tests/unit/top/run.sh

# The mutant proofs, side by side
.PHONY: ci-proofs
ci-proofs:
	$(MAKE) -j$(THREADS) prove-mutants

# The loop sweep and the top's unit tests run once, on the patched copy,
# whose cases with hold low are release 2.1's (check-loop runs the frozen
# ones by hand).
ci: ci-partition ci-early check-floorplan check-spares-cases check-spares-placed ci-checks ci-proofs \
    check-crossing ci-eco3 ci-function

# Both levels from the partition's own new views, to GDS and hand-off views,
# then ECO 2 and ECO 3 on the routed top, the sign-off of the partition, of
# release 2.1's top and of the ECO 3 top, and the project's own checks.
# Release 2.2's own sign-off and checks run at its commit, c198496.
signoff:
	$(MAKE) PARTITION_VIEWS=built signoff-levels

signoff-levels: $(PARTITION_BUILD)/final.def $(PARTITION_BUILD)/final.gds $(TOP_BUILD)/final.gds \
                $(TOP_BUILD)/reports/final/summary.txt views eco3
	$(SIGNOFF) run signoff/rx_partition.toml --out $(BUILD)/signoff/rx_partition -j $(THREADS)
	$(SIGNOFF) run signoff/rx_top.toml --out $(BUILD)/signoff/rx_top -j $(THREADS)
	$(SIGNOFF) run signoff/rx_top_eco3.toml --out $(BUILD)/signoff/rx_top_eco3 -j $(THREADS)
	$(MAKE) check-floorplan checks check-pin-order power-report checks-eco3 eco3-plan

# Workload power of each level by unit and register class, from the
# sign-off runs' power reports
.PHONY: power-report
power-report:
	mkdir -p $(BUILD)/checks/power
	$(PYTHON) scripts/power_breakdown.py --top rx_partition --netlist $(BUILD)/signoff/rx_partition/layout/final.v \
	    --power $(BUILD)/signoff/rx_partition/power/instances.tsv \
	    --activity $(BUILD)/signoff/rx_partition/activity/activity.tcl \
	    --out $(BUILD)/checks/power/rx_partition.txt --registers $(BUILD)/checks/power/rx_partition_registers.txt
	$(PYTHON) scripts/power_breakdown.py --top rx_top --clock clk --clock ring_clk \
	    --netlist $(BUILD)/signoff/rx_top/layout/final.v --power $(BUILD)/signoff/rx_top/power/instances.tsv \
	    --activity $(BUILD)/signoff/rx_top/activity/activity.tcl \
	    --out $(BUILD)/checks/power/rx_top.txt --registers $(BUILD)/checks/power/rx_top_registers.txt

# The release bars of every configuration, after make signoff. An open item
# fails a release run, so all three run and the target then fails if any
# did. A release run compares its figures with runs/signoff.csv and cannot
# write them, so the record comes from a whole run of its own.
.PHONY: release
release:
	status=0; \
	$(SIGNOFF) run signoff/rx_partition.toml --release --out $(BUILD)/signoff/rx_partition.release \
	    -j $(THREADS) || status=1; \
	$(SIGNOFF) run signoff/rx_top.toml --release --out $(BUILD)/signoff/rx_top.release \
	    -j $(THREADS) || status=1; \
	$(SIGNOFF) run signoff/rx_top_eco3.toml --release --out $(BUILD)/signoff/rx_top_eco3.release \
	    -j $(THREADS) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The routed top and its clock wiring, for the run records
.PHONY: top-image
top-image: $(TOP_BUILD)/final.def $(PARTITION_LEF) flow/top/image.tcl
	QT_QPA_PLATFORM=offscreen PARTITION_LEF=$(PARTITION_LEF) IMAGE_DEF=$(TOP_BUILD)/final.def \
	    IMAGE_PNG=$(abspath $(TOP_BUILD)/top.png) IMAGE_CLOCK_PNG=$(abspath $(TOP_BUILD)/clock.png) \
	    openroad -no_init -no_splash -exit flow/top/image.tcl > $(TOP_BUILD)/image.log 2>&1

# The macros and the spare islands alone, at each level, for the run records.
# Islands narrower than a few pixels are not drawn, so the top is wide.
.PHONY: spare-images
spare-images: $(PARTITION_BUILD)/6_dpl.def $(TOP_BUILD)/5_place.def $(PARTITION_LEF) flow/common/image_spares.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PARTITION_BUILD)/6_dpl.def IMAGE_PNG=$(abspath $(PARTITION_BUILD)/spares.png) \
	    IMAGE_WIDTH=600 openroad -no_init -no_splash -exit flow/common/image_spares.tcl > $(PARTITION_BUILD)/spares_image.log 2>&1
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP_BUILD)/5_place.def IMAGE_PNG=$(abspath $(TOP_BUILD)/spares.png) \
	    PARTITION_LEF=$(PARTITION_LEF) IMAGE_WIDTH=1440 openroad -no_init -no_splash -exit flow/common/image_spares.tcl \
	    > $(TOP_BUILD)/spares_image.log 2>&1
