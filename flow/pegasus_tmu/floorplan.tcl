# ============================================================================
# floorplan.tcl
# Top outline from measured area, rows and tracks
# ============================================================================

source flow/common/libraries.tcl

read_verilog $::env(NETLIST)
link_design pegasus_tmu
read_sdc $::env(SDC)
set_dont_use $dont_use
unset_dont_use sg13g2_slgcp_1
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Measured area
# ----------------------------------------------------------------------------

# The east spine holds the output merge with its return FIFOs, and the west
# spine everything else of the top. Every flop is counted at the size of its
# scan twin, which replaces it before placement.
source flow/pegasus_tmu/spines.tcl
set east_members [east_spine_members $block]
set pipe_cell    tmu_pipe
set scan_twin    {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
                  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

set db [ord::get_db]
proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

set pipes      {}
set west_area  0.0
set east_area  0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $pipe_cell} {
        lappend pipes [$inst getName]
        set pipe_master $master
        continue
    }
    if {[$master isBlock]} {
        error "floorplan: unexpected macro [$inst getName] ([$master getName])"
    }
    if {[dict exists $scan_twin [$master getName]]} {
        set master [$db findMaster [dict get $scan_twin [$master getName]]]
        incr flop_count
    }
    if {[dict exists $east_members [$inst getName]]} {
        set east_area [expr {$east_area + [master_area $master]}]
    } else {
        set west_area [expr {$west_area + [master_area $master]}]
    }
}
if {[lsort $pipes] ne {u_pipe0 u_pipe1 u_pipe2 u_pipe3}} {
    error "floorplan: expected pipes u_pipe0 to u_pipe3, found [lsort $pipes]"
}
if {$east_area == 0.0} {
    error "floorplan: no cell belongs to the east spine"
}

set pipe_width  [expr {double([$pipe_master getWidth])  / $dbu}]
set pipe_height [expr {double([$pipe_master getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline is the one frozen with the RTL and stays fixed, so that a
# change of cell count moves no edge. The pipes stack from the south edge of
# the core, each channel a whole number of rows and never wider than the
# channel limit. The east spine's FIFO entries route with little demand, so
# it is sized for its cells at 60%, and the west spine, whose span setup,
# stepper and load bus to the pipes' west pins carry most of the wiring,
# takes the rest of the width beside the pipe column. At equal densities
# the west spine held 99% of the global route's over-capacity edges.
set die_width      2078.88
set die_height     3417.12
set row_height     3.78
set site_width     0.48
set core_margin    10.08
set core_margin_y  11.34
set halo           3.84
set channel        40.0
set east_density   0.60
set spine_limit    0.62
set north_pin_room 120.0

proc snap_down {value pitch} {
    expr {floor($value / $pitch + 1e-9) * $pitch}
}

proc snap_up {value pitch} {
    expr {ceil($value / $pitch - 1e-9) * $pitch}
}

set core_width  [expr {$die_width  - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set pipe_step   [snap_down [expr {($core_height - $pipe_height) / 3}] $row_height]
if {$pipe_step - $pipe_height > $channel} {
    error [format "floorplan: channels of %.2f um are over %.0f um" [expr {$pipe_step - $pipe_height}] $channel]
}

set spine_room [expr {$core_width - $pipe_width - 2 * $halo}]
set east_width [snap_up [expr {$east_area / ($east_density * $core_height)}] $site_width]
set west_width [expr {$spine_room - $east_width}]
if {$west_width < $north_pin_room} {
    set west_width $north_pin_room
    set east_width [expr {$spine_room - $west_width}]
}
set west_density [expr {$west_area / ($west_width * $core_height)}]
set east_density [expr {$east_area / ($east_width * $core_height)}]
if {max($west_density, $east_density) > $spine_limit} {
    error [format "floorplan: spine density %.2f west, %.2f east, over %.2f" $west_density $east_density $spine_limit]
}

puts [format "floorplan: top cells         %10.0f um2 west, %.0f um2 east, %d scan flops" $west_area $east_area $flop_count]
puts [format "floorplan: pipe              %10.2f x %.2f um" $pipe_width $pipe_height]
puts [format "floorplan: spines            %10.2f um west, %.2f um east, at %.1f%% and %.1f%%" \
    $west_width $east_width [expr {100 * $west_density}] [expr {100 * $east_density}]]
puts [format "floorplan: channels          %10.2f um" [expr {$pipe_step - $pipe_height}]]
puts [format "floorplan: core              %10.2f x %.2f um" $core_width $core_height]
puts [format "floorplan: die               %10.2f x %.2f um" $die_width $die_height]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin_y \
                     [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin_y}]]

# Metal1 to Metal5 on the cells' own grid, the thick layers on their pitch
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

source flow/pegasus_tmu/layers.tcl

# ----------------------------------------------------------------------------
# Pipe column
# ----------------------------------------------------------------------------

source flow/pegasus_tmu/pipes.tcl

save_stage $::env(STAGE_OUT)
