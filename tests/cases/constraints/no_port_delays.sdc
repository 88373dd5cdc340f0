# Functional clocks without port delays

create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name reg_clk -period 1886 -waveform {0 943} [get_ports reg_clk]
set_case_analysis 0 [get_ports scan_en]
