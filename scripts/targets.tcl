# ============================================================================
# targets.tcl  Layout targets that the sign-off run does not measure
# ============================================================================

set level    $::env(TARGETS_LEVEL)
set database $::env(TARGETS_DB)
set is_top   [expr {$level eq "smelt_fpu"}]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set utilization_min     72.0
set channel_max         8.0
set slvt_max            35.0
set instances_target    325000
set instances_window    10.0
set port_skew_max       30.0
set balance_max         30.0
set slice_distance_max  1.0
set tile_count          16

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set failures 0
set figures  {}

proc target {name figure limit pass} {
    puts "TARGET $name $figure $limit [expr {$pass ? "PASS" : "FAIL"}]"
    if {!$pass} {
        incr ::failures
    }
}

# A target that can't be measured fails.
proc unmeasured {name limit reason} {
    puts "TARGET $name - $limit FAIL not measured: $reason"
    incr ::failures
}

proc record {name value} {
    dict set ::figures $name $value
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
foreach library $::env(SS_LIBS) {
    read_liberty $library
}
if {$is_top} {
    read_liberty $::env(TILE_LIB)
}
if {[file extension $database] eq ".def"} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEFS) {
        read_lef $lef
    }
    if {$is_top} {
        read_lef $::env(TILE_LEF)
    }
    read_def $database
} else {
    read_db $database
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
    expr {$value / double($::dbu)}
}

# ----------------------------------------------------------------------------
# Cell census
# ----------------------------------------------------------------------------
# Fill and decap cells (CORE_SPACER) are left out of every count. Taps count
# as placed instances and as area, but not in the threshold mix.
set instances 0
set cell_area 0.0
set vt_cells  0
set slvt      0
set tiles     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend tiles $inst
        continue
    }
    set type [$master getType]
    if {$type eq "CORE_SPACER"} continue
    incr instances
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {$type eq "CORE_WELLTAP"} continue
    incr vt_cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
record instances $instances

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
if {!$is_top} {
    set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * $cell_area / $core_area}]
    target tile_utilization [format "%.1f%%" $utilization] [format ">=%.0f%%" $utilization_min] \
        [expr {$utilization >= $utilization_min}]
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# Tiles of one row share their lower edge. Channels are the gaps between
# neighbours and the gap east of the last tile. The gap west of the first
# tile also holds the west margin, so it is no plain channel.
if {$is_top} {
    if {[llength $tiles] != $tile_count} {
        unmeasured channel_width [format "<=%.1fum" $channel_max] "[llength $tiles] tiles placed, $tile_count expected"
    } else {
        array set row_tiles {}
        foreach inst $tiles {
            set box [$inst getBBox]
            lappend row_tiles([$box yMin]) [list [$box xMin] [$box xMax]]
        }
        set widths {}
        foreach y [lsort -integer [array names row_tiles]] {
            set spans [lsort -integer -index 0 $row_tiles($y)]
            foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
                lappend widths [um [expr {[lindex $right 0] - [lindex $left 1]}]]
            }
            lappend widths [um [expr {[$die xMax] - [lindex $spans end 1]}]]
        }
        set widest [tcl::mathfunc::max {*}$widths]
        set narrow [tcl::mathfunc::min {*}$widths]
        target channel_width [format "%.3fum" $widest] [format "<=%.1fum" $channel_max] \
            [expr {$widest <= $channel_max && $narrow > 0}]
    }
}

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------
if {$vt_cells == 0} {
    unmeasured slvt_share [format "<=%.0f%%" $slvt_max] "no standard cells"
} else {
    set share [expr {100.0 * $slvt / $vt_cells}]
    target slvt_share [format "%.1f%%" $share] [format "<=%.0f%%" $slvt_max] [expr {$share <= $slvt_max}]
}

