// SRAM access monitor in every coefficient memory

bind coef_memory sram_monitor #(
  .TAPS(TAPS)
) u_sram_monitor (
  .clk            (clk),
  .slot_valid     (slot_valid),
  .tap_entry_valid(tap_entry_valid),
  .coef_valid     (coef_valid),
  .coef_write     (coef_write),
  .coef_pair      (coef_pair)
);
