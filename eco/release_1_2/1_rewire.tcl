# Release 1.2 on a routed layout of release 1.1 (ECO12_START): the ERASURE interrupt cause and ID version 0x03,
# wired from the register block's spare cells. Only connections change. No cell is added,
# removed, moved or resized, and the stage stops if any instance differs from 1.1's.
source flow/common.tcl

set eco_dir $::env(ECO12_DIR)
set reports $eco_dir/reports
file mkdir $reports
read_libraries
read_db $::env(ECO12_START)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Every instance of 1.1 as it stands, for the check at the end
proc instance_table {} {
    set table [dict create]
    foreach inst [$::block getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $table
}
set before [instance_table]

# Spare list of 1.1: cluster, instance and master of every spare
set spare_cluster [dict create]
set spare_file [open $::env(ECO_DIR)/spare_cells.txt]
while {[gets $spare_file line] >= 0} {
    lassign $line cluster name master
    dict set spare_cluster $name $cluster
}
close $spare_file

proc existing_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the 1.1 layout"
    }
    return $net
}

proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the 1.1 layout"
    }
    return $inst
}

proc low_net {cluster} {
    return [existing_net ${cluster}_low]
}

# A spare may be used once, and only while every input still sits on its cluster's tie.
set used {}
proc spare {name function} {
    if {![dict exists $::spare_cluster $name]} {
        error "$name is not in the spare list"
    }
    if {$name in [lmap entry $::used { lindex $entry 0 }]} {
        error "$name is used twice"
    }
    set inst [instance $name]
    set cluster [dict get $::spare_cluster $name]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] eq "CLK"} continue
        if {[$iterm getNet] ne [low_net $cluster]} {
            error "$name/[$mterm getName] is not on the tie of $cluster"
        }
    }
    $inst setDoNotTouch 0
    lappend ::used [list $name $cluster $function]
    return $inst
}

set touched {}
proc wire {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched [$net getName]
}

proc new_net {name} {
    set net [odb::dbNet_create $::block eco12_net_$name]
    if {$net eq "NULL"} {
        error "cannot create net $name"
    }
    return $net
}

# Output net of a spare, created on first use
proc output {inst pin name} {
    set net [new_net $name]
    wire $inst $pin $net
    return $net
}

proc distance {a b} {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    return [expr {(abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])) / double($::micron)}]
}

# -------------------------------------------------------------------------------------------------
# 1.0 nets that the change reads. They decode the two registers already: the IRQ_STATUS clear select
# (write applied, index 0x009, strobe 0), the IRQ_ENABLE write select, inverted, the IRQ_STATUS read
# select and the two terms of the IRQ_ENABLE one, and write data bit 4 behind the hold cells that
# 1.0 put on it.
set clear_select [existing_net _01046_]
set enable_keep [existing_net _01327_]
set read_status_select [existing_net net5121]
set write_data_4 [existing_net net1271]
set erasure [existing_net u_window.erasure]
set core_reset [existing_net net2264]
set irq_next [existing_net _10577_]

set read_enable_terms [list [existing_net _00655_] [existing_net _00715_]]

set tapped [list $clear_select $enable_keep $read_status_select {*}$read_enable_terms $write_data_4 \
                $erasure $core_reset $irq_next]

# Budget of the tapped nets at the slow corner: slew at the driver and the net's load before the
# change, on the placement estimate, against the 0.75 ns limit
proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        }
    }
    error "[$net getName] has no driver"
}
proc net_budget {net} {
    set name [string map {\\ {}} [$net getName]]
    set driver [driver_pin $net]
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets $name]] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return [list [get_property [get_cells -of_objects $driver] ref_name] \
                 [expr {[llength [$net getITerms]] - 1}] [get_property [get_nets $name] capacitance] $worst]
}
estimate_parasitics -placement
set budget_before [dict create]
foreach net $tapped {
    dict set budget_before [$net getName] [net_budget $net]
}

# -------------------------------------------------------------------------------------------------
# IRQ_STATUS[4]: held unless cleared, set by an erasure, and cleared on the clock during reset. The
# clear is an o21ai with both OR inputs on the write data, which makes it a nand, because the
# cluster's nand2 is nearer the read select that it serves below.
set status_flop [spare spare_registers_1_flop_0 "IRQ_STATUS[4] register"]
set reset_invert [spare spare_registers_1_inverter_0 "core reset, inverted"]
set clear_gate [spare spare_registers_1_or_and "IRQ_STATUS[4] clear, inverted"]
set hold_gate [spare spare_registers_1_and_or "IRQ_STATUS[4] held or set, inverted"]
set status_gate [spare spare_registers_0_nor "IRQ_STATUS[4] next state"]

set status [output $status_flop Q irq_erasure]
set reset_active [output $reset_invert Y core_reset_active]
wire $reset_invert A $core_reset

wire $clear_gate A1 $write_data_4
wire $clear_gate A2 $write_data_4
wire $clear_gate B1 $clear_select
set clear_n [output $clear_gate Y irq_erasure_clear_n]