# ----------------------------------------------------------------------------
# Placed instances of the whole design
# ----------------------------------------------------------------------------
# The count is the top's own cells and each tile's, as the tile's run of
# this script recorded them. The specification asks for about 325,000, and a
# count more than 10% away from it fails.
proc read_figures {path} {
    set figures {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[llength $line] == 2} {
            dict set figures {*}$line
        }
    }
    close $channel
    return $figures
}

set tile_figures {}
if {$is_top && [info exists ::env(TARGETS_TILE_FIGURES)] && [file exists $::env(TARGETS_TILE_FIGURES)]} {
    set tile_figures [read_figures $::env(TARGETS_TILE_FIGURES)]
}

if {$is_top} {
    set window [format "%d+-%.0f%%" $instances_target $instances_window]
    if {![dict exists $tile_figures instances]} {
        unmeasured placed_instances $window "no instance count of the tile"
    } else {
        set total [expr {$instances + [llength $tiles] * [dict get $tile_figures instances]}]
        set deviation [expr {100.0 * abs($total - $instances_target) / $instances_target}]
        target placed_instances $total $window [expr {$deviation <= $instances_window}]
    }
}

# ----------------------------------------------------------------------------
# Clock arrival at port registers
# ----------------------------------------------------------------------------
# Port registers take a functional input port or drive a functional output
# port with no register between. Scan, clock and the tile macros are left
# out.
proc is_register {inst} {
    expr {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]}
}

# Walks the netlist from the given ports through combinational cells and
# returns the registers where the walk stops, forward from inputs or
# backward from outputs.
proc registers_reached {direction ports} {
    set nets {}
    foreach port $ports {
        set net [[$::block findBTerm [get_full_name $port]] getNet]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    set seen  {}
    set found {}
    while {[llength $nets]} {
        set net  [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            if {[is_register $inst]} {
                dict set found $name 1
                continue
            }
            if {[[$inst getMaster] isBlock]} continue
            foreach next [$inst getITerms] {
                set wanted [expr {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]}]
                if {$wanted && [$next getNet] ne "NULL"} {
                    lappend nets [$next getNet]
                }
            }
        }
    }
    dict keys $found
}

proc port_registers {inputs outputs} {
    set clock_pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        dict set clock_pins [get_full_name [$pin instance]] $pin
    }
    set found {}
    foreach name [concat [registers_reached forward $inputs] [registers_reached backward $outputs]] {
        set key [string map {\\ ""} $name]
        foreach candidate [list $name $key] {
            if {[dict exists $clock_pins $candidate]} {
                dict set found $name [dict get $clock_pins $candidate]
            }
        }
    }
    return $found
}

# A register's clock net is driven by a buffer or an inverter once a tree
# has been built, and by the clock port or a clock gate before.
proc has_clock_tree {registers} {
    dict for {name pin} $registers {
        set iterm [[$::block findInst $name] findITerm [get_property $pin lib_pin_name]]
        set net   [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            if {[regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
                return 1
            }
        }
    }
    return 0
}

# Midway between the early and the late arrival of the rising edge, in ps.
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

if {$is_top} {
    set inputs  [get_ports {req_* core_rst_n}]
    set outputs [get_ports {req_accept* req_nack* res_*}]
} else {
    set inputs  [get_ports {in_* out_pop fence_req rst_n}]
    set outputs [get_ports {issue_ready div_ready out_* fenced}]
}
set registers     [port_registers $inputs $outputs]
set skew_limit    [format "<=%.0fps" $port_skew_max]
set balance_limit [format "<=%.0fps" $balance_max]

# Timing at SS, with the wires extracted once they are routed.
proc measure_arrivals {registers tiles} {
    set ::clock_tree_built 1
    read_sdc $::env(TARGETS_SDC)
    set_propagated_clock [all_clocks]
    source $::env(PLATFORM_DIR)/setRC.tcl
    set routed 0
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] eq "SIGNAL" && [$bterm getNet] ne "NULL"} {
            set routed [expr {[[$bterm getNet] getWire] ne "NULL"}]
            break
        }
    }
    if {$routed} {
        # The timer sees an extraction only through a SPEF.
        set spef [file join [file dirname $::env(TARGETS_DB)] targets_$::level.spef]
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $spef
        read_spef $spef
        file delete $spef
    } else {
        estimate_parasitics -placement
    }

    set arrivals {}
    dict for {name pin} $registers {
        lappend arrivals [clock_arrival $pin]
    }
    set pin_arrivals {}
    foreach inst $tiles {
        lappend pin_arrivals [clock_arrival [get_pins [$inst getName]/core_clk]]
    }
    list $arrivals $pin_arrivals
}

