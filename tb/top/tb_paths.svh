`define TB_TOP dut.core
`define TB_CORE dut.core.core

`define TB_SDRAM_A_DRIVES !dut.sdram_a_pins.data_bit[0].tristate
`define TB_SDRAM_B_DRIVES !dut.sdram_b_pins.data_bit[0].tristate

// link up and sdram initialized, from the status leds
`define TB_READY (dut.led[0] && dut.led[1])

// S_UP of the supervisor's state encoding
`define TB_LINK_UP (int'(`TB_TOP.supervisor.state) == 10)

// input of the core domain's reset synchronizer on the platform
`define TB_CORE_RESET dut.core_reset.arst_n

// inputs of the other domains' reset synchronizers on the platform
`define TB_MEM_RESET dut.mem_reset.arst_n
`define TB_TX_RESET dut.tx_reset.arst_n
`define TB_USB_RESET dut.usb_reset.arst_n

// the fpga drives the usb data bus, from its i/o cells
`define TB_USB_DRIVES !dut.usb_pins.data_bit[0].tristate

// the core's replay port, with the fields of a record's first beat
`define TB_REPLAY_VALID `TB_CORE.replay_valid
`define TB_REPLAY_READY `TB_CORE.replay_ready
`define TB_REPLAY_FIRST `TB_CORE.replay_first
`define TB_REPLAY_TYPE `TB_CORE.replay_type
`define TB_REPLAY_INDEX `TB_CORE.replay_index
`define TB_REPLAY_DATA `TB_CORE.replay_data
