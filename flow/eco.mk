# ----------------------------------------------------------------------------
# eco.mk : first functional ECO of the routed top
# ----------------------------------------------------------------------------

ECO_NAME         := rx_top_eco1
ECO_BUILD        := $(BUILD)/eco1
ECO_SOURCE       := $(ECO_BUILD)/source
ECO_STAMPS       := $(ECO_BUILD)/stamps
ECO_PATCHES      := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The frozen sources stay as they are. The ECO's RTL, model, bench and
# vectors are a copy with the patches applied in their numbered order.
ECO_COPIED       := rtl model tb tests/cases/gen_top.py tests/cases/top
ECO_COPIED_FILES := $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' -not -path '*/__pycache__/*' | sort)

$(ECO_SOURCE)/patched: $(ECO_STAMPS)/eco-source.hash
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests/cases
	cp -r rtl model tb $(ECO_SOURCE)/
	cp -r tests/cases/gen_top.py tests/cases/top $(ECO_SOURCE)/tests/cases/
	set -e; for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch; \
	done
	touch $@

$(ECO_STAMPS)/eco-source.hash: $(ECO_COPIED_FILES) $(ECO_PATCHES)

$(ECO_STAMPS)/%.hash: FORCE
	+@mkdir -p $(@D)
	+@{ sha256sum $(sort $(filter-out FORCE,$^)) 2> /dev/null; echo '$(settings_$*)'; } | sha256sum > $@.new
	+@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

ECO_OWN_RTL      := $(addprefix $(ECO_SOURCE)/,$(TOP_OWN_RTL))

# The copy's files exist once the patches are applied.
$(ECO_OWN_RTL): $(ECO_SOURCE)/patched ;

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The same script and settings as the frozen top's synthesis. The netlist is
# the reference of the ECO's equivalence and the plan's cell count, and is
# never placed.
$(ECO_BUILD)/synth.v: $(ECO_STAMPS)/eco-synth.hash
	$(call synthesize,rx_top,$(ECO_OWN_RTL),$(TOP_SDC),$(TOP_LIBS),,$@,$(ECO_BUILD)/synth.log)

$(ECO_STAMPS)/eco-synth.hash: $(ECO_SOURCE)/patched $(TOP_SDC) constraints/grade.tcl designs/$(ECO_NAME).json \
                          $(PARTITION_LIB) $(SYNTH_SCRIPT) tools/tools.mk
settings_eco-synth = $(ECO_OWN_RTL) $(TOP_LIBS) $(KIT_TECH_LEF)

.PHONY: eco-source eco-synth
eco-source: $(ECO_SOURCE)/patched
eco-synth: $(ECO_BUILD)/synth.v

# ----------------------------------------------------------------------------
# ECO on the routed top
# ----------------------------------------------------------------------------

# The script starts from release 1.1's final top, fill included, which the
# frozen scripts rebuild.
ECO_ENV          = TOP_BUILD=$(ECO_BUILD) ECO_START=$(TOP_BUILD)/final.odb TOP_SDC=$(TOP_SDC) \
                   PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB=$(PARTITION_LIB) THREADS=$(THREADS)

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.v &: $(ECO_STAMPS)/eco-layout.hash
	mkdir -p $(ECO_BUILD)
	$(ECO_ENV) $(call place_and_route,flow/eco/rx_top_eco1.tcl,$(ECO_BUILD)/final.log)

$(ECO_STAMPS)/eco-layout.hash: $(TOP_BUILD)/final.odb flow/eco/rx_top_eco1.tcl flow/top/reports.tcl \
                               tools/hooks/trunk.tcl $(TOP_LATE)

.PHONY: eco-layout
eco-layout: $(ECO_BUILD)/final.def

# ----------------------------------------------------------------------------
# GDS and hand-off views of the ECO top
# ----------------------------------------------------------------------------

$(ECO_BUILD)/final.gds: $(ECO_STAMPS)/eco-gds.hash
	$(PYTHON_EXE) flow/common/merge_gds.py --def $(ECO_BUILD)/final.def --out $@ \
	    --tech $(KIT_PLATFORM)/sg13g2.lyt --lef $(TOP_GDS_LEFS) --gds $(TOP_GDS_LAYOUTS) \
	    > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; false; }

$(ECO_STAMPS)/eco-gds.hash: $(ECO_BUILD)/final.def $(PARTITION_BUILD)/final.gds $(PARTITION_LEF) flow/common/merge_gds.py
settings_eco-gds = $(TOP_GDS_LEFS) $(TOP_GDS_LAYOUTS)

# The ECO top is still rx_top, so its views keep the top's names and the
# frozen top's scripts write them.
ECO_RAW          := $(ECO_BUILD)/views
ECO_VIEWS        := $(VIEWS)/$(ECO_NAME)
ECO_VIEW_ENV      = TOP_BUILD=$(ECO_BUILD) VIEW_DIR=$(ECO_RAW) PARTITION_VIEW_DIR=$(PARTITION_RAW) \
                    PARTITION_LEF=$(PARTITION_LEF)

$(ECO_RAW)/rx_top_%.lib: $(ECO_STAMPS)/views-%.hash
	@mkdir -p $(ECO_RAW)
	VIEW_CORNER=$* $(ECO_VIEW_ENV) $(call place_and_route,flow/top/views.tcl,$(ECO_RAW)/$*.log)

$(ECO_RAW)/rx_top.lef: $(ECO_RAW)/rx_top_slow.lib ;

define eco_view
$(ECO_RAW)/rx_top_$(1).spef: $(ECO_RAW)/rx_top_$(1).lib ;

$(ECO_STAMPS)/views-$(1).hash: $(ECO_BUILD)/final.odb $(PARTITION_RAW)/rx_partition_$(1).lib $(PARTITION_LEF) \
                               flow/top/views.tcl flow/common/view_corner.tcl constraints/rx_top.func.sdc constraints/grade.tcl
endef

# One session a corner and mode for clock insertion, netlists and constraints
define eco_handoff
$(ECO_RAW)/rx_top_$(1)_$(2).insertion: $(ECO_STAMPS)/views-$(1)-$(2).hash
	VIEW_LEVEL=rx_top VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_DIR=$(ECO_RAW) VIEW_DB=$(ECO_BUILD)/final.odb \
	    PARTITION_VIEW_DIR=$(PARTITION_RAW) PARTITION_LEF=$(PARTITION_LEF) \
	    $$(call place_and_route,flow/common/handoff.tcl,$(ECO_RAW)/handoff_$(1)_$(2).log)

$(ECO_STAMPS)/views-$(1)-$(2).hash: $(ECO_BUILD)/final.odb $(ECO_RAW)/rx_top_$(1).spef $(ECO_RAW)/rx_top_$(1).lib \
    flow/common/handoff.tcl flow/common/view_corner.tcl constraints/rx_top.$(2).sdc constraints/grade.tcl \
    $(PARTITION_RAW)/rx_partition_$(1).lib $(PARTITION_RAW)/rx_partition_$(1)_$(2).insertion $(PARTITION_LEF)
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_view,$(corner))))
$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(eval $(call eco_handoff,$(corner),$(mode)))))

$(addprefix $(ECO_RAW)/rx_top,.v .pg.v .func.sdc): $(ECO_RAW)/rx_top_slow_func.insertion ;
$(ECO_RAW)/rx_top.shift.sdc: $(ECO_RAW)/rx_top_slow_shift.insertion ;

$(addprefix $(ECO_VIEWS)/,$(call handoff_files,rx_top)) &: $(ECO_STAMPS)/views.hash
	$(PYTHON) flow/common/handoff.py --level rx_top --raw $(ECO_RAW) --gds $(ECO_BUILD)/final.gds \
	    --source $(ECO_BUILD)/final.odb --out $(ECO_VIEWS)

$(ECO_STAMPS)/views.hash: flow/common/handoff.py $(ECO_BUILD)/final.gds \
    $(addprefix $(ECO_RAW)/rx_top,.lef .v .pg.v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef \
        $(foreach mode,$(VIEW_MODES),_$(corner)_$(mode).insertion)) $(foreach mode,$(VIEW_MODES),.$(mode).sdc))

$(ECO_VIEWS)/rx_top.pins.txt: $(ECO_STAMPS)/views-pins.hash
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_order.py --def $(ECO_BUILD)/final.def --level rx_top --out $@

$(ECO_STAMPS)/views-pins.hash: $(ECO_BUILD)/final.def scripts/pin_order.py scripts/check_clock_layers.py

$(ECO_VIEWS)/rx_top.clock_layers.txt: $(ECO_STAMPS)/views-clock_layers.hash
	@mkdir -p $(@D)
	$(PYTHON) scripts/clock_report.py --def $(ECO_BUILD)/final.def --level rx_top --out $@

$(ECO_STAMPS)/views-clock_layers.hash: $(ECO_BUILD)/final.def scripts/clock_report.py scripts/check_clock_layers.py

.PHONY: eco eco-views eco-views-commit
eco-views: $(addprefix $(ECO_VIEWS)/,$(call handoff_files,rx_top)) $(ECO_VIEWS)/rx_top.pins.txt $(ECO_VIEWS)/rx_top.clock_layers.txt

# The ECO top's layout, GDS and views
eco: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds eco-views

eco-views-commit: eco-views
	mkdir -p views/$(ECO_NAME)
	cp $(addprefix $(ECO_VIEWS)/,$(call committed_files,rx_top)) views/$(ECO_NAME)/

# ----------------------------------------------------------------------------
# Own checks of the ECO top
# ----------------------------------------------------------------------------

ECO_SIGNOFF      := $(BUILD)/signoff/$(ECO_NAME)

# The ECO top keeps release 1.1's partitions, chains, clocks and pins, so
# each check runs as at the top, on the ECO's layout, its sign-off run and
# the patched copy.
ECO_CHECKS       := check-scan-eco check-reset-eco check-flat-eco check-clock-layers-eco check-pin-order-eco \
                    check-floorplan-eco power-report-eco check-rules-eco

.PHONY: checks-eco $(ECO_CHECKS)
checks-eco: $(ECO_CHECKS)

# Every chain must keep its release 1.1 length, which check-scan measures
# on the release's own final netlists.
check-scan-eco: check-scan
	$(PYTHON) scripts/check_scan_shift.py --level rx_top --netlist $(ECO_BUILD)/final.v $(PARTITION_LAYOUT) \
	  --lengths $(CHECKS)/scan/rx_top/chains.txt --simulator '$(CHECK_SIM_GATES)' --out $(CHECKS)/scan/$(ECO_NAME)

check-reset-eco: $(ECO_SOURCE)/patched
	$(PYTHON) scripts/check_reset.py --level rx_top --root $(ECO_SOURCE) --simulator '$(CHECK_SIM)' \
	  --out $(CHECKS)/reset/$(ECO_NAME)_rtl
	$(PYTHON) scripts/check_reset.py --level rx_top --netlist $(ECO_BUILD)/final.v $(PARTITION_LAYOUT) \
	  --simulator '$(CHECK_SIM_GATES)' --out $(CHECKS)/reset/$(ECO_NAME)_netlist

check-flat-eco:
	$(PYTHON) scripts/check_flat_timing.py --level rx_top --netlist $(ECO_SIGNOFF)/layout/final.v \
	  --spef '$(ECO_SIGNOFF)/parasitics/{corner}.spef' --block-netlist $(PARTITION_FINAL) \
	  --block-spef '$(PARTITION_SPEF)' --timer '$(CHECK_TIMER)' --out $(CHECKS)/flat/$(ECO_NAME)

check-clock-layers-eco:
	mkdir -p $(CHECKS)/clock_layers
	$(PYTHON) scripts/check_clock_layers.py --def $(ECO_BUILD)/final.def --report $(CHECKS)/clock_layers/$(ECO_NAME).txt

check-pin-order-eco:
	$(PYTHON) scripts/check_pin_order.py --level rx_top --pins $(ECO_VIEWS)/rx_top.pins.txt \
	  --def $(ECO_BUILD)/final.def --block-lef $(PARTITION_LEF)

# The ECO is routed in place, so it has no boundary slack report of a
# placement. Those items are skipped here, and the paths across the boundary
# are held by the flat timing instead.
check-floorplan-eco:
	$(PYTHON) scripts/check_floorplan.py --level top --def $(ECO_BUILD)/final.def --lef $(PARTITION_LEF) \
	  --settings flow/top/place.tcl

power-report-eco:
	mkdir -p $(CHECKS)/power
	$(PYTHON) scripts/power_breakdown.py --top rx_top --clock clk --clock ring_clk \
	  --netlist $(ECO_SIGNOFF)/layout/final.v --power $(ECO_SIGNOFF)/power/instances.tsv \
	  --activity $(ECO_SIGNOFF)/activity/activity.tcl \
	  --out $(CHECKS)/power/$(ECO_NAME).txt --registers $(CHECKS)/power/$(ECO_NAME)_registers.txt

check-rules-eco: $(ECO_SOURCE)/patched
	$(PYTHON) scripts/check_rules.py --level rx_top --root $(ECO_SOURCE) --simulator '$(CHECK_SIM)' \
	  --out $(CHECKS)/rules/$(ECO_NAME)

# ----------------------------------------------------------------------------
# Plan figures
# ----------------------------------------------------------------------------

# Registers whose input logic the patch changes, from the two syntheses
.PHONY: eco-plan
eco-plan: $(ECO_BUILD)/synth.v $(TOP_BUILD)/synth.v
	mkdir -p $(CHECKS)/eco
	$(PYTHON) scripts/eco_plan.py --before $(TOP_BUILD)/synth.v --after $(ECO_BUILD)/synth.v \
	    --out $(CHECKS)/eco/plan.txt

# The ECO's area beside the result port, for the run record
.PHONY: eco-image
eco-image: $(ECO_BUILD)/final.def $(PARTITION_LEF) flow/eco/image.tcl
	QT_QPA_PLATFORM=offscreen PARTITION_LEF=$(PARTITION_LEF) IMAGE_DEF=$(ECO_BUILD)/final.def \
	    IMAGE_PNG=$(abspath $(ECO_BUILD)/eco.png) \
	    openroad -gui -no_init -no_splash flow/eco/image.tcl > $(ECO_BUILD)/image.log 2>&1
