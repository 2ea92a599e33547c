# ----------------------------------------------------------------------------
# eco3.mk : ECO 3 in metal on release 2.2's routed top
# ----------------------------------------------------------------------------

ECO3_NAME        := rx_top_eco3
ECO3_BUILD       := $(BUILD)/eco3
ECO3_SOURCE      := $(ECO3_BUILD)/source
ECO3_STAMPS      := $(ECO3_BUILD)/stamps
ECO3_PATCHES     := $(ECO2_PATCHES) $(sort $(wildcard eco/$(ECO3_NAME)/*.patch))
ECO3_EDITS       := flow/eco3/edits.tsv
ECO3_ALL_EDITS   := $(ECO2_EDITS) $(ECO3_EDITS)
ECO3_START_HASH  ?= flow/eco3/start.sha256
ECO3_SIGNOFF     := $(BUILD)/signoff/$(ECO3_NAME)

$(ECO3_STAMPS)/%.hash: FORCE
	+@mkdir -p $(@D)
	+@{ sha256sum $(sort $(filter-out FORCE,$^)) 2> /dev/null; echo '$(settings_$*)'; } | sha256sum > $@.new
	+@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The frozen sources stay as they are. The ECO's RTL, model, bench and
# vectors are a copy with ECO 2's patches and then its own applied in their
# numbered order. The
# unit tests join the copy when a patch changes them.
ECO3_UNIT        := $(if $(shell grep -l '^+++ b/tests/unit/' $(ECO3_PATCHES) /dev/null),tests/unit)
ECO3_COPIED      := rtl model tb tests/cases/gen_top.py tests/cases/top $(ECO3_UNIT)
ECO3_COPIED_FILES := $(shell find $(ECO3_COPIED) -type f -not -name '*.pyc' -not -path '*/__pycache__/*' | sort)

# The marker lists the hash of every file of the copy, so a stage behind it
# is redone only when the patched sources change.
$(ECO3_SOURCE)/patched: $(ECO3_STAMPS)/eco3-source.hash
	rm -rf $(ECO3_SOURCE)
	mkdir -p $(ECO3_SOURCE)
	cp -r --parents $(ECO3_COPIED) $(ECO3_SOURCE)/
	set -e; for patch in $(ECO3_PATCHES); do \
	  patch -p1 -s --forward --no-backup-if-mismatch --reject-file=- -d $(ECO3_SOURCE) -i $(CURDIR)/$$patch \
	    || { echo "$$patch does not apply to the frozen sources"; exit 1; }; \
	done
	cd $(ECO3_SOURCE) && find . -type f -not -name patched -not -path '*/__pycache__/*' | sort | xargs sha256sum > patched

$(ECO3_STAMPS)/eco3-source.hash: $(ECO3_COPIED_FILES) $(ECO3_PATCHES)
settings_eco3-source = $(ECO3_COPIED) $(ECO3_PATCHES)

# The design description names the copy's files. The partition is a hardened
# block at the top, so the patched top is synthesized without its RTL.
ECO3_FILES       := $(call design_files,designs/$(ECO3_NAME).json)
ECO3_OWN_RTL     := $(filter-out $(addprefix $(ECO3_SOURCE)/,$(filter-out rtl/rx_clock_gate.sv,$(PARTITION_FILES))), \
                      $(ECO3_FILES))

$(ECO3_FILES): $(ECO3_SOURCE)/patched ;

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The same script and settings as the frozen top's synthesis. The netlist is
# the reference of the ECO's equivalence and of the plan, and is never
# placed.
$(ECO3_BUILD)/synth.v: $(ECO3_STAMPS)/eco3-synth.hash
	$(call synthesize,rx_top,$(ECO3_OWN_RTL),$(TOP_SDC),$(TOP_LIBS),,$@,$(ECO3_BUILD)/synth.log)

$(ECO3_STAMPS)/eco3-synth.hash: $(ECO3_SOURCE)/patched $(TOP_SDC) constraints/grade.tcl designs/$(ECO3_NAME).json \
                                $(PARTITION_LIB) $(SYNTH_SCRIPT) tools/tools.mk
settings_eco3-synth = $(ECO3_OWN_RTL) $(TOP_LIBS) $(KIT_TECH_LEF)

# ----------------------------------------------------------------------------
# ECO on the routed top
# ----------------------------------------------------------------------------

# The edits were made on one build of release 2.2's top. A rebuild that
# differs from it stops here, before the edits are applied to a layout that
# they may not fit.
$(ECO3_BUILD)/start.txt: $(ECO3_STAMPS)/eco3-start.hash
	$(PYTHON) scripts/check_eco_start.py --recorded $(ECO3_START_HASH) --layout $(ECO2_BUILD)/final.def > $@ \
	    || { cat $@; false; }
	cat $@

$(ECO3_STAMPS)/eco3-start.hash: $(ECO2_BUILD)/final.def $(ECO3_START_HASH) scripts/check_eco_start.py

# The script starts from release 2.2's final top, fill included, which the
# frozen scripts and ECO 2 rebuild. The frozen view scripts read the result
# as the top's own final layout.
ECO3_ENV          = TOP_BUILD=$(ECO3_BUILD) ECO_START=$(ECO2_BUILD)/final.odb ECO_EDITS=$(ECO3_EDITS) \
                    ECO_BUILD=$(ECO3_BUILD) TOP_SDC=$(TOP_SDC) PARTITION_LEF=$(PARTITION_LEF) \
                    PARTITION_LIB=$(PARTITION_LIB) THREADS=$(THREADS)

$(ECO3_BUILD)/final.def $(ECO3_BUILD)/final.odb $(ECO3_BUILD)/final.v &: $(ECO3_STAMPS)/eco3-layout.hash \
                                                                          $(ECO3_BUILD)/start.txt
	$(ECO3_ENV) $(call place_and_route,flow/eco3/$(ECO3_NAME).tcl,$(ECO3_BUILD)/eco.log)

$(ECO3_STAMPS)/eco3-layout.hash: $(ECO2_BUILD)/final.odb flow/eco3/$(ECO3_NAME).tcl $(ECO3_EDITS) flow/top/reports.tcl \
                                 flow/common/corners.tcl tools/hooks/trunk.tcl $(TOP_LATE)

# The changed paths in the scan shift mode, on the ECO's extracted wires
$(ECO3_BUILD)/reports/eco/shift_summary.txt: $(ECO3_STAMPS)/eco3-shift.hash
	$(ECO3_ENV) TOP_SHIFT_SDC=constraints/rx_top.shift.sdc \
	    $(call place_and_route,flow/eco3/shift_reports.tcl,$(ECO3_BUILD)/shift_reports.log)

$(ECO3_STAMPS)/eco3-shift.hash: $(ECO3_BUILD)/final.odb flow/eco3/shift_reports.tcl $(ECO3_EDITS) flow/top/reports.tcl \
                                constraints/rx_top.shift.sdc $(TOP_LATE)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

$(ECO3_BUILD)/final.gds: $(ECO3_STAMPS)/eco3-gds.hash
	$(PYTHON_EXE) flow/common/merge_gds.py --def $(ECO3_BUILD)/final.def --out $@ \
	    --tech $(KIT_PLATFORM)/sg13g2.lyt --lef $(TOP_GDS_LEFS) --gds $(TOP_GDS_LAYOUTS) \
	    > $(ECO3_BUILD)/gds.log 2>&1 || { tail -20 $(ECO3_BUILD)/gds.log; false; }

$(ECO3_STAMPS)/eco3-gds.hash: $(ECO3_BUILD)/final.def $(PARTITION_BUILD)/final.gds $(PARTITION_LEF) flow/common/merge_gds.py
settings_eco3-gds = $(TOP_GDS_LEFS) $(TOP_GDS_LAYOUTS)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The ECO top is still rx_top, so its views keep the top's names and the
# frozen top's view scripts write them.
ECO3_RAW         := $(ECO3_BUILD)/views
ECO3_VIEWS       := $(VIEWS)/$(ECO3_NAME)
ECO3_VIEW_ENV     = TOP_BUILD=$(ECO3_BUILD) VIEW_DIR=$(ECO3_RAW) PARTITION_VIEW_DIR=$(PARTITION_RAW) \
                    PARTITION_LEF=$(PARTITION_LEF)

$(ECO3_RAW)/rx_top_%.lib: $(ECO3_STAMPS)/eco3-views-%.hash
	@mkdir -p $(ECO3_RAW)
	VIEW_CORNER=$* $(ECO3_VIEW_ENV) $(call place_and_route,flow/top/views.tcl,$(ECO3_RAW)/$*.log)

$(ECO3_RAW)/rx_top.lef: $(ECO3_RAW)/rx_top_slow.lib ;

define eco3_view
$(ECO3_RAW)/rx_top_$(1).spef: $(ECO3_RAW)/rx_top_$(1).lib ;

$(ECO3_STAMPS)/eco3-views-$(1).hash: $(ECO3_BUILD)/final.odb $(PARTITION_RAW)/rx_partition_$(1).lib $(PARTITION_LEF) \
                                     flow/top/views.tcl flow/common/view_corner.tcl constraints/rx_top.func.sdc \
                                     constraints/grade.tcl
endef

# One session a corner and mode for clock insertion, netlists and constraints
define eco3_handoff
$(ECO3_RAW)/rx_top_$(1)_$(2).insertion: $(ECO3_STAMPS)/eco3-views-$(1)-$(2).hash
	VIEW_LEVEL=rx_top VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_DIR=$(ECO3_RAW) VIEW_DB=$(ECO3_BUILD)/final.odb \
	    PARTITION_VIEW_DIR=$(PARTITION_RAW) PARTITION_LEF=$(PARTITION_LEF) \
	    $$(call place_and_route,flow/common/handoff.tcl,$(ECO3_RAW)/handoff_$(1)_$(2).log)

$(ECO3_STAMPS)/eco3-views-$(1)-$(2).hash: $(ECO3_BUILD)/final.odb $(ECO3_RAW)/rx_top_$(1).spef $(ECO3_RAW)/rx_top_$(1).lib \
    flow/common/handoff.tcl flow/common/view_corner.tcl constraints/rx_top.$(2).sdc constraints/grade.tcl \
    $(PARTITION_RAW)/rx_partition_$(1).lib $(PARTITION_RAW)/rx_partition_$(1)_$(2).insertion $(PARTITION_LEF)
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco3_view,$(corner))))
$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(eval $(call eco3_handoff,$(corner),$(mode)))))

$(addprefix $(ECO3_RAW)/rx_top,.v .pg.v .func.sdc): $(ECO3_RAW)/rx_top_slow_func.insertion ;
$(ECO3_RAW)/rx_top.shift.sdc: $(ECO3_RAW)/rx_top_slow_shift.insertion ;

$(addprefix $(ECO3_VIEWS)/,$(call handoff_files,rx_top)) &: $(ECO3_STAMPS)/eco3-views.hash
	$(PYTHON) flow/common/handoff.py --level rx_top --raw $(ECO3_RAW) --gds $(ECO3_BUILD)/final.gds \
	    --source $(ECO3_BUILD)/final.odb --out $(ECO3_VIEWS)

$(ECO3_STAMPS)/eco3-views.hash: flow/common/handoff.py $(ECO3_BUILD)/final.gds \
    $(addprefix $(ECO3_RAW)/rx_top,.lef .v .pg.v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef \
        $(foreach mode,$(VIEW_MODES),_$(corner)_$(mode).insertion)) $(foreach mode,$(VIEW_MODES),.$(mode).sdc))

$(ECO3_VIEWS)/rx_top.pins.txt: $(ECO3_STAMPS)/eco3-views-pins.hash
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_order.py --def $(ECO3_BUILD)/final.def --level rx_top --out $@

$(ECO3_STAMPS)/eco3-views-pins.hash: $(ECO3_BUILD)/final.def scripts/pin_order.py scripts/check_clock_layers.py

$(ECO3_VIEWS)/rx_top.clock_layers.txt: $(ECO3_STAMPS)/eco3-views-clock_layers.hash
	@mkdir -p $(@D)
	$(PYTHON) scripts/clock_report.py --def $(ECO3_BUILD)/final.def --level rx_top --out $@

$(ECO3_STAMPS)/eco3-views-clock_layers.hash: $(ECO3_BUILD)/final.def scripts/clock_report.py scripts/check_clock_layers.py

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: eco3 eco3-source eco3-synth eco3-start eco3-layout eco3-gds eco3-views eco3-views-commit
eco3-source: $(ECO3_SOURCE)/patched
eco3-synth:  $(ECO3_BUILD)/synth.v
eco3-start:  $(ECO3_BUILD)/start.txt
eco3-layout: $(ECO3_BUILD)/final.def $(ECO3_BUILD)/reports/eco/shift_summary.txt
eco3-gds:    $(ECO3_BUILD)/final.gds
eco3-views:  $(addprefix $(ECO3_VIEWS)/,$(call handoff_files,rx_top)) $(ECO3_VIEWS)/rx_top.pins.txt \
             $(ECO3_VIEWS)/rx_top.clock_layers.txt

# The patched copy and its synthesis, then the ECO's layout, GDS and views
eco3: eco3-synth eco3-layout eco3-gds eco3-views

eco3-views-commit: eco3-views
	mkdir -p views/$(ECO3_NAME)
	cp $(addprefix $(ECO3_VIEWS)/,$(call committed_files,rx_top)) views/$(ECO3_NAME)/

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# Registers whose input logic the patches change, from the two syntheses
.PHONY: eco3-plan
eco3-plan: $(ECO3_BUILD)/synth.v $(ECO2_BUILD)/synth.v
	mkdir -p $(CHECKS)/eco3
	$(PYTHON) scripts/eco_plan.py --before $(ECO2_BUILD)/synth.v --after $(ECO3_BUILD)/synth.v \
	    --out $(CHECKS)/eco3/plan.txt

# ----------------------------------------------------------------------------
# Own checks of the ECO top
# ----------------------------------------------------------------------------

# The ECO top keeps release 2.1's partitions, chains, clocks and pins, so
# each check runs as at the top, on the ECO's layout, its sign-off run and
# the patched copy. Checks that know the spares read both ECOs' edit tables
# in order.
ECO3_CHECKS      := check-scan-eco3 check-reset-eco3 check-flat-eco3 check-clock-layers-eco3 check-pin-order-eco3 \
                    check-floorplan-eco3 power-report-eco3 check-rules-eco3 check-units-eco3 check-spares-eco3 \
                    check-masks-eco3

.PHONY: checks-eco3 check-reset-eco3-rtl check-reset-eco3-netlist $(ECO3_CHECKS)
checks-eco3: $(ECO3_CHECKS)

# Every chain must keep its release 2.1 length, which check-scan measures
# on the release's own final netlists, but for one flop for each spare flop
# that the edits of either ECO join to it. The spares are known from the inserted tables
# less the cells that the edits use.
check-scan-eco3: check-scan
	$(PYTHON) scripts/check_scan_shift.py --level rx_top --netlist $(ECO3_BUILD)/final.v $(PARTITION_LAYOUT) \
	  --lengths $(CHECKS)/scan/rx_top/chains.txt --edits $(ECO3_ALL_EDITS) --inserted $(ECO3_SPARES) \
	  --block-inserted $(PARTITION_SPARES) --simulator '$(CHECK_SIM_GATES)' --out $(CHECKS)/scan/$(ECO3_NAME)

check-reset-eco3: check-reset-eco3-rtl check-reset-eco3-netlist

check-reset-eco3-rtl: $(ECO3_SOURCE)/patched
	$(PYTHON) scripts/check_reset.py --level rx_top --root $(ECO3_SOURCE) --simulator '$(CHECK_SIM)' \
	  --out $(CHECKS)/reset/$(ECO3_NAME)_rtl

check-reset-eco3-netlist:
	$(PYTHON) scripts/check_reset.py --level rx_top --netlist $(ECO3_BUILD)/final.v $(PARTITION_LAYOUT) \
	  --simulator '$(CHECK_SIM_GATES)' --out $(CHECKS)/reset/$(ECO3_NAME)_netlist

check-flat-eco3:
	$(PYTHON) scripts/check_flat_timing.py --level rx_top --netlist $(ECO3_SIGNOFF)/layout/final.v \
	  --spef '$(ECO3_SIGNOFF)/parasitics/{corner}.spef' --block-netlist $(PARTITION_FINAL) \
	  --block-spef '$(PARTITION_SPEF)' --inserted $(ECO3_SPARES) --block-inserted $(PARTITION_SPARES) \
	  --edits $(ECO3_ALL_EDITS) --timer '$(CHECK_TIMER)' --out $(CHECKS)/flat/$(ECO3_NAME)

check-clock-layers-eco3:
	$(PYTHON) scripts/check_clock_layers.py --def $(ECO3_BUILD)/final.def \
	  --report $(CHECKS)/clock_layers_$(ECO3_NAME).txt

# The routed pins against the frozen pin script, the built table against
# the committed one, and the committed one against the frozen top's. All
# three are run before the target fails.
check-pin-order-eco3: $(ECO3_VIEWS)/rx_top.pins.txt
	status=0; \
	$(PYTHON) scripts/check_pin_order.py --level rx_top --pins $(ECO3_VIEWS)/rx_top.pins.txt \
	    --def $(ECO3_BUILD)/final.def --block-lef $(PARTITION_LEF) || status=1; \
	$(PYTHON) scripts/check_pin_order.py --level rx_top --pins $(ECO3_VIEWS)/rx_top.pins.txt \
	    --reference views/$(ECO3_NAME)/rx_top.pins.txt || status=1; \
	$(PYTHON) scripts/check_pin_order.py --level rx_top --pins views/$(ECO3_NAME)/rx_top.pins.txt \
	    --reference views/rx_top/rx_top.pins.txt || status=1; \
	exit $$status

# The ECO is routed in place, so it has no boundary slack report of a
# placement. Those items are skipped here, and the paths across the boundary
# are held by the flat timing instead.
check-floorplan-eco3:
	$(PYTHON) scripts/check_floorplan.py --level top --def $(ECO3_BUILD)/final.def --lef $(PARTITION_LEF) \
	  --settings flow/top/place.tcl --inserted $(ECO3_SPARES) --edits $(ECO3_ALL_EDITS)

power-report-eco3:
	mkdir -p $(CHECKS)/power
	$(PYTHON) scripts/power_breakdown.py --top rx_top --clock clk --clock ring_clk \
	  --netlist $(ECO3_SIGNOFF)/layout/final.v --power $(ECO3_SIGNOFF)/power/instances.tsv \
	  --activity $(ECO3_SIGNOFF)/activity/activity.tcl \
	  --inserted $(ECO3_SPARES) --edits $(ECO3_ALL_EDITS) \
	  --out $(CHECKS)/power/$(ECO3_NAME).txt --registers $(CHECKS)/power/$(ECO3_NAME)_registers.txt

check-rules-eco3: $(ECO3_SOURCE)/patched
	$(PYTHON) scripts/check_rules.py --level rx_top --root $(ECO3_SOURCE) --simulator '$(CHECK_SIM)' \
	  --out $(CHECKS)/rules/$(ECO3_NAME)

# The loop sweep and the top's unit tests of the copy, when a patch changes
# them, and CI runs them there.
check-units-eco3: $(ECO3_SOURCE)/patched
	if [ -d $(ECO3_SOURCE)/tests/unit ]; then \
	  status=0; \
	  JOBS=$(THREADS) $(ECO3_SOURCE)/tests/unit/loop/run.sh || status=1; \
	  UNIT_WORK=$(CURDIR)/$(ECO3_BUILD)/unit $(ECO3_SOURCE)/tests/unit/top/run.sh || status=1; \
	  exit $$status; \
	else \
	  echo "SKIP  units/$(ECO3_NAME)  no patch changes tests/unit"; \
	fi

# The spare cells that the edits use, and the masks that the ECO changes
# against release 2.2's GDS, which may differ in the lower metals alone.
# ECO 2's hold register joins the control group of u_regs, so island r00's
# gate may sit on that group's gated clock.
ECO3_SPARES       = $(TOP_SPARES)
ECO3_GROUPS      := r00=u_regs.u_control_gate.u_cell
ECO3_MASK_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

check-spares-eco3:
	$(PYTHON) scripts/check_spares.py --level rx_top --def $(ECO3_BUILD)/final.def --lef $(PARTITION_LEF) \
	  --inserted $(ECO3_SPARES) --edits $(ECO3_ALL_EDITS) --group $(ECO3_GROUPS)

check-masks-eco3: $(ECO2_BUILD)/final.gds $(ECO3_BUILD)/final.gds
	$(PYTHON_EXE) scripts/check_masks.py --before $(ECO2_BUILD)/final.gds --after $(ECO3_BUILD)/final.gds \
	  --allow $(ECO3_MASK_LAYERS) --report $(CHECKS)/masks_$(ECO3_NAME).txt

# The spare check reads two ECOs' tables as one, and fails on a later table
# that moves a pin from a net that the earlier one did not leave it on
# (check-bad-inputs).
.PHONY: check-eco3-cases
check-eco3-cases:
	$(PYTHON) scripts/check_spares.py --level rx_partition --def $(SPARE_CASES)/eco.def --inserted $(SPARE_CASES)/eco.tsv \
	  --edits $(SPARE_CASES)/eco_first.edits.tsv $(SPARE_CASES)/eco_second.edits.tsv --group r00=u_cg

# CI places no ECO, so it checks the patched copy alone.
.PHONY: ci-eco3
ci-eco3: check-reset-eco3-rtl check-rules-eco3 check-units-eco3 check-eco2-cases check-eco3-cases

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The ECO's area, from gate island g17 to the sequencer's address and age
# logic, with the used spares marked
ECO3_IMAGE_AREA  ?= 700 380 880 540

.PHONY: eco3-image
eco3-image: $(ECO3_BUILD)/eco3_area.png

$(ECO3_BUILD)/eco3_area.png: $(ECO3_BUILD)/final.def $(ECO3_EDITS) $(PARTITION_LEF) flow/eco3/image.tcl
	QT_QPA_PLATFORM=offscreen PARTITION_LEF=$(PARTITION_LEF) IMAGE_DEF=$(ECO3_BUILD)/final.def \
	    ECO_EDITS=$(ECO3_EDITS) IMAGE_AREA='$(ECO3_IMAGE_AREA)' IMAGE_PNG=$(abspath $@) \
	    openroad -gui -no_init -no_splash flow/eco3/image.tcl > $(ECO3_BUILD)/image.log 2>&1 \
	    || { tail -20 $(ECO3_BUILD)/image.log; false; }
