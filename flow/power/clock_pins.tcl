# Clock pin power of every flop of one level: POWER_DIR=... OUT_FILE=...
#   [LIBS="..." ODB_FILE=... SPEF_FILE=... ACTIVITY_FILE=... PORTS_SDC=...]
#
# POWER_DIR is a level's sign-off folder. The libraries, database, parasitics and activity are the
# ones that sign-off's power script (POWER_DIR/power/power.tcl) read, taken from the lines that
# name them, and the port drivers and loads are its ports.sdc beside it; each may be given instead.
# Each flop's power is reported twice: as the activity gives it, which is sign-off's own figure,
# and then with the activity of every data, scan and output pin (all pins but the register clock)
# set to zero at its own duty, so that what remains is the part of its clock pin. The clock gates
# (ICG) are reported in the same way: as annotated, then closed (ENA, SE and GCLK still, ENA low).
# Each row also names the driver of the clock pin's net, the count of pins that it loads and the
# net's pin and wire capacitance (report_net, the larger figure), for a flop's share of the leaf
# clock wire, and the clock pin's own capacitance in Liberty. GATE_MASTERS="ICGx5_ASAP7_75t_R ..."
# also puts each named master in place of every clock gate in turn and reports it (kind master),
# as annotated and closed, on the same nets and activity; the database on disk is not changed.
# Any missing input, unparsed naming line, or flop pin that the activity file leaves without a
# figure stops the script with a message.

proc ::power_fail {message} {
    puts "Error: $message"
    exit 1
}

proc ::power_file {path what} {
    if {$path eq "" || ![file isfile $path] || ![file readable $path]} {
        ::power_fail "no $what at '$path'"
    }
    return [file normalize $path]
}

