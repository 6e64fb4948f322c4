# Scan chains

# Stitch two chains by placement, one for each clock
# The ring flops get a chain of their own, so no chain needs a lockup latch between the two clock trees.
# The chains reuse the RTL's scan_en, scan_in and scan_out ports.
set_dft_config -max_chains 1 -clock_mixing no_mix -scan_enable_name_pattern {scan_en} \
  -scan_in_name_pattern {scan_in[{}]} -scan_out_name_pattern {scan_out[{}]}
report_dft_plan
execute_dft_plan
