// Descriptor ring and decode
module kfa_desc_fetch (
  input  logic         clk,
  input  logic         rst_n,

  // descriptor words from the frame decoder
  input  logic         desc_word_valid,
  input  logic [31:0]  desc_word,
  input  logic         desc_last,
  input  logic         desc_abort,

  // pass allocation
  output logic         alloc_valid,
  input  logic         alloc_ready,
  output logic [63:0]  alloc_rmask,
  output logic [63:0]  alloc_wmask,
  output logic         alloc_gated,
  output logic [15:0]  alloc_epoch,
  output logic [4:0]   alloc_slot,
  output logic         alloc_reject,
  output logic         alloc_done,
  output logic         alloc_held,

  // sequencer fetch
  input  logic         fetch_req,
  input  logic [4:0]   fetch_slot,
  output logic         fetch_valid,
  output logic [255:0] fetch_desc,

  output logic         busy,

  // memory self-test
  input  logic         bist_clk,
  input  logic         bist_en,
  input  logic         bist_select,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_address,
  input  logic [31:0]  bist_wdata,
  output logic [31:0]  bist_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    SIZES,
    SPAN,
    ALLOC
  } decode_t;

  // ring pointers
  logic [4:0]  ring_slot;
  logic [2:0]  ring_word;

  // captured fields
  logic [3:0]  field_op;
  logic        field_gated;
  logic        field_trans_a;
  logic        field_trans_b;
  logic        field_use_c0;
  logic [4:0]  field_m;
  logic [4:0]  field_k;
  logic [4:0]  field_n;
  logic [3:0][11:0] field_base;
  logic [3:0][11:0] field_pitch;
  logic [11:0] field_d;

  // span engine
  decode_t     decode;
  logic [2:0]  operand;
  logic [2:0]  step;
  logic [16:0] product;
  logic [17:0] span_end;
  logic [4:0]  rows_shift;
  logic [11:0] pitch_held;
  logic [11:0] base_held;
  logic [4:0]  columns_held;
  logic        reject;
  logic [11:0] c_start;
  logic [11:0] c_end;
  logic [11:0] d_start;
  logic [11:0] d_end;

  // fetch
  logic        fetch_active;
  logic [4:0]  fetch_slot_q;
  logic [2:0]  fetch_issue;
  logic        fetch_issue_done;
  logic        fetch_read;
  logic [2:0]  fetch_word;
  logic [4:0]  fetch_read_slot;
  logic        fetch_capture;
  logic [2:0]  fetch_capture_word;
  logic        fetch_last_capture;

  // operand being checked
  logic        is_mac;
  logic        is_solve;
  logic        is_chol;
  logic        operand_used;
  logic        operand_output;
  logic        operand_alias;
  logic        operand_vector;
  logic [11:0] operand_base;
  logic [11:0] operand_pitch;
  logic [4:0]  operand_rows;
  logic [4:0]  operand_cols;
  logic [4:0]  rows_minus_one;
  logic [17:0] operand_end_wide;
  logic [11:0] operand_end;
  logic        operand_bad;
  logic        overlap_c;
  logic        overlap_d;
  logic        operand_coincide;
  logic [63:0] operand_blocks;
  logic        sizes_bad;

  logic        ram_select;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_rdata;

  assign is_mac = field_op == 4'd1;
  assign is_solve = field_op == 4'd2;
  assign is_chol = field_op == 4'd3;

  // Check C first and d second, so that every later input is compared with
  // the stored output spans and no input span needs to be kept.
  always_comb begin
    operand_used = 1'b1;
    operand_output = 1'b0;
    operand_alias = 1'b0;
    operand_vector = 1'b0;
    operand_base = field_base[0];
    operand_pitch = field_pitch[0];
    operand_rows = field_m;
    operand_cols = field_m;
    case (operand)
      3'd0: begin
        operand_output = 1'b1;
        operand_base = field_base[3];
        operand_pitch = field_pitch[3];
        operand_cols = is_chol ? field_m : field_n;
      end
      3'd1: begin
        operand_used = !is_mac;
        operand_output = is_chol;
        operand_vector = 1'b1;
        operand_base = field_d;
        operand_rows = 5'd1;
      end
      3'd2: begin
        operand_alias = is_chol;
        operand_rows = (is_mac && field_trans_a) ? field_k : field_m;
        operand_cols = is_mac ? (field_trans_a ? field_m : field_k) : field_m;
      end
      3'd3: begin
        operand_used = !is_chol;
        operand_alias = is_solve;
        operand_base = field_base[1];
        operand_pitch = field_pitch[1];
        operand_rows = is_mac ? (field_trans_b ? field_n : field_k) : field_m;
        operand_cols = (is_mac && field_trans_b) ? field_k : field_n;
      end
      default: begin
        operand_used = is_mac && field_use_c0;
        operand_alias = 1'b1;
        operand_base = field_base[2];
        operand_pitch = field_pitch[2];
        operand_cols = field_n;
      end
    endcase
  end

  // span end, range checks and overlaps
  assign rows_minus_one = operand_rows - 5'd1;
  assign operand_end_wide = 18'(base_held) + 18'(product) + 18'(columns_held) - 18'd1;
  assign operand_end = span_end[11:0];
  assign operand_coincide = base_held == field_base[3] && pitch_held == field_pitch[3];
  assign overlap_c = operand != 3'd0 && !(operand_end < c_start || c_end < base_held);
  assign overlap_d = is_chol && operand >= 3'd2 && !(operand_end < d_start || d_end < base_held);
  assign operand_bad = span_end > 18'd4095
               || (!operand_vector && pitch_held < 12'(columns_held))
               || (overlap_c && !(operand_alias && operand_coincide))
               || overlap_d;

  // blocks touched by the span
  always_comb begin
    for (int b = 0; b < 64; b++) begin
      operand_blocks[b] = 6'(b) >= base_held[11:6] && 6'(b) <= operand_end[11:6];
    end
  end

  always_comb begin
    sizes_bad = field_m == 5'd0 || field_m > 5'd24;
    if (is_mac && (field_k == 5'd0 || field_k > 5'd24)) begin
      sizes_bad = 1'b1;
    end
    if (!is_chol && (field_n == 5'd0 || field_n > 5'd24)) begin
      sizes_bad = 1'b1;
    end
    if (!(is_mac || is_solve || is_chol)) begin
      sizes_bad = 1'b1;
    end
  end

  // ring write pointer and field capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_slot <= '0;
      ring_word <= '0;
      field_op <= '0;
      field_gated <= 1'b0;
      field_trans_a <= 1'b0;
      field_trans_b <= 1'b0;
      field_use_c0 <= 1'b0;
      field_m <= '0;
      field_k <= '0;
      field_n <= '0;
      field_base <= '0;
      field_pitch <= '0;
      field_d <= '0;
    end else begin
      // Move to the next slot only when a descriptor takes an entry, so that
      // a rejected descriptor's slot is written again by the next one and the
      // slots in use never outnumber the entries.
      if (alloc_valid && alloc_ready && !reject) begin
        ring_slot <= ring_slot + 5'd1;
      end
      if (desc_abort) begin
        ring_word <= '0;
      end else if (desc_word_valid) begin
        ring_word <= desc_last ? 3'd0 : ring_word + 3'd1;
        case (ring_word)
          3'd0: begin
            field_op <= desc_word[31:28];
            field_gated <= desc_word[26];
            field_trans_a <= desc_word[24];
            field_trans_b <= desc_word[23];
            field_use_c0 <= desc_word[22];
          end
          3'd1: begin
            field_m <= desc_word[4:0];
            field_k <= desc_word[12:8];
            field_n <= desc_word[20:16];
          end
          3'd2, 3'd3, 3'd4, 3'd5: begin
            field_base[ring_word[1:0] + 2'd2] <= desc_word[11:0];
            field_pitch[ring_word[1:0] + 2'd2] <= desc_word[27:16];
          end
          3'd6: begin
            field_d <= desc_word[11:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // decode once the last word is in the ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode <= IDLE;
      operand <= '0;
      step <= '0;
      product <= '0;
      span_end <= '0;
      rows_shift <= '0;
      pitch_held <= '0;
      base_held <= '0;
      columns_held <= '0;
      reject <= 1'b0;
      c_start <= '0;
      c_end <= '0;
      d_start <= '0;
      d_end <= '0;
      alloc_valid <= 1'b0;
      alloc_rmask <= '0;
      alloc_wmask <= '0;
      alloc_gated <= 1'b0;
      alloc_epoch <= '0;
      alloc_slot <= '0;
    end else begin
      case (decode)
        IDLE: begin
          if (desc_word_valid && desc_last && !desc_abort) begin
            alloc_epoch <= desc_word[15:0];
            alloc_slot <= ring_slot;
            decode <= SIZES;
          end
        end

        SIZES: begin
          alloc_gated <= field_gated;
          alloc_rmask <= '0;
          alloc_wmask <= '0;
          reject <= sizes_bad;
          operand <= '0;
          step <= '0;
          product <= '0;
          if (sizes_bad) begin
            decode <= ALLOC;
          end else begin
            decode <= SPAN;
          end
        end

        // multiply rows - 1 by the pitch, one bit a cycle from the top, then
        // register the span end before the checks
        SPAN: begin
          if (!operand_used) begin
            operand <= operand + 3'd1;
            if (operand == 3'd4) begin
              decode <= ALLOC;
            end
          end else if (step == 3'd0) begin
            rows_shift <= rows_minus_one;
            pitch_held <= operand_pitch;
            base_held <= operand_base;
            columns_held <= operand_cols;
            step <= step + 3'd1;
          end else if (step < 3'd6) begin
            product <= {product[15:0], 1'b0} + (rows_shift[4] ? 17'(pitch_held) : 17'd0);
            rows_shift <= {rows_shift[3:0], 1'b0};
            step <= step + 3'd1;
          end else if (step == 3'd6) begin
            span_end <= operand_end_wide;
            step <= step + 3'd1;
          end else begin
            if (operand_bad) begin
              reject <= 1'b1;
            end
            if (operand_output) begin
              alloc_wmask <= alloc_wmask | operand_blocks;
            end else begin
              alloc_rmask <= alloc_rmask | operand_blocks;
            end
            if (operand == 3'd0) begin
              c_start <= base_held;
              c_end <= operand_end;
            end
            if (operand == 3'd1) begin
              d_start <= base_held;
              d_end <= operand_end;
            end
            step <= '0;
            product <= '0;
            operand <= operand + 3'd1;
            if (operand == 3'd4) begin
              decode <= ALLOC;
            end
          end
        end

        default: begin
          alloc_valid <= 1'b1;
          if (alloc_valid && alloc_ready) begin
            alloc_valid <= 1'b0;
            decode <= IDLE;
          end
        end
      endcase
    end
  end

  assign alloc_reject = alloc_valid && reject;
  assign alloc_done = alloc_valid && alloc_ready;
  assign alloc_held = decode != IDLE;

  // Read the eight words of a slot from the request cycle on, pausing in any
  // cycle that writes a word, because the ring has one port and the frame
  // decoder has no back-pressure
  assign fetch_read = (fetch_active || fetch_req) && !desc_word_valid;
  assign fetch_word = fetch_active ? fetch_issue : 3'd0;
  assign fetch_read_slot = fetch_active ? fetch_slot_q : fetch_slot;
  assign fetch_issue_done = fetch_word == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_slot_q <= '0;
      fetch_issue <= '0;
      fetch_capture <= 1'b0;
      fetch_capture_word <= '0;
      fetch_last_capture <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= fetch_capture && fetch_last_capture;
      fetch_capture <= 1'b0;
      if (fetch_req && !fetch_active) begin
        fetch_active <= 1'b1;
        fetch_slot_q <= fetch_slot;
        fetch_issue <= '0;
      end
      if (fetch_read && fetch_issue_done) begin
        fetch_active <= 1'b0;
      end
      if (fetch_read) begin
        fetch_capture <= 1'b1;
        fetch_capture_word <= fetch_word;
        fetch_last_capture <= fetch_issue_done;
        fetch_issue <= fetch_word + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_desc <= '0;
    end else if (fetch_capture) begin
      // Select words by constant index, as in the link word assembly
      for (int index = 0; index < 8; index++) begin
        if (fetch_capture_word == 3'(index)) begin
          fetch_desc[32 * index +: 32] <= ram_rdata;
        end
      end
    end
  end

  // descriptor RAM port
  always_comb begin
    ram_select = desc_word_valid || fetch_read;
    ram_write = desc_word_valid;
    ram_address = desc_word_valid ? {ring_slot, ring_word} : {fetch_read_slot, fetch_word};
  end

  kfa_sram_sp256 ring (
    .clk          (clk),
    .select       (ram_select),
    .write        (ram_write),
    .address      (ram_address),
    .wdata        (desc_word),
    .rdata        (ram_rdata),
    .bist_clk     (bist_clk),
    .bist_en      (bist_en),
    .bist_select  (bist_select),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_wdata   (bist_wdata),
    .bist_rdata   (bist_rdata)
  );

  assign busy = decode != IDLE || fetch_active || fetch_capture || fetch_valid;

endmodule
