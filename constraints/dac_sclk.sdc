# forwarded DAC clock, a register in dac_if dividing the core tree by 12
create_generated_clock -name dac_sclk -source [get_ports $divider_master] -divide_by 12 [get_ports dac_sclk]
