# ============================================================================
# b1_eco.tcl
# B1 counter change in metal and vias on B0's database
# ============================================================================

# B1 clears each of the five counters on any access to its address, and
# the clearing cycle's events count in the new value (specification,
# section 17.2). The change is wired from spare cells and from inputs of
# existing cells. No cell is added, removed, moved or resized.
set eco_dir [file dirname [file normalize [info script]]]
set ::CORE_PERIOD $::env(CORE_PERIOD)
set corners {slow fast}
source [file join $eco_dir .. flow setup.tcl]
source $eco_dir/settings.tcl
source $eco_dir/figures.tcl
set report_file $stage_dir/eco.rpt
set spares_file $stage_dir/used_spares.txt
file delete $report_file $spares_file {*}[lmap suffix {odb def v} { string cat $stage_dir/b1.$suffix }]
set started [clock milliseconds]

# Constraints with the built tree, read again once the wires are extracted
# because the port budgets count from the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing {*}$extract_options
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Manhattan distance between two cells' centres, in microns
proc cell_distance {first second} {
    lassign [inst_center $first] x1 y1
    lassign [inst_center $second] x2 y2
    ord::dbu_to_microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc input_iterms {inst} {
    lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "b1: [$inst getName] has no output"
}

# Registers by name pattern, as a dict from the captured index to the cell
proc registers {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [$inst getName] -> index]} { dict set found $index $inst }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Logic simulation
# ----------------------------------------------------------------------------
# Each net gets a word of sim_width random patterns, one bit a pattern, and
# each cell computes its output word from its Liberty function. Register
# outputs and ports are the free inputs of the cones.
set sim_width 1024
set sim_mask [expr {(1 << $sim_width) - 1}]
expr {srand(20261226)}
set leaf_words {}
set net_words {}
set cell_functions {}

proc random_word {} {
    set word 0
    for {set bit 0} {$bit < $::sim_width} {incr bit 30} {
        set word [expr {($word << 30) | int(rand() * (1 << 30))}]
    }
    expr {$word & $::sim_mask}
}

# Word whose bit i is the i-th value of a list
proc pattern_word {values} {
    set word 0
    set bit 0
    foreach value $values {
        if {$value} { set word [expr {$word | (1 << $bit)}] }
        incr bit
    }
    return $word
}

# A cell pin's function as a procedure of its input words, or "" for a
# sequential output
proc cell_function {master pin} {
    set key $master/$pin
    if {[dict exists $::cell_functions $key]} { return [dict get $::cell_functions $key] }
    set lib_pin [lindex [get_lib_pins */$master/$pin] 0]
    set function [expr {$lib_pin eq "" ? "" : [get_property $lib_pin function]}]
    set command ""
    if {$function ne "" && ![regexp {IQ} $function]} {
        set command ::sim_[dict size $::cell_functions]
        regsub -all {\m[A-Za-z_]\w*\M} $function {$word(&)} body
        set body [string map {! ~ * & + |} $body]
        regsub -all {(^|[^\w)])1($|[^\w(])} $body {\1$::sim_mask\2} body
        proc $command {words} "array set word \$words; expr {($body) & \$::sim_mask}"
    }
    dict set ::cell_functions $key $command
    return $command
}

proc net_word {net} {
    set name [$net getName]
    if {[dict exists $::net_words $name]} { return [dict get $::net_words $name] }
    if {[dict exists $::leaf_words $name]} { return [dict get $::leaf_words $name] }
    set driver [driver_iterm $net]
    set command ""
    if {$driver ne ""} {
        set inst [$driver getInst]
        set command [cell_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
    }
    if {$command eq ""} {
        set word [random_word]
        dict set ::leaf_words $name $word
        return $word
    }
    set words {}
    foreach iterm [input_iterms $inst] {
        set input [$iterm getNet]
        if {$input eq "NULL"} { error "b1: open input [pin_name $iterm]" }
        lappend words [[$iterm getMTerm] getName] [net_word $input]
    }
    set word [$command $words]
    dict set ::net_words $name $word
    return $word
}

# Output net of a combinational cell, or "" for a register, gate or open
# output
proc logic_output {inst} {
    set iterm [output_iterm $inst]
    if {[cell_function [[$inst getMaster] getName] [[$iterm getMTerm] getName]] eq ""} { return "" }
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : $net}
}

