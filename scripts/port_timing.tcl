# ============================================================================
# port_timing.tcl  Port constraints and clock-to-output of one view
# ============================================================================

set design  $::env(PORT_DESIGN)
set context $::env(PORT_CONTEXT)
set mode    $::env(PORT_MODE)
set table   $::env(PORT_TABLE)

# A session that stops early leaves no table, so the comparison fails.
file delete -force $table
file mkdir [file dirname $table]

proc give_up {reason} {
    puts "PORT-ERROR $::design $::context $::mode: $reason"
    exit 1
}

foreach file [concat $::env(PORT_LIBS) $::env(PORT_NETLISTS)] {
    if {![file readable $file] || [file size $file] == 0} {
        give_up "missing or empty input $file"
    }
}

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------
foreach library $::env(PORT_LIBS) {
    read_liberty $library
}

# The model is timed as one instance in a wrapper whose ports are those of
# the block's netlist, so both contexts name the same ports.
if {$context eq "model"} {
    set source [open [lindex $::env(PORT_NETLISTS) 0]]
    set names {}
    set declarations {}
    set connections {}
    set inside 0
    while {[gets $source line] >= 0} {
        if {!$inside} {
            set inside [regexp "^module\\s+$design\\s*\\(" $line]
            continue
        }
        if {[regexp {^\s*(input|output|inout)\s*(\[[0-9]+:[0-9]+\])?\s*(\S+)\s*;\s*$} $line -> direction range name]} {
            lappend names $name
            lappend declarations "$direction $range $name;"
            lappend connections ".$name\($name\)"
        } elseif {[llength $connections] && [string trim $line] ne ""} {
            break
        }
    }
    close $source
    if {![llength $connections]} {
        give_up "no ports of module $design in [lindex $::env(PORT_NETLISTS) 0]"
    }
    set wrapper [file rootname $table].v
    set target [open $wrapper w]
    puts $target "module ${design}_model ([join $names {, }]);"
    puts $target [join $declarations \n]
    puts $target "$design u_model ([join $connections {, }]);"
    puts $target "endmodule"
    close $target
    read_verilog $wrapper
    if {[catch {link_design ${design}_model} message]} {
        give_up "link failed: $message"
    }
    if {[get_property [get_cells u_model] is_hierarchical]} {
        give_up "$design resolved to a netlist, not to its Liberty model"
    }
} else {
    foreach netlist $::env(PORT_NETLISTS) {
        read_verilog $netlist
    }
    if {[catch {link_design $design} message]} {
        give_up "link failed: $message"
    }

    # Each entry is a SPEF file, or INSTANCE_PATTERN=FILE for block copies.
    set annotated 0
    foreach entry $::env(PORT_SPEFS) {
        if {[regexp {^([^=]+)=(.+)$} $entry -> pattern spef]} {
            set blocks [get_cells -hierarchical -filter "ref_name == $pattern"]
            if {![llength $blocks]} {
                give_up "no instance of $pattern for $spef"
            }
            foreach block $blocks {
                if {![get_property $block is_hierarchical]} {
                    give_up "[get_full_name $block] is not resolved to its netlist"
                }
                if {[catch {read_spef -path [get_full_name $block] $spef} message]} {
                    give_up "parasitics of [get_full_name $block]: $message"
                }
                incr annotated
            }
        } elseif {[catch {read_spef $entry} message]} {
            give_up "parasitics $entry: $message"
        } else {
            incr annotated
        }
    }
    if {!$annotated} {
        give_up "no parasitics were read, and a netlist without wires times too well"
    }
    puts "PORT-INFO $design $context $mode parasitics read $annotated times"
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
# Every port is timed from or to the clock's edge at core_clk, with no
# uncertainty, so the figures are the view's own constraints and delays.
set period [expr {$mode eq "shift" ? 10000 : 952}]
create_clock -name core_clk -period $period [get_ports core_clk]
set_propagated_clock [all_clocks]
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

set_driving_cell -lib_cell $::env(PORT_DRIVER) -pin Y [all_inputs]
set_load $::env(PORT_LOAD) [all_outputs]

foreach {check factor} $::env(PORT_DERATES) {
    set_timing_derate -$check -cell_delay $factor
    set_timing_derate -$check -net_delay  $factor
}

set data_inputs [all_inputs -no_clocks]
set_input_delay  0 -clock core_clk $data_inputs
set_output_delay 0 -clock core_clk [all_outputs]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
# Inputs give the setup and hold constraint at the pin, outputs the latest
# and earliest clock-to-output. A port that no path reaches gives "-".
proc figure {port property} {
    set value [get_property $port $property]
    if {$value eq "" || abs($value) > 1e20} {
        return "-"
    }
    return $value
}

set start [clock seconds]
set rows {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "core_clk"} continue
    set direction [get_property $port direction]
    set late  [figure $port slack_max]
    set early [figure $port slack_min]
    set sign   [expr {$direction eq "input" ? -1 : 1}]
    set first  [expr {$late  eq "-" ? "-" : [format %.2f [expr {$period - $late}]]}]
    set second [expr {$early eq "-" ? "-" : [format %.2f [expr {$sign * $early}]]}]
    lappend rows [join [list $name $direction $first $second] \t]
}

set target [open $table.new w]
puts $target [join {port direction late early} \t]
puts $target [join $rows \n]
close $target
file rename -force $table.new $table
puts "PORT-INFO $design $context $mode [llength $rows] ports in [expr {[clock seconds] - $start}] s"
exit 0
