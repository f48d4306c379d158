# ============================================================================
# clock_report.tcl  Clock arrival at top registers and tile internals
# ============================================================================

# Port registers: the first register behind each request input and the
# last register ahead of each decision and result output.
proc port_registers {} {
    set names [dict create]
    set inputs  [get_ports {req_valid* req_opcode* req_rm* req_operand_* req_tile* req_tag*}]
    set outputs [get_ports {req_accept* req_nack* res_*}]
    foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
        set name [get_full_name $pin]
        set slash [string last / $name]
        if {$slash > 0} {
            dict set names [string map {\\ ""} [string range $name 0 [expr {$slash - 1}]]] 1
        }
    }
    return $names
}

# Insertion delay of the tile's timing view at a clock slew: the rising
# max_clock_tree_path table of its clock pin, interpolated linearly.
proc tile_insertion {library slew} {
    set file [open $library]
    set text [read $file]
    close $file
    set start [string first {pin("core_clk")} $text]
    set arc   [string first {max_clock_tree_path} $text $start]
    if {$start < 0 || $arc < 0} {
        error "$library gives no insertion delay for core_clk"
    }
    regexp -start $arc {cell_rise\(([^)]+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    regexp $pattern $text -> index
    set index  [split $index ,]
    set values [split $values ,]
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last} {incr i} {
        if {$slew <= [lindex $index [expr {$i + 1}]]} break
    }
    if {$i == $last} {
        set i [expr {$last - 1}]
    }
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc summary {values} {
    set count [llength $values]
    if {$count == 0} {
        return [list 0 0 0 0]
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    list $count [tcl::mathfunc::min {*}$values] [expr {$sum / $count}] [tcl::mathfunc::max {*}$values]
}

# Late clock arrival at every setup check, corner by corner: top flops at
# their clock pins, tiles at their internal registers (the pin arrival plus
# the insertion delay of the tile's timing view of that corner, taken at the
# worst slew over the loaded corners). Port registers must lie within
# port_window of their own mean.
proc report_clock_arrival {name} {
    set block [ord::get_db_block]
    set tiles [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set tiles [string map {\\ ""} [$inst getName]] 1
        }
    }
    set ports [port_registers]

    set report [open $::build/reports/${name}_clock.rpt w]
    puts $report [format "%-6s %-22s %7s %9s %9s %9s %9s" corner sinks count "min ps" "mean ps" "max ps" "spread"]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        array unset seen
        set top  {}
        set port {}
        set tile {}
        set ends [find_timing_paths -path_delay max -scenes $corner -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 1e9]
        foreach end $ends {
            if {![$end is_check] || [$end is_output_delay]} continue
            set pin  [get_full_name [$end pin]]
            set inst [string map {\\ ""} [string range $pin 0 [expr {[string last / $pin] - 1}]]]
            if {[info exists seen($inst)]} continue
            set seen($inst) 1
            set arrival [sta::time_sta_ui [$end target_clk_delay]]
            if {[dict exists $tiles $inst]} {
                set clock_pin [get_pins $inst/core_clk]
                set slew [get_property $clock_pin slew_max_rise]
                set view [expr {[llength $::corners] > 1 ? [tile_view [string toupper $corner]] : $::env(TILE_LIB)}]
                lappend tile [expr {$arrival + [tile_insertion $view $slew]}]
            } else {
                lappend top $arrival
                if {[dict exists $ports $inst]} {
                    lappend port [list $inst $arrival]
                }
            }
        }
        set port_values [lmap entry $port {lindex $entry 1}]
        foreach {label values} [list "top registers" $top "port registers" $port_values "tile internal" $tile] {
            lassign [summary $values] count low mean high
            puts $report [format "%-6s %-22s %7d %9.1f %9.1f %9.1f %9.1f" $corner $label $count $low $mean $high \
                [expr {$high - $low}]]
        }
        set top_mean  [lindex [summary $top] 2]
        set tile_mean [lindex [summary $tile] 2]
        set port_mean [lindex [summary $port_values] 2]
        set outside 0
        foreach entry $port {
            if {abs([lindex $entry 1] - $port_mean) > $::port_window} {
                incr outside
            }
        }
        puts $report [format "%-6s %-22s %9.1f ps" $corner "top minus tile mean" [expr {$top_mean - $tile_mean}]]
        puts $report [format "%-6s %-22s %9d of %d beyond %s ps" $corner "port window" $outside [llength $port] $::port_window]
        puts $report ""
    }
    close $report
}
