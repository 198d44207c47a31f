# Langur stripe flow settings

export DESIGN_NAME = langur_stripe
LANGUR_ROOT       := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export LANGUR_ROOT
include $(LANGUR_ROOT)/flow/common/asap7.mk

# Sources
export VERILOG_FILES         = $(sort $(wildcard $(LANGUR_ROOT)/rtl/stripe/*.v)) \
                               $(sort $(wildcard $(LANGUR_ROOT)/rtl/common/*.v))
export VERILOG_INCLUDE_DIRS  = $(LANGUR_ROOT)/rtl
export SDC_FILE              = $(LANGUR_ROOT)/constraints/langur_stripe.flow.sdc

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Floorplan
include $(LANGUR_ROOT)/flow/common/outline.mk
export DIE_AREA  = $(call outline,stripe_die)
export CORE_AREA = $(call outline,stripe_core)

export MAX_ROUTING_LAYER   = M6
export MACRO_PLACEMENT_TCL = $(LANGUR_ROOT)/flow/langur_stripe/macros.tcl
export IO_CONSTRAINTS      = $(LANGUR_ROOT)/flow/langur_stripe/pins.tcl
export PDN_TCL             = $(LANGUR_ROOT)/flow/langur_stripe/pdn.tcl
export POST_FLOORPLAN_TCL  = $(LANGUR_ROOT)/flow/common/scan_swap.tcl

# Placement
export POST_GLOBAL_PLACE_TCL = $(LANGUR_ROOT)/flow/common/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(LANGUR_ROOT)/flow/common/connect_supplies.tcl

# Clock tree
# Timing repair runs in POST_CTS_TCL, after the constraints are read again.
# The SRAM clock pins leave the tree before it is built and join it again
# after, ahead of their input registers (flow/common/sram_clocks.tcl).
export PRE_CTS_TCL            = $(LANGUR_ROOT)/flow/common/pre_cts.tcl
# The lead check at the pins put line buffer 0's clock on a leaf by a window
# bank, far from the SRAM. Its BUFx24, at a row end beside the bank, then
# drove the long SRAM wire, took an SLVT swap for its slew in the change
# stage, and sign-off read 0.97% and 1.04% of static drop there against 0.6%
# (run stripe-route-9). Bounded to tree nets within 40 um, three of the six
# SRAMs found none early enough and fell back on the earliest net of the
# root's delay chain, up to 75 ps behind their registers (a trial from
# synthesis, stopped). An SRAM clock pin further than this from its net's
# driver now hangs behind a repeater of its own halfway.
export LANGUR_SRAM_CLOCK_REACH_UM = 40
export LANGUR_SRAM_CLOCK_REPEAT   = 1
export LANGUR_CLOCK_REPEATER      = BUFx12f_ASAP7_75t_L
# Clustered by the buffer's load alone, one leaf of the interpolator's
# slice clock ran long enough for 67.2 ps of slew at TT against 60
# (runs stripe-route-3). Leaf clusters are held to 30 um across.
export CTS_CLUSTER_DIAMETER   = 30
export CTS_CLUSTER_SIZE       = 20
# That left one leaf at 68.7 ps (run stripe-route-4): its buffer stood
# across a window bank from its registers. Leaves that straddle a macro or
# span more than this are split, and leaf buffers across a macro from their
# registers move back to them (flow/common/split_leaves.tcl).
export LANGUR_LEAF_SPAN_UM    = 30
# One leaf of 13 registers spanned 67 um, its widest gap leaving one register
# 50 um from the other twelve, and it was not split while each half had to
# keep two registers: that register read 65.4 ps of clock slew at TT (run
# stripe-route-6). A half may keep one register, and halves are split again
# for up to four rounds. Leaves that hold one of the tree builder's dummy
# loads (clkload*) are split too, as at the top.
export LANGUR_LEAF_MIN_GROUP    = 1
export LANGUR_LEAF_SPLIT_ROUNDS = 4
export LANGUR_LEAF_IGNORE_LOADS = clkload*
# The leaf that then read the most, 60.15 ps at TT against 60 (run
# stripe-route-7), had its BUFx24 25 um from the centre of its 20 registers.
# Leaf buffers more than 15 um from their registers' centre move to it.
export LANGUR_LEAF_PULL_UM      = 15
# A register that the tree builder hung on a net of leaf buffers stood 61 um
# from the net's driver, with 67.7 ps of clock slew at TT (run
# signoff-clean-1): registers over 35 um out on such nets get a buffer. On
# that run's tree this buffers three groups (1, 1 and 9 registers, 36 to
# 68 um out); at 20 um it took 38, port registers among them.
export LANGUR_BRANCH_REGISTER_UM = 35
export LANGUR_BRANCH_BUFFER      = BUFx4_ASAP7_75t_L
# The tree builder's latency buffers are kept one strap pitch apart
export LANGUR_SPREAD_CELLS    = delaybuf_*
export SKIP_CTS_REPAIR_TIMING = 1
export LANGUR_SDC             = $(SDC_FILE)
export POST_CTS_TCL           = $(LANGUR_ROOT)/flow/common/post_cts.tcl

# Hold margin
# From synthesis, one input (cmd_data[17]) kept 8 ps of hold at global
# route and read -0.009 ps at FF after detailed routing (run
# signoff-clean-1), where the change can only swap threshold voltages.
export HOLD_SLACK_MARGIN = 12

# Engineering change
# The change repairs hold in each sign-off mode in turn.
export LANGUR_ECO_SDC = $(LANGUR_ROOT)/constraints/langur_stripe.func.sdc \
                        $(LANGUR_ROOT)/constraints/langur_stripe.shift.sdc
