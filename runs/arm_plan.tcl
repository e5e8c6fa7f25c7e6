# Placement plan of the west arm: window, correlator and peak select

# Window words by their place in the shift chain
set window_flops [lmap inst [$block getInsts] {
    if {![string match u_window.window* [$inst getName]] || ![is_flop $inst]} continue
    set inst
}]
if {![llength $window_flops]} {
    error "arm plan: no window flops (u_window.window*)"
}
set source [dict create]
foreach inst $window_flops {
    dict set source $inst ""
}
foreach inst $window_flops {
    foreach driver [data_cone $inst] {
        if {[dict exists $source $driver]} { dict set source $inst $driver }
    }
}
set word [dict create]
set pending $window_flops
while {[llength $pending]} {
    set waiting {}
    foreach inst $pending {
        set driver [dict get $source $inst]
        if {$driver eq ""} {
            dict set word $inst 0
        } elseif {[dict exists $word $driver]} {
            dict set word $inst [expr {[dict get $word $driver] + 1}]
        } else {
            lappend waiting $inst
        }
    }
    if {[llength $waiting] == [llength $pending]} {
        error "arm plan: [llength $waiting] window flops are not in a chain from the slot inputs"
    }
    set pending $waiting
}
set words [expr {[tcl::mathfunc::max {*}[dict values $word]] + 1}]

# Quarters along the chain, numbered as in the correlator: quarter 3 holds the newest words, at the
# slot pins, and quarter 0 the oldest. A quarter's group holds its window words and the segment sums
# that read them, so each correlator quarter is placed beside its window quarter.
set quarters 4
set words_per_quarter [expr {double($words) / $quarters}]
proc quarter_of_word {number} {
    expr {$::quarters - 1 - min($::quarters - 1, int($number / $::words_per_quarter))}
}

# Segment sums with their adders, by the window words that they read
set segment_flops [lmap inst [$block getInsts] {
    if {![string match u_correlator.segment* [$inst getName]] || ![is_flop $inst]} continue
    set inst
}]
if {![llength $segment_flops]} {
    error "arm plan: no segment flops (u_correlator.segment*)"
}
set candidates [dict create]
foreach inst $segment_flops {
    set cone [data_cone $inst]
    set read [lmap cell $cone { if {![dict exists $word $cell]} continue; dict get $word $cell }]
    if {![llength $read]} {
        error "arm plan: segment flop [$inst getName] reads no window word"
    }
    set quarter quarter_[quarter_of_word [expr {double([tcl::mathop::+ {*}$read]) / [llength $read]}]]
    dict lappend candidates $quarter $inst
    foreach cell $cone {
        if {![is_flop $cell]} { dict lappend candidates $quarter $cell }
    }
}
dict for {inst number} $word {
    dict lappend candidates quarter_[quarter_of_word $number] $inst
}

# Tree sums and peak select, each flop with the logic in front of it
foreach {name pattern} {scores u_correlator.score* peak u_peak_select.*} {
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || ![is_flop $inst]} continue
        dict lappend candidates $name $inst
        foreach cell [data_cone $inst] {
            if {![is_flop $cell] && ![[$cell getMaster] isBlock]} { dict lappend candidates $name $cell }
        }
    }
}

foreach name {quarter_3 quarter_2 scores peak quarter_1 quarter_0} {
    if {![dict exists $candidates $name]} {
        error "arm plan: nothing found for $name"
    }
}

