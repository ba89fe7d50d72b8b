// Banks per partition, planned at 8 and accepted from 6 to 10
`ifndef TCM_BANKS_PER_PART
`define TCM_BANKS_PER_PART 8
`endif
