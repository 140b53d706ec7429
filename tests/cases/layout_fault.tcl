# ============================================================================
# layout_fault.tcl
# Placed layout with SLVT, chain, tile and spare faults
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_[string trimright $flavour VT]_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(SOURCE_DEF)
set block [ord::get_db_block]
set db [ord::get_db]

# The scan input that a net reaches through buffers and inverters, or the
# port itself. An empty port name stands for any scan output.
proc next_input {net port} {
    set front [list $net]
    while {[llength $front]} {
        set following {}
        foreach net $front {
            set ports [lmap bterm [$net getBTerms] { $bterm getName }]
            if {$port in $ports || ($port eq "" && [lsearch -glob $ports scan_out*] >= 0)} { return port }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
                if {[regexp {^(BUF|HB|INV|CKINV)} $master]} { lappend following [[$inst findITerm Y] getNet] }
            }
        }
        set front [lsearch -all -inline -not -exact $following NULL]
    }
    error "layout_fault: a chain is broken at [$net getName]"
}

proc chain_flops {chain} {
    set block [ord::get_db_block]
    set port "scan_out\[$chain\]"
    set flops {}
    set link [next_input [[$block findBTerm "scan_in\[$chain\]"] getNet] $port]
    while {$link ne "port"} {
        lappend flops [$link getInst]
        set link [next_input [[[$link getInst] findITerm QN] getNet] $port]
    }
    return $flops
}

proc rewire {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# The pin or port on a net that leads on to a scan output
proc port_entry {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return $bterm }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [port_entry $output $port] ne ""} { return $iterm }
    }
    return ""
}

# Takes a flop out of its chain, joining its neighbours.
proc splice_out {flop} {
    set chain_in [[$flop findITerm SI] getNet]
    set successor [next_input [[$flop findITerm QN] getNet] ""]
    if {$successor ne "port"} { rewire $successor $chain_in }
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
# Every third LVT logic cell becomes its SLVT twin. The spares keep their
# masters, so that only the resize below breaks them.
set swapped 0
set index 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)L$} [$master getName]]} continue
    if {[regexp {^spare_\d+_} [$inst getName]]} continue
    if {[string match DECAP* [$master getName]] || [incr index] % 3} continue
    set twin [$db findMaster [string range [$master getName] 0 end-1]SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "fault: $swapped LVT cells swapped to SLVT"

# ----------------------------------------------------------------------------
# Chain balance
# ----------------------------------------------------------------------------
# A tenth of chain 1 moves into the middle of chain 0.
set donor [chain_flops 1]
set taker [chain_flops 0]
set count [expr {[llength $donor] / 10}]
set first [lindex $donor 100]
set resume [[lindex $donor [expr {100 + $count}]] findITerm SI]
set segment_in [[$first findITerm SI] getNet]
set segment_out [$resume getNet]
rewire $resume $segment_in
set gap [[[lindex $taker 501] findITerm SI] getNet]
rewire [$first findITerm SI] $gap
rewire [[lindex $taker 501] findITerm SI] $segment_out
puts "fault: $count flops of chain 1 moved into chain 0 after [[lindex $taker 500] getName]"

# ----------------------------------------------------------------------------
# Chain clock
# ----------------------------------------------------------------------------
# A reg_clk flop moves into the middle of chain 9.
set register_chain [chain_flops [expr {$scan_chains - 1}]]
set stranger [lindex $register_chain [expr {[llength $register_chain] / 2}]]
splice_out $stranger
set host [chain_flops 9]
set gap [[[lindex $host 801] findITerm SI] getNet]
rewire [[lindex $host 801] findITerm SI] [[$stranger findITerm QN] getNet]
rewire [$stranger findITerm SI] $gap
puts "fault: reg_clk flop [$stranger getName] moved into chain 9"

# ----------------------------------------------------------------------------
# Chain end
# ----------------------------------------------------------------------------
# The first stage of a core_clk synchronizer becomes the last flop of chain 7.
set synchronizer ""
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {(^|\.)u_[^.]*sync[^.]*\.stage_0} $name] && [clock_source $inst] eq "core_clk"} {
        set synchronizer $inst
        break
    }
}
if {$synchronizer eq ""} { error "layout_fault: no core_clk synchronizer found" }
set chain 7
if {$synchronizer in [chain_flops $chain]} { set chain 6 }
splice_out $synchronizer
set tail [lindex [chain_flops $chain] end]
set entry [port_entry [[$tail findITerm QN] getNet] "scan_out\[$chain\]"]
if {$entry eq ""} { error "layout_fault: no path from [$tail getName] to scan_out\[$chain\]" }
set synchronizer_out [[$synchronizer findITerm QN] getNet]
if {[string match *dbBTerm* $entry]} {
    $entry connect $synchronizer_out
} else {
    rewire $entry $synchronizer_out
}
rewire [$synchronizer findITerm SI] [[$tail findITerm QN] getNet]
puts "fault: chain $chain ends on [$synchronizer getName]"

