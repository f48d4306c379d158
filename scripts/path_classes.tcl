# ============================================================================
# path_classes.tcl  Worst setup and hold paths by class
# ============================================================================

set level       $::env(PATHS_LEVEL)
set report      $::env(PATHS_REPORT)
set count       [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 20}]
set corners     [string tolower $::env(PATHS_CORNERS)]
set tile_master fpu_tile

# A listing that can't be made fails, so the session always ends with a
# verdict line.
proc give_up {reason} {
    puts "PATHS-ERROR $::level: $reason"
    puts "PATHS $::level FAIL"
    exit 1
}

if {$level ni {tile top flat}} {
    give_up "PATHS_LEVEL must be tile, top or flat"
}
foreach corner $corners {
    if {$corner ni {ss ff}} {
        give_up "unknown corner $corner"
    }
}
foreach name [concat PATHS_SDC PATHS_SPEF [expr {$level eq "flat" ? "PATHS_TILE_NETLIST PATHS_TOP_NETLIST PATHS_TILE_SPEF" : "PATHS_DB"}]] {
    if {![info exists ::env($name)] || ![file readable $::env($name)] || [file size $::env($name)] == 0} {
        give_up "$name names no readable file"
    }
}
file mkdir [file dirname $report]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The tile's timing view is read only at the top, one view a corner.
proc corner_libraries {corner} {
    set libraries $::env([string toupper $corner]_LIBS)
    if {$::level eq "top"} {
        set view [string map [list _ss.lib _$corner.lib] $::env(PATHS_TILE_LIB)]
        if {![file readable $view]} {
            give_up "no tile view $view"
        }
        lappend libraries $view
    }
    return $libraries
}

if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach library [corner_libraries $corner] {
            read_liberty -corner $corner $library
        }
    }
} else {
    foreach library [corner_libraries $corners] {
        read_liberty $library
    }
}

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------
# The tile and the top are read as their final stage reads them, with the
# SDC ahead of the SPEF. Flat timing reads them as the flat timing check
# does, with the tile registers hidden from the SDC's mean clock arrival.
set ::clock_tree_built 1

if {$level ne "flat"} {
    read_db $::env(PATHS_DB)
    read_sdc $::env(PATHS_SDC)
    read_spef $::env(PATHS_SPEF)
} else {
    read_verilog $::env(PATHS_TILE_NETLIST)
    read_verilog $::env(PATHS_TOP_NETLIST)
    if {[catch {link_design smelt_fpu} message]} {
        give_up "link failed: $message"
    }
    foreach tile [get_cells -hierarchical -filter "ref_name == $tile_master"] {
        read_spef -path [get_full_name $tile] $::env(PATHS_TILE_SPEF)
    }
    read_spef $::env(PATHS_SPEF)

    source [file join [file dirname [info script]] flat_sdc.tcl]
    set message [read_flat_sdc $::env(PATHS_SDC) [get_cells -hierarchical -filter "ref_name == $tile_master"]]
    if {$message ne ""} {
        give_up "constraints: $message"
    }
    set_propagated_clock [all_clocks]
}

set tiles [lsort -dictionary [lmap tile [get_cells -hierarchical -filter "ref_name == $tile_master"] {
    get_full_name $tile
}]]
if {$level ne "tile" && [llength $tiles] != 16} {
    give_up "[llength $tiles] tile instances found, 16 expected"
}

# ----------------------------------------------------------------------------
# Threshold what-if
# ----------------------------------------------------------------------------
# PATHS_SL_TILE names tile cells and PATHS_SL_TOP top cells that are swapped
# for their SL twins in place, on the same parasitics, to judge a threshold
# change before the flow makes it. Nothing is placed or repaired after the
# swap, and a pattern list that swaps nothing fails.
proc swap_to_sl {patterns prefixes} {
    set swapped 0
    foreach prefix $prefixes {
        foreach pattern $patterns {
            foreach cell [get_cells -quiet $prefix$pattern] {
                set master [get_property $cell ref_name]
                set twin [regsub {_(L|R)$} $master _SL]
                if {$twin ne $master} {
                    replace_cell $cell $twin
                    incr swapped
                }
            }
        }
    }
    return $swapped
}

