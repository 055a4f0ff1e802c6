power/sram_monitor.sv
power/sram_monitor_taps3_bind.sv
