# -----------------------------------------------------------------------------
# spares.tcl : rx_partition spare islands among the placed logic
# -----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/partition/settings.tcl
source flow/common/checks.tcl
source flow/common/spares.tcl

read_db $build/5_gpl.odb
read_constraints $sdc_func

set block [ord::get_db_block]

# =============================================================================
# Plan
# =============================================================================

file mkdir $build/reports/spares
write_spare_layout $build/reports/spares/layout.txt $spare_plan
exec python3 flow/common/spare_sites.py --layout $build/reports/spares/layout.txt \
    --out $build/reports/spares/plan.txt >@ stdout

# =============================================================================
# Insertion
# =============================================================================

insert_spares $build/reports/spares/plan.txt [[$block findBTerm clk] getNet] \
    $build/reports/spares/inserted.tsv

require_supplies
require_constrained

write_db $build/5_spares.odb
