// Hierarchical blocks of the top
`verilator_config

// verilate the top apart from the testbench
hier_block -module "afwd_top"

// verilate the port once for its eight copies
hier_block -module "afwd_port"
