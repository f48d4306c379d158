# ============================================================================
# check_floorplan.tcl  Floorplan, pin, layer and scan targets of a level
# ============================================================================

set level    $::env(CHECK_LEVEL)
set stage    $::env(CHECK_STAGE)
set def_file $::env(CHECK_DEF)
source $::env(CHECK_SETTINGS)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set target_outline      {31.32 62.64}
set target_utilization  72.0
set utilization_window  2.0
set tile_top_layer      M5
set chains_per_tile     2
set slice_distance      1.0

set failures 0
proc fail {rule text} {
    puts "FAIL $rule: $text"
    incr ::failures
}
proc pass {rule text} {
    puts "pass $rule: $text"
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
read_def $def_file

set tech  [[ord::get_db] getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
    expr {$value / double($::dbu)}
}
proc layer_number {name} {
    [$::tech findLayer $name] getRoutingLevel
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
if {abs($utilization * 100 - $target_utilization) > 1e-6} {
    fail settings "utilization is set to $utilization, the target is [expr {$target_utilization / 100}]"
}
if {$aspect_ratio != 2.0} {
    fail settings "aspect ratio is set to $aspect_ratio, the outline is 1:2"
}
set highest [lindex [split $routing_layers -] end]
if {[layer_number $highest] > [layer_number $tile_top_layer]} {
    fail settings "routing layers $routing_layers reach above $tile_top_layer"
}
if {[layer_number $strap_layer] > [layer_number $tile_top_layer]} {
    fail settings "straps on $strap_layer lie above $tile_top_layer"
}
if {$scan_chains != $chains_per_tile} {
    fail settings "$scan_chains scan chains set, $chains_per_tile wanted"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
lassign $target_outline target_width target_height
if {[$die dy] != 2 * [$die dx]} {
    fail outline "die is [um [$die dx]] x [um [$die dy]] um, not 1:2"
} elseif {abs([um [$die dx]] - $target_width) > 1e-6 || abs([um [$die dy]] - $target_height) > 1e-6} {
    fail outline "die is [um [$die dx]] x [um [$die dy]] um, the frozen outline is $target_width x $target_height um"
} else {
    pass outline "die [um [$die dx]] x [um [$die dy]] um"
}

# ----------------------------------------------------------------------------
# Utilization and keep-outs
# ----------------------------------------------------------------------------
set cell_area 0.0
set outside   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
set utilization_pct [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
if {$stage eq "floorplan" && abs($utilization_pct - $target_utilization) > $utilization_window} {
    fail utilization [format "%.1f%% at the floorplan, target %.0f%% +- %.0f" \
        $utilization_pct $target_utilization $utilization_window]
} else {
    pass utilization [format "%.1f%% at stage %s" $utilization_pct $stage]
}
if {[llength $outside]} {
    fail keepout "[llength $outside] cells lie in the core margin, such as [lindex $outside 0]"
} else {
    pass keepout "no cell in the core margin"
}

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------
# Issue pins lie on the west edge and result pins on the east edge, both on
# M4. Service pins lie on the south edge, supply pins on the strap layer.
proc pin_edge {box} {
    set die $::die
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}

set wrong {}
array set band {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend wrong "$name unplaced"
        continue
    }
    set box   [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set edge  [pin_edge $box]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $strap_layer} { lappend wrong "$name on $layer" }
        continue
    }
    switch -glob $name {
        in_* - issue_ready - div_ready { set want west;  set layers {M4} }
        out_*                          { set want east;  set layers {M4} }
        default                        { set want south; set layers {M3 M5} }
    }
    if {$edge ne $want || $layer ni $layers} {
        lappend wrong "$name on $edge $layer"
    }
    if {[regexp {^(in_operand_[abc]|out_data)\[([0-9]+)\]$} $name -> bus bit]} {
        set band($bus,$bit) [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
foreach bus {in_operand_a in_operand_b in_operand_c out_data} {
    for {set bit 1} {$bit < 32} {incr bit} {
        if {![info exists band($bus,$bit)] || $band($bus,$bit) <= $band($bus,[expr {$bit - 1}])} {
            lappend wrong "$bus\[$bit\] out of bit order"
        }
    }
}
for {set bit 0} {$bit < 32} {incr bit} {
    foreach bus {in_operand_b in_operand_c out_data} {
        if {[info exists band($bus,$bit)] && [info exists band(in_operand_a,$bit)] &&
            abs([um [expr {$band($bus,$bit) - $band(in_operand_a,$bit)}]]) > $slice_pitch} {
            lappend wrong "$bus\[$bit\] outside the band of bit $bit"
        }
    }
}
if {[llength $wrong]} {
    fail pins "[llength $wrong] pins misplaced: [lrange $wrong 0 4]"
} else {
    pass pins "[llength [$block getBTerms]] pins on their edges, layers and bands"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# The DEF text is read, since wires, special wires and pins all name their
# layer after ROUTED, NEW, FIXED, COVER or LAYER. Track lines are skipped,
# and so is the clock tree's non-default rule, which lists a width for every
# layer of the kit whether or not a wire uses it.
set top_number [layer_number $tile_top_layer]
set text [open $def_file]
set high {}
set in_rules 0
while {[gets $text line] >= 0} {
    if {[string match NONDEFAULTRULES* $line]} { set in_rules 1 }
    if {[string match "END NONDEFAULTRULES*" $line]} {
        set in_rules 0
        continue
    }
    if {$in_rules || [string match TRACKS* $line]} continue
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER|LAYER)\s+(M[0-9]+|Pad)\M} $line] {
        if {[layer_number $layer] > $top_number} { lappend high $layer }
    }
}
close $text
if {[llength $high]} {
    fail layers "[llength $high] shapes above $tile_top_layer, on [lsort -unique $high]"
} else {
    pass layers "nothing above $tile_top_layer"
}

# ----------------------------------------------------------------------------
# Tile orientation
# ----------------------------------------------------------------------------
# Tiles in the north row stand in R0 and those in the south row in MX, so
# that every tile's service edge faces the spine.
set tiles 0
set turned {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr tiles
    set box   [$inst getBBox]
    set north [expr {[$box yMin] + [$box yMax] > [$die yMin] + [$die yMax]}]
    set want  [expr {$north ? "R0" : "MX"}]
    if {[$inst getOrient] ne $want} {
        lappend turned "[$inst getName] [$inst getOrient]"
    }
}
if {[llength $turned]} {
    fail orientation "[llength $turned] of $tiles tiles turned wrongly: [lrange $turned 0 3]"
} elseif {$tiles} {
    pass orientation "$tiles tiles, R0 in the north row and MX in the south row"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from its scan_in port through SI and QN of the scan
# flops to its scan_out port. Port, repair and hold buffers and inverters
# may sit between two links, and the gate that holds scan_out low in the
# functional mode sits at the end. Cells with one signal input and one
# output are found in the libraries and passed through, as is that gate.
set through_masters [dict create $scan_out_gate 1]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set inputs  0
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} continue
            switch [$mterm getIoType] {
                INPUT  { incr inputs }
                OUTPUT { incr outputs }
            }
        }
        if {$inputs == 1 && $outputs == 1} {
            dict set through_masters [$master getName] 1
        }
    }
}

