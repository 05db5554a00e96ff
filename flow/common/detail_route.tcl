# ============================================================================
# detail_route.tcl
# Detailed route, antenna check and filler cells
# ============================================================================

set ::clock_tree_built 1
source flow/common/libraries.tcl
open_stage $::env(STAGE_IN)

set reports $stage_dir/reports
file mkdir $reports
set_thread_count 8

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

set antenna_nets [check_antennas -report_file $reports/antenna_detail.rpt]
puts "antenna: $antenna_nets violations after detailed route"

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# Plain fill only: the kit's decap cells break rule M1.b beside routed wires.
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement -verbose

save_stage $::env(STAGE_OUT)
