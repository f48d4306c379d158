#!/usr/bin/env tclsh
# ============================================================================
# prepare.tcl  Netlist copy and job file for eqcheck
# ============================================================================

array set option {
    -top "" -netlist "" -dir "" -clock "" -reset "" -reset_cycles 2
    -hold "" -remove_ports "" -tie_box_inputs "" -golden_x free -libs "" -threads 4 -budget 900
    -unset_registers "" -control_rule ""
}
foreach {name value} $argv {
    if {![info exists option($name)]} {
        puts stderr "prepare.tcl: unknown option $name"
        exit 2
    }
    set option($name) $value
}
foreach name {-top -netlist -dir -clock -reset -libs} {
    if {$option($name) eq ""} {
        puts stderr "prepare.tcl: $name is required"
        exit 2
    }
}

proc slurp {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# ----------------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------------
# Scan outputs leave the port list and become plain wires, because the
# reference has them removed as well. Cells with no connection at all (taps,
# fill, decap) are dropped, since the libraries hold no view of them.
set text [slurp $option(-netlist)]
set top  $option(-top)

set header_start [string first "module $top " $text]
if {$header_start < 0} {
    set header_start [string first "module $top\(" $text]
}
if {$header_start < 0} {
    puts stderr "prepare.tcl: module $top not found in $option(-netlist)"
    exit 2
}
set header_end [string first ";" $text $header_start]
set header     [string range $text $header_start $header_end]

foreach port $option(-remove_ports) {
    set before $header
    regsub -- "\[ \t\n\]*,\[ \t\n\]*$port\[ \t\n\]*\\)" $header ")" header
    regsub -- "(\\(\[ \t\n\]*)$port\[ \t\n\]*,\[ \t\n\]*" $header {\1} header
    regsub -- ",\[ \t\n\]*$port\[ \t\n\]*," $header "," header
    if {$header eq $before} {
        puts stderr "prepare.tcl: port $port not in the header of $top"
        exit 2
    }
}
set text [string replace $text $header_start $header_end $header]

foreach port $option(-remove_ports) {
    set count [regsub -all -line -- "^(\[ \t\]*)output(\[ \t\]+(\\\[\[^\]\]*\\\]\[ \t\]*)?$port\[ \t\]*;)" \
        $text {\1wire\2} text]
    if {$count != 1} {
        puts stderr "prepare.tcl: declaration of output $port not found once"
        exit 2
    }
}

set dropped [regsub -all -line -- {^[ \t]*[A-Za-z_][A-Za-z0-9_$]*[ \t]+[^ \t(]+[ \t]*\(\)[ \t]*;[ \t]*\n} $text "" text]

# ----------------------------------------------------------------------------
# Box inputs tied low
# ----------------------------------------------------------------------------
# Scan stitching at the top drives the tiles' scan_in pins from its own
# chain segments, which the RTL lacks. With scan_en held low no tile output
# depends on scan_in, so those pins are tied low in both designs.
proc box_input_width {boxes box pin} {
    set text [slurp $boxes]
    set start [string first "module $box" $text]
    set end   [string first "endmodule" $text $start]
    if {$start < 0 || ![regexp -- "input\\s+(\\\[(\\d+):(\\d+)\\\]\\s*)?$pin\\s*;" \
            [string range $text $start $end] -> range high low]} {
        error "box $box has no input $pin in $boxes"
    }
    expr {$range eq "" ? 1 : abs($high - $low) + 1}
}

proc tie_box_input {text box pin width} {
    set result ""
    set tied   0
    set at     0
    while {[regexp -indices -start $at -line -- "^\[ \t\]*$box\[ \t\]+\[^ \t(\]+\[ \t\]*\\(" $text match]} {
        set block_start [lindex $match 0]
        set block_end   [string first ");" $text $block_start]
        set block       [string range $text $block_start $block_end]
        set count [regsub -- "\\.$pin\\(\[^()\]*(\\(\[^()\]*\\)\[^()\]*)*\\)" $block ".$pin\(${width}'b0\)" block]
        incr tied $count
        append result [string range $text $at [expr {$block_start - 1}]] $block
        set at [expr {$block_end + 1}]
    }
    append result [string range $text $at end]
    list $result $tied
}

set tied {}
foreach {box pin} $option(-tie_box_inputs) {
    set width [box_input_width $option(-dir)/in/ref.v.boxes $box $pin]
    lassign [tie_box_input $text $box $pin $width] text netlist_count
    set reference [slurp $option(-dir)/in/ref.v]
    lassign [tie_box_input $reference $box $pin $width] reference reference_count
    if {$netlist_count == 0 || $netlist_count != $reference_count} {
        puts stderr "prepare.tcl: $box.$pin tied $netlist_count times in the netlist, $reference_count in the reference"
        exit 2
    }
    set channel [open $option(-dir)/in/ref.v w]
    puts -nonewline $channel $reference
    close $channel
    lappend tied "$box.$pin x$netlist_count"
}

file mkdir $option(-dir)/in
set channel [open $option(-dir)/in/netlist.v w]
puts -nonewline $channel $text
close $channel

# ----------------------------------------------------------------------------
# Job file
# ----------------------------------------------------------------------------
proc quoted {items} {
    set words {}
    foreach item $items {
        lappend words '$item'
    }
    return "\[[join $words {, }]\]"
}

set constants {}
foreach pair $option(-hold) {
    lassign [split $pair =] name value
    lappend constants "$name: $value"
}

set job [open $option(-dir)/job.yaml w]
puts $job "input_paths:"
puts $job {  - ['in/ref.v', 'in/ref.v.boxes']}
puts $job {  - ['in/netlist.v', 'in/ref.v.boxes']}
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted $option(-libs)]"
puts $job {hints: ['in/stages']}
puts $job "mode: replace"
puts $job "clock: [quoted $option(-clock)]"
puts $job "reset: {$option(-reset): 0}"
puts $job "reset_cycles: $option(-reset_cycles)"
if {[llength $constants]} {
    puts $job "constants: {[join $constants {, }]}"
}
puts $job "golden_x: $option(-golden_x)"
if {$option(-unset_registers) ne ""} {
    puts $job "unset_registers: $option(-unset_registers)"
}
if {$option(-control_rule) ne ""} {
    puts $job "control_rule: $option(-control_rule)"
}
puts $job "coarse_cells: true"
puts $job "threads: $option(-threads)"
puts $job "budget_wall_s: $option(-budget)"
puts $job {report_json: 'report.json'}
puts $job {log_file: 'eqcheck.log'}
close $job

puts "prepared $option(-dir): $top, [llength $option(-remove_ports)] port(s) removed, $dropped empty cell(s) dropped, tied: [join $tied {, }]"
