# ==============================================================================
# clock_feed.tcl : second clock pass on the repair round's extracted routes
# ==============================================================================

# The repair round trims balance delays on the detailed route's parasitics
# and estimates what each removal saves. In run 24 that estimate was 0.2 ns
# short at the read-ahead SRAM clock pins: with the clkbuf_1 delay in front
# of each SRAM leaf gone, the leaf's input hangs at the end of a 600 um wire
# and takes a 0.56 ns slew, so the leaf itself grew slower (0.41 ns for one
# SRAM pin). Those pins came out at 3.855 ns at ss, over the 3.8 ns limit,
# with the registers on the same driver (clk_tree_2_0_0) at 3.80 ns, and
# u_read_ahead_sram_3 at 3.792 ns behind a delay that the first pass had
# read as early enough. This pass runs on the repair round's own extraction
# and trims again, above a mark 0.1 ns under the limit, since only the nets
# that it and hold repair change are routed again after it.
#
# It then splits the drivers of late leaves that hang on a long wire: the
# far leaves get a clkbuf_16 of their own beside their driver, on the
# driver's input net, and the driver keeps its near leaves. The number of
# stages to every sink stays the same. A trial on run 24's repair round
# (flow/clock_feed.tcl's first form) fed every late leaf, near or far, and
# on the routed result a driver whose leaves had all moved to its feed, or a
# net that had gained six feed inputs, came out up to 0.11 ns later
# (ra_read_data[47] 3.769 -> 3.878 ns at ss), while the feed that took the
# far SRAM leaves and most of clk_tree_2_0_0's others brought the SRAM pins
# from 3.853 to 3.688 ns. In that trial the net clk_tree_0_3, which had
# gained six feed inputs and was routed again, gave its loads 0.68 ns of
# slew where it had given 0.57. So a leaf is fed only if it stands at least
# feed_distance from its driver, a driver is split only if it keeps a leaf,
# and each net gets one feed at most, for its driver with the latest sink.
#
# Run 26 showed what each edit costs once it is routed again into the full
# layout. Feeds at 345 to 539 um (clk_tree_0_3_5's three far leaves) gained
# 7 ps there, while the 19 other loads of the net above them, routed again
# with the feed on it, came 23 ps later at their inputs and up to 40 ps at
# their sinks (clk_tree_0_3_2's leaves, 3.773 -> 3.812 ns). Feeds at 766 and
# 810 um (the read-ahead SRAM leaves of clk_tree_2_0_0) gained 0.26 ns. So a
# leaf is fed only from feed_distance on. The trim's collateral is of the
# same kind: a net that loses a balance delay is laid again with the leaf on
# it and gives its other loads a slower edge (run 26: the gate
# u_window.gen_entry[8].u_pages_gate, output slew 0.235 -> 0.319 ns, its
# other sinks 3.684 -> 3.786 ns). A trial that trimmed only above limit -
# 0.05 (run 28's record) took out 17 delays in place of 90, and left their
# siblings, which it no longer trimmed, up to 0.106 ns later (clk_tree_2_1_0_2,
# 3.746 -> 3.852 ns), so the mark stays at limit - 0.1.
set second_trim_high [expr {$insertion_limit - 0.1}]
set feed_distance 600.0

# A late clock gate whose output edge is slower than boost_slew at ss gets a
# clkbuf_16 beside it that takes over all its loads, so that the gate drives
# one short net. In run 26 the gate u_regs.gen_range[6].gen_field[0]
# (sdlclkp_4, four leaves up to 203 um away) gave a 0.638 ns edge and took
# 0.81 ns, and its leaves 0.57 ns: its sinks were the latest, at 3.837 ns.
# Every other gate's output edge was under 0.33 ns.
set boost_slew 0.45

# The highest number in the names clk_feed_N, plus one, so that the trim's
# gate feeds and the leaf feeds of this pass take names not yet used.
proc next_feed_number {} {
    set next 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clk_feed_(\d+)$} [$inst getName] -> number] && $number >= $next} {
            set next [expr {$number + 1}]
        }
    }
    return $next
}

# Rising-edge arrival at ss of every register and SRAM clock pin, by name:
# the reading that trim_clock_delays makes inside itself, kept here as a
# procedure of its own so that the repair round's inputs stay unchanged.
proc rising_latencies {} {
    sta::worst_slack_cmd max
    set latency {}
    dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $found clk slow]} { error "clock_feed: no rising clk arrival at [get_full_name $pin]" }
        dict set latency [[sta::sta_to_db_pin $pin] getName] [expr {[dict get $found clk slow] * 1e9}]
    }
    return $latency
}

proc report_latencies {label latency} {
    set latest ""
    set high -1e9
    dict for {sink value} $latency {
        if {$value > $high} { set high $value; set latest $sink }
    }
    set low [tcl::mathfunc::min {*}[dict values $latency]]
    utl::report [format "clock_feed: %s: latest sink at ss %.3f ns (%s), earliest %.3f ns, skew %.3f ns" \
        $label $high $latest $low [expr {$high - $low}]]
}