set what_if {}
if {$level ne "top" && [info exists ::env(PATHS_SL_TILE)] && [string trim $::env(PATHS_SL_TILE)] ne ""} {
    set prefixes [expr {$level eq "flat" ? [lmap tile $tiles { string map {[ \\[ ] \\]} $tile/ }] : {{}}}]
    lappend what_if tile $::env(PATHS_SL_TILE) $prefixes
}
if {$level ne "tile" && [info exists ::env(PATHS_SL_TOP)] && [string trim $::env(PATHS_SL_TOP)] ne ""} {
    lappend what_if top $::env(PATHS_SL_TOP) {{}}
}
foreach {part patterns prefixes} $what_if {
    set swapped [swap_to_sl $patterns $prefixes]
    if {$swapped == 0} {
        give_up "the $part patterns swap no cell"
    }
    puts "PATHS $level what-if: $swapped $part cells swapped for their SL twins"
}

# ----------------------------------------------------------------------------
# Path figures
# ----------------------------------------------------------------------------
# Owner of a pin: the tile instance that holds it, "port" or "top".
proc owner {name} {
    if {[string first / $name] < 0} {
        return port
    }
    if {$::level eq "tile"} {
        return tile
    }
    foreach tile $::tiles {
        if {[string first $tile/ $name] == 0} {
            return $tile
        }
    }
    return top
}

proc instance_of {name} {
    string range $name 0 [expr {[string last / $name] - 1}]
}

# Register or port name without tile number and bit indices, as a class key.
proc class_name {name} {
    set owner [owner $name]
    if {$owner ni {port top tile}} {
        set name [string range $name [string length $owner/] end]
        set owner tile
    }
    regsub {/[^/]+$} $name {} name
    regsub -all {\[[0-9]+\]} $name {} name
    regsub -all {\$_[A-Z0-9_]+} $name {} name
    return "$owner:$name"
}