# ----------------------------------------------------------------------------
# Tile of a unit
# ----------------------------------------------------------------------------
# One cell of lane 1 moves to the middle of lane 0's tile.
set stray ""
foreach inst [$block getInsts] {
    if {[string match {gen_lane\[1\].*} [string map {\\ ""} [$inst getName]]] && ![$inst isFixed]} {
        set stray $inst
        break
    }
}
if {$stray eq ""} { error "layout_fault: no cell of lane 1 found" }
$stray setLocation [ord::microns_to_dbu 48.0] [ord::microns_to_dbu 60.0]
puts "fault: [$stray getName] of lane 1 moved into lane 0's tile"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Four groups take one fault each, so that each fault fails a check of its
# own.
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_tie_low$} [$inst getName] -> group]} { lappend groups $group }
}
set groups [lsort -integer $groups]
if {[llength $groups] < 4} { error "layout_fault: [llength $groups] spare groups, at least 4 needed" }
lassign $groups moved_group resized_group cut_group buffered_group

proc spare {group kind} {
    set inst [[ord::get_db_block] findInst spare_${group}_$kind]
    if {$inst eq "NULL"} { error "layout_fault: no spare_${group}_$kind" }
    return $inst
}

# A spare moved three sites east, and fixed again
set inst [spare $moved_group xor]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 3 * $site_width}] $y
$inst setPlacementStatus FIRM
puts "fault: [$inst getName] moved three sites east"

# A spare inverter resized
set inst [spare $resized_group inverter_0]
set larger [$db findMaster [string map {INVx1_ INVx2_} [[$inst getMaster] getName]]]
$inst setPlacementStatus PLACED
if {$larger eq "NULL" || ![$inst swapMaster $larger]} { error "layout_fault: [$inst getName] not resized" }
$inst setPlacementStatus FIRM
puts "fault: [$inst getName] resized to [$larger getName]"

# A spare input taken off its tie onto the D net of a functional flop
set functional ""
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![regexp {^spare_} [$inst getName]]} {
        set functional [[$inst findITerm D] getNet]
        if {$functional ne "NULL"} break
    }
}
if {$functional in {"" NULL}} { error "layout_fault: no functional D net found" }
set inst [spare $cut_group nor_0]
rewire [$inst findITerm A] $functional
puts "fault: [$inst getName]/A moved from its tie to [$functional getName]"

# A buffer between a tie cell and one spare input
set inst [spare $buffered_group and_or]
set tie [[$inst findITerm A1] getNet]
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] tie_buffer_fault]
lassign [[spare $buffered_group tie_low] getLocation] x y
$buffer setLocation $x [expr {$y + [[[lindex [$block getRows] 0] getSite] getHeight]}]
$buffer setPlacementStatus PLACED
set buffered [odb::dbNet_create $block tie_buffer_fault_net]
[$buffer findITerm A] connect $tie
[$buffer findITerm Y] connect $buffered
rewire [$inst findITerm A1] $buffered
puts "fault: [$buffer getName] put between [$tie getName] and [$inst getName]/A1"

write_def $::env(FAULT_DEF)
