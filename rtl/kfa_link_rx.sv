// Link receiver

module kfa_link_rx (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic [7:0]  link_rx_data,
  input  logic        link_rx_frame,
  output logic        link_rx_ready,

  input  logic        core_clk,
  input  logic        core_gated_clk,
  input  logic        core_rst_n,
  output logic        core_wake,
  output logic        frame_error,
  output logic        rx_overflow,

  output logic        alloc_valid,
  input  logic        alloc_ready,
  output logic [1:0]  alloc_type,
  output logic [63:0] alloc_rmask,
  output logic [63:0] alloc_wmask,
  input  logic        desc_alloc_done,
  input  logic        desc_held,
  input  logic        go_valid,
  output logic        go_ack,
  output logic        retire,

  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        req_grant,

  output logic        desc_word_valid,
  output logic [31:0] desc_word,
  output logic        desc_last,
  output logic        desc_abort,

  output logic        cmd_valid,
  output logic [31:0] cmd_header,
  input  logic        cmd_pop,

  input  logic        bist_clk,
  input  logic        bist_clock_select,
  input  logic        bist_en,
  input  logic        bist_select,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic [31:0] bist_wdata,
  output logic [31:0] bist_a_rdata,
  output logic [31:0] bist_b_rdata
);

  // Link side

  logic        rise_frame_q;
  logic [7:0]  rise_data_q;
  logic        fall_frame_q;
  logic [7:0]  fall_data_q;
  logic [1:0]  byte_count_q;
  logic [31:0] partial_word_q;
  logic [1:0]  assembly_count;
  logic [31:0] assembly_word;
  logic        word_done;
  logic [31:0] done_word;
  logic        fifo_write_valid_q;
  logic [31:0] fifo_write_data_q;
  logic        fifo_write_full;
  logic [8:0]  fifo_write_free;
  logic        overflow_q;
  logic        ready_q;

  // Capture the rising-edge byte
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      rise_frame_q <= 1'b0;
      rise_data_q <= '0;
    end else begin
      rise_frame_q <= link_rx_frame;
      rise_data_q <= link_rx_data;
    end
  end

  // Capture the falling-edge byte
  // These flops feed the word assembly on the next rising edge, which is a
  // half-cycle path.
  always_ff @(negedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      fall_frame_q <= 1'b0;
      fall_data_q <= '0;
    end else begin
      fall_frame_q <= link_rx_frame;
      fall_data_q <= link_rx_data;
    end
  end

  // Append up to two bytes, rising edge first
  always_comb begin
    assembly_count = byte_count_q;
    assembly_word = partial_word_q;
    word_done = 1'b0;
    done_word = partial_word_q;
    // Select byte lanes by constant index. A variable part-select here is
    // written back by Yosys with a negative base, which Verilator zeroes.
    if (rise_frame_q) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (assembly_count == 2'(lane)) begin
          assembly_word[8 * lane +: 8] = rise_data_q;
        end
      end
      if (assembly_count == 2'd3) begin
        word_done = 1'b1;
        done_word = assembly_word;
      end
      assembly_count = assembly_count + 2'd1;
    end
    if (fall_frame_q) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (assembly_count == 2'(lane)) begin
          assembly_word[8 * lane +: 8] = fall_data_q;
        end
      end
      if (assembly_count == 2'd3) begin
        word_done = 1'b1;
        done_word = assembly_word;
      end
      assembly_count = assembly_count + 2'd1;
    end
  end

  // Push words and pace the host
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      byte_count_q <= '0;
      partial_word_q <= '0;
      fifo_write_valid_q <= 1'b0;
      fifo_write_data_q <= '0;
      overflow_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      byte_count_q <= assembly_count;
      partial_word_q <= assembly_word;
      fifo_write_valid_q <= word_done;
      fifo_write_data_q <= done_word;
      if (fifo_write_valid_q && fifo_write_full) begin
        overflow_q <= 1'b1;
      end
      ready_q <= fifo_write_free >= 9'd16;
    end
  end

  assign link_rx_ready = ready_q;

  // Receive FIFO

  logic        fifo_read_pop;
  logic        fifo_read_valid;
  logic [31:0] fifo_read_data;
  logic        fifo_read_pending;

  kfa_link_fifo #(
    .LINK_WRITES(1'b1)
  ) u_fifo (
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .core_clk(core_clk),
    .core_gated_clk(core_gated_clk),
    .core_rst_n(core_rst_n),
    .write_valid(fifo_write_valid_q),
    .write_data(fifo_write_data_q),
    .write_full(fifo_write_full),
    .write_free(fifo_write_free),
    .read_pop(fifo_read_pop),
    .read_valid(fifo_read_valid),
    .read_data(fifo_read_data),
    .read_pending(fifo_read_pending),
    .bist_clk(bist_clk),
    .bist_clock_select(bist_clock_select),
    .bist_en(bist_en),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_wdata(bist_wdata),
    .bist_a_rdata(bist_a_rdata),
    .bist_b_rdata(bist_b_rdata)
  );

  // Core side

  typedef enum logic [2:0] {
    HEADER,
    DECODE,
    ALLOCATE,
    WAIT_GO,
    STREAM,
    DESCRIPTOR,
    DESC_ALLOC,
    DROP
  } state_t;

  state_t      state_q;
  logic [31:0] header_q;
  logic        frame_error_q;
  logic        alloc_valid_q;
  logic [1:0]  alloc_type_q;
  logic [63:0] alloc_rmask_q;
  logic [63:0] alloc_wmask_q;
  logic        go_ack_q;
  logic        retire_q;
  logic        req_valid_q;
  logic        req_last_q;
  logic [11:0] req_addr_q;
  logic [31:0] req_wdata_q;
  logic [11:0] stream_address_q;
  logic [12:0] stream_left_q;
  logic        desc_word_valid_q;
  logic [31:0] desc_word_q;
  logic        desc_last_q;
  logic [2:0]  desc_count_q;
  logic        desc_abort_q;
  logic [31:0] queue_q [4];
  logic [1:0]  queue_head_q;
  logic [1:0]  queue_tail_q;
  logic [2:0]  queue_count_q;

  logic [3:0]  header_type;
  logic [11:0] header_length_minus_one;
  logic [11:0] header_address;
  logic [12:0] header_end;
  logic        header_in_range;
  logic [63:0] span_mask;
  logic        request_granted;
  logic        stream_load;
  logic        queue_full;
  logic        queue_push;
  logic        queue_pop;

  function automatic logic [63:0] block_mask(input logic [5:0] first, input logic [5:0] last);
    logic [63:0] mask;
    for (int b = 0; b < 64; b++) begin
      mask[b] = (6'(b) >= first) && (6'(b) <= last);
    end
    return mask;
  endfunction

  // Split the header
  assign header_type = header_q[31:28];
  assign header_length_minus_one = header_q[27:16];
  assign header_address = header_q[11:0];
  assign header_end = {1'b0, header_address} + {1'b0, header_length_minus_one};
  assign header_in_range = ~header_end[12];
  assign span_mask = block_mask(header_address[11:6], header_end[11:6]);

  // Pop words in header, stream, descriptor and drop states
  assign request_granted = req_valid_q & req_grant;
  assign stream_load = (state_q == STREAM) & (stream_left_q != '0) & fifo_read_valid & (~req_valid_q | req_grant);
  assign fifo_read_pop = (state_q == HEADER) | (state_q == DESCRIPTOR) | (state_q == DROP) | stream_load;

  // Queue read commands for the transmitter
  assign queue_full = queue_count_q == 3'd4;
  assign queue_push = (state_q == ALLOCATE) & alloc_ready & (alloc_type_q == 2'd1);
  assign queue_pop = cmd_pop & (queue_count_q != '0);

  always_ff @(posedge core_gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (queue_push) begin
        queue_tail_q <= queue_tail_q + 2'd1;
      end
      if (queue_pop) begin
        queue_head_q <= queue_head_q + 2'd1;
      end
      queue_count_q <= queue_count_q + {2'b0, queue_push} - {2'b0, queue_pop};
    end
  end

  always_ff @(posedge core_gated_clk) begin
    if (queue_push) begin
      queue_q[queue_tail_q] <= header_q;
    end
  end

  assign cmd_valid = queue_count_q != '0;
  assign cmd_header = queue_q[queue_head_q];

  // Decode frames
  always_ff @(posedge core_gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state_q <= HEADER;
      header_q <= '0;
      frame_error_q <= 1'b0;
      alloc_valid_q <= 1'b0;
      alloc_type_q <= '0;
      alloc_rmask_q <= '0;
      alloc_wmask_q <= '0;
      go_ack_q <= 1'b0;
      retire_q <= 1'b0;
      req_valid_q <= 1'b0;
      req_last_q <= 1'b0;
      req_addr_q <= '0;
      req_wdata_q <= '0;
      stream_address_q <= '0;
      stream_left_q <= '0;
      desc_word_valid_q <= 1'b0;
      desc_word_q <= '0;
      desc_last_q <= 1'b0;
      desc_count_q <= '0;
    end else begin
      go_ack_q <= 1'b0;
      retire_q <= 1'b0;
      desc_word_valid_q <= 1'b0;
      desc_last_q <= 1'b0;

      case (state_q)
        HEADER: begin
          if (fifo_read_valid) begin
            header_q <= fifo_read_data;
            state_q <= DECODE;
          end
        end

        // Load the masks whatever the outcome, to keep the range check off
        // the enables of the 128 mask flops. Wait while the descriptor fetch
        // holds a descriptor without an entry, which a link reset can leave
        // behind, so that later frames stay behind it.
        DECODE: begin
          alloc_rmask_q <= (header_type == 4'd2) ? span_mask : '0;
          alloc_wmask_q <= (header_type == 4'd1) ? span_mask : '0;
          if (desc_held) begin
            state_q <= DECODE;
          end else if (header_type == 4'd1 && header_in_range) begin
            alloc_valid_q <= 1'b1;
            alloc_type_q <= 2'd0;
            state_q <= ALLOCATE;
          end else if (header_type == 4'd2 && header_in_range) begin
            if (!queue_full) begin
              alloc_valid_q <= 1'b1;
              alloc_type_q <= 2'd1;
              state_q <= ALLOCATE;
            end
          end else if (header_type == 4'd3 && header_length_minus_one == 12'd7) begin
            desc_count_q <= '0;
            state_q <= DESCRIPTOR;
          end else begin
            frame_error_q <= 1'b1;
            state_q <= DROP;
          end
        end

        ALLOCATE: begin
          if (alloc_ready) begin
            alloc_valid_q <= 1'b0;
            if (alloc_type_q == 2'd0) begin
              state_q <= WAIT_GO;
            end else begin
              state_q <= HEADER;
            end
          end
        end

        WAIT_GO: begin
          if (go_valid) begin
            go_ack_q <= 1'b1;
            stream_address_q <= header_address;
            stream_left_q <= {1'b0, header_length_minus_one} + 13'd1;
            state_q <= STREAM;
          end
        end

        STREAM: begin
          if (stream_load) begin
            req_valid_q <= 1'b1;
            req_addr_q <= stream_address_q;
            req_wdata_q <= fifo_read_data;
            req_last_q <= stream_left_q == 13'd1;
            stream_address_q <= stream_address_q + 12'd1;
            stream_left_q <= stream_left_q - 13'd1;
          end else if (request_granted) begin
            req_valid_q <= 1'b0;
          end
          if (request_granted && req_last_q) begin
            retire_q <= 1'b1;
            state_q <= HEADER;
          end
        end

        DESCRIPTOR: begin
          if (fifo_read_valid) begin
            desc_word_valid_q <= 1'b1;
            desc_word_q <= fifo_read_data;
            desc_last_q <= desc_count_q == 3'd7;
            desc_count_q <= desc_count_q + 3'd1;
            if (desc_count_q == 3'd7) begin
              state_q <= DESC_ALLOC;
            end
          end
        end

        // Hold the next frame until the descriptor has its entry, to keep
        // the entries in arrival order.
        DESC_ALLOC: begin
          if (desc_alloc_done) begin
            state_q <= HEADER;
          end
        end

        // Drop every word until the link reset
        default: begin
          state_q <= DROP;
        end
      endcase
    end
  end

  // Flag a link reset to the descriptor fetch
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      desc_abort_q <= 1'b1;
    end else begin
      desc_abort_q <= 1'b0;
    end
  end

  // Bring the overflow flag to the core clock
  kfa_sync u_overflow_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(overflow_q),
    .q(rx_overflow)
  );

  // Request the core clock
  // Count single-cycle outputs as work, because the gated clock must run one
  // more edge to clear them.
  assign core_wake = fifo_read_pending | ((state_q != HEADER) && (state_q != DROP)) | cmd_valid | go_ack_q | retire_q | desc_word_valid_q;

  assign frame_error = frame_error_q;
  assign alloc_valid = alloc_valid_q;
  assign alloc_type = alloc_type_q;
  assign alloc_rmask = alloc_rmask_q;
  assign alloc_wmask = alloc_wmask_q;
  assign go_ack = go_ack_q;
  assign retire = retire_q;
  assign req_valid = req_valid_q;
  assign req_write = 1'b1;
  assign req_addr = req_addr_q;
  assign req_wdata = req_wdata_q;
  assign desc_word_valid = desc_word_valid_q;
  assign desc_word = desc_word_q;
  assign desc_last = desc_last_q;
  assign desc_abort = desc_abort_q;

endmodule
