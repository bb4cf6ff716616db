# ==============================================================================
# macro_groups.tcl : staging and read-ahead SRAM groups by connectivity
# ==============================================================================

proc sram_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::sram_master} { lappend found $inst }
    }
    return $found
}

# The read-ahead group is the one whose din0 pins are reached from axi_rdata.
proc din0_reached_from {port_pattern depth} {
    set block [ord::get_db_block]
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[string match $port_pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    set seen [dict create]
    set reached [dict create]
    for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} {
                    if {[string match din0* [[$iterm getMTerm] getName]]} { dict set reached [$inst getName] $inst }
                    continue
                }
                if {[dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set nets $next
    }
    return [dict values $reached]
}

# Staging and read-ahead instance names, each list in name order.
proc sram_groups {} {
    set srams [sram_instances]
    if {[llength $srams] != 8} { error "expected 8 $::sram_master instances, found [llength $srams]" }
    set ahead_insts [din0_reached_from axi_rdata* 12]
    if {[llength $ahead_insts] != 4} {
        error "axi_rdata reaches the din0 pins of [llength $ahead_insts] SRAMs, expected 4"
    }
    set ahead_names [lsort -dictionary [lmap inst $ahead_insts { $inst getName }]]
    set staging_names {}
    foreach inst $srams {
        if {[$inst getName] ni $ahead_names} { lappend staging_names [$inst getName] }
    }
    return [list [lsort -dictionary $staging_names] $ahead_names]
}

# Nets from the SRAM read ports to their capture flops
proc read_data_nets {} {
    set nets {}
    foreach inst [sram_instances] {
        foreach iterm [$inst getITerms] {
            if {[string match dout1* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $nets
}
