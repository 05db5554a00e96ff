# ============================================================================
# floorplan.tcl
# Top outline from measured area, rows and tracks
# ============================================================================

source flow/common/libraries.tcl

read_lef     $::env(PIPE_LEF)
read_liberty $::env(PIPE_LIB)

read_verilog $::env(NETLIST)
link_design pegasus_tmu
read_sdc $::env(SDC)
set_dont_use $dont_use
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Measured area
# ----------------------------------------------------------------------------

# The east spine holds the output merge with its return FIFOs, and the west
# spine everything else of the top.
set pipe_cell    tmu_pipe
set east_pattern {^u_merge[./]}

set pipes      {}
set west_area  0.0
set east_area  0.0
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
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp $east_pattern [$inst getName]]} {
        set east_area [expr {$east_area + $area}]
    } else {
        set west_area [expr {$west_area + $area}]
    }
}
if {[lsort $pipes] ne {u_pipe0 u_pipe1 u_pipe2 u_pipe3}} {
    error "floorplan: expected pipes u_pipe0 to u_pipe3, found [lsort $pipes]"
}
if {$east_area == 0.0} {
    error "floorplan: no cell matches the east spine pattern $east_pattern"
}

set pipe_width  [expr {double([$pipe_master getWidth])  / $dbu}]
set pipe_height [expr {double([$pipe_master getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Each spine is sized for its cells after the tree, scan and repairs at a
# density that leaves room for the channel buffers and the broadcast nets.
# The west spine is at least as wide as its north edge pins need.
set row_height     3.78
set site_width     0.48
set core_margin    10.08
set core_margin_y  11.34
set halo           3.84
set channel        40.0
set growth         0.20
set spine_density  0.55
set north_pin_room 120.0

proc snap_up {value pitch} {
    expr {ceil($value / $pitch - 1e-9) * $pitch}
}

# Pipes stack from the south edge of the core, each channel a whole number of
# rows and never wider than the channel limit.
set pipe_step  [snap_up [expr {$pipe_height + $channel - $row_height}] $row_height]
set core_height [snap_up [expr {3 * $pipe_step + $pipe_height}] $row_height]

set west_width [snap_up [expr {max($north_pin_room,
                                   $west_area * (1 + $growth) / ($spine_density * $core_height))}] $site_width]
set east_width [snap_up [expr {$east_area * (1 + $growth) / ($spine_density * $core_height)}] $site_width]
set core_width [snap_up [expr {$west_width + $halo + $pipe_width + $halo + $east_width}] $site_width]

set die_width  [expr {$core_width  + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

puts [format "floorplan: top cells         %10.0f um2 west, %10.0f um2 east" $west_area $east_area]
puts [format "floorplan: pipe              %10.2f x %.2f um" $pipe_width $pipe_height]
puts [format "floorplan: spines            %10.2f um west, %.2f um east" $west_width $east_width]
puts [format "floorplan: channels          %10.2f um" [expr {$pipe_step - $pipe_height}]]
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

set_routing_layers -signal Metal2-TopMetal1

# ----------------------------------------------------------------------------
# Pipe column
# ----------------------------------------------------------------------------

source flow/pegasus_tmu/pipes.tcl

save_stage $::env(STAGE_OUT)
