power/sram_monitor.sv
power/sram_monitor_bind.sv
