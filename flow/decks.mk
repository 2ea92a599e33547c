# ----------------------------------------------------------------------------
# decks.mk : kit DRC deck with its extra rules
# ----------------------------------------------------------------------------

KIT_DRC          ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
EXTRA_DRC        ?= $(BUILD)/extra_drc
EXTRA_DRC_JOBS   ?= 2
EXTRA_DRC_THREADS ?= 1
PARTITION_GDS    ?= $(PART)/final.gds
TOP_GDS          ?= $(TOP_BUILD)/final.gds

.PHONY: extra-drc extra-drc-partition extra-drc-top

extra-drc: extra-drc-partition extra-drc-top

# $(call extra_drc,TOP,GDS)
# The deck runs as parts, one per rule table, the density rules and the
# extra rules, as EXTRA_DRC_JOBS processes of EXTRA_DRC_THREADS threads
# each. The extra rules run as one part, which sets the run time. Its
# exit status is left to the marker listing, because the deck exits 1 on
# markers and goes on past a part that crashed.
extra_drc = rm -rf $(EXTRA_DRC)/$(1) && mkdir -p $(EXTRA_DRC)/$(1) && \
            { { time $(PYTHON_EXE) $(KIT_DRC) --path=$(abspath $(2)) --topcell=$(1) \
                  --run_dir=$(abspath $(EXTRA_DRC)/$(1)) --mp=$(EXTRA_DRC_JOBS) --density_thr=$(EXTRA_DRC_THREADS) ; } \
                > $(EXTRA_DRC)/$(1)/run.log 2>&1 || true ; } && \
            $(PYTHON) scripts/drc_markers.py --run-dir $(EXTRA_DRC)/$(1) --log $(EXTRA_DRC)/$(1)/run.log \
                --report $(EXTRA_DRC)/$(1)/markers.txt

extra-drc-partition: $(PARTITION_GDS)
	$(call extra_drc,rx_partition,$(PARTITION_GDS))

extra-drc-top: $(TOP_GDS)
	$(call extra_drc,rx_top,$(TOP_GDS))

# ----------------------------------------------------------------------------
# Stricter antenna deck
# ----------------------------------------------------------------------------

STRICT_ANTENNA         ?= $(BUILD)/strict_antenna
STRICT_ANTENNA_THREADS ?= 1
ECO_TOP_GDS            ?= $(ECO3_BUILD)/final.gds

.PHONY: strict-antenna strict-antenna-partition strict-antenna-top

strict-antenna: strict-antenna-partition strict-antenna-top

# $(call strict_antenna,TOP,GDS)
# Not part of make signoff, because the top alone runs for about 35
# minutes on one core.
strict_antenna = mkdir -p $(STRICT_ANTENNA)/$(1) && \
                 /usr/bin/time -v -o $(STRICT_ANTENNA)/$(1)/time.txt \
                 $(PYTHON) scripts/strict_antenna.py --gds $(2) --top $(1) --out $(STRICT_ANTENNA)/$(1) \
                     --threads $(STRICT_ANTENNA_THREADS)

strict-antenna-partition: $(PARTITION_GDS)
	$(call strict_antenna,rx_partition,$(PARTITION_GDS))

strict-antenna-top: $(ECO_TOP_GDS)
	$(call strict_antenna,rx_top,$(ECO_TOP_GDS))
