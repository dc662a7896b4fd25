source [file dirname [file normalize [info script]]]/../txffe/pre_cts.tcl

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# SRAM gates
# Each SRAM clock pin is behind a gate of its own. The gate is taken off the tree here and hung on
# the register tree once it is built, in the place of the SRAM's clock buffer, so that the tree
# balances the SRAM's pin and the gate is tapped earlier by its own delay.
set block [ord::get_db_block]
set ::sram_gates {}
foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set gate [driver_of $net]
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            continue
        }
        set clock [[[$gate findITerm CLK] getNet] getName]
        if {$clock ni {core_clk cap_clk}} {
            error "SRAM gate [$gate getName] is clocked from $clock"
        }
        lappend ::sram_gates [list $gate $clock]
        [$gate findITerm CLK] disconnect
    }
}
puts "sram gates: [llength $::sram_gates]"
if {[llength $::sram_clock_pins] != 0} {
    error "[llength $::sram_clock_pins] SRAM clock pins without a gate"
}

# register gates
# The trees behind the gates are built first. The tree of each clock is then built on the three
# clock nets alone, and balances each gate by the latency of the tree behind it.
set gated {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [$clock getName] ni {core_clk cap_clk reg_clk}} {
        continue
    }
    lappend gated [[[$inst findITerm GCLK] getNet] getName]
}
puts "register gates: [llength $gated]"
if {[llength $gated] > 0} {
    log_cmd clock_tree_synthesis {*}[string map [list "-clk_nets {core_clk cap_clk reg_clk}" "-clk_nets {$gated}"] $::env(CTS_ARGS)]
}
