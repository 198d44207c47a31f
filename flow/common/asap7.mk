# ASAP7 settings for both levels

export PLATFORM = asap7

# Synthesis
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ASAP7_USE_VT            = LVT RVT SLVT
export CORNER                  = WC
export ABC_CLOCK_PERIOD_IN_PS  = 943
export ABC_AREA                = 0

# The stock adder map (FAx1, HAxp5) gives slow arithmetic at this size, so
# only ORFS's own ABC pass, with its speed script, maps the logic.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# ABC sees no cost in SLVT, whose cells have the same area as the others, and
# mapped a third of the cells to it. Synthesis therefore maps to LVT and RVT
# only, and timing repair in the later steps brings in SLVT where it is needed.
ifneq ($(filter do-yosys,$(MAKECMDGOALS)),)
override DONT_USE_CELLS += *_ASAP7_75t_SL
endif

# Timing corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The typical corner serves only the partition's views, which the top's
# power analysis reads
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Timing repair
# Flat timing read hold inside a block 4 to 6 ps worse than the block alone,
# so the block's own repair keeps 8 ps of hold margin.
export HOLD_SLACK_MARGIN = 8

# Sign-off's extraction read slews up to 22% above the flow's on long nets
# (390 ps against the 320 ps limit on a net of 152 loads in the partition's
# line buffer), so repair keeps margins on slew and capacitance.
export SLEW_MARGIN = 30
export CAP_MARGIN  = 20

# SRAM clock pins are clocked this far ahead of their input registers at the
# fast corner: 25 ps by the plan, and 35 ps for what routing takes back.
# The choice reads the arrival at the tree net's driver, not at the SRAM's
# pin, and the first layouts, chosen at 35 ps, kept from -5 to 34 ps.
export LANGUR_SRAM_CLOCK_LEAD_PS = 60
# Once the port registers have moved, the lead is read again at each SRAM's
# own clock pin (flow/common/sram_leads.tcl). On run stripe-route-7 the
# flow's earliest input register read 14 ps later than sign-off's at FF.
export LANGUR_SRAM_PIN_LEAD_PS   = 45

# Port registers are moved to within this distance of their mean clock
# arrival after the tree (flow/common/port_clocks.tcl). Sign-off allows
# 47 ps; the rest is for routing, which put one register of the first
# layout 52 ps late at SS from a window of 20 ps.
export LANGUR_PORT_CLOCKS          ?= 1
export LANGUR_PORT_CLOCK_WINDOW_PS = 15

# Engineering change
# A threshold-voltage swap for hold keeps this much setup slack at the cell,
# and one for setup this much hold slack.
export LANGUR_ECO_SETUP_KEEP_PS = 25
export LANGUR_ECO_HOLD_KEEP_PS  = 15
# Hold paths under this slack count as misses
export LANGUR_ECO_HOLD_TARGET_PS = 2

# The change speeds up the clock driver of a port register this far after
# the mean at SS, and of a clock pin with this much slew at SS, where
# sign-off allows 47.15 ps and 60 ps at TT. At 36 ps, four partition port
# registers stayed late and read 48.0 ps at sign-off (runs stripe-route-3).
export LANGUR_ECO_PORT_LATE_PS   = 30
# Rounds of the port registers' balance: each walks one buffer further up
# a register's clock path
export LANGUR_ECO_PORT_ROUNDS    = 6
# With the clock pin bar at 68 ps, four clock pins of run stripe-route-7
# read 60.5 ps at TT at sign-off against 60.
export LANGUR_ECO_CLOCK_SLEW_PS  = 60
# The change also speeds up the driver of a data net with this much slew at
# SS, where sign-off allows 320 ps and read more than the flow's estimate on
# the line buffer's wide nets
export LANGUR_ECO_DATA_SLEW_PS   = 250

# Large clock buffers that stand closer than this in x and y are moved apart
# after the tree (flow/common/spread_clock_buffers.tcl): one strap pitch.
export LANGUR_SPREAD_UM = 5.4

# Routing
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4

# Global routing
# The kit's technology LEF has no antenna rules, and the repair loop ran
# over 15 minutes on the partition without a diode cell to place.
export SKIP_ANTENNA_REPAIR = 1