# A cell joins the first group that claims it, and none that regions.tcl has filled already.
set plan_members [dict create]
set plan_area [dict create]
dict for {name insts} $candidates {
    dict set plan_area $name 0.0
    foreach inst $insts {
        if {[dict exists $members $inst] || [dict exists $plan_members $inst]} continue
        dict set plan_members $inst $name
        set master [$inst getMaster]
        dict set plan_area $name [expr {[dict get $plan_area $name] + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    }
}

# Glue between the arm's groups (lock machine to registers, the aligner's rotation) gets a group
# whose box is the whole arm. The placer keeps cells of no group out of every region, and with the
# arm covered it threw them into the SRAM field and the notch. A cell is glue once one of its
# neighbours with a place lies in the arm.
set arm_groups [concat notch registers glue [dict keys $candidates]]
set open_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $members $inst] || [dict exists $plan_members $inst] || [$master getType] ne "CORE"} continue
    if {[string match *__conb_* [$master getName]] || [string match *tapvpwrvgnd* [$master getName]]} continue
    lappend open_cells $inst
}
set glue {}
set changed 1
while {$changed} {
    set changed 0
    set still_open {}
    foreach inst $open_cells {
        set arm 0
        set field 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                foreach owner [list $members $plan_members] {
                    if {![dict exists $owner $neighbour]} continue
                    if {[dict get $owner $neighbour] in $arm_groups} { incr arm } else { incr field }
                }
            }
        }
        if {$arm} {
            dict set plan_members $inst glue
            lappend glue $inst
            set changed 1
        } elseif {$field} {
            set changed 1
        } else {
            lappend still_open $inst
        }
    }
    set open_cells $still_open
}
dict set plan_area glue 0.0
foreach inst $glue {
    set master [$inst getMaster]
    dict set plan_area glue [expr {[dict get $plan_area glue] + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
}

# Room in the arm: below the registers, with the notch box cut out of its south-east corner
lassign [dict get $boxes registers] registers_left registers_bottom registers_right registers_top
lassign [dict get $boxes notch] notch_left notch_bottom notch_right notch_top
set usable [expr {($registers_bottom - $arm_bottom) * ($arm_right - $left) - ($arm_right - $notch_left) * ($notch_top - $arm_bottom)}]
set total [tcl::mathop::+ {*}[dict values $plan_area]]
set fill [expr {$total / $usable}]

# The peak select at the south edge, beside the lock machine in the notch box, because some 300
# nets join the logic of the two.
set peak_left [expr {$notch_left - [dict get $plan_area peak] / ($fill * ($notch_top - $arm_bottom))}]
set plan_boxes [dict create peak [list [list $peak_left $arm_bottom $notch_left $notch_top]]]

# Columns from the west edge in chain order, with the tree sums in the middle, where the segment
# sums of all four quarters meet, and over the peak select. The glue may go anywhere in the arm.
# A column over the peak select's west edge gets two boxes.
proc floor_at {x} {
    expr {$x < $::peak_left ? $::arm_bottom : $::notch_top}
}
set x $left
foreach name {quarter_3 quarter_2 scores quarter_1 quarter_0} {
    set area [expr {[dict get $plan_area $name] / $fill}]
    set column {}
    while {$area > 1.0 && $x < $arm_right - 0.01} {
        set edge [expr {$x < $peak_left ? $peak_left : $arm_right}]
        set height [expr {$registers_bottom - [floor_at $x]}]
        set width [expr {min($area / $height, $edge - $x)}]
        lappend column [list $x [floor_at $x] [expr {$x + $width}] $registers_bottom]
        set area [expr {$area - $width * $height}]
        set x [expr {$x + $width}]
    }
    dict set plan_boxes $name $column
}
if {[llength $glue]} {
    dict set plan_boxes glue [list [list $left $arm_bottom $arm_right $registers_bottom]]
}

dict for {name box_list} $plan_boxes {
    set region [odb::dbRegion_create $block "region_$name"]
    $region setRegionType INCLUSIVE
    foreach box $box_list {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [expr {int($x1 * $micron)}] [expr {int($y1 * $micron)}] \
            [expr {int($x2 * $micron)}] [expr {int($y2 * $micron)}]
    }
    set group [odb::dbGroup_create $region "group_$name"]
    set count 0
    dict for {inst group_name} $plan_members {
        if {$group_name ne $name} continue
        $group addInst $inst
        incr count
    }
    set box_area [tcl::mathop::+ {*}[lmap box $box_list { lassign $box x1 y1 x2 y2; expr {($x2 - $x1) * ($y2 - $y1)} }]]
    puts [format "region %-15s %5d cells, %6.0f um2, %3.0f%% of %s" $name $count [dict get $plan_area $name] \
        [expr {100 * [dict get $plan_area $name] / $box_area}] \
        [join [lmap box $box_list { format "(%.1f %.1f %.1f %.1f)" {*}$box }] " "]]
}
puts [format "arm plan: %d window words, %.0f um2 in the groups, %.0f%% of the arm below the registers" \
    $words $total [expr {100 * $fill}]]