# Scan flops and scan_out ports reached forward from a net.
proc chain_links {net} {
    set found {}
    set nets  [list $net]
    set seen  {}
    while {[llength $nets]} {
        set net  [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                if {[[$iterm getMTerm] getName] eq "SI"} { lappend found $inst }
                continue
            }
            if {![dict exists $::through_masters $master]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

# Flops from a scan_in port to a scan_out port, or -1 where the chain
# breaks, forks or loops.
proc chain_length {start} {
    set net    [$start getNet]
    set length 0
    set seen   {}
    while {$net ne "NULL"} {
        set links [chain_links $net]
        if {[llength $links] != 1} { return -1 }
        set next [lindex $links 0]
        if {[$next getTypeName] eq "dbBTerm"} { return $length }
        if {[dict exists $seen [$next getName]]} { return -1 }
        dict set seen [$next getName] 1
        incr length
        set net [[$next findITerm QN] getNet]
    }
    return -1
}

if {$stage ne "floorplan"} {
    set flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
    }
    set chains  0
    set members 0
    set lengths {}
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]]} continue
        set length [chain_length $bterm]
        lappend lengths "[$bterm getName]=$length"
        if {$length > 0} {
            incr chains
            incr members $length
        }
    }
    if {$chains != $chains_per_tile || $members != $flops} {
        fail scan "$chains chains ($lengths) hold $members of $flops scan flops, $chains_per_tile chains wanted"
    } else {
        pass scan "$chains chains ($lengths) hold all $flops scan flops"
    }
}

# ----------------------------------------------------------------------------
# Bit-slice sites
# ----------------------------------------------------------------------------
if {$stage ne "floorplan"} {
    set sites [open $::env(CHECK_SITES)]
    gets $sites
    set checked 0
    set moved   {}
    while {[gets $sites line] >= 0} {
        lassign [split $line \t] name column bit x y
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend moved "$name missing"
            continue
        }
        lassign [$inst getLocation] at_x at_y
        set distance [expr {hypot([um $at_x] - $x, [um $at_y] - $y)}]
        if {$distance > $slice_distance} {
            lappend moved [format "%s %.2f um" $name $distance]
        }
        incr checked
    }
    close $sites
    if {$checked == 0 || [llength $moved]} {
        fail bitslice "[llength $moved] of $checked registers off their sites: [lrange $moved 0 2]"
    } else {
        pass bitslice "$checked registers within $slice_distance um of their sites"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
    puts "CHECK FAIL $level $stage: $failures rules failed"
    exit 1
}
puts "CHECK PASS $level $stage"
exit 0
