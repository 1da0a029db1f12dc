# Clock gates as cells of the register tree
# A gate over a few registers stands where a leaf buffer would: the tree builder balances its
# branches through the gates, and drives a gate that can drive its flops straight with no buffer
# behind it. Each such gate is given the size whose delay, driving its flops, matches a leaf
# buffer's before the tree is built, and is sized again once the tree stands, so that its flops'
# arrival matches that of the flops under the leaf buffers beside it at SS and FF.

# Gates that drive flops alone, at most leaf_gate_limit of them; larger gates (the rotators'
# ingress gates) keep a tree of their own below them
set leaf_gate_limit 24
set leaf_gate_masters {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
    ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}

# First sizes by the Liberty estimate (run r19): within 2 ps of a BUFx12_L leaf at SS and FF
set leaf_gate_start {12 ICGx5_ASAP7_75t_R 24 ICGx5_ASAP7_75t_L}

proc leaf_gates {} {
    global leaf_gate_limit
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm GCLK] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set flops {}
        set plain 1
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $inst} {
                continue
            }
            if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                set plain 0
                break
            }
            lappend flops $iterm
        }
        if {$plain && [llength $flops] > 0 && [llength $flops] <= $leaf_gate_limit} {
            lappend gates [list $inst $flops]
        }
    }
    return $gates
}

proc gate_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
        error "clock gates: no clock arrival at [get_full_name $pin] at $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc size_gates_before_tree {gates} {
    global leaf_gate_start
    set sizes [dict create]
    foreach gate $gates {
        lassign $gate inst flops
        foreach {most master} $leaf_gate_start {
            if {[llength $flops] <= $most} {
                break
            }
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
        dict incr sizes $master
    }
    puts "clock gates before the tree: [join [lmap {master count} $sizes {format "%s %d" $master $count}] {, }]"
}

# Flops under the leaf buffers that share a gate's clock net, a few of them
proc gate_siblings {inst} {
    set siblings {}
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^BUF} [[$cell getMaster] getName]]} {
            continue
        }
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal] && [string match SDF* [[[$load getInst] getMaster] getName]]} {
                    lappend siblings [sta::db_to_sta_pin $load]
                    break
                }
            }
        }
        if {[llength $siblings] >= 6} {
            break
        }
    }
    return $siblings
}

# Once the tree stands: each gate sized so that its flops' arrival matches its siblings' at the
# worse of SS and FF, among masters whose output slew at SS stays within the tree's aim. A gate
# with no leaf buffer beside it keeps its size.
proc size_gates {gates max_slew} {
    global leaf_gate_masters
    set db [ord::get_db]
    set sizes [dict create]
    set errors {}
    set alone 0
    foreach gate $gates {
        lassign $gate inst flops
        set siblings [gate_siblings $inst]
        if {[llength $siblings] == 0} {
            incr alone
            dict incr sizes [[$inst getMaster] getName]
            continue
        }
        set probe [sta::db_to_sta_pin [lindex $flops 0]]
        set target_slow [mean_of [lmap pin $siblings {gate_arrival $pin slow}]]
        set target_fast [mean_of [lmap pin $siblings {gate_arrival $pin fast}]]
        set best [[$inst getMaster] getName]
        set best_error inf
        foreach master $leaf_gate_masters {
            $inst swapMaster [$db findMaster $master]
            if {[get_property [get_pins [$inst getName]/GCLK] slew_max] > $max_slew} {
                continue
            }
            set error [expr {max(abs([gate_arrival $probe slow] - $target_slow), \
                abs([gate_arrival $probe fast] - $target_fast))}]
            if {$error < $best_error} {
                set best $master
                set best_error $error
            }
        }
        $inst swapMaster [$db findMaster $best]
        dict incr sizes $best
        if {$best_error ne "inf"} {
            lappend errors $best_error
        }
    }
    puts "clock gates sized: [join [lmap {master count} $sizes {format "%s %d" $master $count}] {, }]; $alone\
        with no leaf buffer beside them kept their size"
    if {[llength $errors] > 0} {
        puts [format "clock gates: flops' arrival within %.1f ps of their siblings' (mean %.1f ps) at the\
            worse corner" [tcl::mathfunc::max {*}$errors] [mean_of $errors]]
    }
}
