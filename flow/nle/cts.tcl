# ============================================================================
# cts.tcl : top clock trees, slice branch and repair
# ============================================================================

source flow/nle/setup.tcl
source flow/nle/clock.tcl

read_corner_liberty
read_db $flow_results/place/$flow_level.odb
read_sdc $flow_constraints.func.sdc
read_top_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $kit_slvt

set block [ord::get_db_block]
set clk_net [[$block findBTerm clk] getNet]

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs and slices on a tree of their own
# and balance it against the registers. The SRAMs are hung on the register
# tree below, and the slices get a branch of their own.
set srams  {}
set slices {}
foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] eq "nle_slice"} {
        lappend slices $inst
    } else {
        lappend srams $inst
    }
    $iterm disconnect
}
puts "clock: [llength $slices] slices and [llength $srams] SRAMs taken off clk"

# ----------------------------------------------------------------------------
# Register trees of clk and cfg_clk
# ----------------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew

if {[llength [$clk_net getITerms]] != 1} {
    error "clock: clk drives [llength [$clk_net getITerms]] pins after the tree, wanted its root alone"
}
set register_root [[lindex [$clk_net getITerms] 0] getInst]

# ----------------------------------------------------------------------------
# Slice branch
# ----------------------------------------------------------------------------

# The slices' registers sit behind their own tree. The top reaches the
# slice clk pins by a branch of their own, split from the register tree at
# the clk pin, so that the register tree can be made later than the branch
# by exactly the slice's insertion delay. The tree builder balances the
# four pins of the branch among themselves only.
lassign [pin_center [$block findBTerm clk]] port_x port_y
set slice_root [make_clock_buffer clock_slice_root $clock_branch_root $clk_net clk_slices $port_x [expr {$port_y + 1.0}]]
foreach slice $slices {
    [$slice findITerm clk] connect [$block findNet clk_slices]
}
clock_tree_synthesis \
    -clk_nets clk_slices \
    -buf_list $clock_branch_buffers \
    -root_buf $clock_branch_root \
    -max_skew $clock_branch_skew

# ----------------------------------------------------------------------------
# SRAMs on the register tree
# ----------------------------------------------------------------------------

# Each SRAM clock pin gets a copy of the nearest leaf buffer, driven from
# the same net as that leaf, so it is clocked with the registers around it.
foreach sram $srams {
    set pin [$sram findITerm clk]
    lassign [pin_center $pin] x y
    set leaf [nearest_leaf $clk_net $x $y]
    set input [[$leaf findITerm A] getNet]
    set name "clock_[string map {. _ \\ {} [ _ ] {}} [$sram getName]]"
    set buffer [make_clock_buffer $name [[$leaf getMaster] getName] $input ${name}_net $x $y]
    $pin connect [[$buffer findITerm Y] getNet]
}

# ----------------------------------------------------------------------------
# Register file read path on one branch
# ----------------------------------------------------------------------------

# The register file's read data registers capture from the coefficient
# index through the read multiplexer. The placer puts the index registers
# by the coefficient store, which they select, so the tree builder hung the
# two groups on different branches, 10 to 14 ps apart, each with about
# 130 ps of buffers of its own that the derates count against the path.
# Each leaf that clocks either group is copied, with the group's registers
# on it, onto the net of the leaf nearest the read data, so that the path
# shares its clock down to the leaves.
set read_pins {}
foreach inst [$block getInsts] {
    if {[string match {u_config.u_regfile.coef_index*} [$inst getName]]
            || [string match {u_config.u_regfile.access_read_data*} [$inst getName]]} {
        set iterm [$inst findITerm CLK]
        dict lappend read_pins [[[$iterm getNet] getFirstOutput] getInst] $iterm
    }
}
set center_x 0.0
set center_y 0.0
set count [llength [concat {*}[dict values $read_pins]]]
foreach iterm [concat {*}[dict values $read_pins]] {
    lassign [pin_center $iterm] x y
    set center_x [expr {$center_x + $x / $count}]
    set center_y [expr {$center_y + $y / $count}]
}
set parent [[[nearest_leaf $clk_net $center_x $center_y] findITerm A] getNet]
set copies 0
foreach {leaf pins} $read_pins {
    set leaf_x 0.0
    set leaf_y 0.0
    foreach iterm $pins {
        lassign [pin_center $iterm] x y
        set leaf_x [expr {$leaf_x + $x / [llength $pins]}]
        set leaf_y [expr {$leaf_y + $y / [llength $pins]}]
    }
    set copy [make_clock_buffer clock_register_file_$copies [[$leaf getMaster] getName] $parent clock_register_file_${copies}_net $leaf_x $leaf_y]
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect [[$copy findITerm Y] getNet]
    }
    if {[llength [[[$leaf findITerm Y] getNet] getITerms]] == 1} {
        remove_delay_buffer [$leaf getName]
    }
    incr copies
}
puts "clock: $count register file read path registers on $copies leaves from [$parent getName]"

# ----------------------------------------------------------------------------
# Register tree later than the slice branch
# ----------------------------------------------------------------------------

