# ============================================================================
# synth.tcl  Synthesis of the tile and the top
# ============================================================================

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
array set option {-top "" -out "" -sdc "" -include "" -blackbox "" -blackbox_lib "" -parameter ""}
set files {}
while {[llength $argv]} {
    set word [lindex $argv 0]
    set argv [lrange $argv 1 end]
    if {[info exists option($word)]} {
        set option($word) [lindex $argv 0]
        set argv [lrange $argv 1 end]
    } else {
        lappend files $word
    }
}
set top $option(-top)
set out $option(-out)
file mkdir $out

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
foreach library $::env(SS_LIBS) {
    read_liberty $library
}
if {$option(-blackbox_lib) ne "" && [file exists $option(-blackbox_lib)]} {
    read_liberty $option(-blackbox_lib)
}

# Scan flops come in at layout, and DFFHQx4 has no scan twin, so registers
# must map to DFFHQN.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL* DFFASRHQN*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# ----------------------------------------------------------------------------
# Register policy
# ----------------------------------------------------------------------------
# Registers keep their names and polarity and none is merged, so the RTL
# check pairs them one to one and the scan swap finds a DFFHQN for each.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set read_options [list -top $top -include $option(-include)]
if {$option(-blackbox) ne ""} {
    lappend read_options -blackbox $option(-blackbox)
}
foreach parameter $option(-parameter) {
    lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}$files
link_design $top
read_sdc -read_dir /opt/signoff $option(-sdc)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -effort high -stages $out/synth_stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set reports $out/reports
file mkdir $reports
write_netlist -flat $out/1_synth.v
write_register_record -flat $reports/1_synth_registers.tsv

report_cell_usage -flat > $reports/1_synth_cells.rpt
report_design_area      > $reports/1_synth_area.rpt
report_wns              > $reports/1_synth_timing.rpt
report_tns              >> $reports/1_synth_timing.rpt
report_checks -path_count 10 -format full >> $reports/1_synth_timing.rpt
