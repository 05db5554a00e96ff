# ============================================================================
# pins.tcl
# Top ports by interface and edge
# ============================================================================

source flow/common/libraries.tcl
open_stage $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The spines are found from the pipe column: the west spine ends at the
# western pipes' keep-out, the east spine starts at the eastern one.
set die        [$block getDieArea]
set core       [$block getCoreArea]
set pipe_west  [expr {[[[$block findInst u_pipe0] getBBox] xMin] / double($dbu)}]
set pipe_east  [expr {[[[$block findInst u_pipe0] getBBox] xMax] / double($dbu)}]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_west  [expr {[$core xMin] / double($dbu)}]
set core_east  [expr {[$core xMax] / double($dbu)}]

set middle      [expr {$die_height / 2}]
set side_window 240.0

proc edge_range {edge from to} {
    format "%s:%.2f-%.2f" $edge $from $to
}

# ----------------------------------------------------------------------------
# West and east: span input and pixel output at mid-height
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [get_ports {span_*}] \
    -region [edge_range left [expr {$middle - $side_window / 2}] [expr {$middle + $side_window / 2}]]
set_io_pin_constraint -pin_names [get_ports {pix_*}] \
    -region [edge_range right [expr {$middle - $side_window / 2}] [expr {$middle + $side_window / 2}]]

# ----------------------------------------------------------------------------
# North: buses, clocks and resets above the west spine
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [get_ports {axi_* ahb_* core_clk core_rst_n fabric_clk fabric_rst_n}] \
    -region [edge_range top $core_west $pipe_west]

# ----------------------------------------------------------------------------
# South: chain inputs under the west spine, outputs under the east spine
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [get_ports {scan_in* scan_en test_mode}] \
    -region [edge_range bottom $core_west $pipe_west]
set_io_pin_constraint -pin_names [get_ports {scan_out*}] \
    -region [edge_range bottom $pipe_east $core_east]

place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} \
    -min_distance 1 -min_distance_in_tracks -corner_avoidance [expr {$core_west}]

save_stage $::env(STAGE_OUT)
