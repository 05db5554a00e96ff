# ============================================================================
# synth.tcl
# Synthesis of one level with gatesyn
# ============================================================================
#
# Usage: gatesyn tools/synth.tcl TOP SDC OUTPUT_DIR DONT_USE_LIST SOURCES...

lassign $argv top sdc output_dir dont_use_list
set sources [lrange $argv 4 end]

set timing_libs $env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set bank     RM_IHPSG13_1P_256x64_c2_bm_bist

file mkdir $output_dir
set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The slow corner comes first because it sets the units; the banks come last.
read_liberty $timing_libs/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $timing_libs/${bank}_slow_1p08V_125C.lib

# Wires from the process, not the library's wire load model.
set layout_lef $env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef -tech    $layout_lef/sg13g2_tech.lef
read_lef -library $layout_lef/sg13g2_stdcell.lef
read_lef -library $layout_lef/$bank.lef

set channel [open $dont_use_list r]
set removed [string trim [read $channel]]
close $channel
if {[llength $removed] == 0} {
    error "synth: empty dont-use list $dont_use_list"
}
set_dont_use $removed

# gatesyn bars integrated clock gates from mapping by default; the RTL
# instantiates sg13g2_slgcp_1 behind tmu_clock_gate, so it is freed here.
unset_dont_use sg13g2_slgcp_1

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, so that equivalence pairs them and
# sign-off's structure check finds every register of the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $output_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $output_dir/$top.v
report_results                  > $output_dir/results.rpt
report_cell_usage -flat         > $output_dir/cells.rpt
report_design_area              > $output_dir/area.rpt
report_checks -path_delay max   > $output_dir/timing.rpt
