# ============================================================================
# hold_groups.tcl : the top's global-route hold buffers by endpoint group
# ============================================================================
#
# Reads the top's global-route database, takes the hold buffers that its
# repair added (those not already in the tree stage's database, whose names
# HOLD_CTS_NAMES lists), takes the endpoint of the worst hold path through
# each, and sorts the buffers by those endpoints into groups. HOLD_GROUP selects
# what the run writes:
#   names     the hold buffers of the database (for the tree stage)
#   list      each added buffer with its group and endpoint, and the FF
#             hold and SS setup slack of each group with the buffers in
#   GROUP     the same slacks after the group's buffers are removed
# The wires are routed again as the stage routed them, and the slacks read
# on the global route's parasitics, as the repair read them; the overlap
# outputs are read at the constraints' budgets and at the repair's
# tightened ones.

source flow/nle/setup.tcl
source flow/nle/clock.tcl

set mode   $::env(HOLD_GROUP)
set output $::env(HOLD_OUTPUT)

if {$mode eq "names"} {
    read_db $flow_results/cts/$flow_level.odb
    set channel [open $output w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold\d+$} [$inst getName]]} { puts $channel [$inst getName] }
    }
    close $channel
    exit
}

open_clocked_stage global_route
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route
estimate_parasitics -global_routing

set file [open $::env(HOLD_CTS_NAMES)]
set at_cts [dict create]
foreach name [split [string trim [read $file]] \n] { dict set at_cts $name 1 }
close $file

proc is_hold {inst} {
    regexp {^hold\d+$} [$inst getName]
}


# The endpoint that a hold buffer serves: that of the worst hold path
# through its output, a pin name or a port name
proc served_pins {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getName] }
    }
    set paths [find_timing_paths -through [get_pins $output] -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {$paths eq {}} { return {} }
    list [get_full_name [get_property [lindex $paths 0] endpoint]]
}

# The group of one served pin: overlap and other outputs, scan shift into
# a flop's SI pin, pins of a slice or a memory, and data pins of registers
# by the first level of their hierarchy.
proc pin_group {pin} {
    global block
    if {[regexp {^ovl_[ns]_out_} $pin]} { return overlap_outputs }
    if {![string match */* $pin]} { return other_outputs }
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set port [string range $pin [expr {[string last / $pin] + 1}] end]
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock]} {
        return [expr {[string match fakeram* $master] ? "memory_pins" : "slice_pins"}]
    }
    if {$port eq "SI"} { return scan_shift }
    set top [lindex [split [string map {. " "} $name] " "] 0]
    regsub {\[\d+\]$} $top {} top
    return "data_$top"
}

# The hold buffers that the global-route repair added, each with the group
# of its endpoint (untimed where no hold path passes it).
set buffers [dict create]
foreach inst [$block getInsts] {
    if {![is_hold $inst] || [dict exists $at_cts [$inst getName]]} continue
    set pins [served_pins $inst]
    set group [expr {$pins eq {} ? "untimed" : [pin_group [lindex $pins 0]]}]
    dict set buffers [$inst getName] [list $group $pins]
}

# Worst FF hold and SS setup slack over a group's served pins, in ps.
# A served pin without a timing check (a buffer that feeds only logic
# that branches on) is left out of the slack but counted.
proc group_slacks {group} {
    global buffers
    set pins {}
    dict for {name entry} $buffers {
        lassign $entry member served
        if {$member eq $group} { lappend pins {*}$served }
    }
    set pins [lsort -unique $pins]
    set hold inf
    set setup inf
    foreach pin $pins {
        set object [expr {[string match */* $pin] ? [get_pins $pin] : [get_ports $pin]}]
        set min [get_property $object slack_min]
        set max [get_property $object slack_max]
        if {$min ne "" && $min < 1e29} { set hold [expr {min($hold, $min)}] }
        if {$max ne "" && $max < 1e29} { set setup [expr {min($setup, $max)}] }
    }
    list [llength $pins] $hold $setup
}

# The same at the constraints' overlap budgets and at the tightened ones
proc group_figures {group} {
    lassign [group_slacks $group] pins hold setup
    overlap_output_budgets 1
    lassign [group_slacks $group] - tight_hold tight_setup
    overlap_output_budgets 0
    format "pins %4d hold %7.1f setup %7.1f tight hold %7.1f setup %7.1f" $pins $hold $setup $tight_hold $tight_setup
}

set groups [lsort -unique [lmap entry [dict values $buffers] { lindex $entry 0 }]]
set channel [open $output w]
puts $channel "# generated by flow/nle/hold_groups.tcl (HOLD_GROUP=$mode) from $flow_results/global_route/$flow_level.odb"
puts $channel "# global-route parasitics; slack in ps, hold at FF, setup at SS, worst over the served pins"

if {$mode eq "list"} {
    dict for {name entry} $buffers {
        lassign $entry group pins
        puts $channel [format "buffer %-10s %-18s %s" $name $group [join $pins " "]]
    }
    foreach group $groups {
        set count [llength [lsearch -all -exact -index 0 [dict values $buffers] $group]]
        puts $channel [format "group %-20s buffers %4d %s" $group $count [group_figures $group]]
    }
} else {
    if {$mode ni $groups} {
        close $channel
        error "hold_groups: no group $mode among: $groups"
    }
    set names {}
    dict for {name entry} $buffers {
        if {[lindex $entry 0] eq $mode} { lappend names $name }
    }
    if {$names eq {}} { error "hold_groups: group $mode has no buffers" }
    global_route -start_incremental
    remove_buffers {*}$names
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts $channel [format "without %-18s buffers %4d %s" $mode [llength $names] [group_figures $mode]]
}
close $channel
