# ============================================================================
# integration_timing.tcl  Clock arrivals and port slack for integration
# ============================================================================

# One corner is loaded a session. The timer's pin arrivals take the extreme
# over every loaded corner, so with SS and FF together a fast register would
# be given its slow late arrival.
set corner [expr {[info exists ::env(T1_CORNER)] ? $::env(T1_CORNER) : ""}]

# A figure that can't be measured fails the session, and no report is left.
proc give_up {reason} {
    puts "T1-ERROR $::corner: $reason"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if {$corner ni {ss tt ff}} {
    give_up "T1_CORNER must be ss, tt or ff"
}
foreach name {T1_LIBS T1_TILE_LIB T1_DB T1_SPEF T1_SDC T1_REPORT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        give_up "$name is not set"
    }
}
set model ""
if {[info exists ::env(T1_MODEL_LIB)]} {
    set model [string trim $::env(T1_MODEL_LIB)]
}
foreach file [concat $::env(T1_LIBS) $::env(T1_TILE_LIB) $::env(T1_DB) $::env(T1_SPEF) $::env(T1_SDC) $model] {
    if {![file readable $file] || [file size $file] == 0} {
        give_up "missing or empty input $file"
    }
}

set report $::env(T1_REPORT)
set registers_table [file rootname $report]_registers.tsv
file delete -force $report $registers_table
file mkdir [file dirname $report]
set start [clock seconds]

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
foreach library $::env(T1_LIBS) {
    read_liberty $library
}
read_liberty $::env(T1_TILE_LIB)
read_db $::env(T1_DB)

# The parasitics are read ahead of the constraints, so that an SDC whose
# procedures pick the port reference picks it on the final extraction. The
# hand-off SDC names its register instead.
read_spef $::env(T1_SPEF)
set ::clock_tree_built 1
read_sdc $::env(T1_SDC)

# The tree is built, and constraints written for the block's user, such as
# the hand-off SDC, leave the clock ideal.
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] .. flow top clock_report.tcl]

# ----------------------------------------------------------------------------
# Register arrivals
# ----------------------------------------------------------------------------
# Arrival of the rising edge, midway between early and late, in ps
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
        give_up "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Rising clock tree path of a Liberty view's core_clk pin at an input slew,
# interpolated linearly and extended past the ends of the table
proc tree_path {library type slew} {
    set file [open $library]
    set text [read $file]
    close $file
    set pin [string first {pin("core_clk")} $text]
    if {$pin < 0 || ![regexp -indices -start $pin "timing_type\\s*:\\s*$type\\s*;" $text found]} {
        give_up "$library gives no $type at core_clk"
    }
    if {![regexp -start [lindex $found 1] {cell_rise\(([^)]+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        give_up "$library gives no rising table for $type"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> index]} {
        give_up "$library has no template $template"
    }
    set index  [split $index ,]
    set values [split $values ,]
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last} {incr i} {
        if {$slew <= [lindex $index [expr {$i + 1}]]} break
    }
    lassign [lrange $index $i $i+1] x0 x1
    lassign [lrange $values $i $i+1] y0 y1
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Sinks as the SDC's procedures count them: tiles and clock gates are no
# registers of the top.
set top   [dict create]
set tiles [dict create]
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [string map {\\ ""} [get_full_name $cell]]
    if {[get_property $cell is_macro]} {
        dict set tiles $name $pin
        continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $output is_clock]} {
            set gate 1
        }
    }
    if {!$gate} {
        dict set top $name [arrival $pin]
    }
}

set port_names [port_registers]
set ports [dict filter $top script {name time} {dict exists $port_names $name}]

# A tile's own registers are its clock pin's arrival plus the view's rising
# insertion delay at that pin's slew.
set internal [dict create]
dict for {name pin} $tiles {
    set slew [get_property $pin slew_max_rise]
    dict set internal $name [expr {[arrival $pin] + [tree_path $::env(T1_TILE_LIB) max_clock_tree_path $slew]}]
}

foreach {label found} [list "top registers" $top "port registers" $ports "tile instances" $internal] {
    if {![dict size $found]} {
        give_up "no $label found"
    }
}

