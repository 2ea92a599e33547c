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