# Late or early rise at a clock pin. With two corners loaded the timer
# wants the scene named.
proc clock_arrival {pin side corner} {
    set scene [expr {[llength $::corners] > 1 ? [list -scene $corner] : {}}]
    with_output_to_variable text [list report_arrival {*}$scene -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {$side eq "max" ? $late : $early}
}

# Reference pin of the SDC's port budgets, where the SDC sets one.
set reference ""
if {[info exists ::outside]} {
    set at [lsearch -exact $::outside -reference_pin]
    if {$at >= 0} {
        set reference [get_full_name [lindex $::outside [expr {$at + 1}]]]
    }
}

proc seconds_to_ps {value} {
    expr {$value * 1e12}
}

# One row of figures for a path end. Launch and capture are clock arrivals
# at the launching and capturing clock pins, or at the SDC's reference pin
# for a port. For the top, a tile's clock pin stands for every register
# inside it, so its launch arc holds the tile's own insertion.
proc path_row {end side corner} {
    set points [get_property $end points]
    set names {}
    set times {}
    foreach point $points {
        lappend names [get_full_name [get_property $point pin]]
        lappend times [get_property $point arrival]
    }
    set start_name [get_full_name [get_property $end startpoint]]
    set end_name   [get_full_name [get_property $end endpoint]]

    set cells 0
    set net_delay 0.0
    set inside 0.0
    set launch_arc ""
    set owners {}
    foreach from [lrange $names 0 end-1] to [lrange $names 1 end] \
            t0 [lrange $times 0 end-1] t1 [lrange $times 1 end] {
        set delay [expr {$t1 - $t0}]
        set from_owner [owner $from]
        set to_owner [owner $to]
        dict set owners $from_owner 1
        dict set owners $to_owner 1
        if {$::level ne "tile" && $from_owner ni {port top} && $from_owner eq $to_owner} {
            set inside [expr {$inside + $delay}]
        }
        if {$from_owner ne "port" && [instance_of $from] eq [instance_of $to]} {
            incr cells
        } else {
            set net_delay [expr {$net_delay + $delay}]
        }
    }
    set capture [seconds_to_ps [$end target_clk_delay]]
    set crpr [seconds_to_ps [$end check_crpr]]
    if {[owner $start_name] eq "port"} {
        set launch [expr {$::reference eq "" ? "" : [clock_arrival [get_pins $::reference] $side $corner]}]
        set launch_arc 0.0
    } else {
        # Registers clock on CLK, the tile's model on core_clk.
        set launch ""
        foreach clock_pin {CLK core_clk} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} [instance_of $start_name]]/$clock_pin]
            if {$pin ne ""} {
                set launch [clock_arrival $pin $side $corner]
                break
            }
        }
        if {$launch ne ""} {
            set launch_arc [expr {[lindex $times 0] - $launch}]
            if {$::level ne "tile" && [owner $start_name] ne "top"} {
                set inside [expr {$inside + $launch_arc}]
            }
        }
    }
    # The timer gives the pessimism removal with the sign of its check.
    set skew [expr {$launch eq "" ? "" : $capture + $crpr - $launch}]
    set data_delay [expr {[lindex $times end] - [lindex $times 0] + ($launch_arc eq "" ? 0 : $launch_arc)}]
    set wire_share [expr {$data_delay > 0 ? 100.0 * $net_delay / $data_delay : 0.0}]

    if {$::level eq "tile"} {
        set crossing [expr {"port" in [dict keys $owners] ? "yes" : "no"}]
    } else {
        set tiles_met [lsearch -all -inline -not -regexp [dict keys $owners] {^(top|port)$}]
        set crossing [expr {[llength $tiles_met] > 0 && [llength [dict keys $owners]] > 1 ? "yes" : "no"}]
    }

    dict create slack [get_property $end slack] start $start_name end $end_name \
        depth $cells wire $wire_share data $data_delay net $net_delay \
        launch_arc $launch_arc margin [seconds_to_ps [$end margin]] \
        launch $launch capture $capture skew $skew crpr $crpr \
        inside $inside crossing $crossing \
        class "[class_name $start_name] -> [class_name $end_name]"
}

proc show {value} {
    expr {$value eq "" ? "-" : [format %.1f $value]}
}

# ----------------------------------------------------------------------------
# Listings
# ----------------------------------------------------------------------------
# "all" holds the worst endpoints of the level. The tile adds its worst
# register-to-register paths, which the boundary budgets hide. Flat timing
# adds the paths that the top's own run sees, those that end in the top or
# enter a tile through its pins. The top and flat timing both list the
# worst paths through a tile pin ("crossing").
proc worst_ends {side corner listing} {
    set options [list -path_delay $side -group_path_count $::count -endpoint_path_count 1]
    if {[llength $::corners] > 1} {
        lappend options -scenes $corner
    }
    switch $listing {
        all {
            return [find_timing_paths {*}$options]
        }
        internal {
            return [find_timing_paths {*}$options -from [all_registers -clock_pins] -to [all_registers -data_pins]]
        }
        outside {
            set top_ends [lmap pin [all_registers -data_pins] {
                if {[owner [get_full_name $pin]] ne "top"} continue
                set pin
            }]
            return [worst_of [find_timing_paths {*}$options -to [concat $top_ends [all_outputs]]] \
                             [find_timing_paths {*}$options -through [tile_pins input]]]
        }
        crossing {
            if {$::level eq "top"} {
                return [worst_of [find_timing_paths {*}$options -to [tile_pins input]] \
                                 [find_timing_paths {*}$options -through [tile_pins output]]]
            }
            return [worst_of [find_timing_paths {*}$options -through [tile_pins input]] \
                             [find_timing_paths {*}$options -through [tile_pins output]]]
        }
    }
}

