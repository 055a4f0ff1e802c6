// SRAM access monitor in every coefficient memory of three taps

// A read selects taps 0 and 1 (pair 0) or tap 2 (pair 1), so the select bit
// of the last tap is the pair that the monitor compares with each tap's own.
bind coef_memory sram_monitor #(
  .TAPS(TAPS)
) u_sram_monitor (
  .clk            (clk),
  .slot_valid     (slot_valid),
  .tap_entry_valid(tap_entry_valid),
  .coef_valid     (coef_valid),
  .coef_write     (coef_write),
  .coef_pair      (coef_tap_select[TAPS-1])
);