wire $hold_gate A1 $status
wire $hold_gate A2 $clear_n
wire $hold_gate B1 $erasure
set hold_n [output $hold_gate Y irq_erasure_hold_n]

wire $status_gate A $hold_n
wire $status_gate B $reset_active
set status_next [output $status_gate Y irq_erasure_next]
wire $status_flop D $status_next

# IRQ_ENABLE[4]: loaded by the register's write, cleared on the clock during reset
set enable_flop [spare spare_registers_0_flop_0 "IRQ_ENABLE[4] register"]
set load_mux [spare spare_registers_1_mux "IRQ_ENABLE[4] write"]
set reset_mux [spare spare_registers_0_mux "IRQ_ENABLE[4] reset"]

set enable [output $enable_flop Q irq_erasure_enable]
wire $load_mux A0 $write_data_4
wire $load_mux A1 $enable
wire $load_mux S $enable_keep
set enable_held [output $load_mux X irq_erasure_enable_held]

wire $reset_mux A0 $enable_held
wire $reset_mux A1 [low_net spare_registers_0]
wire $reset_mux S $reset_active
set enable_next [output $reset_mux X irq_erasure_enable_next]
wire $enable_flop D $enable_next

# Read data bit 4 of both registers, in front of 1.1's read patch of that bit. The IRQ_ENABLE read
# select is a nor2_1 with four loads whose slew reached 0.80 ns with a fifth, so a spare nor2 beside
# it makes a copy of the select from the same two inputs.
set read_patch [instance eco_rdata_4]
set select_copy [spare spare_registers_1_nor "IRQ_ENABLE read select, copied"]
wire $select_copy A [lindex $read_enable_terms 0]
wire $select_copy B [lindex $read_enable_terms 1]
set read_enable_select [output $select_copy Y read_enable_select]
set read_old [[$read_patch findITerm B1] getNet]
set read_status_gate [spare spare_registers_1_nand "IRQ_STATUS[4] read, inverted"]
set read_enable_gate [spare spare_registers_0_and_or "IRQ_ENABLE[4] read and 1.0's bit 4, inverted"]
set read_gate [spare spare_registers_0_nand "read data bit 4"]

wire $read_status_gate A $read_status_select
wire $read_status_gate B $status
set read_status_n [output $read_status_gate Y read_irq_erasure_n]

wire $read_enable_gate A1 $read_enable_select
wire $read_enable_gate A2 $enable
wire $read_enable_gate B1 $read_old
set read_enable_n [output $read_enable_gate Y read_irq_erasure_enable_n]

wire $read_gate A $read_enable_n
wire $read_gate B $read_status_n
set read_bit [output $read_gate Y read_data_4]
wire $read_patch B1 $read_bit

# Interrupt: the fifth cause joins the OR in front of the irq flop
set irq_flop [instance {u_axi_regs.irq$_DFF_PP0_}]
set irq_gate [spare spare_registers_2_and_or "interrupt with ERASURE, inverted"]
set irq_invert [spare spare_registers_2_inverter_0 "interrupt with ERASURE"]
wire $irq_gate A1 $status
wire $irq_gate A2 $enable
wire $irq_gate B1 $irq_next
set irq_n [output $irq_gate Y irq_any_n]
wire $irq_invert A $irq_n
set irq_any [output $irq_invert Y irq_any]
wire $irq_flop D $irq_any

# ID version 0x03: 1.1 cleared read data bit 0 at index 0 through and2b A_N; tying that pin low
# gives the bit back. The tie is the nearest spare cluster's, so no cell is used for it.
set version_gate [instance eco_rdata_0_version]
wire $version_gate A_N [low_net spare_registers_2]

# -------------------------------------------------------------------------------------------------
# Scan: both flops take the scan enable of their nearest core_clk flop and join the chain whose
# link passes nearest, in order of distance. Their clocks are 1.1's core_clk leaves.
set new_flops [list $status_flop $enable_flop]
set chain_file [open $::env(ECO_DIR)/scan_chains.txt]
set chains {}
set current {}
foreach line [split [read $chain_file] \n] {
    if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)} $line -> number clock length in out]} {
        set current $number
        dict set chains $number header [list $clock $in $out]
        dict set chains $number members {}
    } elseif {[string trim $line] ne ""} {
        dict with chains $current {
            lappend members [string trim $line]
        }
    }
}
close $chain_file

