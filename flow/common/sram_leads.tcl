# SRAM clock leads at the pins

# Check each SRAM's lead where its clock arrives
# The pick above reads the arrival at the tree net's driver. On run
# stripe-route-7 the line buffers' clock pins stood 53 and 78 um from their
# nets' buffers and led by 18.5 and 22.2 ps at FF, and the port balancing
# later moved a register that feeds two window banks 13 ps earlier, so that
# they trailed it. Each SRAM whose lead at its own pin, against every
# register that drives its inputs, falls short of LANGUR_SRAM_PIN_LEAD_PS is
# picked again with the shortfall added, for up to three rounds.
set pin_lead_ps $::env(LANGUR_SRAM_PIN_LEAD_PS)

# Whether a clock load leads only to SRAM clock pins, through repeaters
proc langur_feeds_sram {inst} {
    for {set depth 0} {$depth < 8} {incr depth} {
        if {[[$inst getMaster] isBlock]} {
            return 1
        }
        if {![string match sram_clock_repeater_* [$inst getName]] && ![string match clock_repeater_* [$inst getName]]} {
            return 0
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1} {
            return 0
        }
        set inst [lindex $loads 0]
    }
    return 0
}

# Delay the rest of an SRAM's branch
# The top's row buffer SRAMs and their input registers hang on one shallow
# gated tree: its first net fed the SRAMs 65 and 79 um away and four leaf
# buffers beside it, and the SRAMs trailed the registers by up to 73.6 ps at
# FF (run bev-route-7). For SRAMs named by LANGUR_SRAM_DELAY_SRAMS that are
# still short after their picks, a LANGUR_SRAM_DELAY_CELL takes every load
# of the SRAM's net but the SRAMs, round by round, at most
# LANGUR_SRAM_DELAY_BRANCH times. (A buffer of the SRAM's own at its clock
# pin read 7 to 25 ps less lead in trials.)
proc langur_sram_delay_branch {block inst lead} {
    if {![string match $::env(LANGUR_SRAM_DELAY_SRAMS) [$inst getName]]} {
        return 0
    }
    if {![info exists ::langur_sram_delays]} {
        set ::langur_sram_delays 0
    }
    set tap [[$inst findITerm clk] getNet]
    # An SRAM behind repeaters delays the loads of the first net above them
    # that has other loads, other SRAMs' repeaters apart: on run
    # bev-route-15 a long-wire repeater stood between the row buffer's first
    # SRAM's repeater and its gate's first net
    for {set up 0} {$up < 8} {incr up} {
        lassign [langur_driver $tap] kind tap_driver
        if {$kind ne "iterm"} {
            break
        }
        set driver_name [[$tap_driver getInst] getName]
        if {![string match sram_clock_repeater_* $driver_name] && ![string match clock_repeater_* $driver_name]} {
            break
        }
        set loads 0
        foreach iterm [$tap getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads > 1 && ![string match sram_clock_repeater_* $driver_name]} {
            break
        }
        set tap [[[$tap_driver getInst] findITerm A] getNet]
    }
    set rounds [expr {[info exists ::langur_sram_delay_rounds([$tap getName])] ? $::langur_sram_delay_rounds([$tap getName]) : 0}]
    if {$rounds >= $::env(LANGUR_SRAM_DELAY_BRANCH)} {
        return 0
    }
    # A round that gained no lead shows that the register that sets the lead
    # is not on this branch: on run bev-route-14 the row buffer's SRAMs
    # trailed the feature input's registers, and four rounds more delayed
    # the row buffer's registers for nothing.
    if {[info exists ::langur_sram_delay_last([$tap getName])]
        && $lead < $::langur_sram_delay_last([$tap getName]) + 1.0} {
        puts [format "SRAM %s: the last delay round on %s gained no lead" [$inst getName] [$tap getName]]
        return 0
    }
    set ::langur_sram_delay_last([$tap getName]) $lead
    set ::langur_sram_delay_rounds([$tap getName]) [expr {$rounds + 1}]
    lassign [langur_driver $tap] kind tap_driver
    if {$kind ne "iterm"} {
        return 0
    }
    set others 0
    foreach iterm [$tap getITerms] {
        if {![$iterm isOutputSignal] && ![langur_feeds_sram [$iterm getInst]]} {
            incr others
        }
    }
    if {$others == 0} {
        return 0
    }
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::env(LANGUR_SRAM_DELAY_CELL)] \
        "sram_branch_delay_$::langur_sram_delays"]
    incr ::langur_sram_delays
    set delay_net [odb::dbNet_create $block "[$delay getName]_clk"]
    $delay_net setSigType CLOCK
    set moved 0
    foreach iterm [$tap getITerms] {
        if {[$iterm isOutputSignal] || [langur_feeds_sram [$iterm getInst]]} {
            continue
        }
        $iterm disconnect
        $iterm connect $delay_net
        incr moved
    }
    [$delay findITerm A] connect $tap
    [$delay findITerm Y] connect $delay_net
    lassign [$tap_driver getAvgXY] ok x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    puts [format "SRAM %s: %s delays the %d other loads of %s, lead %.1f ps" \
        [$inst getName] [$delay getName] $moved [$tap getName] $lead]
    return 1
}

