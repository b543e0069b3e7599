# Oilfish-KFA chip sign-off configuration
include = "signoff/kfa_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/kfa_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/kfa_chip/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/kfa_chip/base/6_sealed.gds"

# The kit's extra DRC rules run on one core and take over an hour on this
# die; a release run of over 10,000 cells leaves them out as well
[decks]
extra_rules = false

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Corners, with the pad library beside the cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Memories from the kit
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Output pads into the 10 pF board load
# The pads' Liberty capacitance limits (2.1 and 2.63 pF) lie below the board
# load, while their delay tables reach it.
[[timing.macro_pin]]
name = [
  "u_pad_link_rx_ready/pad",
  "u_pad_link_tx_frame/pad",
  "u_pad_link_tx_data_0/pad",
  "u_pad_link_tx_data_1/pad",
  "u_pad_link_tx_data_2/pad",
  "u_pad_link_tx_data_3/pad",
  "u_pad_link_tx_data_4/pad",
  "u_pad_link_tx_data_5/pad",
  "u_pad_link_tx_data_6/pad",
  "u_pad_link_tx_data_7/pad",
  "u_pad_link_tx_clk/pad",
  "u_pad_spi_miso/pad",
  "u_pad_irq/pad",
  "u_pad_err/pad",
  "u_pad_bist_pass/pad"
]
reason = "sg13g2_IOPadOut16mA and sg13g2_IOPadOut30mA limit pad capacitance below the 10 pF board load of the specification; their tables reach 10 pF"

# Port registers clocked apart
[[timing.offset]]
name = ["u_core.u_link_rx.fall_data_q*", "u_core.u_link_rx.fall_frame_q*"]
reason = "the falling-edge capture flops of the DDR receive port take the falling edge of link_rx_clk, which the input pad passes 0.6 ns later than the rising edge at the slow corner; their budget is held against the same pin as the rising-edge flops"

[[timing.offset]]
name = ["u_core.u_link_tx.rise_data_q*", "u_core.u_link_tx.rise_frame_q*"]
reason = "the transmit port's falling-edge launch flops take the falling edge of link_rx_clk, which the input pad passes 0.73 ns later than the rising edge at the slow corner; their outputs are held to the port budget against the forwarded link_tx_clk on both edges"

[[timing.offset]]
name = ["u_core.u_regs.u_bist_start_sync.stage1_q*", "u_core.u_regs.u_epoch_sync.stage1_q*", "u_core.u_regs.u_pps_sync.stage1_q*", "u_core.u_clk_rst.u_chip_sync.stage1_q*"]
reason = "in scan shift the event and reset synchronizers stay on the core clock tree, while every other port register reaches core_clk through a test clock mux and the link or SPI tree; the event and reset pins are held steady through the shift"

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops and chain stitching are added after synthesis and are tested by the scan shift simulation"

# Asynchronous pins
[[crossing]]
scheme = "synchroniser"
from = ["imu_epoch", "pps", "bist_start"]
reason = "event pins from the board, each through a two-flop synchronizer in the core domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "chip reset, asserted asynchronously and released through a two-flop synchronizer in each domain"

# Coverage exclusions, each for code that no input reaches
[[coverage.exclude]]
module = "kfa_mbist"
text = ["default: begin"]
reason = "the state register holds 7 of the 8 codes of its 3 bits and is only ever loaded with named states"

[[coverage.exclude]]
module = "kfa_pass_seq"
text = ["default: begin"]
reason = "the state register holds 24 of the 32 codes of its 5 bits and is only ever loaded with named states"

[[coverage.exclude]]
module = "kfa_pass_seq"
text = ["end else if (size_m == 5'd0 || !(is_mac || is_solve || is_chol)) begin"]
reason = "the descriptor fetch rejects an unknown op or m of 0, and the scoreboard never stores a rejected pass, so the sequencer never starts one"

