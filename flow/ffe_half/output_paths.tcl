proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "[$net getName] has no driver"
}

# {register inverter buffer} of each dac_data bit, in bit order
proc output_paths {} {
    set block [ord::get_db_block]
    set paths {}
    foreach name [lsort -dictionary [lmap port [get_ports dac_data*] { get_full_name $port }]] {
        set buffer [driver_of [[$block findBTerm $name] getNet]]
        set inverter [driver_of [[$buffer findITerm A] getNet]]
        set register [driver_of [[$inverter findITerm A] getNet]]
        if {![string match INV* [[$inverter getMaster] getName]] || ![string match SDFH* [[$register getMaster] getName]]} {
            error "$name is not driven through register, inverter and buffer"
        }
        lappend paths [list $register $inverter $buffer]
    }
    return $paths
}