# Register or gate inputs reached from nets through logic
proc fan_out {nets} {
    set ends {}
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output ""
            foreach candidate [$inst getITerms] {
                if {[$candidate isOutputSignal] && [cell_function [[$inst getMaster] getName] [[$candidate getMTerm] getName]] ne ""} {
                    set output $candidate
                }
            }
            if {$output eq ""} {
                dict set ends [pin_name $iterm] $iterm
            } elseif {[$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return $ends
}

# Nets of the cone behind a net, up to the free inputs
proc cone_nets {net {cone {}}} {
    if {[dict exists $cone [$net getName]]} { return $cone }
    dict set cone [$net getName] $net
    set driver [driver_iterm $net]
    if {$driver eq ""} { return $cone }
    set inst [$driver getInst]
    if {[cell_function [[$inst getMaster] getName] [[$driver getMTerm] getName]] eq ""} { return $cone }
    foreach iterm [input_iterms $inst] {
        set cone [cone_nets [$iterm getNet] $cone]
    }
    return $cone
}

# Nets through buffers and inverters from a net, with their words
proc buffer_tree {net} {
    set nets [list $net]
    set found {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $found [$net getName]]} continue
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[llength [input_iterms $inst]] != 1 || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            set output [[output_iterm $inst] getNet]
            if {$output ne "NULL"} { lappend nets $output }
        }
    }
    dict values $found
}

# Nets among candidates whose word equals a word
proc nets_of_word {candidates word} {
    lmap net $candidates { if {[net_word $net] != $word} continue; set net }
}

# The candidate net whose driver or nearest pin lies closest to a cell
proc nearest_net {nets inst} {
    set best ""
    set best_distance 1e9
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set distance [cell_distance [$iterm getInst] $inst]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "b1: no net to connect near [$inst getName]" }
    return $best
}

# ----------------------------------------------------------------------------
# Counters and their patterns
# ----------------------------------------------------------------------------
# Register addresses from the shared parameters
set package [open [file join $eco_dir .. rtl bvh_pkg.sv]]
set package_text [read $package]
close $package
set counters {treelet node block error stall}
foreach counter $counters {
    set constant REG_[string toupper $counter]_COUNT
    if {![regexp "$constant\\s*=\\s*10'h(\[0-9a-fA-F\]+)" $package_text -> hex]} {
        error "b1: no address for $constant"
    }
    dict set addresses $counter [expr {"0x$hex"}]
}

# Register output words. Outputs named QN hold the complement.
proc register_word {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set word [net_word [$iterm getNet]]
        if {[[$iterm getMTerm] getName] eq "QN"} { set word [expr {$word ^ $::sim_mask}] }
        return $word
    }
    error "b1: register [$inst getName] has no output net"
}

proc set_register_word {inst word} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] eq "QN"} { set word [expr {$word ^ $::sim_mask}] }
        dict set ::leaf_words [[$iterm getNet] getName] $word
        return
    }
    error "b1: register [$inst getName] has no output net"
}

proc register_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    error "b1: register [$inst getName] has no output net"
}

proc input_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "b1: [$inst getName] has no net on $pin" }
    $iterm getNet
}

# Bridge state, access fields and the counters, by register name
set state_registers [registers {^u_csr\.state\\?\[(\d+)\\?\]\$}]
set address_registers [registers {^u_csr\.access_addr\\?\[(\d+)\\?\]\$}]
set write_registers [registers {^u_csr\.access_(we)\$}]
set increment_registers [registers {^u_csr\.error_increment\\?\[(\d+)\\?\]\$}]
foreach counter $counters {
    dict set count_registers $counter [registers "^u_csr\\.${counter}_count\\\\?\\\[(\\d+)\\\\?\\\]\\\$"]
    if {[dict size [dict get $count_registers $counter]] != 32} { error "b1: $counter count has not 32 registers" }
}
if {[dict size $state_registers] != 2 || [dict size $address_registers] != 10 || [dict size $write_registers] != 1 || [dict size $increment_registers] != 3} {
    error "b1: bridge registers not found as expected"
}

# Patterns of the bridge: every state, the counters' and other addresses,
# and reset in one pattern of eight
set state_values {}
set address_values {}
set reset_values {}
for {set pattern 0} {$pattern < $sim_width} {incr pattern} {
    lappend state_values [expr {int(rand() * 4)}]
    lappend address_values [expr {rand() < 0.6 ? int(rand() * 9) : int(rand() * 1024)}]
    lappend reset_values [expr {rand() < 0.125}]
}
foreach bit {0 1} {
    set_register_word [dict get $state_registers $bit] [pattern_word [lmap value $state_values { expr {($value >> $bit) & 1} }]]
}
for {set bit 0} {$bit < 10} {incr bit} {
    set_register_word [dict get $address_registers $bit] [pattern_word [lmap value $address_values { expr {($value >> $bit) & 1} }]]
}