# Delay buffers go in ahead of the register tree's root, or of the slice
# branch if the registers come too late, one at a time while the worse of
# the SS and FF errors falls. The error at a corner is the slice pins' lead
# on the mean register arrival less the slice's insertion delay.
set ::clock_tree_built 1
estimate_parasitics -placement
set slice_pins [lmap slice $slices { get_pins [$slice getName]/clk }]
set errors [slice_lead_errors $slice_pins]
set mean_error [expr {[tcl::mathop::+ {*}[dict values $errors]] / [dict size $errors]}]
set later [expr {$mean_error > 0 ? $slice_root : $register_root}]
set added 0
while {$added < 40} {
    set buffer [insert_buffer \
        -buffer_cell $clock_delay_buffer \
        -load_pins [get_pins [$later getName]/A] \
        -buffer_name clock_delay \
        -net_name clock_delay \
        -location [list $port_x [expr {$port_y + 1.0}]]]
    estimate_parasitics -placement
    set trial [slice_lead_errors $slice_pins]
    if {[worst_lead_error $trial] >= [worst_lead_error $errors]} {
        remove_delay_buffer [get_full_name $buffer]
        estimate_parasitics -placement
        break
    }
    set errors $trial
    incr added
}
# The chain's buffers are then swapped one at a time among sizes and
# threshold voltages while the worse error falls. A regular threshold
# voltage buffer slows more at SS than a low one, so a swap trades the SS
# error against the FF error, which the buffer count alone cannot.
set chain [get_cells -quiet clock_delay*]
for {set pass 0} {$pass < 3} {incr pass} {
    set improved 0
    foreach cell $chain {
        set current [get_property $cell ref_name]
        foreach master $clock_delay_masters {
            if {$master eq $current} continue
            replace_cell $cell $master
            estimate_parasitics -placement
            set trial [slice_lead_errors $slice_pins]
            if {[worst_lead_error $trial] < [worst_lead_error $errors] - 0.1} {
                set errors $trial
                set current $master
                set improved 1
            } else {
                replace_cell $cell $current
            }
        }
    }
    if {!$improved} break
}
estimate_parasitics -placement
puts "clock: delay chain [lmap cell $chain { get_property $cell ref_name }]"

puts [format "clock: %d delay buffers ahead of %s, lead errors %s ps" $added \
    [expr {$mean_error > 0 ? "the slice branch" : "the register tree"}] \
    [join [dict values [dict map {corner error} $errors { format "%s %+.1f" $corner $error }]] ", "]]
if {[worst_lead_error $errors] > $clock_lead_tolerance} {
    puts "clock: warning, a lead error exceeds the tolerance of $clock_lead_tolerance ps"
}

set_dont_touch [get_cells {clock_* clkbuf_*clk_slices}]

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# scan_en is timed at speed and reaches every flop of the top from the north
# edge. The repeaters that placement left on it are replaced by a tree from
# the tree builder, which has the same sinks as the register tree.
set removed [remove_port_repeaters scan_en]
set scan_net [[$block findBTerm scan_en] getNet]

# The clock gates see their clock well before the registers, so their test
# enables stay off the tree and get a short chain of their own.
set gate_enables {}
foreach iterm [$scan_net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gate_enables $iterm
        $iterm disconnect
    }
}

clock_tree_synthesis \
    -clk_nets [$scan_net getName] \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer

# A buffer at the port drives the tree and the chain. The port's net and the
# chain are kept as built, since the timing repair would otherwise hang the
# chain on the tree again.
lassign [pin_center [$block findBTerm scan_en]] scan_x scan_y
insert_buffer \
    -buffer_cell $scan_enable_buffer \
    -net [$scan_net getName] \
    -buffer_name scan_enable_port \
    -net_name scan_enable_tree \
    -location [list $scan_x [expr {$scan_y - 1.0}]]
set scan_net [[$block findBTerm scan_en] getNet]

set gate_x 0.0
set gate_y 0.0
foreach iterm $gate_enables {
    $iterm connect $scan_net
    lassign [pin_center $iterm] x y
    set gate_x [expr {$gate_x + $x / [llength $gate_enables]}]
    set gate_y [expr {$gate_y + $y / [llength $gate_enables]}]
}
set load_pins [lmap iterm $gate_enables { get_pins [[$iterm getInst] getName]/SE }]
foreach share {0.8 0.5 0.2} {
    set buffer [insert_buffer \
        -buffer_cell $scan_enable_buffer \
        -load_pins $load_pins \
        -buffer_name scan_enable_gates \
        -net_name scan_enable_gates \
        -location [list [expr {$scan_x + $share * ($gate_x - $scan_x)}] [expr {$scan_y + $share * ($gate_y - $scan_y)}]]]
    set load_pins [get_pins [get_full_name $buffer]/A]
}
set_dont_touch [get_cells scan_enable_gates*]
set_dont_touch [get_nets [$scan_net getName]]
puts "clock: scan_en tree built in place of $removed repeaters, [llength $gate_enables] clock gates beside it"

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair behind the tree
# ----------------------------------------------------------------------------

read_sdc $flow_constraints.func.sdc
estimate_parasitics -placement

# The placement's repair buffered against wires estimated before the tree,
# some 7,000 buffers. The repair behind the tree had taken out about 2,700
# of them only when a late path made it rebuild, so the top's count moved
# by 3,000 cells from build to build. They are taken out here, and the
# repairs below buffer again what the tree's timing needs.
set placement_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} continue
    if {[regexp {^(load_slew|rebuffer|max_length)[0-9]+$} [$inst getName]]} {
        lappend placement_buffers [$inst getName]
    }
}
if {[llength $placement_buffers]} {
    remove_buffers {*}$placement_buffers
}
puts "repair: [llength $placement_buffers] buffers of the placement's repair taken out"
detailed_placement
estimate_parasitics -placement

run_hook before_repair
run_hook before_clocked_repair
repair_design
repair_clocked_timing

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The resets are bounded by set_max_delay and carry no input delay, which
# the timing setup check lists, so its findings are kept for reading.
estimate_parasitics -placement
check_setup -verbose > $flow_results/cts/check_setup.rpt
report_clock_arrivals $flow_results/cts/clock_arrivals.rpt
report_checks -path_delay max -scenes SS -group_path_count 1 -format end > $flow_results/cts/groups.rpt
report_checks -path_delay min -scenes FF -group_path_count 1 -format end >> $flow_results/cts/groups.rpt
report_stage cts
save_stage cts