if {[dict size $registers] == 0} {
    unmeasured port_skew $skew_limit "no port registers found"
} elseif {![has_clock_tree $registers]} {
    unmeasured port_skew $skew_limit "no clock tree"
    if {$is_top} {
        unmeasured insertion_balance $balance_limit "no clock tree"
    }
} elseif {[catch {measure_arrivals $registers $tiles} measured]} {
    unmeasured port_skew $skew_limit "timing failed: [lindex [split $measured \n] 0]"
    if {$is_top} {
        unmeasured insertion_balance $balance_limit "timing failed"
    }
} else {
    lassign $measured arrivals pin_arrivals
    set insertion [mean $arrivals]
    set skew 0.0
    foreach arrival $arrivals {
        set skew [expr {max($skew, abs($arrival - $insertion))}]
    }
    record insertion_ps [format "%.1f" $insertion]
    puts [format "FIGURE insertion_delay %.1fps over %d port registers" $insertion [llength $arrivals]]
    target port_skew [format "%.1fps" $skew] $skew_limit [expr {$skew <= $port_skew_max}]

    # The top's port registers are balanced to the tiles' own port
    # registers, which sit at the tile pin's arrival plus the tile's insertion.
    if {$is_top && ![dict exists $tile_figures insertion_ps]} {
        unmeasured insertion_balance $balance_limit "no insertion delay of the tile"
    } elseif {$is_top} {
        set tile_insertion [expr {[mean $pin_arrivals] + [dict get $tile_figures insertion_ps]}]
        set balance [expr {abs($insertion - $tile_insertion)}]
        puts [format "FIGURE tile_insertion_delay %.1fps" $tile_insertion]
        target insertion_balance [format "%.1fps" $balance] $balance_limit [expr {$balance <= $balance_max}]
    }
}

# ----------------------------------------------------------------------------
# Bit-slice sites
# ----------------------------------------------------------------------------
if {!$is_top} {
    set limit [format "<=%.1fum" $slice_distance_max]
    if {![info exists ::env(TARGETS_SITES)] || ![file exists $::env(TARGETS_SITES)]} {
        unmeasured bitslice_distance $limit "no list of scripted sites"
    } else {
        set sites [open $::env(TARGETS_SITES)]
        gets $sites
        set checked 0
        set missing 0
        set worst   0.0
        while {[gets $sites line] >= 0} {
            lassign [split $line \t] name column bit x y
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                incr missing
                continue
            }
            lassign [$inst getLocation] at_x at_y
            set worst [expr {max($worst, hypot([um $at_x] - $x, [um $at_y] - $y))}]
            incr checked
        }
        close $sites
        if {$checked == 0 || $missing} {
            unmeasured bitslice_distance $limit "$missing of [expr {$checked + $missing}] registers missing"
        } else {
            target bitslice_distance [format "%.3fum" $worst] $limit [expr {$worst <= $slice_distance_max}]
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[info exists ::env(TARGETS_FIGURES)]} {
    set channel [open $::env(TARGETS_FIGURES) w]
    dict for {name value} $figures {
        puts $channel "$name $value"
    }
    close $channel
}

if {$failures} {
    puts "TARGETS $level FAIL $failures"
    exit 1
}
puts "TARGETS $level PASS"
exit 0