# Bridge terms of the A0 and B1 functions
set state_access [expr {[register_word [dict get $state_registers 0]] & ~[register_word [dict get $state_registers 1]] & $sim_mask}]
set access_write [expr {$state_access & [register_word [dict get $write_registers we]]}]
foreach counter $counters {
    set address [dict get $addresses $counter]
    dict set decode $counter [pattern_word [lmap value $address_values { expr {$value == $address} }]]
}

# Cones of the counters: their data inputs and, for the gated ones, the
# enable of the clock gate that drives them
proc clock_gate_of {inst} {
    set net [input_net $inst CLK]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_iterm $net]
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} { return $cell }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return "" }
        set net [[lindex [input_iterms $cell] 0] getNet]
    }
    return ""
}

set counter_cone {}
foreach counter $counters {
    set gate_cells {}
    dict for {bit inst} [dict get $count_registers $counter] {
        set counter_cone [cone_nets [input_net $inst D] $counter_cone]
        set gate [clock_gate_of $inst]
        if {$gate ne ""} { dict set gate_cells [$gate getName] $gate }
    }
    if {[dict size $gate_cells] > 1} { error "b1: $counter count sits behind [dict size $gate_cells] clock gates" }
    dict set clock_gates $counter [lindex [dict values $gate_cells] 0]
    if {[dict size $gate_cells]} {
        set counter_cone [cone_nets [input_net [lindex [dict values $gate_cells] 0] ENA] $counter_cone]
    }
}

# The core reset reaches the counters from the reset unit's registers, and
# each gated counter's event from a register outside the bridge
proc leaf_registers {cone} {
    set found {}
    dict for {name net} $cone {
        set driver [driver_iterm $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[cell_function [[$inst getMaster] getName] [[$driver getMTerm] getName]] eq ""} {
            dict set found [$inst getName] $inst
        }
    }
    return $found
}
set reset_registers [dict filter [leaf_registers $counter_cone] key u_core_rst.*]
if {[dict size $reset_registers] != 1} { error "b1: [dict size $reset_registers] reset registers reach the counters" }
set reset_register [lindex [dict values $reset_registers] 0]
set_register_word $reset_register [pattern_word $reset_values]
set reset [register_word $reset_register]
set no_reset [expr {$reset ^ $sim_mask}]

foreach counter $counters {
    set gate [dict get $clock_gates $counter]
    if {$gate eq ""} continue
    set sources [dict keys [leaf_registers [cone_nets [input_net $gate ENA]]]]
    set events [lmap name $sources { if {[string match u_csr.* $name] || [string match u_core_rst.* $name]} continue; set name }]
    if {[llength $events] != 1} { error "b1: the $counter count's clock gate has events from $events" }
    dict set event_registers $counter [$block findInst [lindex $events 0]]
}

# ----------------------------------------------------------------------------
# Nets of the change, found by their function
# ----------------------------------------------------------------------------
set cone_list [dict values $counter_cone]
set access_nets [nets_of_word $cone_list $state_access]
set write_nets [nets_of_word $cone_list $access_write]
if {![llength $access_nets] || ![llength $write_nets]} { error "b1: no access or access-write net in the counters' logic" }
set no_reset_nets [nets_of_word [buffer_tree [register_output_net $reset_register]] $no_reset]
if {![llength $no_reset_nets]} { error "b1: no inverted reset net" }
foreach counter $counters {
    set clear [expr {$access_write & [dict get $decode $counter]}]
    set reset_or_clear [expr {$reset | $clear}]
    dict set clear_nets $counter [nets_of_word $cone_list $reset_or_clear]
    dict set kept_nets $counter [nets_of_word $cone_list [expr {$reset_or_clear ^ $sim_mask}]]
    if {![llength [dict get $kept_nets $counter]]} {
        error "b1: no inverted reset-or-clear net of the $counter count"
    }
}

