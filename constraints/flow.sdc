source constraints/functional.sdc

# MODE
# The flow times the functional clocks with scan_en left free, so that the links
# between neighbouring scan flops get hold repair at the fast corner as well.
set_case_analysis 0 [get_ports test_mode]

# DIVIDED AND FORWARDED CLOCKS
# With both corners loaded, out_clk and out_clk_pin take latency from each of them, so
# the repair would chase misses that no single corner has. Their paths are left out of
# the flow's repair and judged with one corner loaded after each stage.
set_false_path -to [get_clocks {out_clk out_clk_pin}]
set_false_path -from [get_clocks {out_clk out_clk_pin}]
