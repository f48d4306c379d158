# ============================================================================
# check_annotation.tcl  Hand-off netlist read with its parasitics
# ============================================================================

set design $::env(ANNOTATION_DESIGN)
set corner $::env(ANNOTATION_CORNER)
set spef   $::env(ANNOTATION_SPEF)

proc give_up {reason} {
    puts "ANNOTATION $::design $::corner FAIL $reason"
    exit 1
}

foreach file [concat $::env(ANNOTATION_LIBS) $::env(ANNOTATION_NETLIST) $spef] {
    if {![file readable $file] || [file size $file] == 0} {
        give_up "missing or empty input $file"
    }
}

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------
foreach library $::env(ANNOTATION_LIBS) {
    read_liberty $library
}
read_verilog $::env(ANNOTATION_NETLIST)
if {[catch {link_design $design} message]} {
    give_up "link failed: $message"
}

set source [open $spef]
set header [read $source 4096]
close $source
if {![regexp {\*DESIGN\s+"([^"]*)"} $header -> spef_design] || $spef_design ne $design} {
    give_up "$spef is not a SPEF of $design"
}
if {[catch {read_spef $spef} message]} {
    give_up "read_spef: $message"
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver whose net has no load carries no parasitics and is not counted.
# An unconnected output pin has no net at all, which the timer reports as
# NULL with a warning for each, so that warning is silenced here.
suppress_message STA 106
with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
set missing {}
set partial {}
set section ""
set summary 0
foreach line [split $text \n] {
    if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers} $line -> count partly]} {
        set section [expr {$partly eq "" ? "none" : "partial"}]
        incr summary
        continue
    }
    if {![regexp {^ (\S.*)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        give_up "unparsed driver $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
        continue
    }
    if {$section eq "partial"} {
        lappend partial $name
    } else {
        lappend missing $name
    }
}
if {$summary != 2} {
    give_up "the annotation report has $summary of its two summary lines"
}

set nets [llength [get_nets *]]
if {[llength $missing] || [llength $partial]} {
    set first [lindex [concat $missing $partial] 0]
    give_up "[llength $missing] loaded drivers without parasitics and [llength $partial] partly annotated, first $first"
}
puts "ANNOTATION $design $corner PASS $nets nets, every loaded driver annotated from [file tail $spef]"
exit 0
