`define TB_TOP dut.probe
`define TB_CORE dut.probe

`define TB_SDRAM_A_DRIVES !dut.probe.sdram_a_tristate
`define TB_SDRAM_B_DRIVES !dut.probe.sdram_b_tristate

// link up and sdram initialized, from the status leds
`define TB_READY (dut.led[0] && dut.led[1])

// S_UP of the supervisor's state encoding, which synthesis keeps
`define TB_LINK_UP (int'(`TB_TOP.supervisor.state) == 10)

`define TB_CORE_RESET dut.probe.core_reset
`define TB_MEM_RESET dut.probe.mem_reset
`define TB_TX_RESET dut.probe.tx_reset
`define TB_USB_RESET dut.probe.usb_reset

`define TB_USB_DRIVES !dut.probe.usb_tristate

`define TB_REPLAY_VALID `TB_CORE.replay_valid
`define TB_REPLAY_READY `TB_CORE.replay_ready
`define TB_REPLAY_FIRST `TB_CORE.replay_first
`define TB_REPLAY_TYPE `TB_CORE.replay_type
`define TB_REPLAY_INDEX `TB_CORE.replay_index
`define TB_REPLAY_DATA `TB_CORE.replay_data
