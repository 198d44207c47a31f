// Langur-BEV configuration

`ifndef LANGUR_CONFIG_VH
`define LANGUR_CONFIG_VH

// MAC lanes per partition
`define LANGUR_MAC_LANES 24

`endif