# A clkbuf_16 beside the driver of each far late leaf, on the driver's input
# net, driving those leaves alone. Leaves behind a clock gate are left to the
# trim's gate feed.
proc feed_late_leaves {latency high} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set groups {}
    set latest {}
    set near 0
    dict for {sink value} $latency {
        if {$value <= $high} continue
        set leaf [net_driver [[$block findITerm $sink] getNet]]
        if {![string match *__clkbuf_* [[$leaf getMaster] getName]]} {
            utl::report [format "clock_feed: %s at %.3f ns hangs on %s, which is no clock buffer" $sink $value [$leaf getName]]
            continue
        }
        set parent [net_driver [[$leaf findITerm A] getNet]]
        if {![string match *__clkbuf_* [[$parent getMaster] getName]]} continue
        lassign [$leaf getLocation] lx ly
        lassign [$parent getLocation] px py
        if {(abs($lx - $px) + abs($ly - $py)) / double($dbu) < $::feed_distance} {
            incr near
            continue
        }
        set parent_name [$parent getName]
        if {![dict exists $latest $parent_name] || $value > [dict get $latest $parent_name]} {
            dict set latest $parent_name $value
        }
        if {[dict exists $groups $parent_name] && [$leaf getName] in [dict get $groups $parent_name]} continue
        dict lappend groups $parent_name [$leaf getName]
    }
    utl::report "clock_feed: $near late sinks hang on leaves within $::feed_distance um of their driver and are not fed"
    # One feed on each net: the driver with the latest sink is split.
    set chosen {}
    dict for {parent_name leaves} $groups {
        set parent [$block findInst $parent_name]
        if {[llength [clock_loads [[$parent findITerm X] getNet]]] <= [llength $leaves]} {
            utl::report "clock_feed: $parent_name is not split, since all its leaves are far and late"
            dict unset groups $parent_name
            continue
        }
        set key [[[$parent findITerm A] getNet] getName]
        if {[dict exists $chosen $key] && [dict get $latest [dict get $chosen $key]] >= [dict get $latest $parent_name]} continue
        dict set chosen $key $parent_name
    }
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set fed 0
    dict for {parent_name leaves} $groups {
        set parent [$block findInst $parent_name]
        set above [[$parent findITerm A] getNet]
        if {[dict get $chosen [$above getName]] ne $parent_name} {
            utl::report [format "clock_feed: %s (latest sink %.3f ns) is not split: %s on the same net is later" \
                $parent_name [dict get $latest $parent_name] [dict get $chosen [$above getName]]]
            continue
        }
        set kept [expr {[llength [clock_loads [[$parent findITerm X] getNet]]] - [llength $leaves]}]
        set name clk_feed_$::clock_feed_count
        incr ::clock_feed_count
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$parent findITerm A] getNet]
        [$buffer findITerm X] connect $net
        foreach leaf_name $leaves {
            set input [[$block findInst $leaf_name] findITerm A]
            $input disconnect
            $input connect $net
        }
        $buffer setLocation {*}[$parent getLocation]
        $buffer setPlacementStatus PLACED
        utl::report "clock_feed: $name beside $parent_name feeds [join $leaves {, }]; $kept loads stay on $parent_name"
        incr fed
    }
    return $fed
}

# On this second pass the trim may feed a gate again whose feed buffer from
# the repair round then drives nothing: the new buffer stands beside it on
# the same input net. A clk_feed buffer left with no load is removed, with
# any antenna diode on its net.
proc remove_idle_feeds {} {
    set block [ord::get_db_block]
    set idle {}
    foreach inst [$block getInsts] {
        if {![string match clk_feed_* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL" && [llength [clock_loads $net]]} continue
        lappend idle $inst
    }
    set removed {}
    foreach inst $idle {
        lappend removed [$inst getName]
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$net eq "NULL"} continue
        # Antenna diodes on the idle net go with it.
        foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $net
    }
    if {[llength $removed]} { utl::report "clock_feed: removed [join $removed {, }], left without a load" }
    return [llength $removed]
}

# On this pass a late gate whose clock pin already hangs alone on a feed of
# its own keeps that feed. In run 26 the trim fed the gate
# u_regs.gen_range[6].gen_field[0] a second time, beside the repair round's
# feed, which then drove nothing and was removed: the only change was that
# both nets were laid again. The trim reports the gate as kept.
rename feed_gate repair_round_feed_gate
proc feed_gate {gate} {
    set clock [$gate findITerm CLK]
    set driver [net_driver [$clock getNet]]
    if {[string match clk_feed_* [$driver getName]] && [llength [clock_loads [$clock getNet]]] == 1} {
        utl::report "clock_feed: gate [$gate getName] keeps its own feed [$driver getName]"
        return 0
    }
    return [repair_round_feed_gate $gate]
}

# A clkbuf_16 beside each late gate with a slow output edge, driving the
# gate's former loads; the gate drives the buffer alone.
proc boost_late_gates {latency high} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set seen {}
    set boosted 0
    dict for {sink value} $latency {
        if {$value <= $high} continue
        set leaf [net_driver [[$block findITerm $sink] getNet]]
        set input [$leaf findITerm A]
        if {$input eq "NULL"} continue
        set gate [net_driver [$input getNet]]
        if {![string match *__sdlclkp_* [[$gate getMaster] getName]]} continue
        if {[dict exists $seen [$gate getName]]} continue
        dict set seen [$gate getName] 1
        set output [$gate findITerm GCLK]
        set slew [get_property [sta::find_pin [$output getName]] slew_max]
        if {![string is double -strict $slew]} { error "clock_feed: no slew at [$output getName]" }
        if {$slew < $::boost_slew} {
            utl::report [format "clock_feed: gate %s (sink at %.3f ns) keeps its loads, output edge %.3f ns" [$gate getName] $value $slew]
            continue
        }
        set name clk_boost_$boosted
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        set loads [$output getNet]
        $output disconnect
        $output connect $net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $loads
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
        utl::report [format "clock_feed: %s beside gate %s takes its %d loads (output edge %.3f ns, sink at %.3f ns)" \
            $name [$gate getName] [llength [clock_loads $loads]] $slew $value]
        incr boosted
    }
    return $boosted
}