# The four naming lines of sign-off's power script. Each must be there once, as a quoted path
# or a list of quoted paths; any other shape is an unparsed line.
proc ::power_signoff_inputs {script} {
    set stream [open $script]
    set lines [split [read $stream] \n]
    close $stream
    set found [dict create]
    set number 0
    foreach line $lines {
        incr number
        if {![regexp {^set ::so::(libs|odb|spef|annotate)(\s|$)} $line -> key]} {
            continue
        }
        if {[dict exists $found $key]} {
            ::power_fail "$script line $number: ::so::$key is named twice"
        }
        if {$key eq "libs"} {
            if {![regexp {^set ::so::libs \[list((?: "[^"\[\]$\\]+")+)\]$} $line -> words]} {
                ::power_fail "$script line $number: unparsed line: $line"
            }
            dict set found libs [regexp -all -inline {[^" ]+} $words]
        } else {
            if {![regexp "^set ::so::$key \"(\[^\"\\\[\\\]\$\\\\\]+)\"$" $line -> path]} {
                ::power_fail "$script line $number: unparsed line: $line"
            }
            dict set found $key $path
        }
    }
    foreach key {libs odb spef annotate} {
        if {![dict exists $found $key]} {
            ::power_fail "$script names no ::so::$key"
        }
    }
    return $found
}

proc ::power_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

if {[catch {

if {![info exists ::env(POWER_DIR)] || ![info exists ::env(OUT_FILE)]} {
    ::power_fail "POWER_DIR (a level's sign-off folder) and OUT_FILE must be given"
}
set power_dir [file normalize $::env(POWER_DIR)]
set out_file [file normalize $::env(OUT_FILE)]
set named [dict create libs {} odb "" spef "" annotate ""]
if {[info exists ::env(LIBS)] && [info exists ::env(ODB_FILE)] && [info exists ::env(SPEF_FILE)]
        && [info exists ::env(ACTIVITY_FILE)]} {
    puts "CLOCK PINS inputs from the environment"
} else {
    set named [::power_signoff_inputs [::power_file $power_dir/power/power.tcl "sign-off power script"]]
    puts "CLOCK PINS inputs from $power_dir/power/power.tcl"
}
set libs [::power_env LIBS [dict get $named libs]]
set odb [::power_file [::power_env ODB_FILE [dict get $named odb]] database]
set spef [::power_file [::power_env SPEF_FILE [dict get $named spef]] parasitics]
set activity [::power_file [::power_env ACTIVITY_FILE [dict get $named annotate]] "activity file"]
set ports [::power_file [::power_env PORTS_SDC $power_dir/power/ports.sdc] "port drivers and loads (ports.sdc)"]
if {[llength $libs] == 0} {
    ::power_fail "no Liberty file is named"
}
foreach lib $libs {
    read_liberty [::power_file $lib Liberty]
}
read_db $odb
set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
if {$divider eq ""} {
    ::power_fail "$spef has no DIVIDER line"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports
namespace eval ::so {}
source $activity

proc ::plain {object} { string map {\\ {}} [get_full_name $object] }

# Flops (a pin that clocks a register) and clock gates, with the pins to be stilled
set flops {}
set gates {}
foreach inst [sta::network_leaf_instances] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} {
        continue
    }
    set clock ""
    set others {}
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        set port [$pin liberty_port]
        if {[string match ICG* [get_property $inst ref_name]] && [get_property $port name] eq "CLK"} {
            set clock $pin
        } elseif {[get_property $port is_register_clock]} {
            set clock $pin
        } else {
            lappend others $pin
        }
    }
    if {$clock eq ""} {
        continue
    }
    # The duties are read here, before any is set: a query after a change would propagate the
    # activity of the whole design again, once for each pin.
    set stilled {}
    foreach pin [list $clock {*}$others] {
        lassign [get_property $pin activity] density duty origin
        if {$origin ne "user"} {
            ::power_fail "the activity file gives no figure for [::plain $pin]"
        }
        if {$pin ne $clock} {
            lappend stilled [list $pin $duty]
        }
    }
    set others $stilled
    if {[string match ICG* [get_property $inst ref_name]]} {
        lappend gates [list $inst $clock $others]
    } else {
        lappend flops [list $inst $clock $others]
    }
}
if {[llength $flops] == 0} {
    ::power_fail "no flop found in $odb"
}

# The clock pin's net: its driver and the count of pins that it loads
set drivers [dict create]
proc ::clock_driver {pin} {
    set net [$pin net]
    set key [get_full_name $net]
    if {![dict exists $::drivers $key]} {
        set driver ""
        set loads 0
        foreach other [get_pins -quiet -of_objects $net] {
            if {[get_property $other direction] eq "output"} {
                set driver [::plain [$other instance]]
            } else {
                incr loads
            }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "input"} {
                set driver "port:[::plain $port]"
            }
        }
        if {$driver eq ""} {
            ::power_fail "the clock net [::plain $net] has no driver"
        }
        sta::redirect_string_begin
        report_net -digits 6 $key
        set report [sta::redirect_string_end]
        set caps {}
        # One figure, or the least and the greatest joined by '-'
        foreach what {Pin Wire} {
            if {![regexp "\n *$what capacitance: (\\S+)" $report -> figures]
                    || ![string is double -strict [set high [lindex [split $figures -] end]]]} {
                ::power_fail "report_net gives no $what capacitance for the clock net $key"
            }
            lappend caps [expr {1e3 * $high}]
        }
        dict set ::drivers $key [list $driver $loads {*}$caps]
    }
    return [dict get $::drivers $key]
}

# The capacitance of a clock pin in Liberty, in fF (the commands' unit is pF)
proc ::pin_ff {pin} {
    set value [get_property [$pin liberty_port] capacitance]
    if {![string is double -strict $value]} {
        ::power_fail "Liberty gives no capacitance for [::plain $pin]"
    }
    return [expr {1e3 * $value}]
}

# Each master of GATE_MASTERS in place of every clock gate: {master instance power}
set masters [::power_env GATE_MASTERS ""]
proc ::master_power {scene} {
    set found {}
    # One master at a time in the place of every gate, so that the power is computed once a master
    foreach master $::masters {
        if {[llength [get_lib_cells -quiet */$master]] == 0} {
            ::power_fail "GATE_MASTERS: no Liberty cell $master"
        }
        set own {}
        foreach row $::gates {
            set escaped [string map {[ \\[ ] \\]} [::plain [lindex $row 0]]]
            lappend own $escaped [get_property [lindex $row 0] ref_name]
            replace_cell [get_cells $escaped] $master
        }
        foreach {escaped cell} $own {
            lappend found [list $master [string map {\\ {}} $escaped] \
                [sta::instance_power [get_cells $escaped] $scene] [::pin_ff [get_pins $escaped/CLK]]]
        }
        foreach {escaped cell} $own {
            replace_cell [get_cells $escaped] $cell
        }
    }
    return $found
}

# Each clock pin's net and capacitance, read before any master takes a gate's place
set nets [dict create]
foreach row [concat $flops $gates] {
    lassign $row inst clock
    dict set nets [::plain $inst] [list {*}[::clock_driver $clock] [::pin_ff $clock]]
}

# First as annotated, then stilled
set scene [sta::cmd_scene]
set before [dict create]
foreach row [concat $flops $gates] {
    set inst [lindex $row 0]
    dict set before [::plain $inst] [sta::instance_power $inst $scene]
}
set masters_before [::master_power $scene]
foreach row $flops {
    foreach still [lindex $row 2] {
        sta::set_power_pin_activity [lindex $still 0] 0 [lindex $still 1]
    }
}
foreach row $gates {
    foreach still [lindex $row 2] {
        sta::set_power_pin_activity [lindex $still 0] 0 0
    }
}

set masters_after [::master_power $scene]

set table [open $out_file w]
puts $table [join {instance cell kind driver driver_loads driver_pin_ff driver_wire_ff clock_pin_ff
    internal_w switching_w leakage_w total_w clock_internal_w clock_switching_w clock_leakage_w clock_total_w} \t]
foreach {kind rows} [list flop $flops gate $gates] {
    foreach row $rows {
        lassign $row inst clock
        set name [::plain $inst]
        set after [sta::instance_power $inst $scene]
        if {[llength $after] != 4 || [llength [dict get $before $name]] != 4} {
            ::power_fail "no power figure for $name"
        }
        puts $table [join [list $name [get_property $inst ref_name] $kind {*}[dict get $nets $name] \
            {*}[dict get $before $name] {*}$after] \t]
    }
}
foreach first $masters_before second $masters_after {
    lassign $first master name power pin_ff
    puts $table [join [list $name $master master {*}[lrange [dict get $nets $name] 0 end-1] $pin_ff {*}$power {*}[lindex $second 2]] \t]
}
close $table
puts "CLOCK PINS [llength $flops] flops, [llength $gates] clock gates, [dict size $::drivers] clock nets, [llength $masters_before] gate masters in place"

} message]} {
    puts "Error: $message"
    exit 1
}
puts "CLOCK PINS FINISHED"