# Words of every register and gate input behind the counters' logic,
# before any change, for the comparison afterwards
proc end_words {ends} {
    set words {}
    dict for {name iterm} $ends {
        dict set words $name [net_word [$iterm getNet]]
    }
    return $words
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Every spare by name, with its kind, group and whether it is still free:
# a free combinational spare has the master of its kind and an open output.
set spare_masters {
    inverter INVx1_* buffer BUFx2_* nand NAND2xp5_* nor NOR2xp33_* and_or AO21x1_* or_and OA21x2_*
    and_or_invert AOI22xp33_* xor XOR2xp5_* delay HB2xp67_*
}
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group kind]} continue
    set kind [regsub {_\d$} $kind {}]
    if {![dict exists $spare_masters $kind]} continue
    set free [expr {[string match [dict get $spare_masters $kind] [[$inst getMaster] getName]] && [[output_iterm $inst] getNet] eq "NULL"}]
    dict set spares [$inst getName] [list $inst $group $kind $free]
}
puts "b1: [dict size $spares] combinational spares, [llength [lmap {name entry} $spares { if {![lindex $entry 3]} continue; set name }]] free"

# The nearest free spare of the given kinds to the cell it will serve
proc take_spare {kinds served purpose} {
    set best ""
    set best_distance 1e9
    dict for {name entry} $::spares {
        lassign $entry inst group kind free
        if {!$free || $kind ni $kinds} continue
        set distance [cell_distance $inst $served]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "b1: no free spare of kinds $kinds" }
    lassign [dict get $::spares $best] inst group kind
    dict set ::spares $best [list $inst $group $kind 0]
    $inst setDoNotTouch 0
    lappend ::used_spares [list $best $kind [[$inst getMaster] getName] $best_distance [$served getName] $purpose]
    return $inst
}
set used_spares {}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------
set touched {}
proc touch {net} {
    if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
    dict set ::touched [$net getName] $net
}

# Moves of inputs to other nets are planned first and made together, so
# that the slack and function before the change can be read on every net
# that they touch.
set moves {}
set connections {}
proc move_pin {iterm net} {
    lappend ::moves [list $iterm $net]
}

proc moved_nets {} {
    set nets {}
    foreach move $::moves {
        lassign $move iterm net
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getNet] getName] [$iterm getNet] }
        dict set nets [$net getName] $net
    }
    dict values $nets
}

proc apply_moves {} {
    foreach move $::moves {
        lassign $move iterm net
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            touch $old
            $iterm disconnect
        }
        touch $net
        $iterm connect $net
        lappend ::connections [list [pin_name $iterm] [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
    }
    set ::moves {}
}

# A spare's output on a net of its own
proc spare_output {inst name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "b1: net $name exists" }
    [output_iterm $inst] connect $net
    touch $net
    return $net
}

# Placement of every instance before the change
proc instance_snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}
set start_cells [instance_snapshot]

# ----------------------------------------------------------------------------
# Slack of the changed paths
# ----------------------------------------------------------------------------
# Endpoints of the changed paths: the counter registers, their gates and
# every register or gate input behind a touched net
proc sta_pin {iterm} {
    set pin [get_pins -quiet [pin_name $iterm]]
    if {$pin eq ""} { error "b1: the timer has no pin [pin_name $iterm]" }
    return $pin
}

proc endpoint_slack {iterm scene delay} {
    set path [lindex [find_timing_paths -to [sta_pin $iterm] -path_delay $delay -scenes $scene -group_path_count 1] 0]
    if {$path eq ""} { return "" }
    get_property $path slack
}

# Worst setup at SS and hold at FF of each endpoint, by group: each
# counter, and the other inputs behind the change
proc endpoint_group {name} {
    if {[regexp {^u_csr\.(\w+)_count\\?\[} $name -> counter]} { return $counter }
    foreach counter $::counters {
        set gate [dict get $::clock_gates $counter]
        if {$gate ne "" && [string match "[$gate getName]/*" $name]} { return $counter }
    }
    return other
}

proc changed_path_slacks {} {
    set slacks {}
    dict for {name iterm} $::endpoints {
        dict set slacks $name [list [endpoint_slack $iterm slow max] [endpoint_slack $iterm fast min]]
    }
    return $slacks
}

proc worst_by_group {slacks} {
    set groups {}
    dict for {name entry} $slacks {
        set group [endpoint_group $name]
        lassign $entry setup hold
        lassign [expr {[dict exists $groups $group] ? [dict get $groups $group] : {1e9 1e9}}] worst_setup worst_hold
        if {$setup ne ""} { set worst_setup [expr {min($worst_setup, $setup)}] }
        if {$hold ne ""} { set worst_hold [expr {min($worst_hold, $hold)}] }
        dict set groups $group [list $worst_setup $worst_hold]
    }
    return $groups
}

global_route -start_incremental

# Clear terms: every input of the counters' logic on the access-write net
# moves to the access net, so a read clears as a write does.
set clear_pins {}
foreach net $write_nets {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [logic_output [$iterm getInst]]
        if {$output eq "" || ![dict exists $counter_cone [$output getName]]} continue
        lappend clear_pins $iterm
    }
}
# Repair may have copied a clear term, so there can be more terms than
# counters. The function check below finds any that is missed.
if {[llength $clear_pins] < [llength $counters]} {
    error "b1: only [llength $clear_pins] clear terms take the access write, for [llength $counters] counters"
}

