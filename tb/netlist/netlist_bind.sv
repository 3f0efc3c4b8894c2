bind lm_fpga_top netlist_probe probe (
  .clk(\core.core.clk ),
  .mem_clk(\core.mem_clk ),
  .tone_now(\core.core.slot.tone_now ),
  .tone_weights(\core.core.slot.issued [0]),
  .issue_slot(\core.core.slot.issue_slot ),
  .slot_tag_0(\core.core.slot.slot_tag[0] ),
  .slot_tag_1(\core.core.slot.slot_tag[1] ),
  .slot_tag_2(\core.core.slot.slot_tag[2] ),
  .slot_tag_3(\core.core.slot.slot_tag[3] ),
  .tone_issue_index(\core.core.tone_issue_index ),
  .supervisor_state(\core.supervisor.state ),
  .slot_count(\core.core.slot_count ),
  .sdram_a_tristate(\sdram_a_pins.data_bit[0].tristate ),
  .sdram_b_tristate(\sdram_b_pins.data_bit[0].tristate ),
  .usb_tristate(\usb_pins.data_bit[0].tristate )
);
