# Langur-BEV top flow settings

export DESIGN_NAME = langur_bev
LANGUR_ROOT       := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export LANGUR_ROOT
include $(LANGUR_ROOT)/flow/common/asap7.mk

# Sources
# The stripe is a hard macro here, known by its Liberty view, and the top
# has no 64x256 SRAM, whose wrapper would name a macro without a view.
export VERILOG_FILES         = $(sort $(wildcard $(LANGUR_ROOT)/rtl/top/*.v)) \
                               $(filter-out %/langur_sram_64x256.v,$(sort $(wildcard $(LANGUR_ROOT)/rtl/common/*.v)))
export VERILOG_INCLUDE_DIRS  = $(LANGUR_ROOT)/rtl
export SDC_FILE              = $(LANGUR_ROOT)/constraints/langur_bev.flow.sdc

# Stripe views
# The partition's hand-off views, written from its signed-off layout (make
# handoff-stripe). CI synthesizes on the placed partition's views.
STRIPE_VIEWS ?= $(LANGUR_ROOT)/build/handoff/langur_stripe

# SRAM and stripe macros
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(STRIPE_VIEWS)/langur_stripe.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(STRIPE_VIEWS)/langur_stripe_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(STRIPE_VIEWS)/langur_stripe_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(STRIPE_VIEWS)/langur_stripe_fast.lib
export GDS_ALLOW_EMPTY = fakeram.*
export ADDITIONAL_GDS  = $(STRIPE_VIEWS)/langur_stripe.gds
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(STRIPE_VIEWS)/langur_stripe_typical.lib

# Floorplan
# The core is the whole die, because the stripes reach its edges.
include $(LANGUR_ROOT)/flow/common/outline.mk
export DIE_AREA  = $(call outline,top_die)
export CORE_AREA = $(call outline,top_die)
export LANGUR_STRIPE_EAST_UM = $(call outline,stripe_east)

export MAX_ROUTING_LAYER   = M7

# Rows stop 3 um from every macro, which leaves no row in the 5.5 um channel
# between the two stripes of a row, where a rail would end at the die edge.
export MACRO_ROWS_HALO_X = 3.0
export MACRO_PLACEMENT_TCL = $(LANGUR_ROOT)/flow/langur_bev/macros.tcl
export IO_CONSTRAINTS      = $(LANGUR_ROOT)/flow/langur_bev/pins.tcl
export PDN_TCL             = $(LANGUR_ROOT)/flow/langur_bev/pdn.tcl
export POST_FLOORPLAN_TCL  = $(LANGUR_ROOT)/flow/common/scan_swap.tcl
export POST_PDN_TCL        = $(LANGUR_ROOT)/flow/langur_bev/supply_ports.tcl

# Scan inputs stand at the east edge and chains start up to 350 um west of
# them: repeaters every 80 um (flow/common/scan_port_buffers.tcl)
export LANGUR_SCAN_REPEATER_UM = 80

# Timing repair removed the repeaters of scan_in[0] at the tree and at global
# route, and a BUFx8 then drove its first flop 324 um away, with 497.1 ps of
# slew at SS against 320 (run bev-route-7). Repair removes no buffers.
export SKIP_BUFFER_REMOVAL = 1

# Placement
export POST_GLOBAL_PLACE_TCL = $(LANGUR_ROOT)/flow/langur_bev/global_place.tcl

# Clock tree
# The top's registers are sparse, and leaf nets of the stock clustering ran
# up to 100 um from their buffers, with 87 to 96 ps of clock slew.
export CTS_CLUSTER_DIAMETER = 25
export CTS_BUF_DISTANCE     = 40

# The ungated register clock has few registers over the whole spine, and the
# tree builder gave it four leaves: one drove registers up to 130 um from
# its buffer, with 239 ps of clock slew at TT against 60 (run bev-route-3).
# Leaves over 40 um are split round after round, down to single registers,
# before the tree's arrivals are read and again once the enable registers
# have joined it (flow/common/split_leaves.tcl).
export LANGUR_LEAF_SPAN_UM      = 40
export LANGUR_LEAF_SPLIT_ROUNDS = 8
export LANGUR_LEAF_MIN_GROUP    = 1
export LANGUR_LEAF_SPLIT_LATE   = 1
# Leaves that hold one of the tree builder's dummy loads (clkload*) were
# left unsplit: on run bev-route-5 such leaves gave 52 clock pins up to
# 93.4 ps of slew at TT and put u_core_reset/reset_out_n 72.8 ps from the
# clock mean at SS. The leaf tests now pass over those loads. The enable
# registers are held to at most LANGUR_ENABLE_LATEST_PS after their gates.
export LANGUR_LEAF_IGNORE_LOADS = clkload*
# An MBIST leaf's BUFx24 stood 50 to 62 um from its 20 registers, which read
# up to 72.1 ps of clock slew at TT against 60 (run bev-route-7). Leaf
# buffers more than 25 um from their registers' centre move to it. (A trial
# at 20 um, before the enable registers were held to their gates, put one
# 702 ps after its gate.)
export LANGUR_LEAF_PULL_UM      = 25
# Registers over 35 um from the driver of a net that also drives buffers
# get a buffer of their own: on the tree of run bev-route-6-trial, three root
# gates' enable registers stood 37 to 93 um from the BUFx24 of their delay
# nets.
export LANGUR_BRANCH_REGISTER_UM = 35
export LANGUR_BRANCH_BUFFER      = BUFx4_ASAP7_75t_L
export LANGUR_BRANCH_GATES       = 1
export LANGUR_ENABLE_LATEST_PS  = 600
# The tree builder's upper levels and the moved leaf buffers left clock wires
# of up to 133 um with no repeater (run bev-route-10): 105.8 ps of clock slew
# at TT, the output collector's leaf 55 ps late at SS, and the tree's most
# loaded buffer (eight such wires) at the spine centre at the top's worst
# static drop. Loads further than this get a repeater halfway
# (flow/common/clock_repeaters.tcl).
export LANGUR_CLOCK_WIRE_UM       = 50
export LANGUR_CLOCK_REPEATER      = BUFx12f_ASAP7_75t_L
export LANGUR_CLOCK_REPEATER_SKIP = clkload* partition_clock_delay*

# No gate cloning in timing repair: on run bev-route-12 repair cloned clock
# gates after the tree was built, which split their gated branches, and the
# clones' flat names hold a '/', so the change stage read no parasitics for
# their nets from the SPEF and saw none of the -2.3 ps that sign-off read at
# one clone's enable.
export SKIP_GATE_CLONING = 1

# Timing repair runs in POST_CTS_TCL, after the constraints are read again.
# The SRAM clock pins leave the tree before it is built and join it again
# after, ahead of their input registers (flow/common/sram_clocks.tcl).
export PRE_CTS_TCL            = $(LANGUR_ROOT)/flow/common/pre_cts.tcl
export LANGUR_SRAM_CLOCK_REACH_UM = 40
# The row buffer's SRAM clock pins stand 74 and 88 um from the buffer of
# their gate's first net. On run bev-route-14 that wire put the pins 102 ps
# after the buffer at FF, and the SRAMs trailed the feature input's
# registers, which drive their inputs, by 45.4 and 41.2 ps against a lead of
# 25 ps. A pin beyond the reach now hangs behind a repeater of its own, as
# in the partition. Behind repeaters the row buffer's SRAMs still trailed
# those registers by 34.5 and 24.8 ps at the flow's estimate (run
# bev-route-15, first tree), because the feature input's gate is clocked
# 65 ps early for its port registers; the output registers then move behind
# delay cells of their own (flow/common/sram_leads.tcl). With those, the
# SRAMs led the feature input by enough but trailed the sequencer's
# warp_row[5], which drives their addresses from the frame gate's tree, by
# 18.9 and 22.1 ps at sign-off (run bev-route-16f), so the sequencer's
# registers may move behind delay cells too.
export LANGUR_SRAM_CLOCK_REPEAT = 1
export LANGUR_SRAM_REPEATER_AT  = 0.9 0.85 0.8 0.75 0.7 0.65 0.6 0.55 0.5 0.45 0.4
export LANGUR_SRAM_DELAY_INPUTS = u_feature_input/out_* u_sequencer/*
# The row buffer's SRAMs share a shallow gated tree with their input
# registers (flow/common/sram_leads.tcl). Three delay rounds of about 13 ps
# each left them 30.1 and 22.0 ps behind their registers in the flow's
# estimate (run bev-route-10), the first SRAM having taken all three.
export LANGUR_SRAM_DELAY_BRANCH = 7
export LANGUR_SRAM_DELAY_CELL   = BUFx4_ASAP7_75t_L
export LANGUR_SRAM_DELAY_SRAMS  = u_row_buffer/*
export LANGUR_ROOT_GATES      = u_clock_control/g_root*
export SKIP_CTS_REPAIR_TIMING = 1
export LANGUR_SDC             = $(SDC_FILE)
# The constraints, which take the port budgets' reference pin from the tree,
# are read after the clock pins and gates have moved (flow/common/post_cts.tcl)
export LANGUR_SDC_LATE        = 1
export POST_CTS_TCL           = $(LANGUR_ROOT)/flow/common/post_cts.tcl
# Hold repair after the tree may use the delay cells, which give up to 2.6
# times a BUFx2's delay for its area: on run bev-route-4 hold buffers took
# 8.79% of the top's cell area against a target under 8%.
export LANGUR_HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
export LANGUR_PARTITION_CLOCKS_TCL      = $(LANGUR_ROOT)/flow/langur_bev/partition_clocks.tcl
export LANGUR_PARTITION_SETUP_LOSS_PS   = 80
# The root's buffers stood together at the spine centre, where the top's
# static drop was highest (3.38%, runs bev-route-2); they are kept one strap
# pitch apart. Run bev-exp3-1 also spread the latency and partition delay
# buffers (152 moved, after the partition clock offsets were set) and delayed
# 392 port registers, and its hold repair after the tree took 7,934 buffers
# against 2,768 in run bev-route-2.
export LANGUR_SPREAD_CELLS = clkbuf_0_clk clkbuf_0_clk_regs clkbuf_1_?_0_clk clkbuf_1_?_0_clk_regs \
                            clkbuf_2_?_0_clk clkbuf_2_?_0_clk_regs

# The port registers are left where the tree builder hangs them. The flow's
# estimate after the tree put the top's port registers before the clock's
# mean, and it delayed 151 (run bev-route-2) and 392 (run bev-exp3-1) of
# them; sign-off then read every one of them after the mean, up to 85 ps, and
# the delays cost hold buffers at the ports.
export LANGUR_PORT_CLOCKS = 0

# Only a port register that the flow reads more than this after the clock's
# mean after the tree moves, to a leaf net of its branch that arrives near
# the mean (flow/langur_bev/late_port_registers.tcl): the core reset's
# synchronizer, which sign-off read 103.9 ps late on run bev-route-6 and
# the flow 118.7 ps late on the next tree. At 50 ps it also took 28 output
# collector registers that the flow read 51 to 59 ps late, where sign-off
# found them inside the window on run bev-route-5. At 80 ps the synchronizer
# stayed where the flow read it 69 to 84 ps late, and sign-off read it 59.4
# ps late (run bev-route-10); with the long clock wires repeated, the flow
# reads no output collector register more than 31 ps late on that tree.
export LANGUR_PORT_LATE_PS = 50

# The input units' gates move by their port registers' mean offset from the
# clock's mean, later or earlier (flow/langur_bev/port_gates.tcl). The output
# collector hangs on the frame gate with most of the top's registers, and
# stays.
export LANGUR_PORT_GATE_SHIFTS   = u_clock_control/u_feature_gate/u_icg auto \
                                   u_clock_control/u_state_gate/u_icg auto
export LANGUR_PORT_GATE_AUTO_MIN_PS = 15
# Port registers the flow reads more than this before the mean move too, or,
# with no leaf net near the mean on their branch, take delay cells on their
# clock pins (flow/langur_bev/late_port_registers.tcl)
export LANGUR_PORT_EARLY_PS         = 50
export LANGUR_PORT_DELAY_CELL       = BUFx4_ASAP7_75t_L
export LANGUR_PORT_DELAY_TARGET_PS  = 30
export LANGUR_PORT_DELAY_ROUNDS     = 10
# Late port registers with no leaf net near the mean may hang higher in
# their branch, on a net whose driver stands this near
export LANGUR_PORT_UP_UM            = 40
export LANGUR_PORT_GATE_REACH_UM = 80

# Engineering change
# The change repairs hold in each sign-off mode in turn.
export LANGUR_ECO_SDC = $(LANGUR_ROOT)/constraints/langur_bev.func.sdc \
                        $(LANGUR_ROOT)/constraints/langur_bev.shift.sdc
# Setup paths under 2 ps count as misses: sign-off read three input port
# paths of run bev-route-16 up to 0.69 ps short that the change had met.
export LANGUR_ECO_SETUP_TARGET_PS = 2
# A swap for hold keeps 10 ps of setup slack at the cell, and one for setup
# 5 ps of hold slack, where the platform keeps 25 and 15 ps. On run
# bev-clean-21 the change stopped at 25 setup misses (-26.1 ps) with no cell
# left to swap; a trial with these margins on a copy of its routed database
# (run bev-eco2-1) read -12.4 ps of setup in its own extraction, and hold
# stayed at -14.4 ps.
export LANGUR_ECO_SETUP_KEEP_PS = 10
export LANGUR_ECO_HOLD_KEEP_PS  = 5

# Clock leaf split after the change (flow/common/leaf_split.tcl): the
# detailed router keeps the routed nets as routed wiring and routes the
# changed ones beside them; its passes from the 18th (index 17) take up
# every net of the die again.
export LANGUR_ECO_ROUTE_PASSES = 16

# Final report
# The flow's own drop analysis stops on a 24 nm VDD shape at the corner of a
# stripe abstract (PSM-0069), so it is left out here. Sign-off judges the
# grid and the drop from the bumps.
export PRE_FINAL_REPORT_TCL = $(LANGUR_ROOT)/flow/langur_bev/pre_final_report.tcl
export PWR_NETS_VOLTAGES    =
export GND_NETS_VOLTAGES    =
