// Coprocessor core

module kfa_core #(
  parameter int LANES = 2
) (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       link_rx_clk,
  input  logic [7:0] link_rx_data,
  input  logic       link_rx_frame,
  output logic       link_rx_ready,
  output logic       link_tx_clk,
  output logic [7:0] link_tx_data,
  output logic       link_tx_frame,
  input  logic       link_tx_ready,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  output logic       err,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       bist_start,
  output logic       bist_pass,
  input  logic       imu_epoch,
  input  logic       pps,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  localparam int NREQ = LANES + 5;
  localparam int REQ_LINK_WRITE = LANES;
  localparam int REQ_AUX = LANES + 1;
  localparam int REQ_STREAM = LANES + 2;
  localparam int REQ_SCALAR = LANES + 3;
  localparam int REQ_LINK_READ = LANES + 4;

  localparam int SERVER_WRITE = 0;
  localparam int SERVER_READ = 1;
  localparam int SERVER_PASS = 2;

  // Clocks and resets
  logic             link_clk;
  logic             spi_clk;
  logic [LANES-1:0] lane_clk;
  logic             rsq_clk;
  logic             xbar_clk;
  logic             control_clk;
  logic             rx_core_clk;
  logic             tx_core_clk;
  logic             chip_rst_n;
  logic             engine_rst_n;
  logic             link_core_rst_n;
  logic             link_link_rst_n;
  logic             spi_rst_n;
  logic [LANES-1:0] lane_wake;
  logic             rsq_wake;
  logic             xbar_wake;
  logic             control_wake;
  logic             rx_core_wake;
  logic             tx_core_wake;

  // Scratchpad requests
  logic [NREQ-1:0]       req_valid;
  logic [NREQ-1:0]       req_write;
  logic [NREQ-1:0][11:0] req_addr;
  logic [NREQ-1:0][31:0] req_wdata;
  logic [NREQ-1:0]       req_grant;
  logic [NREQ-1:0]       rsp_valid;
  logic [NREQ-1:0][31:0] rsp_data;
  logic                  xbar_busy;

  // Scoreboard
  logic        alloc_valid;
  logic        alloc_ready;
  logic [1:0]  alloc_type;
  logic [63:0] alloc_rmask;
  logic [63:0] alloc_wmask;
  logic        alloc_gated;
  logic [15:0] alloc_epoch;
  logic [4:0]  alloc_slot;
  logic        alloc_reject;
  logic        rx_alloc_valid;
  logic [1:0]  rx_alloc_type;
  logic [63:0] rx_alloc_rmask;
  logic [63:0] rx_alloc_wmask;
  logic        desc_alloc_valid;
  logic [63:0] desc_alloc_rmask;
  logic [63:0] desc_alloc_wmask;
  logic        desc_alloc_done;
  logic        desc_alloc_held;
  logic        rx_alloc_ready;
  logic [2:0]  go_valid;
  logic [4:0]  go_slot;
  logic [2:0]  go_ack;
  logic [2:0]  retire;
  logic        abort_link;
  logic        engine_busy;
  logic [3:0]  entries_in_use;
  logic        scoreboard_busy;
  logic        rejected;
  logic        link_aborted;

  // Descriptor path
  logic         desc_word_valid;
  logic [31:0]  desc_word;
  logic         desc_last;
  logic         desc_abort;
  logic         fetch_req;
  logic [4:0]   fetch_slot;
  logic         fetch_valid;
  logic [255:0] fetch_desc;
  logic         fetch_busy;

  // Read commands
  logic        cmd_valid;
  logic [31:0] cmd_header;
  logic        cmd_pop;

  // Lane commands
  logic                   op_valid;
  logic [LANES-1:0]       op_lane_mask;
  logic [31:0]            op_data;
  logic [4:0]             op_acc;
  logic                   op_first;
  logic                   op_last;
  logic                   op_neg;
  logic                   op_one;
  logic                   op_pop;
  logic [LANES-1:0][11:0] op_waddr;
  logic [LANES-1:0]       scalar_valid;
  logic [31:0]            scalar_data;
  logic [LANES-1:0]       lane_busy;
  logic [LANES-1:0][4:0]  lane_wb_count;
  logic [LANES-1:0]       lane_flag_invalid;
  logic [LANES-1:0]       lane_flag_overflow;
  logic [LANES-1:0]       sequencer_lanes_wake;
  logic                   sequencer_rsq_wake;
  logic                   sequencer_busy;

  // Reciprocal and square root
  logic        rsq_start;
  logic        rsq_op;
  logic [31:0] rsq_x;
  logic        rsq_busy;
  logic        rsq_done;
  logic [31:0] rsq_y;
  logic        rsq_flag_invalid;
  logic        rsq_flag_divzero;
  logic        rsq_flag_overflow;

  // Register file
  logic        reg_valid;
  logic        reg_write;
  logic [6:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        engine_reset;
  logic        link_reset;
  logic        engine_ready;
  logic        link_ready;
  logic [15:0] epoch_count;
  logic [7:0]  recurrence;
  logic        irq_done;
  logic        flag_invalid;
  logic        flag_overflow;
  logic        flag_divzero;
  logic        frame_error;
  logic        rx_overflow;
  logic [6:0]  error_set;

  // MBIST
  logic             mbist_start;
  logic             mbist_hold;
  logic             mbist_clock_select;
  logic             mbist_running;
  logic             mbist_done;
  logic [10:0]      mbist_fail_mask;
  logic             bist_en;
  logic             bist_write;
  logic             bist_read;
  logic [8:0]       bist_address;
  logic [31:0]      bist_wdata;
  logic             bist_select_512;
  logic             bist_select_256;
  logic [7:0][31:0] bank_bist_rdata;
  logic [31:0]      desc_bist_rdata;
  logic [31:0]      rx_fifo_bist_a_rdata;
  logic [31:0]      rx_fifo_bist_b_rdata;
  logic [31:0]      tx_fifo_bist_a_rdata;
  logic [31:0]      tx_fifo_bist_b_rdata;

  // Clocks, resets and unit clock gates
  kfa_clk_rst #(
    .LANES (LANES)
  ) u_clk_rst (
    .core_clk          (core_clk),
    .link_rx_clk       (link_rx_clk),
    .spi_sclk          (spi_sclk),
    .spi_cs_n          (spi_cs_n),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .engine_reset      (engine_reset),
    .link_reset        (link_reset),
    .bist_hold         (mbist_hold),
    .lane_wake         (lane_wake),
    .rsq_wake          (rsq_wake),
    .xbar_wake         (xbar_wake),
    .control_wake      (control_wake),
    .rx_core_wake      (rx_core_wake),
    .tx_core_wake      (tx_core_wake),
    .link_clk          (link_clk),
    .spi_clk           (spi_clk),
    .lane_clk          (lane_clk),
    .rsq_clk           (rsq_clk),
    .xbar_clk          (xbar_clk),
    .control_clk       (control_clk),
    .rx_core_clk       (rx_core_clk),
    .tx_core_clk       (tx_core_clk),
    .chip_rst_n        (chip_rst_n),
    .engine_rst_n      (engine_rst_n),
    .link_core_rst_n   (link_core_rst_n),
    .link_link_rst_n   (link_link_rst_n),
    .spi_rst_n         (spi_rst_n)
  );

  // Wake the unit clocks
  // The crossbar grant is combinational while the bank port flops sit on the
  // gated clock, so the crossbar wakes on every unit that may raise a request,
  // one cycle before the request itself. The engine control clock also runs
  // during a link reset, so that fetch and scoreboard see the abort.
  assign lane_wake = sequencer_lanes_wake | lane_busy;
  assign rsq_wake = sequencer_rsq_wake | rsq_busy;
  assign xbar_wake = xbar_busy | sequencer_busy | (|lane_busy) | rx_core_wake | tx_core_wake;
  assign control_wake = scoreboard_busy | fetch_busy | sequencer_busy | rx_core_wake | tx_core_wake | desc_abort;

  // Link receive, frame decode and receive FIFO
  kfa_link_rx u_link_rx (
    .link_clk        (link_clk),
    .link_rst_n      (link_link_rst_n),
    .link_rx_data    (link_rx_data),
    .link_rx_frame   (link_rx_frame),
    .link_rx_ready   (link_rx_ready),
    .core_clk        (core_clk),
    .core_gated_clk  (rx_core_clk),
    .core_rst_n      (link_core_rst_n),
    .core_wake       (rx_core_wake),
    .frame_error     (frame_error),
    .rx_overflow     (rx_overflow),
    .alloc_valid     (rx_alloc_valid),
    .alloc_ready     (rx_alloc_ready),
    .alloc_type      (rx_alloc_type),
    .alloc_rmask     (rx_alloc_rmask),
    .alloc_wmask     (rx_alloc_wmask),
    .desc_alloc_done (desc_alloc_done),
    .desc_held       (desc_alloc_held),
    .go_valid        (go_valid[SERVER_WRITE]),
    .go_ack          (go_ack[SERVER_WRITE]),
    .retire          (retire[SERVER_WRITE]),
    .req_valid       (req_valid[REQ_LINK_WRITE]),
    .req_write       (req_write[REQ_LINK_WRITE]),
    .req_addr        (req_addr[REQ_LINK_WRITE]),
    .req_wdata       (req_wdata[REQ_LINK_WRITE]),
    .req_grant       (req_grant[REQ_LINK_WRITE]),
    .desc_word_valid (desc_word_valid),
    .desc_word       (desc_word),
    .desc_last       (desc_last),
    .desc_abort      (desc_abort),
    .cmd_valid       (cmd_valid),
    .cmd_header      (cmd_header),
    .cmd_pop         (cmd_pop),
    .bist_clk        (core_clk),
    .bist_clock_select (mbist_clock_select),
    .bist_en         (bist_en),
    .bist_select     (bist_select_256),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address[7:0]),
    .bist_wdata      (bist_wdata),
    .bist_a_rdata    (rx_fifo_bist_a_rdata),
    .bist_b_rdata    (rx_fifo_bist_b_rdata)
  );

  // Link transmit, framing and transmit FIFO
  kfa_link_tx u_link_tx (
    .core_clk       (core_clk),
    .core_gated_clk (tx_core_clk),
    .core_rst_n     (link_core_rst_n),
    .core_wake      (tx_core_wake),
    .cmd_valid      (cmd_valid),
    .cmd_header     (cmd_header),
    .cmd_pop        (cmd_pop),
    .go_valid       (go_valid[SERVER_READ]),
    .go_ack         (go_ack[SERVER_READ]),
    .retire         (retire[SERVER_READ]),
    .req_valid      (req_valid[REQ_LINK_READ]),
    .req_write      (req_write[REQ_LINK_READ]),
    .req_addr       (req_addr[REQ_LINK_READ]),
    .req_wdata      (req_wdata[REQ_LINK_READ]),
    .req_grant      (req_grant[REQ_LINK_READ]),
    .rsp_valid      (rsp_valid[REQ_LINK_READ]),
    .rsp_data       (rsp_data[REQ_LINK_READ]),
    .link_clk       (link_clk),
    .link_rx_clk    (link_rx_clk),
    .link_rst_n     (link_link_rst_n),
    .link_tx_clk    (link_tx_clk),
    .link_tx_data   (link_tx_data),
    .link_tx_frame  (link_tx_frame),
    .link_tx_ready  (link_tx_ready),
    .bist_clk       (core_clk),
    .bist_clock_select (mbist_clock_select),
    .bist_en        (bist_en),
    .bist_select    (bist_select_256),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_address   (bist_address[7:0]),
    .bist_wdata     (bist_wdata),
    .bist_a_rdata   (tx_fifo_bist_a_rdata),
    .bist_b_rdata   (tx_fifo_bist_b_rdata)
  );

  // Descriptor RAM and fetch
  kfa_desc_fetch u_desc_fetch (
    .clk             (control_clk),
    .rst_n           (engine_rst_n),
    .desc_word_valid (desc_word_valid),
    .desc_word       (desc_word),
    .desc_last       (desc_last),
    .desc_abort      (desc_abort),
    .alloc_valid     (desc_alloc_valid),
    .alloc_ready     (alloc_ready),
    .alloc_rmask     (desc_alloc_rmask),
    .alloc_wmask     (desc_alloc_wmask),
    .alloc_gated     (alloc_gated),
    .alloc_epoch     (alloc_epoch),
    .alloc_slot      (alloc_slot),
    .alloc_reject    (alloc_reject),
    .alloc_done      (desc_alloc_done),
    .alloc_held      (desc_alloc_held),
    .fetch_req       (fetch_req),
    .fetch_slot      (fetch_slot),
    .fetch_valid     (fetch_valid),
    .fetch_desc      (fetch_desc),
    .busy            (fetch_busy),
    .bist_clk        (core_clk),
    .bist_en         (bist_en),
    .bist_select     (bist_select_256),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address[7:0]),
    .bist_wdata      (bist_wdata),
    .bist_rdata      (desc_bist_rdata)
  );

  // Merge the two allocation sources
  // The frame decoder takes no frame while the fetch holds a descriptor, so
  // the two never request in the same cycle. The fetch also has priority, so
  // that one grant can never serve both.
  assign rx_alloc_ready = alloc_ready & ~desc_alloc_valid;
  assign alloc_valid = rx_alloc_valid | desc_alloc_valid;
  assign alloc_type = desc_alloc_valid ? 2'd2 : rx_alloc_type;
  assign alloc_rmask = desc_alloc_valid ? desc_alloc_rmask : rx_alloc_rmask;
  assign alloc_wmask = desc_alloc_valid ? desc_alloc_wmask : rx_alloc_wmask;

  // Dependency scoreboard
  kfa_scoreboard u_scoreboard (
    .clk            (control_clk),
    .rst_n          (engine_rst_n),
    .alloc_valid    (alloc_valid),
    .alloc_ready    (alloc_ready),
    .alloc_type     (alloc_type),
    .alloc_rmask    (alloc_rmask),
    .alloc_wmask    (alloc_wmask),
    .alloc_gated    (alloc_gated),
    .alloc_epoch    (alloc_epoch),
    .alloc_slot     (alloc_slot),
    .alloc_reject   (alloc_reject),
    .go_valid       (go_valid),
    .go_slot        (go_slot),
    .go_ack         (go_ack),
    .retire         (retire),
    .abort_link     (abort_link),
    .epoch_count    (epoch_count),
    .busy           (scoreboard_busy),
    .entries_in_use (entries_in_use),
    .rejected       (rejected),
    .link_aborted   (link_aborted)
  );

  assign abort_link = desc_abort;
  assign engine_busy = scoreboard_busy;

  // Pass sequencer with its address generators
  kfa_pass_seq #(
    .LANES (LANES)
  ) u_pass_seq (
    .clk                (control_clk),
    .rst_n              (engine_rst_n),
    .go_valid           (go_valid[SERVER_PASS]),
    .go_slot            (go_slot),
    .go_ack             (go_ack[SERVER_PASS]),
    .retire             (retire[SERVER_PASS]),
    .fetch_req          (fetch_req),
    .fetch_slot         (fetch_slot),
    .fetch_valid        (fetch_valid),
    .fetch_desc         (fetch_desc),
    .stream_req_valid   (req_valid[REQ_STREAM]),
    .stream_req_write   (req_write[REQ_STREAM]),
    .stream_req_addr    (req_addr[REQ_STREAM]),
    .stream_req_wdata   (req_wdata[REQ_STREAM]),
    .stream_req_grant   (req_grant[REQ_STREAM]),
    .stream_rsp_valid   (rsp_valid[REQ_STREAM]),
    .stream_rsp_data    (rsp_data[REQ_STREAM]),
    .scalar_req_valid   (req_valid[REQ_SCALAR]),
    .scalar_req_write   (req_write[REQ_SCALAR]),
    .scalar_req_addr    (req_addr[REQ_SCALAR]),
    .scalar_req_wdata   (req_wdata[REQ_SCALAR]),
    .scalar_req_grant   (req_grant[REQ_SCALAR]),
    .scalar_rsp_valid   (rsp_valid[REQ_SCALAR]),
    .scalar_rsp_data    (rsp_data[REQ_SCALAR]),
    .aux_req_valid      (req_valid[REQ_AUX]),
    .aux_req_write      (req_write[REQ_AUX]),
    .aux_req_addr       (req_addr[REQ_AUX]),
    .aux_req_wdata      (req_wdata[REQ_AUX]),
    .aux_req_grant      (req_grant[REQ_AUX]),
    .aux_rsp_valid      (rsp_valid[REQ_AUX]),
    .aux_rsp_data       (rsp_data[REQ_AUX]),
    .op_valid           (op_valid),
    .op_lane_mask       (op_lane_mask),
    .op_data            (op_data),
    .op_acc             (op_acc),
    .op_first           (op_first),
    .op_last            (op_last),
    .op_neg             (op_neg),
    .op_one             (op_one),
    .op_pop             (op_pop),
    .op_waddr           (op_waddr),
    .scalar_valid       (scalar_valid),
    .scalar_data        (scalar_data),
    .lane_busy          (lane_busy),
    .lane_wb_count      (lane_wb_count),
    .lane_flag_invalid  (lane_flag_invalid),
    .lane_flag_overflow (lane_flag_overflow),
    .rsq_start          (rsq_start),
    .rsq_op             (rsq_op),
    .rsq_x              (rsq_x),
    .rsq_busy           (rsq_busy),
    .rsq_done           (rsq_done),
    .rsq_y              (rsq_y),
    .rsq_flag_invalid   (rsq_flag_invalid),
    .rsq_flag_divzero   (rsq_flag_divzero),
    .rsq_flag_overflow  (rsq_flag_overflow),
    .flag_invalid       (flag_invalid),
    .flag_overflow      (flag_overflow),
    .flag_divzero       (flag_divzero),
    .irq_done           (irq_done),
    .recurrence         (recurrence),
    .busy               (sequencer_busy),
    .lanes_wake         (sequencer_lanes_wake),
    .rsq_wake           (sequencer_rsq_wake)
  );

  // FMA lanes
  for (genvar l = 0; l < LANES; l++) begin : u_lane
    kfa_fma_lane #(
      .LANES      (LANES),
      .LANE_INDEX (l)
    ) u_fma_lane (
      .clk           (lane_clk[l]),
      .rst_n         (engine_rst_n),
      .op_valid      (op_valid),
      .op_lane_mask  (op_lane_mask),
      .op_data       (op_data),
      .op_acc        (op_acc),
      .op_first      (op_first),
      .op_last       (op_last),
      .op_neg        (op_neg),
      .op_one        (op_one),
      .op_pop        (op_pop),
      .op_waddr      (op_waddr),
      .scalar_valid  (scalar_valid),
      .scalar_data   (scalar_data),
      .req_valid     (req_valid[l]),
      .req_write     (req_write[l]),
      .req_addr      (req_addr[l]),
      .req_wdata     (req_wdata[l]),
      .req_grant     (req_grant[l]),
      .wb_count      (lane_wb_count[l]),
      .busy          (lane_busy[l]),
      .flag_invalid  (lane_flag_invalid[l]),
      .flag_overflow (lane_flag_overflow[l])
    );
  end

  // Reciprocal and square root
  kfa_rsq u_rsq (
    .clk           (rsq_clk),
    .rst_n         (engine_rst_n),
    .start         (rsq_start),
    .op            (rsq_op),
    .x             (rsq_x),
    .busy          (rsq_busy),
    .done          (rsq_done),
    .y             (rsq_y),
    .flag_invalid  (rsq_flag_invalid),
    .flag_divzero  (rsq_flag_divzero),
    .flag_overflow (rsq_flag_overflow)
  );

  // Crossbar and bank ports
  kfa_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk          (xbar_clk),
    .rst_n        (engine_rst_n),
    .req_valid    (req_valid),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .req_grant    (req_grant),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .busy         (xbar_busy),
    .bist_clk     (core_clk),
    .bist_en      (bist_en),
    .bist_select  (bist_select_512),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_wdata   (bist_wdata),
    .bist_rdata   (bank_bist_rdata)
  );

  // SPI slave
  kfa_spi u_spi (
    .spi_sclk     (spi_clk),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .shift_rst_n  (spi_rst_n),
    .sclk_rst_n   (chip_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (chip_rst_n),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .engine_ready (engine_ready),
    .link_ready   (link_ready),
    .bist_running (mbist_running),
    .irq          (irq),
    .err          (err)
  );

  // Collect error flags
  assign error_set = {flag_divzero, flag_overflow, flag_invalid, link_aborted, rejected, rx_overflow, frame_error};

  // Register file
  kfa_regs u_regs (
    .clk            (core_clk),
    .chip_rst_n     (chip_rst_n),
    .engine_rst_n   (engine_rst_n),
    .link_rst_n     (link_core_rst_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .engine_reset   (engine_reset),
    .link_reset     (link_reset),
    .engine_ready   (engine_ready),
    .link_ready     (link_ready),
    .bist_start_pad (bist_start),
    .bist_start     (mbist_start),
    .mbist_hold     (mbist_hold),
    .bist_running   (mbist_running),
    .bist_done      (mbist_done),
    .bist_pass      (bist_pass),
    .bist_fail      (mbist_fail_mask),
    .engine_busy    (engine_busy),
    .entries_in_use (entries_in_use),
    .recurrence     (recurrence),
    .pass_retired   ({rejected, retire[SERVER_PASS]}),
    .irq_done       (irq_done),
    .error_set      (error_set),
    .imu_epoch      (imu_epoch),
    .pps            (pps),
    .epoch_count    (epoch_count),
    .irq            (irq),
    .err            (err)
  );

  // Memory self-test
  kfa_mbist u_mbist (
    .clk                  (core_clk),
    .rst_n                (chip_rst_n),
    .start                (mbist_start),
    .hold                 (mbist_hold),
    .clock_select         (mbist_clock_select),
    .running              (mbist_running),
    .done                 (mbist_done),
    .pass                 (bist_pass),
    .fail_mask            (mbist_fail_mask),
    .bist_en              (bist_en),
    .bist_write           (bist_write),
    .bist_read            (bist_read),
    .bist_address         (bist_address),
    .bist_wdata           (bist_wdata),
    .bist_select_512      (bist_select_512),
    .bist_select_256      (bist_select_256),
    .bank_bist_rdata      (bank_bist_rdata),
    .desc_bist_rdata      (desc_bist_rdata),
    .rx_fifo_bist_a_rdata (rx_fifo_bist_a_rdata),
    .rx_fifo_bist_b_rdata (rx_fifo_bist_b_rdata),
    .tx_fifo_bist_a_rdata (tx_fifo_bist_a_rdata),
    .tx_fifo_bist_b_rdata (tx_fifo_bist_b_rdata)
  );

  // Tie off scan
  // The flow stitches the chains from scan_in to scan_out after synthesis.
  assign scan_out = '0;

endmodule
