# ============================================================================
# antenna_check.tcl
# OpenROAD's antenna check of a routed DEF, for the ECO's diodes
# ============================================================================

# The sign-off's antenna check is OpenROAD's. The router's own check read
# 152 on a net into a pipe pin where OpenROAD's read 237 against a limit of
# 200 (R27), so the top's ECO asks OpenROAD which pins break a rule. Inputs
# from the environment: ANTENNA_DEF, ANTENNA_LEFS and ANTENNA_REPORT.

foreach name {ANTENNA_DEF ANTENNA_LEFS ANTENNA_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "antenna_check: FAIL: $name is not set"
        exit 1
    }
}
foreach lef $::env(ANTENNA_LEFS) {
    read_lef $lef
}
read_def $::env(ANTENNA_DEF)
set violations [check_antennas -report_file $::env(ANTENNA_REPORT)]
puts "antenna_check: $violations nets break a rule"