# Counted events: the low register of each gated counter takes the event
# on a clear. Its data cell keeps only the reset, and its count input goes
# through a spare OA21, (clear or count inverted) and event. Where repair
# left only the inverted reset-or-clear, a spare inverter makes it.
set first_bit_pins {}
foreach counter $counters {
    if {[dict get $clock_gates $counter] eq ""} continue
    set register [dict get [dict get $count_registers $counter] 0]
    set data_net [input_net $register D]
    set data_cell [[driver_iterm $data_net] getInst]
    set count_net [register_output_net $register]
    set kept_pin ""
    set count_pin ""
    foreach iterm [input_iterms $data_cell] {
        if {[$iterm getNet] in [dict get $kept_nets $counter]} { set kept_pin $iterm }
        if {[$iterm getNet] eq $count_net} { set count_pin $iterm }
    }
    if {[llength [input_iterms $data_cell]] != 2 || $kept_pin eq "" || $count_pin eq ""} {
        error "b1: the $counter count's low register is not fed by a two-input cell of its count and clear"
    }
    set event_register [dict get $event_registers $counter]
    set event [register_word $event_register]
    set event_tree [buffer_tree [register_output_net $event_register]]
    set event_nets [nets_of_word $event_tree $event]
    set inverted_event_nets [nets_of_word $event_tree [expr {$event ^ $sim_mask}]]
    puts "b1: $counter event [$event_register getName], [llength $event_nets] nets of it"
    lappend first_bit_pins [list $counter $data_cell $kept_pin $count_pin $count_net $event_nets $inverted_event_nets]
}

# Error increments: on a clear, each of the three low registers takes its
# increment through a spare AO21, (increment and clear without reset) or
# the old data. The adder stays as it is, so that the clear does not reach
# the carry into the upper bits.
set error_registers [dict get $count_registers error]
set reset_nets [nets_of_word [buffer_tree [register_output_net $reset_register]] $reset]
if {![llength $reset_nets]} { error "b1: no reset net" }
set error_pins {}
for {set bit 0} {$bit < 3} {incr bit} {
    set increment_register [dict get $increment_registers $bit]
    set increment_tree [buffer_tree [register_output_net $increment_register]]
    set increment [register_word $increment_register]
    set increment_nets [nets_of_word $increment_tree $increment]
    set inverted_increment_nets [nets_of_word $increment_tree [expr {$increment ^ $sim_mask}]]
    lappend error_pins [list $bit [dict get $error_registers $bit] $increment_nets $inverted_increment_nets]
}

# Clear terms
foreach iterm $clear_pins {
    move_pin $iterm [nearest_net $access_nets [$iterm getInst]]
}

# Low registers of the gated counters
foreach entry $first_bit_pins {
    lassign $entry counter data_cell kept_pin count_pin count_net event_nets inverted_event_nets
    set or_and [take_spare {or_and} $data_cell "$counter count bit 0, event on a clear"]
    if {[llength [dict get $clear_nets $counter]]} {
        set clear_net [nearest_net [dict get $clear_nets $counter] $or_and]
    } else {
        set inverter [take_spare {inverter} $or_and "$counter reset or clear"]
        move_pin [lindex [input_iterms $inverter] 0] [nearest_net [dict get $kept_nets $counter] $inverter]
        set clear_net [spare_output $inverter b1_${counter}_clear]
    }
    if {[llength $event_nets]} {
        set event_net [nearest_net $event_nets $or_and]
    } else {
        set inverter [take_spare {inverter} $or_and "$counter event"]
        move_pin [lindex [input_iterms $inverter] 0] [nearest_net $inverted_event_nets $inverter]
        set event_net [spare_output $inverter b1_${counter}_event]
    }
    move_pin [$or_and findITerm A1] $clear_net
    move_pin [$or_and findITerm A2] $count_net
    move_pin [$or_and findITerm B] $event_net
    move_pin $count_pin [spare_output $or_and b1_${counter}_count_first]
    move_pin $kept_pin [nearest_net $no_reset_nets $data_cell]
}

