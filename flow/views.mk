# ----------------------------------------------------------------------------
# views.mk : hand-off views of the partition and the top
# ----------------------------------------------------------------------------

VIEWS            := $(BUILD)/views
VIEW_MODES       := func shift
VIEW_LEVELS      := rx_partition rx_top
PARTITION_RAW    := $(PART)/views
TOP_RAW          := $(TOP_BUILD)/views

# The top's views are stamped in its own build folder, as its stages are.
VIEW_STAMPS_rx_partition := $(STAMPS)
VIEW_STAMPS_rx_top       := $(TOP_STAMPS)

# The set handed over for a level, and the part of it that is committed
handoff_files     = $(1).gds $(1).lef $(1).v $(1).pg.v \
                    $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
                    $(foreach mode,$(VIEW_MODES),$(1).$(mode).sdc)
committed_files   = $(1).lef $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib) \
                    $(foreach mode,$(VIEW_MODES),$(1).$(mode).sdc) $(1).pins.txt $(1).clock_layers.txt

.PHONY: views views-top views-commit pin-order clock-report check-pin-order

views: views-partition views-top pin-order clock-report
views-partition: $(addprefix $(VIEWS)/rx_partition/,$(call handoff_files,rx_partition))
views-top: $(addprefix $(VIEWS)/rx_top/,$(call handoff_files,rx_top))

# ----------------------------------------------------------------------------
# Top abstract and timing views
# ----------------------------------------------------------------------------

# One session a corner, on the partition's own view of that corner, as for
# the partition itself
TOP_VIEW_ENV      = TOP_BUILD=$(TOP_BUILD) VIEW_DIR=$(TOP_RAW) PARTITION_VIEW_DIR=$(PARTITION_RAW) \
                    PARTITION_LEF=$(PARTITION_LEF)

$(TOP_RAW)/rx_top_%.lib: $(TOP_STAMPS)/views-rx_top-%.hash
	@mkdir -p $(TOP_RAW)
	VIEW_CORNER=$* $(TOP_VIEW_ENV) $(call place_and_route,flow/top/views.tcl,$(TOP_RAW)/$*.log)

$(TOP_RAW)/rx_top.lef: $(TOP_RAW)/rx_top_slow.lib ;

define top_view
$(TOP_RAW)/rx_top_$(1).spef: $(TOP_RAW)/rx_top_$(1).lib ;

$(TOP_STAMPS)/views-rx_top-$(1).hash: $(TOP_BUILD)/final.def $(PARTITION_RAW)/rx_partition_$(1).lib $(PARTITION_LEF) \
                                  flow/top/views.tcl flow/common/view_corner.tcl constraints/rx_top.func.sdc constraints/grade.tcl
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_view,$(corner))))

# The partition's sessions write its SPEF beside each timing view.
$(foreach corner,$(VIEW_CORNERS),$(PARTITION_RAW)/rx_partition_$(corner).spef): %.spef: %.lib ;

# ----------------------------------------------------------------------------
# Clock insertion, netlists and constraints
# ----------------------------------------------------------------------------

# One session for each corner and mode. The slow ones also write the mode's
# constraints, and the slow functional one the netlists.
# $(call handoff_session,LEVEL,RAW,LAYOUT,CORNER,MODE,ENV,INPUTS)
define handoff_session
$(2)/$(1)_$(4)_$(5).insertion: $(VIEW_STAMPS_$(1))/views-$(1)-$(4)-$(5).hash
	VIEW_LEVEL=$(1) VIEW_CORNER=$(4) VIEW_MODE=$(5) VIEW_DIR=$(2) VIEW_DB=$(basename $(3)).odb $(6) \
	    $$(call place_and_route,flow/common/handoff.tcl,$(2)/handoff_$(4)_$(5).log)

$(VIEW_STAMPS_$(1))/views-$(1)-$(4)-$(5).hash: $(3) $(2)/$(1)_$(4).spef $(2)/$(1)_$(4).lib flow/common/handoff.tcl \
                                     flow/common/view_corner.tcl constraints/$(1).$(5).sdc constraints/grade.tcl $(7)
endef

$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(eval $(call handoff_session,rx_partition,$(PARTITION_RAW),$(PART)/final.def,$(corner),$(mode),,))))

