# Spare clusters, placed after global placement and before repair

# Clusters for later metal-only changes, as release 1.1 placed them on its routed layout: two flops of
# the design's own scan type and a gate of each common kind, every input tied low by the cluster's
# own tie cell. Three clusters stand around each place where changes are likely. The flops hang on
# core_clk before the tree is built, so the tree reaches them like any other register, and they join
# no scan chain.
set spare_kinds {
    flop_0 sdfxtp_1 flop_1 sdfxtp_1 nand nand2_1 nor nor2_1 and_or a21oi_1 or_and o21ai_0
    mux mux2_1 xor xor2_1 inverter_0 inv_1 inverter_1 inv_1 buffer buf_1
}

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set power [$block findNet vccd1]
set ground [$block findNet vssd1]
set core_clock [[$block findBTerm core_clk] getNet]

proc mean_place {block patterns} {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set box [$inst getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                break
            }
        }
    }
    if {![llength $xs]} {
        error "no instance matches $patterns"
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}] [llength $xs]]
}

set spare_places [dict create \
    registers [mean_place $block {u_core_regs.* u_axi_regs.*}] \
    lock [mean_place $block {u_lock_fsm.*}] \
    deinterleaver_control [mean_place $block {u_deinterleaver.branch_count* u_deinterleaver.round_count* u_deinterleaver.block_count* u_deinterleaver.b_read_address* u_deinterleaver.b_write_address*}] \
    output [mean_place $block {u_deinterleaver.dec_*}]]
set spare_offsets [list {0 0} {-30 -20} {30 20}]

set spare_list [open $flow_dir/spare_cells.txt w]
set spare_count 0
dict for {place where} $spare_places {
    lassign $where x y members
    puts "spare place $place: ([expr {$x / double($micron)}], [expr {$y / double($micron)}]) from $members instances"
    foreach offset $spare_offsets index {0 1 2} {
        set cluster spare_${place}_$index
        set low [odb::dbNet_create $block ${cluster}_low]
        set cells [list tie conb_1 {*}$spare_kinds]
        foreach {kind master_name} $cells {
            set master [$db findMaster sky130_fd_sc_hd__$master_name]
            set inst [odb::dbInst_create $block $master ${cluster}_$kind]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                set pin [$mterm getName]
                if {$pin in {VPWR VPB}} {
                    $iterm connect $power
                } elseif {$pin in {VGND VNB}} {
                    $iterm connect $ground
                } elseif {$kind eq "tie" && $pin eq "LO"} {
                    $iterm connect $low
                } elseif {$pin eq "CLK"} {
                    $iterm connect $core_clock
                } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    $iterm connect $low
                }
            }
            $inst setLocation [expr {$x + round([lindex $offset 0] * $micron)}] \
                [expr {$y + round([lindex $offset 1] * $micron)}]
            $inst setPlacementStatus PLACED
            # Repair must neither size nor remove a gate that drives nothing; the flops stay free
            # for the tree builder.
            if {![string match flop_* $kind]} {
                $inst setDoNotTouch 1
            }
            puts $spare_list "$cluster [$inst getName] [$master getName]"
            incr spare_count
        }
    }
}
close $spare_list
puts "spare cells: $spare_count"