# Low bits of the error count
set error_spares {}
foreach entry $error_pins {
    lassign $entry bit register increment_nets inverted_increment_nets
    set and_or [take_spare {and_or} $register "error count bit $bit, increment on a clear"]
    if {[llength $increment_nets]} {
        set increment_net [nearest_net $increment_nets $and_or]
    } else {
        set inverter [take_spare {inverter} $and_or "error increment bit $bit"]
        move_pin [lindex [input_iterms $inverter] 0] [nearest_net $inverted_increment_nets $inverter]
        set increment_net [spare_output $inverter b1_error_increment_$bit]
    }
    move_pin [$and_or findITerm A1] $increment_net
    move_pin [$and_or findITerm B] [input_net $register D]
    move_pin [$register findITerm D] [spare_output $and_or b1_error_count_$bit]
    lappend error_spares $and_or
}

# Clear without reset, from (reset or clear) inverted and reset
set nor [take_spare {nor} [lindex $error_spares 1] "error count clear without reset"]
move_pin [$nor findITerm A] [nearest_net $reset_nets $nor]
move_pin [$nor findITerm B] [nearest_net [dict get $kept_nets error] $nor]
set clear_only [spare_output $nor b1_error_clear]
foreach and_or $error_spares {
    move_pin [$and_or findITerm A2] $clear_only
}

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
set check_ends [fan_out [moved_nets]]
set start_words [end_words $check_ends]
puts "b1: [dict size $check_ends] register and gate inputs lie behind the touched nets"

# Changed paths and their slack before the change
set endpoints $check_ends
foreach counter $counters {
    dict for {bit inst} [dict get $count_registers $counter] {
        dict set endpoints [pin_name [$inst findITerm D]] [$inst findITerm D]
    }
    set gate [dict get $clock_gates $counter]
    if {$gate ne ""} { dict set endpoints [pin_name [$gate findITerm ENA]] [$gate findITerm ENA] }
}
set start_slacks [changed_path_slacks]
set start_worst [list [hook_worst_slack slow max] [hook_worst_slack fast min]]

# Pins over their slew, load and fanout limits, which the change may not
# raise
proc limit_violations {} {
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}
set start_limits [limit_violations]

apply_moves

# ----------------------------------------------------------------------------
# Function of the change
# ----------------------------------------------------------------------------
# Every counter register and gate must compute B1's function, and every
# other register or gate input behind a touched net its old one. A gated
# register is judged only where its gate opens.
proc counter_bits {counter} {
    lmap bit [lsort -integer [dict keys [dict get $::count_registers $counter]]] {
        register_word [dict get [dict get $::count_registers $counter] $bit]
    }
}

# The check runs on the script's own variables, after the change and again
# after any repair.
proc check_function {} {
    uplevel #0 {
        set net_words {}
        set faults {}
        foreach counter $counters {
            set clear [expr {$state_access & [dict get $decode $counter]}]
            set keep [expr {($reset | $clear) ^ $sim_mask}]
            set counts [counter_bits $counter]
            set gate [dict get $clock_gates $counter]
            if {$gate ne ""} {
                set event [register_word [dict get $event_registers $counter]]
                set enable [expr {$reset | $clear | $event}]
                if {[net_word [input_net $gate ENA]] != $enable} { lappend faults "$counter gate enable" }
                set carry $sim_mask
                set loads [list [expr {$clear & $no_reset & $event}]]
            } else {
                set enable $sim_mask
                set carry 0
                set increments [lmap bit {0 1 2} { register_word [dict get $increment_registers $bit] }]
                set loads [lmap word $increments { expr {$clear & $no_reset & $word} }]
            }
            for {set bit 0} {$bit < 32} {incr bit} {
                set count [lindex $counts $bit]
                set addend [expr {$gate eq "" && $bit < 3 ? [lindex $increments $bit] : 0}]
                set sum [expr {$count ^ $addend ^ $carry}]
                set carry [expr {$gate eq "" ? ($count & $addend) | ($count & $carry) | ($addend & $carry) : $count & $carry}]
                set load [expr {$bit < [llength $loads] ? [lindex $loads $bit] : 0}]
                set expected [expr {($keep & $sum) | $load}]
                set data [net_word [input_net [dict get [dict get $count_registers $counter] $bit] D]]
                if {(($data ^ $expected) & $enable) != 0} { lappend faults "$counter count bit $bit" }
            }
        }
        dict for {name iterm} $check_ends {
            if {[regexp {^u_csr\.(treelet|node|block|error|stall)_count\\?\[} $name]} continue
            if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [$iterm getInst] in [dict values $clock_gates]} continue
            if {[net_word [$iterm getNet]] != [dict get $start_words $name]} { lappend faults "$name changed" }
        }
        if {[llength $faults]} { error "b1: the rewired logic is wrong at [join $faults {, }]" }
        puts "b1: counters and [dict size $check_ends] register and gate inputs behind the change hold B1's function"
    }
}
check_function


# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The touched nets lose their wires and are routed again. Every other wire
# is loaded as it is and moves only to make way.
set rerouted_nets {}
proc route_touched {} {
    dict for {name net} $::touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        dict set ::rerouted_nets $name 1
    }
    set ::touched {}
    global_route -end_incremental
    set layers [split $::signal_layers -]
    detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
        -output_drc $::stage_dir/route_drc.rpt
    extract_parasitics -for_timing {*}$::extract_options
}
route_touched

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# A changed path misses when its slack falls below the margin, or below its
# own start where that was already under the margin. A hold miss at FF gets
# the nearest free spare delay cell in front of its endpoint, and the route
# is updated. Setup and slew would take spare buffers, which the script does
# not place: a setup miss stops it.
set repairs {}
for {set pass 1} {$pass <= 3} {incr pass} {
    set misses {}
    dict for {name iterm} $endpoints {
        set hold [endpoint_slack $iterm fast min]
        set before [lindex [dict get $start_slacks $name] 1]
        if {$hold eq "" || $hold >= [expr {$before eq "" ? $eco_hold_margin : min($before, $eco_hold_margin)}]} continue
        lappend misses $iterm
    }
    if {![llength $misses]} break
    global_route -start_incremental
    foreach iterm $misses {
        set delay [take_spare {delay} [$iterm getInst] "hold at [pin_name $iterm]"]
        set net [$iterm getNet]
        move_pin [lindex [input_iterms $delay] 0] $net
        set delayed [spare_output $delay b1_hold_[llength $repairs]]
        move_pin $iterm $delayed
        lappend repairs [pin_name $iterm]
    }
    apply_moves
    route_touched
}
puts "b1: [llength $repairs] hold repairs"
if {[llength $repairs]} { check_function }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# No instance may differ from the start in master, place, orientation or
# status, and none may be added or removed.
set end_cells [instance_snapshot]
set moved {}
dict for {name entry} $start_cells {
    if {![dict exists $end_cells $name]} {
        lappend moved "$name removed"
    } elseif {[dict get $end_cells $name] ne $entry} {
        lappend moved "$name from $entry to [dict get $end_cells $name]"
    }
}
dict for {name entry} $end_cells {
    if {![dict exists $start_cells $name]} { lappend moved "$name added" }
}

set violations [hook_router_drc $stage_dir/b1_drc.rpt]
set drc_count [tcl::mathop::+ 0 {*}[dict values $violations]]
lassign [hook_wiring_faults] wiring_count wiring_kinds opens

