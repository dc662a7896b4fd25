# nets of the routed netlist found by their function
# The netlist keeps register names but not the names of the RTL's wires, so a term such as the
# access start is found by simulating the cone above named registers with random values and
# comparing each net with the term, in either polarity.

set ::vectors 384

proc instance_of {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set inst_name [string map {\\ ""} [$inst getName]]
        if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] registers match $name"
    }
    return [lindex $found 0]
}

# a register's QN net, which holds the complement of its RTL value
proc register_net {name} {
    set net [[[instance_of $name] findITerm QN] getNet]
    if {$net eq "NULL"} {
        error "$name drives no net"
    }
    return $net
}

# cell functions, as Tcl expressions over the pin names
proc cell_function {master output} {
    set key [$master getName]/$output
    if {![info exists ::functions($key)]} {
        set pins [get_lib_pins -quiet */[$master getName]/$output]
        if {![llength $pins]} {
            error "no library pin [$master getName]/$output"
        }
        set text [get_property [lindex $pins 0] function]
        if {$text eq ""} {
            set ::functions($key) ""
        } else {
            set text [string map {* " && " + " || " ! " !"} $text]
            set ::functions($key) [regsub -all {\m([A-Z][A-Za-z0-9]*)\M} $text {$v(\1)}]
        }
    }
    return $::functions($key)
}

# values of every net that the named sources decide, for each vector
# sources: net and Tcl expression over the variables in values(VARIABLE,INDEX)
proc simulate {sources values depth} {
    upvar $values given
    set known {}
    foreach {net formula} $sources {
        set bits {}
        for {set i 0} {$i < $::vectors} {incr i} {
            set expression [regsub -all {\m([a-z][a-z0-9_]*)\M} $formula "\$given(\\1,$i)"]
            lappend bits [expr $expression]
        }
        dict set known $net $bits
    }
    set frontier [dict keys $known]
    for {set level 0} {$level < $depth} {incr level} {
        set gates {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set inst [$iterm getInst]
                    if {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
                        dict set gates $inst 1
                    }
                }
            }
        }
        set frontier {}
        foreach inst [dict keys $gates] {
            set inputs {}
            set output ""
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                if {[$iterm isInputSignal]} {
                    lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
                } elseif {[$iterm isOutputSignal]} {
                    set output $iterm
                }
            }
            if {$output eq "" || [$output getNet] eq "NULL" || [dict exists $known [$output getNet]]} {
                continue
            }
            set ready 1
            foreach {pin net} $inputs {
                if {$net eq "NULL" || ![dict exists $known $net]} {
                    set ready 0
                }
            }
            if {!$ready} {
                continue
            }
            set function [cell_function [$inst getMaster] [[$output getMTerm] getName]]
            if {$function eq ""} {
                continue
            }
            set bits {}
            for {set i 0} {$i < $::vectors} {incr i} {
                foreach {pin net} $inputs {
                    set v($pin) [lindex [dict get $known $net] $i]
                }
                lappend bits [expr $function ? 1 : 0]
            }
            dict set known [$output getNet] $bits
            lappend frontier [$output getNet]
        }
    }
    return $known
}

# the nets equal to a term, and those equal to its complement
proc find_term {known values formula} {
    upvar $values given
    set bits {}
    set inverse {}
    for {set i 0} {$i < $::vectors} {incr i} {
        set expression [regsub -all {\m([a-z][a-z0-9_]*)\M} $formula "\$given(\\1,$i)"]
        set bit [expr $expression ? 1 : 0]
        lappend bits $bit
        lappend inverse [expr {!$bit}]
    }
    set true {}
    set complement {}
    dict for {net signature} $known {
        if {$signature eq $bits} {
            lappend true $net
        } elseif {$signature eq $inverse} {
            lappend complement $net
        }
    }
    return [list $true $complement]
}

# nets equal to an AND of literals over the given variables, each literal at its value in the
# assignment, which every other variable leaves unchanged: the cubes that contain it
proc find_cubes {known values variables others assignment} {
    upvar $values given
    set found {}
    dict for {net signature} $known {
        foreach polarity {1 0} {
            set ones [lsearch -all -exact $signature $polarity]
            if {[llength $ones] < 8 || [llength $ones] == $::vectors} {
                continue
            }
            set cube {}
            set fits 1
            foreach variable $variables {
                set seen [lsort -unique [lmap i $ones {set given($variable,$i)}]]
                if {[llength $seen] == 1} {
                    if {$seen != [dict get $assignment $variable]} {
                        set fits 0
                        break
                    }
                    lappend cube $variable
                }
            }
            foreach variable $others {
                if {[llength [lsort -unique [lmap i $ones {set given($variable,$i)}]]] == 1} {
                    set fits 0
                }
            }
            if {!$fits || ![llength $cube]} {
                continue
            }
            for {set i 0} {$i < $::vectors && $fits} {incr i} {
                set all 1
                foreach variable $cube {
                    if {$given($variable,$i) != [dict get $assignment $variable]} {
                        set all 0
                        break
                    }
                }
                if {$all != ([lindex $signature $i] == $polarity)} {
                    set fits 0
                }
            }
            if {$fits} {
                lappend found [list $net $polarity $cube]
            }
        }
    }
    return [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 2]] - [llength [lindex $b 2]]}}}} $found]
}