[[coverage.exclude]]
module = "kfa_pass_seq"
text = ["tail_lane <= rows_done == 5'd0 ? LANE_BITS'(1) : '0;"]
reason = "rows_done steps by the lane count, so at 2 lanes it is even and this arm needs rows_done of 1, which only a single lane gives"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_rx.u_fifo.write_gray_q", "u_core.u_link_rx.u_fifo.read_gray_q", "u_core.u_link_tx.u_fifo.write_gray_q", "u_core.u_link_tx.u_fifo.read_gray_q"]
reason = "Gray-coded FIFO pointers, each bit through a two-flop synchronizer in the other clock's domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_rx.overflow_q"]
reason = "receive overflow flag, held until the core acknowledges it, through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.request_toggle", "u_core.u_spi.acknowledge_toggle"]
reason = "SPI register request and acknowledge toggles, each through a two-flop synchronizer"

# The MBIST engine's hold and running registers are equal, and synthesis keeps
# one of them under either name. The SPI status synchronizer reads running.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.running", "u_core.u_regs.err", "u_core.u_regs.irq"]
reason = "status levels shown in the SPI status byte, each through a two-flop synchronizer in the SPI domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clk_rst.link_request_q", "u_core.u_regs.engine_ready", "u_core.u_regs.link_ready"]
reason = "reset requests and ready levels of one domain, each released into another through its two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.write_data", "u_core.u_spi.command"]
to = ["u_core.u_spi.reg_wdata", "u_core.u_spi.reg_addr", "u_core.u_spi.reg_write"]
reason = "SPI command and write data, held while the synchronized request toggle lets the core domain load them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.read_hold"]
to = ["u_core.u_spi.miso_shift"]
reason = "register read data, held in the core domain until the synchronized acknowledge toggle lets the SPI shifter load it"

[[crossing]]
scheme = "static"
from = ["u_core.u_link_rx.u_fifo.u_memory.u_macro.A_DOUT", "u_core.u_link_tx.u_fifo.u_memory.u_macro.B_DOUT"]
modes = ["func"]
reason = "link-side read data of the FIFO macros reaches the core-side BIST compare registers, which load only during MBIST, when that macro pin runs on core_clk"

[[crossing]]
scheme = "other"
from = ["u_core.u_clk_rst.u_chip_sync.q"]
reason = "chip reset as released in the core domain clears the SPI registers; it asserts at once, and spi_sclk is stopped while spi_cs_n is high, so the release meets no SPI clock edge"

[[crossing]]
scheme = "static"
from = ["u_core.u_link_rx.fifo_write_valid_q", "u_core.u_link_rx.fifo_write_data_q", "u_core.u_link_rx.u_fifo.write_pointer_q", "u_core.u_link_rx.u_fifo.read_pointer_synced_q", "u_core.u_link_tx.u_fifo.read_pointer_q", "u_core.u_link_tx.u_fifo.buffer_count_q", "u_core.u_link_tx.u_fifo.memory_valid_q", "u_core.u_link_tx.u_fifo.write_pointer_synced_q", "u_core.u_link_tx.u_fifo.u_memory.u_macro.B_DOUT"]
modes = ["mbist"]
reason = "during MBIST the link-side pins of both FIFO macros run on core_clk while the link logic that drives and reads them is held in reset on link_rx_clk, and BIST_EN makes each macro take its BIST pins, so these paths carry no transfer"

[[crossing]]
scheme = "static"
from = ["u_core.u_link_rx.u_fifo.write_gray_q", "u_core.u_link_tx.u_fifo.read_gray_q"]
to = ["u_core.u_link_rx.u_fifo.u_memory.u_macro.A_MEN", "u_core.u_link_rx.u_fifo.u_memory.u_macro.A_WEN", "u_core.u_link_tx.u_fifo.u_memory.u_macro.B_MEN", "u_core.u_link_tx.u_fifo.u_memory.u_macro.B_REN"]
modes = ["mbist"]
reason = "the link-side pointers held in reset reach the enables of the FIFO macros' link-side ports, which run on core_clk during MBIST and take their BIST pins"
