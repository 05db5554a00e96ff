# ============================================================================
# floorplan.tcl
# Pixel pipe outline, banks, rows and tracks
# ============================================================================

source flow/common/libraries.tcl

read_verilog $::env(NETLIST)
link_design tmu_pipe
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Banks and cell area
# ----------------------------------------------------------------------------

# Flops count at their scan twin's size, because the swap follows this
# stage and the outline must hold the scan netlist at 53%.
set scan_twin [dict create \
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2 \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]

set banks     [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twin [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
    }
    if {[$master getName] eq $bank_cell} {
        if {![regexp {bank[^0-9]*([0-3])} [$inst getName] -> index] || [dict exists $banks $index]} {
            error "floorplan: cannot tell the bank index of [$inst getName]"
        }
        dict set banks $index $inst
    } elseif {[$master isBlock]} {
        error "floorplan: unexpected macro [$inst getName] ([$master getName])"
    } else {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
if {[dict size $banks] != 4} {
    error "floorplan: found [dict size $banks] banks of $bank_cell, expected 4"
}

set bank_master [[dict get $banks 0] getMaster]
set bank_width  [expr {double([$bank_master getWidth])  / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set bank_area   [expr {4 * $bank_width * $bank_height}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline is the one frozen with the RTL, where two banks side by side
# set the width and 53% starting utilization of the scan netlist and banks
# set the height. It stays fixed, so that a change of cell count moves no
# edge, and the measured utilization is only reported.
set die_width    1598.88
set die_height   820.26
set site_width   0.48
set row_height   3.78
set bank_halo    10.0
set margin_x     [expr {10 * $site_width}]
set margin_y     $row_height

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_width - $margin_x}]
set core_y1 [expr {$die_height - $margin_y}]
set die_x1  $die_width
set die_y1  $die_height
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

if {$core_width < 2 * $bank_width + 2 * $bank_halo} {
    error "floorplan: core of $core_width um is too narrow for two banks"
}
set utilization [expr {($cell_area + $bank_area) / ($core_width * $core_height)}]
if {$utilization > 0.55} {
    error [format "floorplan: utilization %.3f of the fixed outline is over 55%%" $utilization]
}

puts [format "floorplan: cell area %.0f um2, banks %.0f um2, utilization %.3f" $cell_area $bank_area $utilization]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_x1 $die_y1]

initialize_floorplan \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site      CoreSite

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# The platform's tracks miss the cells' grid: use 0.48 um across and 0.42 um
# up on every signal layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

apply_settings

# ----------------------------------------------------------------------------
# Bank placement
# ----------------------------------------------------------------------------

# Banks 0 and 1 sit on the north edge in R0, banks 2 and 3 on the south edge
# mirrored, so that every bank's pin edge faces the logic band between them.
set west_x  $core_x0
set east_x  [expr {$core_x1 - $bank_width}]
set north_y [expr {$core_y1 - $bank_height}]
set south_y $core_y0

set placement [dict create \
    0 [list $west_x $north_y R0] \
    1 [list $east_x $north_y R0] \
    2 [list $west_x $south_y MX] \
    3 [list $east_x $south_y MX]]

dict for {index spot} $placement {
    lassign $spot x y orientation
    set inst [dict get $banks $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Logic band and pin side
# ----------------------------------------------------------------------------

set band_y0 [expr {$south_y + $bank_height + $bank_halo}]
set band_y1 [expr {$north_y - $bank_halo}]
set band_middle [expr {($band_y0 + $band_y1) / 2}]

dict for {index inst} $banks {
    set box [$inst getBBox]
    set bank_middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set clock_pin [$inst findITerm A_CLK]
    set pin_box [$clock_pin getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    if {abs($pin_y - $band_middle) >= abs($bank_middle - $band_middle)} {
        error "floorplan: pins of [$inst getName] face away from the logic band (A_CLK at y $pin_y)"
    }
    puts [format "floorplan: bank %d %s at %s, A_CLK at y %.2f faces the band" \
        $index [$inst getName] [$inst getOrient] $pin_y]
}
puts [format "floorplan: logic band y %.2f to %.2f um" $band_y0 $band_y1]

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Rows stop a halo short of each bank, which keeps the pin edge free for
# access and closes the narrow channel between the two banks of a pair.
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo

save_stage floorplan
