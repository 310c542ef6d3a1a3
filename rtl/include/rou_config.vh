// Ganderet-ROU build configuration
`ifndef ROU_CONFIG_VH
`define ROU_CONFIG_VH

// Size parameter: ordering flows per slice (32 to 128)
`define ROU_FLOWS_PER_SLICE 128

// Queue depths behind the credit ports of the slice boundary
`define ROU_CIN_DEPTH 8
`define ROU_NEW_DEPTH 8
`define ROU_SREL_DEPTH 4

`endif