# Functional pins of every tile instance, scan and clock left out.
proc tile_pins {direction} {
    set patterns [expr {$direction eq "input" ? {in_* out_pop fence_req rst_n} \
                                                 : {issue_ready div_ready out_* fenced}}]
    set pins {}
    foreach tile $::tiles {
        set path [string map {[ \\[ ] \\]} $tile]
        foreach pattern $patterns {
            lappend pins {*}[get_pins -quiet $path/$pattern]
        }
    }
    return $pins
}

# The worst path end of each endpoint among several searches.
proc worst_of {args} {
    set ends [lsort -command compare_slack [concat {*}$args]]
    set seen {}
    set kept {}
    foreach end $ends {
        set name [get_full_name [get_property $end endpoint]]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        lappend kept $end
    }
    lrange $kept 0 [expr {$::count - 1}]
}

proc compare_slack {a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}

set checks {}
if {"ss" in $corners} {
    lappend checks setup max ss
}
if {"ff" in $corners} {
    lappend checks hold min ff
}
set listings [dict get {tile {all internal} top {all crossing} flat {all outside crossing}} $level]

set channel [open $report w]
set table [open [file rootname $report].tsv w]
puts $table [join {level listing check rank slack start end depth wire_pct data net launch_arc margin launch capture skew crpr inside crossing class} \t]

set failed 0
foreach {check side corner} $checks {
    foreach listing $listings {
        set ends [worst_ends $side $corner $listing]
        if {[llength $ends] < $count} {
            puts "PATHS-ERROR $level $listing $check: [llength $ends] paths found, $count asked"
            set failed 1
        }
        puts $channel "$level, $listing, $check at [string toupper $corner], [llength $ends] worst endpoints"
        puts $channel [format "%-4s %7s %5s %5s %7s %7s %7s %7s %7s %5s  %-48s %s" \
            rank slack depth wire% launch capture skew arc inside cross start end]
        set rank 0
        set crossings 0
        set classes {}
        foreach end $ends {
            incr rank
            set row [path_row $end $side $corner]
            if {[dict get $row crossing] eq "yes"} {
                incr crossings
            }
            dict incr classes [dict get $row class]
            puts $channel [format "%-4d %7.1f %5d %4.0f%% %7s %7s %7s %7.1f %7.1f %5s  %-48s %s" \
                $rank [dict get $row slack] [dict get $row depth] [dict get $row wire] \
                [show [dict get $row launch]] [show [dict get $row capture]] [show [dict get $row skew]] \
                [dict get $row launch_arc] [dict get $row inside] [dict get $row crossing] \
                [dict get $row start] [dict get $row end]]
            set fields [list $level $listing $check $rank]
            foreach key {slack start end depth wire data net launch_arc margin launch capture skew crpr inside crossing class} {
                set value [dict get $row $key]
                lappend fields [expr {[string is double -strict $value] ? [format %.2f $value] : $value}]
            }
            puts $table [join $fields \t]
        }
        puts $channel ""
        puts $channel "classes:"
        dict for {class number} $classes {
            puts $channel [format "  %3d  %s" $number $class]
        }
        puts $channel ""
        if {[llength $ends]} {
            puts [format "PATHS %s %s %s %s worst %.1f ps, %d of %d crossing the tile boundary" \
                $level $listing $check [string toupper $corner] [get_property [lindex $ends 0] slack] \
                $crossings [llength $ends]]
        }
    }

    # Endpoints that a gain of 20 ps on the worst path would have to carry
    set worst [get_property [lindex [worst_ends $side $corner all] 0] slack]
    set options [list -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max [expr {$worst + 20}]]
    if {[llength $corners] > 1} {
        lappend options -scenes $corner
    }
    set near [llength [find_timing_paths {*}$options]]
    puts $channel [format "%s %s at %s: %d endpoints below %.1f ps" $level $check [string toupper $corner] $near [expr {$worst + 20}]]
    puts $channel ""
    puts [format "PATHS %s %s %s %d endpoints within 20 ps of the worst" $level $check [string toupper $corner] $near]
}
close $channel
close $table

puts "PATHS $level [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
