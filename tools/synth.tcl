# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUTDIR CELLDIR SOURCES..

lassign $argv level out cells
set sources [lrange $argv 3 end]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

switch $level {
    event_partition {
        set macros {RM_IHPSG13_2P_256x32_c2_bm_bist}
        set boxes {}
        set resets {rst_core_n}
    }
    stub_finder {
        set macros {RM_IHPSG13_2P_512x32_c2_bm_bist}
        set boxes {event_partition}
        set resets {rst_core_n rst_link_n}
    }
    default {
        error "unknown level '$level'"
    }
}

set_thread_count 4

# Libraries and wires
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Approved cells
proc read_words {path} {
    set handle [open $path]
    set words [split [string trim [read $handle]] \n]
    close $handle
    return $words
}
set dont_use [read_words $cells/dont_use.txt]
if {![llength $dont_use]} {
    error "$cells/dont_use.txt is empty"
}
set_dont_use $dont_use

# Registers pair by name with the RTL for the equivalence checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $resets

# Design and constraints
set options [list -top $level]
foreach box $boxes {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$sources
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# The RTL's clock gates stay, also any whose enable is always on
set gates [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1}]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "clock gates held: [llength $gates]"

# Synthesis takes 5% of late derate beyond the layout's, which leaves the placer room on the deepest paths
set_layout_estimate -figures {derate 0.05}
synthesize -effort high -stages $out/stages
write_netlist $out/1_synth.v

# Reports
report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
report_check_types -violators > $out/synth_design_rules.txt
report_checks -path_count 20 > $out/synth_paths.txt

# Worst setup slack of the paths that each clock captures
set summary [open $out/synth_slack.txt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    report_checks -to $clock -format end > $out/synth_slack_$name.txt
    set handle [open $out/synth_slack_$name.txt]
    set text [read $handle]
    close $handle
    if {[regexp {slack (-?[0-9.]+)} $text -> slack]} {
        puts $summary "$name $slack"
    } else {
        puts $summary "$name none"
    }
    file delete $out/synth_slack_$name.txt
}
puts $summary "all [worst_slack]"
close $summary

# Cell counts; logic leaves out buffers and tie cells
set ties {}
foreach line [read_words $cells/physical.txt] {
    if {[lindex $line 1] eq "tie"} {
        lappend ties [lindex $line 0]
    }
}
set total 0
set buffers 0
set tied 0
set macro_count 0
set clock_gates 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || $master in $macros || $master in $boxes} {
        incr macro_count
        continue
    }
    incr total
    if {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {$master in $ties} {
        incr tied
    } elseif {[string match sg13g2_*gcp_* $master]} {
        incr clock_gates
    }
}
set flops 0
foreach cell [all_registers -cells -edge_triggered] {
    set master [get_property $cell ref_name]
    if {![get_property $cell is_macro] && $master ni $macros && $master ni $boxes} {
        incr flops
    }
}
set counts [open $out/synth_counts.txt w]
puts $counts "cells $total"
puts $counts "logic_cells [expr {$total - $buffers - $tied}]"
puts $counts "flops $flops"
puts $counts "buffers $buffers"
puts $counts "ties $tied"
puts $counts "clock_gates $clock_gates"
puts $counts "macros $macro_count"
close $counts