$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(eval $(call handoff_session,rx_top,$(TOP_RAW),$(TOP_BUILD)/final.def,$(corner),$(mode),\
    PARTITION_VIEW_DIR=$(PARTITION_RAW) PARTITION_LEF=$(PARTITION_LEF),\
    $(PARTITION_RAW)/rx_partition_$(corner).lib $(PARTITION_RAW)/rx_partition_$(corner)_$(mode).insertion $(PARTITION_LEF)))))

$(addprefix $(PARTITION_RAW)/rx_partition,.v .pg.v .func.sdc): $(PARTITION_RAW)/rx_partition_slow_func.insertion ;
$(PARTITION_RAW)/rx_partition.shift.sdc: $(PARTITION_RAW)/rx_partition_slow_shift.insertion ;
$(addprefix $(TOP_RAW)/rx_top,.v .pg.v .func.sdc): $(TOP_RAW)/rx_top_slow_func.insertion ;
$(TOP_RAW)/rx_top.shift.sdc: $(TOP_RAW)/rx_top_slow_shift.insertion ;

# ----------------------------------------------------------------------------
# Hand-off sets
# ----------------------------------------------------------------------------

# $(call handoff_set,LEVEL,RAW,LAYOUT)
define handoff_set
$(addprefix $(VIEWS)/$(1)/,$(call handoff_files,$(1))) &: $(VIEW_STAMPS_$(1))/views-$(1).hash
	$(PYTHON) flow/common/handoff.py --level $(1) --raw $(2) --gds $(basename $(3)).gds \
	    --source $(basename $(3)).odb --out $(VIEWS)/$(1)

$(VIEW_STAMPS_$(1))/views-$(1).hash: flow/common/handoff.py $(basename $(3)).gds \
    $(addprefix $(2)/$(1),.lef .v .pg.v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef \
        $(foreach mode,$(VIEW_MODES),_$(corner)_$(mode).insertion)) $(foreach mode,$(VIEW_MODES),.$(mode).sdc))
endef

$(eval $(call handoff_set,rx_partition,$(PARTITION_RAW),$(PART)/final.def))
$(eval $(call handoff_set,rx_top,$(TOP_RAW),$(TOP_BUILD)/final.def))

# ----------------------------------------------------------------------------
# Pin order and clock wiring
# ----------------------------------------------------------------------------

# $(call layout_report,LEVEL,LAYOUT,NAME,SCRIPT)
define layout_report
$(VIEWS)/$(1)/$(1).$(3).txt: $(VIEW_STAMPS_$(1))/views-$(1)-$(3).hash
	$(PYTHON) $(4) --def $(2) --level $(1) --out $$@

$(VIEW_STAMPS_$(1))/views-$(1)-$(3).hash: $(2) $(4) scripts/check_clock_layers.py
endef

$(eval $(call layout_report,rx_partition,$(PART)/final.def,pins,scripts/pin_order.py))
$(eval $(call layout_report,rx_top,$(TOP_BUILD)/final.def,pins,scripts/pin_order.py))
$(eval $(call layout_report,rx_partition,$(PART)/final.def,clock_layers,scripts/clock_report.py))
$(eval $(call layout_report,rx_top,$(TOP_BUILD)/final.def,clock_layers,scripts/clock_report.py))

pin-order: $(foreach level,$(VIEW_LEVELS),$(VIEWS)/$(level)/$(level).pins.txt)
clock-report: $(foreach level,$(VIEW_LEVELS),$(VIEWS)/$(level)/$(level).clock_layers.txt)

# Both levels are checked before the target fails.
check-pin-order: pin-order
	status=0; \
	$(PYTHON) scripts/check_pin_order.py --level rx_partition --pins $(VIEWS)/rx_partition/rx_partition.pins.txt \
	    --placement $(PART)/pins.txt || status=1; \
	$(PYTHON) scripts/check_pin_order.py --level rx_top --pins $(VIEWS)/rx_top/rx_top.pins.txt \
	    --def $(TOP_BUILD)/final.def --block-lef $(PARTITION_LEF) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

views-commit: $(foreach level,$(VIEW_LEVELS),$(addprefix $(VIEWS)/$(level)/,$(call committed_files,$(level))))
	$(foreach level,$(VIEW_LEVELS),mkdir -p views/$(level) && \
	    cp $(addprefix $(VIEWS)/$(level)/,$(call committed_files,$(level))) views/$(level)/ &&) true