# Delay the registers that an SRAM trails
# The top's row buffer SRAMs take their inputs from the feature input's
# output registers, which sit behind the feature input's gate. That gate is
# clocked 65 ps early for its port registers' skew, and on runs bev-route-14
# and bev-route-15 the SRAMs trailed those output registers by up to 45 ps
# at FF, even behind repeaters of their own (flow/common/sram_clocks.tcl).
# For an SRAM still short after its picks, each register that drives its
# inputs, matches LANGUR_SRAM_DELAY_INPUTS and is clocked less than the lead
# after the SRAM moves behind a LANGUR_SRAM_DELAY_CELL on its clock net, one
# cell a net and a round, at most LANGUR_SRAM_DELAY_BRANCH rounds. Hold
# repair then pays for the paths into those registers.
proc langur_sram_delay_inputs {block inst lead pin_lead_ps} {
    if {![info exists ::env(LANGUR_SRAM_DELAY_INPUTS)]} {
        return 0
    }
    set name [$inst getName]
    if {![info exists ::langur_sram_input_rounds($name)]} {
        set ::langur_sram_input_rounds($name) 0
    }
    if {$::langur_sram_input_rounds($name) >= $::env(LANGUR_SRAM_DELAY_BRANCH)} {
        return 0
    }
    if {[info exists ::langur_sram_input_last($name)] && $lead < $::langur_sram_input_last($name) + 1.0} {
        puts [format "SRAM %s: the last input delay round gained no lead" $name]
        return 0
    }
    set ::langur_sram_input_last($name) $lead
    incr ::langur_sram_input_rounds($name)
    if {![info exists ::langur_sram_input_delays]} {
        set ::langur_sram_input_delays 0
    }

    # The registers that drive the SRAM's inputs within the lead of its clock
    set limit [expr {[langur_arrival [langur_pin_name $inst clk]] + $pin_lead_ps}]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
            lappend inputs [get_pins "[langur_pin_name $inst [[$iterm getMTerm] getName]]"]
        }
    }
    set by_net [dict create]
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
        set register [sta::sta_to_db_inst $cell]
        set clock_iterm [$register findITerm CLK]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
            continue
        }
        set matched 0
        foreach pattern $::env(LANGUR_SRAM_DELAY_INPUTS) {
            if {[string match $pattern [$register getName]]} {
                set matched 1
            }
        }
        if {!$matched || [langur_arrival [langur_pin_name $register CLK]] >= $limit} {
            continue
        }
        dict lappend by_net [[$clock_iterm getNet] getName] $clock_iterm
    }
    if {[dict size $by_net] == 0} {
        return 0
    }

    # One delay cell a clock net, at its registers' centre
    set master [[ord::get_db] findMaster $::env(LANGUR_SRAM_DELAY_CELL)]
    set moved 0
    dict for {net_name iterms} $by_net {
        set net [$block findNet $net_name]
        set delay [odb::dbInst_create $block $master "sram_input_delay_$::langur_sram_input_delays"]
        incr ::langur_sram_input_delays
        set delay_net [odb::dbNet_create $block "[$delay getName]_clk"]
        $delay_net setSigType CLOCK
        set sx 0
        set sy 0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            incr sx $x
            incr sy $y
            $iterm disconnect
            $iterm connect $delay_net
            incr moved
        }
        [$delay findITerm A] connect $net
        [$delay findITerm Y] connect $delay_net
        $delay setLocation [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
        $delay setPlacementStatus PLACED
    }
    global_connect
    puts [format "SRAM %s: %d input registers on %d clock nets behind delay cells, lead %.1f ps" \
        $name $moved [dict size $by_net] $lead]
    return 1
}

# Two passes: a later SRAM's rounds can delay registers that an earlier one
# trails (run bev-route-15: the row buffer's second SRAM delayed their
# unit's tree after the first had stopped short)
set block [ord::get_db_block]
for {set pass 1} {$pass <= 2} {incr pass} {
set short 0
foreach {inst_name net_name} $::langur_sram_clocks {
    set inst [$block findInst $inst_name]
    set clock_iterm [$inst findITerm clk]
    set clock_pin [langur_pin_name $inst clk]
    set ask $::env(LANGUR_SRAM_CLOCK_LEAD_PS)
    # The second pass only delays
    for {set round [expr {$pass == 1 ? 1 : 4}]} {1} {incr round} {
        estimate_parasitics -placement
        lassign [langur_sram_pick $block $inst_name $net_name $ask] earliest
        set lead [expr {$earliest - [langur_arrival $clock_pin]}]
        puts [format "SRAM lead %s round %d: %.1f ps at its pin on %s, first input register %s" \
            $inst_name $round $lead [[$clock_iterm getNet] getName] $::langur_sram_first_register]
        if {$lead >= $pin_lead_ps} {
            break
        }
        if {$round > 3} {
            if {[info exists ::env(LANGUR_SRAM_DELAY_BRANCH)] && [langur_sram_delay_branch $block $inst $lead]} {
                continue
            }
            if {[info exists ::env(LANGUR_SRAM_DELAY_BRANCH)] && [langur_sram_delay_inputs $block $inst $lead $pin_lead_ps]} {
                continue
            }
            puts [format "WARNING: %s leads by %.1f ps at its pin, short of %s" $inst_name $lead $pin_lead_ps]
            incr short
            break
        }
        set ask [expr {$ask + $pin_lead_ps - $lead + 5.0}]
        lassign [langur_sram_pick $block $inst_name $net_name $ask] earliest best
        if {$best eq {}} {
            puts [format "%s: no tree net %.1f ps ahead of its registers" $inst_name $ask]
            set round 3
            continue
        }
        langur_sram_hang $block $inst $best
    }
}
puts "SRAM leads checked at the pins, pass $pass: $short short of $pin_lead_ps ps"
if {$short == 0} {
    break
}
}
