# ----------------------------------------------------------------------------
# eco2.mk : ECO 2 in metal on release 2.1's routed top
# ----------------------------------------------------------------------------

ECO2_NAME        := rx_top_eco2
ECO2_BUILD       := $(BUILD)/eco2
ECO2_SOURCE      := $(ECO2_BUILD)/source
ECO2_STAMPS      := $(ECO2_BUILD)/stamps
ECO2_PATCHES     := $(sort $(wildcard eco/$(ECO2_NAME)/*.patch))
ECO2_EDITS       := flow/eco2/edits.tsv
ECO2_START_HASH  ?= flow/eco2/start.sha256
ECO2_SIGNOFF     := $(BUILD)/signoff/$(ECO2_NAME)

$(ECO2_STAMPS)/%.hash: FORCE
	+@mkdir -p $(@D)
	+@{ sha256sum $(sort $(filter-out FORCE,$^)) 2> /dev/null; echo '$(settings_$*)'; } | sha256sum > $@.new
	+@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The frozen sources stay as they are. The ECO's RTL, model, bench and
# vectors are a copy with the patches applied in their numbered order. The
# unit tests join the copy when a patch changes them.
ECO2_UNIT        := $(if $(shell grep -l '^+++ b/tests/unit/' $(ECO2_PATCHES) /dev/null),tests/unit)
ECO2_COPIED      := rtl model tb tests/cases/gen_top.py tests/cases/top $(ECO2_UNIT)
ECO2_COPIED_FILES := $(shell find $(ECO2_COPIED) -type f -not -name '*.pyc' -not -path '*/__pycache__/*' | sort)

# The marker lists the hash of every file of the copy, so a stage behind it
# is redone only when the patched sources change.
$(ECO2_SOURCE)/patched: $(ECO2_STAMPS)/eco2-source.hash
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r --parents $(ECO2_COPIED) $(ECO2_SOURCE)/
	set -e; for patch in $(ECO2_PATCHES); do \
	  patch -p1 -s --forward --no-backup-if-mismatch --reject-file=- -d $(ECO2_SOURCE) -i $(CURDIR)/$$patch \
	    || { echo "$$patch does not apply to the frozen sources"; exit 1; }; \
	done
	cd $(ECO2_SOURCE) && find . -type f -not -name patched -not -path '*/__pycache__/*' | sort | xargs sha256sum > patched

$(ECO2_STAMPS)/eco2-source.hash: $(ECO2_COPIED_FILES) $(ECO2_PATCHES)
settings_eco2-source = $(ECO2_COPIED) $(ECO2_PATCHES)

# The design description names the copy's files. The partition is a hardened
# block at the top, so the patched top is synthesized without its RTL.
ECO2_FILES       := $(call design_files,designs/$(ECO2_NAME).json)
ECO2_OWN_RTL     := $(filter-out $(addprefix $(ECO2_SOURCE)/,$(filter-out rtl/rx_clock_gate.sv,$(PARTITION_FILES))), \
                      $(ECO2_FILES))

$(ECO2_FILES): $(ECO2_SOURCE)/patched ;

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The same script and settings as the frozen top's synthesis. The netlist is
# the reference of the ECO's equivalence and of the plan, and is never
# placed.
$(ECO2_BUILD)/synth.v: $(ECO2_STAMPS)/eco2-synth.hash
	$(call synthesize,rx_top,$(ECO2_OWN_RTL),$(TOP_SDC),$(TOP_LIBS),,$@,$(ECO2_BUILD)/synth.log)

$(ECO2_STAMPS)/eco2-synth.hash: $(ECO2_SOURCE)/patched $(TOP_SDC) constraints/grade.tcl designs/$(ECO2_NAME).json \
                                $(PARTITION_LIB) $(SYNTH_SCRIPT) tools/tools.mk
settings_eco2-synth = $(ECO2_OWN_RTL) $(TOP_LIBS) $(KIT_TECH_LEF)

# ----------------------------------------------------------------------------
# ECO on the routed top
# ----------------------------------------------------------------------------

# The edits were made on one build of release 2.1's top. A rebuild that
# differs from it stops here, before the edits are applied to a layout that
# they may not fit.
$(ECO2_BUILD)/start.txt: $(ECO2_STAMPS)/eco2-start.hash
	$(PYTHON) scripts/check_eco_start.py --recorded $(ECO2_START_HASH) --layout $(TOP_BUILD)/final.def > $@ \
	    || { cat $@; false; }
	cat $@

$(ECO2_STAMPS)/eco2-start.hash: $(TOP_BUILD)/final.def $(ECO2_START_HASH) scripts/check_eco_start.py

# The script starts from release 2.1's final top, fill included, which the
# frozen scripts rebuild. The frozen view scripts read the result as the
# top's own final layout.
ECO2_ENV          = TOP_BUILD=$(ECO2_BUILD) ECO_START=$(TOP_BUILD)/final.odb ECO_EDITS=$(ECO2_EDITS) \
                    ECO_BUILD=$(ECO2_BUILD) TOP_SDC=$(TOP_SDC) PARTITION_LEF=$(PARTITION_LEF) \
                    PARTITION_LIB=$(PARTITION_LIB) THREADS=$(THREADS)

$(ECO2_BUILD)/final.def $(ECO2_BUILD)/final.odb $(ECO2_BUILD)/final.v &: $(ECO2_STAMPS)/eco2-layout.hash \
                                                                          $(ECO2_BUILD)/start.txt
	$(ECO2_ENV) $(call place_and_route,flow/eco2/$(ECO2_NAME).tcl,$(ECO2_BUILD)/eco.log)

$(ECO2_STAMPS)/eco2-layout.hash: $(TOP_BUILD)/final.odb flow/eco2/$(ECO2_NAME).tcl $(ECO2_EDITS) flow/top/reports.tcl \
                                 flow/common/corners.tcl tools/hooks/trunk.tcl $(TOP_LATE)

# The changed paths in the scan shift mode, on the ECO's extracted wires
$(ECO2_BUILD)/reports/eco/shift_summary.txt: $(ECO2_STAMPS)/eco2-shift.hash
	$(ECO2_ENV) TOP_SHIFT_SDC=constraints/rx_top.shift.sdc \
	    $(call place_and_route,flow/eco2/shift_reports.tcl,$(ECO2_BUILD)/shift_reports.log)

$(ECO2_STAMPS)/eco2-shift.hash: $(ECO2_BUILD)/final.odb flow/eco2/shift_reports.tcl $(ECO2_EDITS) flow/top/reports.tcl \
                                constraints/rx_top.shift.sdc $(TOP_LATE)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

$(ECO2_BUILD)/final.gds: $(ECO2_STAMPS)/eco2-gds.hash
	$(PYTHON_EXE) flow/common/merge_gds.py --def $(ECO2_BUILD)/final.def --out $@ \
	    --tech $(KIT_PLATFORM)/sg13g2.lyt --lef $(TOP_GDS_LEFS) --gds $(TOP_GDS_LAYOUTS) \
	    > $(ECO2_BUILD)/gds.log 2>&1 || { tail -20 $(ECO2_BUILD)/gds.log; false; }

$(ECO2_STAMPS)/eco2-gds.hash: $(ECO2_BUILD)/final.def $(PARTITION_BUILD)/final.gds $(PARTITION_LEF) flow/common/merge_gds.py
settings_eco2-gds = $(TOP_GDS_LEFS) $(TOP_GDS_LAYOUTS)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The ECO top is still rx_top, so its views keep the top's names and the
# frozen top's view scripts write them.
ECO2_RAW         := $(ECO2_BUILD)/views
ECO2_VIEWS       := $(VIEWS)/$(ECO2_NAME)
ECO2_VIEW_ENV     = TOP_BUILD=$(ECO2_BUILD) VIEW_DIR=$(ECO2_RAW) PARTITION_VIEW_DIR=$(PARTITION_RAW) \
                    PARTITION_LEF=$(PARTITION_LEF)

$(ECO2_RAW)/rx_top_%.lib: $(ECO2_STAMPS)/eco2-views-%.hash
	@mkdir -p $(ECO2_RAW)
	VIEW_CORNER=$* $(ECO2_VIEW_ENV) $(call place_and_route,flow/top/views.tcl,$(ECO2_RAW)/$*.log)

$(ECO2_RAW)/rx_top.lef: $(ECO2_RAW)/rx_top_slow.lib ;

define eco2_view
$(ECO2_RAW)/rx_top_$(1).spef: $(ECO2_RAW)/rx_top_$(1).lib ;

$(ECO2_STAMPS)/eco2-views-$(1).hash: $(ECO2_BUILD)/final.odb $(PARTITION_RAW)/rx_partition_$(1).lib $(PARTITION_LEF) \
                                     flow/top/views.tcl flow/common/view_corner.tcl constraints/rx_top.func.sdc \
                                     constraints/grade.tcl
endef

# One session a corner and mode for clock insertion, netlists and constraints
define eco2_handoff
$(ECO2_RAW)/rx_top_$(1)_$(2).insertion: $(ECO2_STAMPS)/eco2-views-$(1)-$(2).hash
	VIEW_LEVEL=rx_top VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_DIR=$(ECO2_RAW) VIEW_DB=$(ECO2_BUILD)/final.odb \
	    PARTITION_VIEW_DIR=$(PARTITION_RAW) PARTITION_LEF=$(PARTITION_LEF) \
	    $$(call place_and_route,flow/common/handoff.tcl,$(ECO2_RAW)/handoff_$(1)_$(2).log)

$(ECO2_STAMPS)/eco2-views-$(1)-$(2).hash: $(ECO2_BUILD)/final.odb $(ECO2_RAW)/rx_top_$(1).spef $(ECO2_RAW)/rx_top_$(1).lib \
    flow/common/handoff.tcl flow/common/view_corner.tcl constraints/rx_top.$(2).sdc constraints/grade.tcl \
    $(PARTITION_RAW)/rx_partition_$(1).lib $(PARTITION_RAW)/rx_partition_$(1)_$(2).insertion $(PARTITION_LEF)
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco2_view,$(corner))))
$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(eval $(call eco2_handoff,$(corner),$(mode)))))

$(addprefix $(ECO2_RAW)/rx_top,.v .pg.v .func.sdc): $(ECO2_RAW)/rx_top_slow_func.insertion ;
$(ECO2_RAW)/rx_top.shift.sdc: $(ECO2_RAW)/rx_top_slow_shift.insertion ;

$(addprefix $(ECO2_VIEWS)/,$(call handoff_files,rx_top)) &: $(ECO2_STAMPS)/eco2-views.hash
	$(PYTHON) flow/common/handoff.py --level rx_top --raw $(ECO2_RAW) --gds $(ECO2_BUILD)/final.gds \
	    --source $(ECO2_BUILD)/final.odb --out $(ECO2_VIEWS)

$(ECO2_STAMPS)/eco2-views.hash: flow/common/handoff.py $(ECO2_BUILD)/final.gds \
    $(addprefix $(ECO2_RAW)/rx_top,.lef .v .pg.v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef \
        $(foreach mode,$(VIEW_MODES),_$(corner)_$(mode).insertion)) $(foreach mode,$(VIEW_MODES),.$(mode).sdc))

$(ECO2_VIEWS)/rx_top.pins.txt: $(ECO2_STAMPS)/eco2-views-pins.hash
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_order.py --def $(ECO2_BUILD)/final.def --level rx_top --out $@

$(ECO2_STAMPS)/eco2-views-pins.hash: $(ECO2_BUILD)/final.def scripts/pin_order.py scripts/check_clock_layers.py

$(ECO2_VIEWS)/rx_top.clock_layers.txt: $(ECO2_STAMPS)/eco2-views-clock_layers.hash
	@mkdir -p $(@D)
	$(PYTHON) scripts/clock_report.py --def $(ECO2_BUILD)/final.def --level rx_top --out $@

$(ECO2_STAMPS)/eco2-views-clock_layers.hash: $(ECO2_BUILD)/final.def scripts/clock_report.py scripts/check_clock_layers.py

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: eco2 eco2-source eco2-synth eco2-start eco2-layout eco2-gds eco2-views eco2-views-commit
eco2-source: $(ECO2_SOURCE)/patched
eco2-synth:  $(ECO2_BUILD)/synth.v
eco2-start:  $(ECO2_BUILD)/start.txt
eco2-layout: $(ECO2_BUILD)/final.def $(ECO2_BUILD)/reports/eco/shift_summary.txt
eco2-gds:    $(ECO2_BUILD)/final.gds
eco2-views:  $(addprefix $(ECO2_VIEWS)/,$(call handoff_files,rx_top)) $(ECO2_VIEWS)/rx_top.pins.txt \
             $(ECO2_VIEWS)/rx_top.clock_layers.txt

# The patched copy and its synthesis, then the ECO's layout, GDS and views
eco2: eco2-synth eco2-layout eco2-gds eco2-views

eco2-views-commit: eco2-views
	mkdir -p views/$(ECO2_NAME)
	cp $(addprefix $(ECO2_VIEWS)/,$(call committed_files,rx_top)) views/$(ECO2_NAME)/

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# Registers whose input logic the patches change, from the two syntheses
.PHONY: eco2-plan
eco2-plan: $(ECO2_BUILD)/synth.v $(TOP_BUILD)/synth.v
	mkdir -p $(CHECKS)/eco2
	$(PYTHON) scripts/eco_plan.py --before $(TOP_BUILD)/synth.v --after $(ECO2_BUILD)/synth.v \
	    --out $(CHECKS)/eco2/plan.txt

# ----------------------------------------------------------------------------
# Own checks of the ECO top
# ----------------------------------------------------------------------------

# The ECO top keeps release 2.1's partitions, chains, clocks and pins, so
# each check runs as at the top, on the ECO's layout, its sign-off run and
# the patched copy.
ECO2_CHECKS      := check-scan-eco2 check-reset-eco2 check-flat-eco2 check-clock-layers-eco2 check-pin-order-eco2 \
                    check-floorplan-eco2 power-report-eco2 check-rules-eco2 check-units-eco2 check-spares-eco2 \
                    check-masks-eco2

.PHONY: checks-eco2 check-reset-eco2-rtl check-reset-eco2-netlist $(ECO2_CHECKS)
checks-eco2: $(ECO2_CHECKS)

# Every chain must keep its release 2.1 length, which check-scan measures
# on the release's own final netlists, but for one flop for each spare flop
# that the edits join to it. The spares are known from the inserted tables
# less the cells that the edits use.
check-scan-eco2: check-scan
	$(PYTHON) scripts/check_scan_shift.py --level rx_top --netlist $(ECO2_BUILD)/final.v $(PARTITION_LAYOUT) \
	  --lengths $(CHECKS)/scan/rx_top/chains.txt --edits $(ECO2_EDITS) --inserted $(ECO2_SPARES) \
	  --block-inserted $(PARTITION_SPARES) --simulator '$(CHECK_SIM_GATES)' --out $(CHECKS)/scan/$(ECO2_NAME)

check-reset-eco2: check-reset-eco2-rtl check-reset-eco2-netlist

check-reset-eco2-rtl: $(ECO2_SOURCE)/patched
	$(PYTHON) scripts/check_reset.py --level rx_top --root $(ECO2_SOURCE) --simulator '$(CHECK_SIM)' \
	  --out $(CHECKS)/reset/$(ECO2_NAME)_rtl

check-reset-eco2-netlist:
	$(PYTHON) scripts/check_reset.py --level rx_top --netlist $(ECO2_BUILD)/final.v $(PARTITION_LAYOUT) \
	  --simulator '$(CHECK_SIM_GATES)' --out $(CHECKS)/reset/$(ECO2_NAME)_netlist

check-flat-eco2:
	$(PYTHON) scripts/check_flat_timing.py --level rx_top --netlist $(ECO2_SIGNOFF)/layout/final.v \
	  --spef '$(ECO2_SIGNOFF)/parasitics/{corner}.spef' --block-netlist $(PARTITION_FINAL) \
	  --block-spef '$(PARTITION_SPEF)' --inserted $(ECO2_SPARES) --block-inserted $(PARTITION_SPARES) \
	  --edits $(ECO2_EDITS) --timer '$(CHECK_TIMER)' --out $(CHECKS)/flat/$(ECO2_NAME)

check-clock-layers-eco2:
	$(PYTHON) scripts/check_clock_layers.py --def $(ECO2_BUILD)/final.def \
	  --report $(CHECKS)/clock_layers_$(ECO2_NAME).txt

# The routed pins against the frozen pin script, the built table against
# the committed one, and the committed one against the frozen top's. All
# three are run before the target fails.
check-pin-order-eco2: $(ECO2_VIEWS)/rx_top.pins.txt
	status=0; \
	$(PYTHON) scripts/check_pin_order.py --level rx_top --pins $(ECO2_VIEWS)/rx_top.pins.txt \
	    --def $(ECO2_BUILD)/final.def --block-lef $(PARTITION_LEF) || status=1; \
	$(PYTHON) scripts/check_pin_order.py --level rx_top --pins $(ECO2_VIEWS)/rx_top.pins.txt \
	    --reference views/$(ECO2_NAME)/rx_top.pins.txt || status=1; \
	$(PYTHON) scripts/check_pin_order.py --level rx_top --pins views/$(ECO2_NAME)/rx_top.pins.txt \
	    --reference views/rx_top/rx_top.pins.txt || status=1; \
	exit $$status

# The ECO is routed in place, so it has no boundary slack report of a
# placement. Those items are skipped here, and the paths across the boundary
# are held by the flat timing instead.
check-floorplan-eco2:
	$(PYTHON) scripts/check_floorplan.py --level top --def $(ECO2_BUILD)/final.def --lef $(PARTITION_LEF) \
	  --settings flow/top/place.tcl --inserted $(ECO2_SPARES) --edits $(ECO2_EDITS)

power-report-eco2:
	mkdir -p $(CHECKS)/power
	$(PYTHON) scripts/power_breakdown.py --top rx_top --clock clk --clock ring_clk \
	  --netlist $(ECO2_SIGNOFF)/layout/final.v --power $(ECO2_SIGNOFF)/power/instances.tsv \
	  --activity $(ECO2_SIGNOFF)/activity/activity.tcl \
	  --inserted $(ECO2_SPARES) --edits $(ECO2_EDITS) \
	  --out $(CHECKS)/power/$(ECO2_NAME).txt --registers $(CHECKS)/power/$(ECO2_NAME)_registers.txt

check-rules-eco2: $(ECO2_SOURCE)/patched
	$(PYTHON) scripts/check_rules.py --level rx_top --root $(ECO2_SOURCE) --simulator '$(CHECK_SIM)' \
	  --out $(CHECKS)/rules/$(ECO2_NAME)

# The loop sweep and the top's unit tests of the copy, when a patch changes
# them, and CI runs them there.
check-units-eco2: $(ECO2_SOURCE)/patched
	if [ -d $(ECO2_SOURCE)/tests/unit ]; then \
	  status=0; \
	  JOBS=$(THREADS) $(ECO2_SOURCE)/tests/unit/loop/run.sh || status=1; \
	  UNIT_WORK=$(CURDIR)/$(ECO2_BUILD)/unit $(ECO2_SOURCE)/tests/unit/top/run.sh || status=1; \
	  exit $$status; \
	else \
	  echo "SKIP  units/$(ECO2_NAME)  no patch changes tests/unit"; \
	fi

# The spare cells that the edits use, and the masks that the ECO changes
# against the start's GDS, which may differ in the lower metals alone. The
# hold register joins the control group of u_regs, so island r00's gate may
# sit on that group's gated clock.
ECO2_SPARES       = $(TOP_SPARES)
ECO2_GROUPS      := r00=u_regs.u_control_gate.u_cell
ECO2_MASK_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

check-spares-eco2:
	$(PYTHON) scripts/check_spares.py --level rx_top --def $(ECO2_BUILD)/final.def --lef $(PARTITION_LEF) \
	  --inserted $(ECO2_SPARES) --edits $(ECO2_EDITS) --group $(ECO2_GROUPS)

check-masks-eco2:
	$(PYTHON_EXE) scripts/check_masks.py --before $(TOP_BUILD)/final.gds --after $(ECO2_BUILD)/final.gds \
	  --allow $(ECO2_MASK_LAYERS) --report $(CHECKS)/masks_$(ECO2_NAME).txt

# The good cases of the ECO checks must pass, and their faulty copies fail
# in check-bad-inputs.
CHAIN_CASES      := tests/checks/bad/chains

.PHONY: check-eco2-cases
check-eco2-cases:
	$(PYTHON) scripts/check_spares.py --level rx_partition --def $(SPARE_CASES)/eco.def --inserted $(SPARE_CASES)/eco.tsv \
	  --edits $(SPARE_CASES)/eco.edits.tsv --group r00=u_cg
	$(PYTHON) scripts/check_scan_shift.py --level rx_partition --netlist $(CHAIN_CASES)/eco.v \
	  --lengths $(CHAIN_CASES)/lengths.txt --inserted $(CHAIN_CASES)/inserted.tsv \
	  --edits $(CHAIN_CASES)/netlist_edits.tsv --simulator '$(CHECK_SIM_GATES)' --out $(CHECKS)/eco2_cases/scan
	$(PYTHON) scripts/check_floorplan.py --level partition --def $(CHAIN_CASES)/eco.def --only scan_flops chains \
	  --inserted $(CHAIN_CASES)/inserted.tsv --edits $(CHAIN_CASES)/layout_edits.tsv
	$(PYTHON_EXE) tests/checks/bad/masks/make_layouts.py --out $(CHECKS)/eco2_cases/masks
	$(PYTHON_EXE) scripts/check_masks.py --before $(CHECKS)/eco2_cases/masks/released.gds \
	  --after $(CHECKS)/eco2_cases/masks/rewired.gds --allow $(ECO2_MASK_LAYERS)

# CI places no ECO, so it checks the patched copy alone.
.PHONY: ci-eco2
ci-eco2: check-reset-eco2-rtl check-rules-eco2 check-units-eco2 check-eco2-cases

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The ECO's area, from the register island r00 beside u_regs to r09 under
# u_loop, with the used spares marked
ECO2_IMAGE_AREA  ?= 900 200 1300 360

.PHONY: eco2-image
eco2-image: $(ECO2_BUILD)/eco2_area.png

$(ECO2_BUILD)/eco2_area.png: $(ECO2_BUILD)/final.def $(ECO2_EDITS) $(PARTITION_LEF) flow/eco2/image.tcl
	QT_QPA_PLATFORM=offscreen PARTITION_LEF=$(PARTITION_LEF) IMAGE_DEF=$(ECO2_BUILD)/final.def \
	    ECO_EDITS=$(ECO2_EDITS) IMAGE_AREA='$(ECO2_IMAGE_AREA)' IMAGE_PNG=$(abspath $@) \
	    openroad -gui -no_init -no_splash flow/eco2/image.tcl > $(ECO2_BUILD)/image.log 2>&1 \
	    || { tail -20 $(ECO2_BUILD)/image.log; false; }
