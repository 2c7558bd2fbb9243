`verilator_config
tracing_off -file "*tb/power/ope_power_tb.sv"
hier_block -module "ope_top"
hier_block -module "ope_part"