# ----------------------------------------------------------------------------
# Port reference
# ----------------------------------------------------------------------------
# The session's own constraints are written out and read back, so that the
# reference and the constrained ports are those the timer holds.
set session_sdc [file rootname $report]_session.sdc
write_sdc $session_sdc
set references [dict create]
set delays [dict create]
set file [open $session_sdc]
while {[gets $file line] >= 0} {
    if {![regexp {^set_(input|output)_delay .* -(min|max) .*\[get_ports \{([^\}]+)\}\]\s*$} $line -> direction side names]} continue
    foreach name $names {
        dict set delays $name $side 1
    }
    if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
        dict set references $pin 1
    }
}
close $file

if {[dict size $references] != 1} {
    give_up "the port delays name [dict size $references] reference registers, not one"
}
set reference [get_pins [lindex [dict keys $references] 0]]
set reference_time [arrival $reference]

# ----------------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------------
# Groups of section 5.1. scan_out is held low by its gate while scan_en is
# held low, so no functional path reaches it and none is expected.
set port_groups {
    req_*               {req_valid* req_opcode* req_rm* req_operand_* req_tile* req_tag*}
    req_accept/req_nack {req_accept* req_nack*}
    res_*               {res_*}
    core_rst_n          {core_rst_n}
    scan_in             {scan_in*}
    scan_out            {scan_out*}
}
set held {scan_out}

set slacks {}
foreach {group patterns} $port_groups {
    set members [get_ports $patterns]
    if {![llength $members]} {
        give_up "no ports match $group"
    }
    foreach member $members {
        set name [get_full_name $member]
        if {![dict exists $delays $name min] || ![dict exists $delays $name max]} {
            give_up "$name of $group lacks a minimum or maximum port delay"
        }
    }
    set direction [expr {[get_property [lindex $members 0] direction] eq "input" ? "-from" : "-to"}]
    foreach {check side} {setup max hold min} {
        set worst ""
        foreach end [find_timing_paths $direction $members -path_delay $side -group_path_count 1 \
                         -endpoint_path_count 1 -sort_by_slack] {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set path "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
            }
        }
        if {$worst eq "" && $group ni $held} {
            give_up "no $check path $direction $group, so the group is unconstrained"
        }
        if {$worst eq ""} {
            lappend slacks [list "$check slack, $group" - "no path"]
        } else {
            lappend slacks [list "$check slack, $group" [format %+.1f $worst] $path]
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc extremes {label found} {
    lassign [summary [dict values $found]] count low mean high
    set sorted [lsort -real -stride 2 -index 1 $found]
    list [list "$label, count" $count ""] \
         [list "$label, min" [format %.1f $low] [lindex $sorted 0]] \
         [list "$label, mean" [format %.1f $mean] ""] \
         [list "$label, max" [format %.1f $high] [lindex $sorted end-1]]
}

set rows [concat [extremes "top registers" $top] [extremes "port registers" $ports] [extremes "tile internal" $internal]]

# The hand-off model is read at 20 ps of clock slew.
foreach type {min_clock_tree_path max_clock_tree_path} {
    if {$model eq ""} {
        lappend rows [list "model $type, rise, 20 ps" - "no model given (T1_MODEL_LIB)"]
    } else {
        lappend rows [list "model $type, rise, 20 ps" [format %.1f [tree_path $model $type 20]] $model]
    }
}

set reference_name [get_full_name $reference]
set top_mean [lindex [summary [dict values $top]] 2]
lappend rows [list "reference register" [format %.1f $reference_time] $reference_name]
lappend rows [list "reference minus top mean" [format %+.2f [expr {$reference_time - $top_mean}]] ""]
set rows [concat $rows $slacks]

set target [open $report.new w]
puts $target [join {corner figure value detail} \t]
foreach row $rows {
    puts $target [join [concat $corner $row] \t]
}
close $target
file rename -force $report.new $report

set target [open $registers_table w]
puts $target [join {instance kind arrival} \t]
dict for {name time} $top {
    puts $target [join [list $name [expr {[dict exists $ports $name] ? "port" : "top"}] [format %.2f $time]] \t]
}
dict for {name time} $internal {
    puts $target [join [list $name tile [format %.2f $time]] \t]
}
close $target

puts "T1 $corner [dict size $top] registers, mean [format %.1f $top_mean] ps, reference $reference_name"
puts "T1-INFO $corner report $report in [expr {[clock seconds] - $start}] s"
exit 0
