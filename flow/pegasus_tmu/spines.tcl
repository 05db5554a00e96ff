# ============================================================================
# spines.tcl
# Spine of each top cell, by connectivity
# ============================================================================

# Synthesis keeps the names of registers only, so a unit's own logic carries
# no module prefix. A cell belongs to a unit when it is one of the unit's
# registers, or when every load of every output it drives belongs to the
# unit or is one of its ports. The east spine is the merge, and the rest of
# the top's cells belong to the west spine. No other register joins a unit.
set east_register_pattern {^u_merge[./]}
set register_master_pattern {^sg13g2_(s?df|s?dl[lh]|s?lgcp)}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT"} continue
        if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
        lappend nets $net
    }
    return $nets
}

proc drives_only_members {inst members_name} {
    upvar $members_name members
    set loads 0
    foreach net [output_nets $inst] {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} continue
            set load [$iterm getInst]
            if {![dict exists $members [$load getName]]} {
                return 0
            }
            incr loads
        }
        foreach bterm [$net getBTerms] {
            if {![regexp $::unit_port_pattern [$bterm getName]]} {
                return 0
            }
            incr loads
        }
    }
    expr {$loads > 0}
}

proc driver_insts {inst} {
    set drivers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getIoType] ne "INPUT"} continue
        if {[dict exists $::net_driver [$net getId]]} {
            lappend drivers [dict get $::net_driver [$net getId]]
        }
    }
    return $drivers
}

# Cells of one unit: its registers, and every cell whose outputs reach only
# the unit's cells or the given ports
proc unit_members {block register_pattern port_pattern} {
    set ::net_driver [dict create]
    foreach inst [$block getInsts] {
        foreach net [output_nets $inst] {
            dict set ::net_driver [$net getId] $inst
        }
    }

    set ::unit_port_pattern $port_pattern
    set members [dict create]
    set queue {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[regexp $register_pattern [$inst getName]]} {
            dict set members [$inst getName] 1
            lappend queue {*}[driver_insts $inst]
        }
    }
    foreach bterm [$block getBTerms] {
        if {![regexp $port_pattern [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                lappend queue [$iterm getInst]
            }
        }
    }

    # Walk back from the unit's loads until no driver joins
    while {[llength $queue]} {
        set next {}
        foreach inst $queue {
            set name [$inst getName]
            if {[dict exists $members $name]} continue
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp $::register_master_pattern [$master getName]]} continue
            if {[drives_only_members $inst members]} {
                dict set members $name 1
                lappend next {*}[driver_insts $inst]
            }
        }
        set queue $next
    }
    return $members
}

# The east spine's instance names
proc east_spine_members {block} {
    unit_members $block $::east_register_pattern {^(pix_|scan_out)}
}