proc nearest_flop {inst} {
    set best {}
    set best_distance {}
    foreach other [$::block getInsts] {
        if {[dict exists $::spare_cluster [$other getName]]} continue
        set clock [$other findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        if {![string match {clknet_leaf_*_core_clk} [[$clock getNet] getName]]} continue
        if {[$other findITerm SCE] eq "NULL"} continue
        set d [distance $inst $other]
        if {$best eq {} || $d < $best_distance} {
            set best $other
            set best_distance $d
        }
    }
    return $best
}
foreach flop $new_flops {
    set clock [[$flop findITerm CLK] getNet]
    if {![string match {clknet_leaf_*_core_clk} [$clock getName]]} {
        error "[$flop getName] is clocked from [$clock getName], not a core_clk leaf"
    }
    set neighbour [nearest_flop $flop]
    wire $flop SCE [[$neighbour findITerm SCE] getNet]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [centre $status_flop] sx sy
lassign [centre $enable_flop] ex ey
set best_cost {}
dict for {number chain} $chains {
    if {[lindex [dict get $chain header] 0] ne "core_clk"} continue
    set members [dict get $chain members]
    for {set position 0} {$position < [llength $members] - 1} {incr position} {
        lassign [centre [instance [lindex $members $position]]] bx by
        lassign [centre [instance [lindex $members [expr {$position + 1}]]]] ax ay
        set cost [expr {abs($bx - $sx) + abs($by - $sy) + abs($sx - $ex) + abs($sy - $ey) + abs($ax - $ex) + abs($ay - $ey) - abs($ax - $bx) - abs($ay - $by)}]
        if {$best_cost eq {} || $cost < $best_cost} {
            set best_cost $cost
            set best [list $number $position]
        }
    }
}
lassign $best chain_number position
set members [dict get $chains $chain_number members]
set chain_before [instance [lindex $members $position]]
set chain_after [instance [lindex $members [expr {$position + 1}]]]
set scan_data [[$chain_after findITerm SCD] getNet]
wire $status_flop SCD $scan_data
wire $enable_flop SCD $status
wire $chain_after SCD $enable
puts "flops join chain $chain_number between [$chain_before getName] and [$chain_after getName]"

set members [linsert $members [expr {$position + 1}] [$status_flop getName] [$enable_flop getName]]
dict set chains $chain_number members $members
set chain_file [open $eco_dir/scan_chains.txt w]
dict for {number chain} $chains {
    lassign [dict get $chain header] clock in out
    set members [dict get $chain members]
    puts $chain_file "chain $number $clock [llength $members] $in $out"
    foreach member $members {
        puts $chain_file "  $member"
    }
}
close $chain_file

# Spares left for later changes
set used_names [lmap entry $used { lindex $entry 0 }]
set spare_file [open $::env(ECO_DIR)/spare_cells.txt]
set left_file [open $eco_dir/spare_cells.txt w]
while {[gets $spare_file line] >= 0} {
    if {[lindex $line 1] ni $used_names} {
        puts $left_file $line
    }
}
close $spare_file
close $left_file

# -------------------------------------------------------------------------------------------------
# Nothing but connections may differ from 1.1.
set after [instance_table]
set differences 0
dict for {name entry} $before {
    if {![dict exists $after $name]} {
        puts "ERROR: $name was removed"
        incr differences
    } elseif {[dict get $after $name] ne $entry} {
        puts "ERROR: $name differs: $entry against [dict get $after $name]"
        incr differences
    }
}
dict for {name entry} $after {
    if {![dict exists $before $name]} {
        puts "ERROR: $name was added"
        incr differences
    }
}
if {$differences} {
    error "$differences instances differ from 1.1"
}

# Spares used, with what they drive
set report [open $reports/spares_used.txt w]
foreach entry $used {
    lassign $entry name cluster function
    set inst [instance $name]
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set loads {}
            foreach load [[$iterm getNet] getITerms] {
                if {$load ne $iterm} {
                    lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
                }
            }
            lappend outputs "[[$iterm getNet] getName] -> [join $loads {, }]"
        }
    }
    puts $report [format "%-32s %-18s %-24s %-44s %s" $name $cluster [[$inst getMaster] getName] $function [join $outputs "; "]]
}
close $report

# Budget after the change, on the placement estimate for the new branches
estimate_parasitics -placement
set budget [open $reports/tapped_nets.txt w]
puts $budget [format "%-26s %-26s %8s %8s %10s %10s %10s %10s" net driver "loads" "after" "cap_pF" "after" "slew_ns" "after"]
foreach net $tapped {
    lassign [dict get $budget_before [$net getName]] driver loads cap slew
    lassign [net_budget $net] - loads_after cap_after slew_after
    puts $budget [format "%-26s %-26s %8d %8d %10.4f %10.4f %10.3f %10.3f" [$net getName] $driver $loads $loads_after $cap $cap_after $slew $slew_after]
    if {$slew_after > 0.75} {
        error "[$net getName]: slew $slew_after ns over the limit"
    }
}
close $budget

set touched [lsort -unique $touched]
set touched_file [open $reports/touched_nets.txt w]
foreach name $touched {
    puts $touched_file $name
}
close $touched_file
puts "spares used: [llength $used], nets touched: [llength $touched]"

foreach inst [$block getInsts] {
    if {[dict exists $spare_cluster [$inst getName]] && [$inst getName] ni $used_names} {
        $inst setDoNotTouch 1
    }
}
report_checks -path_delay min -through [get_nets -quiet eco12_net_*] -format end -group_path_count 10
report_checks -path_delay max -through [get_nets -quiet eco12_net_*] -format end -group_path_count 10
write_db $eco_dir/1_rewire.odb
