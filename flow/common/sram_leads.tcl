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
    # An SRAM behind a repeater of its own has no other load to delay
    set others 0
    foreach iterm [$tap getITerms] {
        if {![$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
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
        if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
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

set block [ord::get_db_block]
set short 0
foreach {inst_name net_name} $::langur_sram_clocks {
    set inst [$block findInst $inst_name]
    set clock_iterm [$inst findITerm clk]
    set clock_pin [langur_pin_name $inst clk]
    set ask $::env(LANGUR_SRAM_CLOCK_LEAD_PS)
    for {set round 1} {1} {incr round} {
        estimate_parasitics -placement
        lassign [langur_sram_pick $block $inst_name $net_name $ask] earliest
        set lead [expr {$earliest - [langur_arrival $clock_pin]}]
        puts [format "SRAM lead %s round %d: %.1f ps at its pin on %s" \
            $inst_name $round $lead [[$clock_iterm getNet] getName]]
        if {$lead >= $pin_lead_ps} {
            break
        }
        if {$round > 3} {
            if {[info exists ::env(LANGUR_SRAM_DELAY_BRANCH)] && [langur_sram_delay_branch $block $inst $lead]} {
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
puts "SRAM leads checked at the pins: $short short of $pin_lead_ps ps"
