# ============================================================================
# pipes.tcl
# Pipe column, keep-outs and channel blockages
# ============================================================================

# ----------------------------------------------------------------------------
# Column
# ----------------------------------------------------------------------------

# One column, u_pipe0 at the north, every pipe R0 so that its inputs face the
# west spine and its outputs the east spine.
set pipe_x [expr {$core_margin + $west_width + $halo}]

set pipe_boxes [dict create]
foreach index {0 1 2 3} {
    set name u_pipe$index
    set pipe_y [expr {$core_margin_y + (3 - $index) * $pipe_step}]
    place_macro -macro_name $name -location [list $pipe_x $pipe_y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    dict set pipe_boxes $index [list $pipe_x $pipe_y \
                                     [expr {$pipe_x + $pipe_width}] [expr {$pipe_y + $pipe_height}]]
}

proc to_dbu {microns} {
    expr {round($microns * $::dbu)}
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $halo -halo_width_y $halo

# A hard keep-out around each pipe leaves its edge pins reachable on Metal2
# and Metal3 and keeps cells off the macro grid's vias.
dict for {index box} $pipe_boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBlockage_create $block \
        [to_dbu [expr {$x1 - $halo}]] [to_dbu [expr {$y1 - $halo}]] \
        [to_dbu [expr {$x2 + $halo}]] [to_dbu [expr {$y2 + $halo}]] \
        [$block findInst u_pipe$index]
}

# The channels carry only the nets between the spines, which are registered
# at both ends. A hard blockage keeps every cell out of them, so their wires
# find free tracks and the repeaters sit at the channel mouths.
foreach upper {0 1 2} {
    set lower [expr {$upper + 1}]
    lassign [dict get $pipe_boxes $lower] x1 lower_bottom x2 lower_top
    set upper_bottom [lindex [dict get $pipe_boxes $upper] 1]
    odb::dbBlockage_create $block \
        [to_dbu [expr {$x1 - $halo}]] [to_dbu [expr {$lower_top + $halo}]] \
        [to_dbu [expr {$x2 + $halo}]] [to_dbu [expr {$upper_bottom - $halo}]]
}
