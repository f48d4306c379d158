# ============================================================================
# flat_timing.tcl  Flat timing of the top with its tile netlists
# ============================================================================

set top_design  smelt_fpu
set tile_design fpu_tile
set mode        [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set corner      [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "ss"}]
set tile_count  [expr {[info exists ::env(FLAT_TILES)] ? $::env(FLAT_TILES) : 16}]

# A check that can't run counts as failed, so both verdicts are printed
# before the session ends.
proc give_up {reason} {
    puts "FLAT-ERROR $::mode $::corner: $reason"
    foreach check {setup hold} {
        puts "FLAT $::mode $::corner $check WNS - TNS - FAIL"
    }
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {FLAT_LIBS FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF FLAT_SDC FLAT_REPORT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        give_up "$name is not set"
    }
}
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) \
                   $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_SPEF) $::env(FLAT_SDC)]
foreach file $inputs {
    if {![file readable $file] || [file size $file] == 0} {
        give_up "missing or empty input $file"
    }
}
set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]
set start [clock seconds]

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}

# No Liberty view of the tile is read, so a tile instance that the tile
# netlist does not resolve stays a black box and is caught below.
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design $top_design} message]} {
    give_up "link failed: $message"
}

set tiles [get_cells -hierarchical -filter "ref_name == $tile_design"]
set resolved 0
foreach tile $tiles {
    if {[get_property $tile is_hierarchical]} {
        incr resolved
    }
}
puts "FLAT-INFO $mode $corner tiles found [llength $tiles], resolved to the netlist $resolved"
if {[llength $tiles] != $tile_count || $resolved != $tile_count} {
    give_up "expected $tile_count tile instances resolved to $tile_design, found $resolved of [llength $tiles]"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Tile copies, then the top
foreach tile $tiles {
    if {[catch {read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)} message]} {
        give_up "tile parasitics for [get_full_name $tile]: $message"
    }
}
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
    give_up "top parasitics: $message"
}

# Unused full-adder outputs drive nets without loads, which carry no
# parasitics, so only loaded drivers count. OpenSTA does not join a
# boundary net's top and tile networks and reports those drivers as partly
# annotated; the router's timer joins them.
with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
set missing {}
set partial 0
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found [0-9]+ (partially )?unannotated} $line -> partly]} {
        set section [expr {$partly eq "" ? "none" : "partial"}]
        continue
    }
    if {![regexp {^ (\S.*)$} $line -> name]} continue
    if {$section eq "partial"} {
        incr partial
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend missing $name
    }
}
puts "FLAT-INFO $mode $corner loaded drivers without parasitics [llength $missing], partly annotated $partial"
if {[llength $missing] > 0} {
    give_up "no parasitics on [llength $missing] loaded drivers, first [lindex $missing 0]"
}
if {$partial > 0} {
    puts "FLAT-WARN $mode $corner $partial boundary drivers lack the tile-side wires"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] flat_sdc.tcl]
set ::clock_tree_built 1
set message [read_flat_sdc $::env(FLAT_SDC) $tiles]
if {$message ne ""} {
    give_up "constraints: $message"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set failed 0
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {abs($worst) > 1e20} {
        puts "FLAT-ERROR $mode $corner: no $check path is constrained"
        puts "FLAT $mode $corner $check WNS - TNS - FAIL"
        set failed 1
        continue
    }
    set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts [format "FLAT %s %s %s WNS %.1f TNS %.1f %s" $mode $corner $check $worst $total $verdict]
}

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $report

# ----------------------------------------------------------------------------
# Paths across the tile boundary
# ----------------------------------------------------------------------------
# Each crossing lists the tile pins that its paths pass, in order. The
# writeback loop leaves through the head's valid and core pins and returns
# through out_pop, and the ready look-ahead returns through the issue pins.
set crossings {
    issue      {in_*}                                {}
    ready      {issue_ready div_ready}               {in_*}
    writeback  {out_valid out_core*}                 {out_pop}
    result     {out_data* out_flags* out_tag*}       {}
    service    {fence_req fenced rst_n}              {}
    scan       {scan_in* scan_out*}                  {}
}

proc tile_pins {patterns} {
    set pins {}
    foreach tile $::tiles {
        set path [string map {[ \\[ ] \\]} [get_full_name $tile]]
        foreach pattern $patterns {
            lappend pins {*}[get_pins -quiet $path/$pattern]
        }
    }
    return $pins
}

foreach {name first second} $crossings {
    set through [list -through [tile_pins $first]]
    if {[llength $second]} {
        lappend through -through [tile_pins $second]
    }
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -path_delay $side {*}$through -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            puts "CROSS $mode $corner $check $name no constrained path FAIL"
            set failed 1
            continue
        }
        set end   [lindex $ends 0]
        set slack [get_property $end slack]
        set from  [get_full_name [get_property $end startpoint]]
        set to    [get_full_name [get_property $end endpoint]]
        puts [format "CROSS %s %s %-5s %-9s slack %8.1f  %s -> %s" $mode $corner $check $name $slack $from $to]
        report_checks -path_delay $side {*}$through -group_path_count 3 -endpoint_path_count 1 \
            -fields {slew cap fanout} -digits 1 >> $report
    }
}

# ----------------------------------------------------------------------------
# Clock arrival, top registers against tile registers
# ----------------------------------------------------------------------------
# Arrival is the midpoint of the early and late rise at the clock pin of
# each edge-triggered register.
set tile_of {}
foreach tile $tiles {
    regexp {\[([0-9]+)\]} [get_full_name $tile] -> number
    dict set tile_of [get_full_name $tile] $number
}

set arrivals {}
foreach clock [all_clocks] {
    set head "([get_name $clock] ^) r "
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
        set name   [get_full_name $pin]
        set owner  [string range $name 0 [expr {[string first / $name] - 1}]]
        set group  [expr {[dict exists $tile_of $owner] ? "tile [dict get $tile_of $owner]" : "top"}]
        dict lappend arrivals $group [expr {($early + $late) / 2.0}]
    }
}

set groups [list top]
foreach number [lsort -integer [dict values $tile_of]] {
    lappend groups "tile $number"
}
set means {}
foreach group $groups {
    if {![dict exists $arrivals $group]} {
        puts "CLOCK-ERROR $mode $corner: the clock reaches no register of $group"
        set failed 1
        continue
    }
    set values [dict get $arrivals $group]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $group $mean
    puts [format "CLOCK %s %s %-8s registers %6d  mean %7.1f  min %7.1f  max %7.1f" \
        $mode $corner $group [llength $values] $mean \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

if {[dict exists $means top]} {
    set worst_gap   0.0
    set worst_group ""
    dict for {group mean} $means {
        set gap [expr {$mean - [dict get $means top]}]
        if {$group ne "top" && abs($gap) >= abs($worst_gap)} {
            set worst_gap   $gap
            set worst_group $group
        }
    }
    puts [format "CLOCK %s %s balance  tile mean minus top mean, worst %.1f ps at %s" \
        $mode $corner $worst_gap $worst_group]
}

puts "FLAT-INFO $mode $corner run time [expr {[clock seconds] - $start}] s"
exit $failed
