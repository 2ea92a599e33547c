# ----------------------------------------------------------------------------
# spares.tcl : top spare islands among the placed spine logic
# ----------------------------------------------------------------------------

source flow/top/load.tcl
source flow/common/spares.tcl
resume 5_gpl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# The spine is long and sparse, so the reach of each island, and not the
# count of cells, sets most of its islands. The partitions are obstacles.
set spare_plan {
  grid_um                   20
  margin_um                 40
  island_um                 200
  register_island_um        400
  cells_per_island          900
  cells_per_register_island 2600
  search_um                 30
  overlap_um                5
}

file mkdir $reports/spares
write_spare_layout $reports/spares/layout.txt $spare_plan
exec python3 flow/common/spare_sites.py --layout $reports/spares/layout.txt \
  --out $reports/spares/plan.txt >@ stdout

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

insert_spares $reports/spares/plan.txt [[$block findBTerm clk] getNet] $reports/spares/inserted.tsv

write_db $build/5_spares.odb
