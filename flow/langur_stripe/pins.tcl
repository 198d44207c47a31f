# Stripe pin placement

source $::env(LANGUR_ROOT)/flow/common/pins.tcl

set die [[ord::get_db_block] getDieArea]
set middle [expr {[ord::dbu_to_microns [$die xMax]] / 2.0}]
set pitch 0.288

# Weight pins around clk at the middle of the north edge
set weight_west [concat wt_valid wt_first wt_last wt_pass [lrange [port_bits wt_data] 0 95]]
set weight_east [lrange [port_bits wt_data] 96 end]
place_run clk north $middle $pitch M5
set east [place_run $weight_east north [expr {$middle + $pitch}] $pitch M5]

# Commands and static inputs west of the weights
set commands {cmd_valid cmd_op cmd_col cmd_row cmd_u cmd_v cmd_data}
set controls {rst_n stripe_id frame_rows frame_start mbist_start scan_en test_mode scan_in}
set west [concat $controls $commands $weight_west]
place_run $west north [expr {$middle - [bit_count $west] * $pitch}] $pitch M5

# Results east of the weights
place_run {out_valid out_data overrun mbist_done mbist_fail scan_out} north [expr {$east + $pitch}] $pitch M5

check_pins_placed
