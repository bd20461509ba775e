// sizing parameter, set after the first synthesis
`ifndef CID_LANES
`define CID_LANES 23
`endif