# Slack of the changed paths at the end, against the same misses
set end_slacks [changed_path_slacks]
set end_worst [list [hook_worst_slack slow max] [hook_worst_slack fast min]]
set end_limits [limit_violations]
set setup_misses {}
dict for {name entry} $end_slacks {
    set setup [lindex $entry 0]
    set before [lindex [dict get $start_slacks $name] 0]
    if {$setup ne "" && $setup < ($before eq "" ? $eco_setup_margin : min($before, $eco_setup_margin))} {
        lappend setup_misses [format "%s %.1f ps" $name $setup]
    }
}
set hold_misses {}
dict for {name entry} $end_slacks {
    set hold [lindex $entry 1]
    set before [lindex [dict get $start_slacks $name] 1]
    if {$hold ne "" && $hold < ($before eq "" ? $eco_hold_margin : min($before, $eco_hold_margin))} {
        lappend hold_misses [format "%s %.1f ps" $name $hold]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set report [open $report_file w]
puts $report "B1 metal-only ECO on $::env(INPUT_DB), core_clk at $::CORE_PERIOD ps"
puts $report ""
puts $report "Spare cells used, with the cell each serves and their distance"
puts $report [format "  %-28s %-14s %-22s %9s  %s" instance kind master distance_um serves]
foreach entry $used_spares {
    lassign $entry name kind master distance served purpose
    puts $report [format "  %-28s %-14s %-22s %9.2f  %s (%s)" $name $kind $master $distance $served $purpose]
}
set kinds {}
foreach entry $used_spares { dict incr kinds [lindex $entry 1] }
puts $report "  by kind: [join [lmap {kind count} $kinds { string cat "$count $kind" }] {, }]"
puts $report ""
puts $report "Connections changed, from net to net"
foreach entry $connections {
    puts $report [format "  %-44s %-26s %s" {*}$entry]
}
puts $report ""
set rerouted [lsort [dict keys $rerouted_nets]]
puts $report "Nets routed again: [llength $rerouted]"
foreach name $rerouted { puts $report "  $name" }
puts $report ""
proc slack_text {slack} {
    expr {$slack eq "" || $slack >= 1e9 ? "-" : [format %.1f $slack]}
}
puts $report "Slack of the changed paths in ps, setup at SS and hold at FF, at the start and in B1:"
puts $report "the worst of each counter's registers and gate, of the other inputs behind the"
puts $report "touched nets and of the design, then the inputs of the changed registers and gates."
puts $report [format "  %-10s %10s %10s %10s %10s" group setup_b0 setup_b1 hold_b0 hold_b1]
set start_groups [worst_by_group $start_slacks]
set end_groups [worst_by_group $end_slacks]
foreach group [lsort [dict keys $end_groups]] {
    lassign [dict get $start_groups $group] setup_before hold_before
    lassign [dict get $end_groups $group] setup_after hold_after
    puts $report [format "  %-10s %10s %10s %10s %10s" $group {*}[lmap slack [list $setup_before $setup_after $hold_before $hold_after] { slack_text $slack }]]
}
puts $report [format "  %-10s %10.1f %10.1f %10.1f %10.1f" design \
    [sta::time_sta_ui [lindex $start_worst 0]] [sta::time_sta_ui [lindex $end_worst 0]] \
    [sta::time_sta_ui [lindex $start_worst 1]] [sta::time_sta_ui [lindex $end_worst 1]]]
foreach counter $counters {
    set inst [dict get [dict get $count_registers $counter] 0]
    set names [list [pin_name [$inst findITerm D]]]
    if {$counter eq "error"} {
        set names [lmap bit {0 1 2} { pin_name [[dict get $error_registers $bit] findITerm D] }]
    }
    set gate [dict get $clock_gates $counter]
    if {$gate ne ""} { lappend names [pin_name [$gate findITerm ENA]] }
    foreach name $names {
        lassign [dict get $start_slacks $name] setup_before hold_before
        lassign [dict get $end_slacks $name] setup_after hold_after
        puts $report [format "  %-10s %10s %10s %10s %10s  %s" $counter {*}[lmap slack [list $setup_before $setup_after $hold_before $hold_after] { slack_text $slack }] $name]
    }
}
puts $report ""
foreach {label value} [list \
    "hold repairs" [llength $repairs] \
    "setup misses" [llength $setup_misses] \
    "hold misses" [llength $hold_misses] \
    "router violations" $drc_count \
    "wiring faults" $wiring_count \
    "slew, load, fanout over limit" "[join $start_limits {, }] at the start, [join $end_limits {, }] in B1" \
    "instances changed" [llength $moved] \
    "run time" [format "%.1f s" $seconds]] {
    puts $report [format "  %-30s %s" $label $value]
}
close $report

set failures {}
if {[llength $moved]} { lappend failures "[llength $moved] instances changed: [lrange $moved 0 4]" }
if {$drc_count} { lappend failures "$drc_count router violations, $violations" }
if {$wiring_count} { lappend failures "$wiring_count wiring faults, $wiring_kinds, opens on $opens" }
if {[llength $setup_misses]} { lappend failures "setup misses: [lrange $setup_misses 0 9]" }
if {[llength $hold_misses]} { lappend failures "hold misses: [lrange $hold_misses 0 9]" }
foreach kind {slew load fanout} start $start_limits end $end_limits {
    if {$end > $start} { lappend failures "pins over their $kind limit rose from $start to $end" }
}
if {[llength $failures]} { error "b1: [join $failures {; }]" }

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
set file [open $spares_file w]
foreach entry $used_spares { puts $file [lindex $entry 0] }
close $file
save_stage b1
puts "b1: [llength $used_spares] spares used, [llength $rerouted] nets routed again in [format %.1f $seconds] s"
