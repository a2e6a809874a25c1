// ----------------------------------------------------------------------------
// rae_target.sv
// Decoder for incoming remote requests
// ----------------------------------------------------------------------------

module rae_target
  import rae_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Request FIFO head
  input  logic                 request_valid,
  input  logic [FLIT_W-1:0]    request_flit,
  output logic                 request_pop,

  // Put data to the local store
  output logic                 write_req,
  output logic [LS_ADDR_W-1:0] write_line,
  output logic [LINE_W-1:0]    write_data,
  input  logic                 write_gnt,

  // Atomics to the atomic unit
  output logic                 atomic_valid,
  output logic [3:0]           atomic_op,
  output logic [LS_ADDR_W-1:0] atomic_line,
  output logic                 atomic_word,
  output logic [63:0]          atomic_operand,
  output logic [63:0]          atomic_compare,
  input  logic                 atomic_gnt,

  // Response descriptors, in request order
  output logic                 descriptor_valid,
  output logic [1:0]           descriptor_kind,
  output logic [TILE_W-1:0]    descriptor_dest,
  output logic [TAG_W-1:0]     descriptor_tag,
  output logic [GEN_W-1:0]     descriptor_gen,
  output logic [LS_ADDR_W-1:0] descriptor_line,
  output logic [1:0]           descriptor_lines,
  input  logic                 descriptor_pop
);

  localparam int DESC_W     = 2 + TILE_W + TAG_W + GEN_W + LS_ADDR_W + 2;
  localparam int DESC_DEPTH = 4;

  typedef enum logic [2:0] {
    TARGET_HEAD,
    TARGET_PUT,
    TARGET_PUT_ACK,
    TARGET_ATOMIC,
    TARGET_DROP
  } target_state_t;

  target_state_t        state_q;
  logic [TILE_W-1:0]    source_q;
  logic [TAG_W-1:0]     tag_q;
  logic [GEN_W-1:0]     gen_q;
  logic [LS_ADDR_W-1:0] line_q;
  logic                 word_q;
  logic [1:0]           lines_q;
  logic [3:0]           op_q;
  logic [2:0]           flit_index_q;
  logic [63:0]          low_q;
  logic                 write_req_q;
  logic                 atomic_valid_q;

  // Flit fields
  logic                 head;
  logic                 tail;
  logic                 error;
  logic [3:0]           op;
  logic [RADDR_W-1:3]   address;
  logic [63:0]          payload;

  assign head    = request_flit[F_HEAD];
  assign tail    = request_flit[F_TAIL];
  assign error   = request_flit[F_ERROR];
  assign op      = request_flit[H_OP_LO +: 4];
  assign address = request_flit[H_ADDR_LO + 3 +: RADDR_W - 3];
  assign payload = request_flit[63:0];

  // Descriptor FIFO
  logic                 desc_push;
  logic [1:0]           desc_kind;
  logic [DESC_W-1:0]    desc_in;
  logic [DESC_W-1:0]    desc_out;
  logic [2:0]           desc_count;
  logic                 desc_space;

  assign desc_space = desc_count != 3'(DESC_DEPTH);

  always_comb begin
    if (state_q == TARGET_HEAD) begin
      desc_in = {desc_kind, request_flit[H_SRC_LO +: TILE_W], request_flit[H_TAG_LO +: TAG_W],
                 request_flit[H_GEN_LO +: GEN_W], address[RADDR_W-1:4], request_flit[H_LEN_LO +: 2]};
    end else begin
      desc_in = {desc_kind, source_q, tag_q, gen_q, line_q, lines_q};
    end
  end

  rae_fifo #(
    .WIDTH (DESC_W),
    .DEPTH (DESC_DEPTH)
  ) u_descriptors (
    .clk       (clk),
    .rst       (rst),
    .push      (desc_push),
    .push_data (desc_in),
    .pop       (descriptor_pop),
    .pop_data  (desc_out),
    .not_empty (descriptor_valid),
    .count     (desc_count)
  );

  assign {descriptor_kind, descriptor_dest, descriptor_tag, descriptor_gen,
          descriptor_line, descriptor_lines} = desc_out;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic write_free;
  logic atomic_free;
  logic last_put_flit;
  logic last_atomic_flit;

  assign write_free       = !write_req_q || write_gnt;
  assign atomic_free      = !atomic_valid_q || atomic_gnt;
  assign last_put_flit    = flit_index_q == {lines_q, 1'b1};
  assign last_atomic_flit = (op_q != OP_CAS) || flit_index_q[0];

  always_comb begin
    request_pop = 1'b0;
    desc_push   = 1'b0;
    desc_kind   = RSP_PUT_ACK;
    case (state_q)
      TARGET_HEAD: begin
        if (request_valid) begin
          if (head && op == OP_GET) begin
            desc_kind   = RSP_GET;
            desc_push   = desc_space;
            request_pop = desc_space;
          end else begin
            request_pop = 1'b1;
          end
        end
      end
      TARGET_PUT: begin
        if (request_valid) begin
          request_pop = error || !flit_index_q[0] || write_free;
        end
      end
      TARGET_PUT_ACK: begin
        desc_push = write_free && desc_space;
      end
      TARGET_ATOMIC: begin
        if (request_valid) begin
          if (error || !last_atomic_flit) begin
            request_pop = 1'b1;
          end else begin
            desc_kind   = RSP_ATOMIC;
            desc_push   = atomic_free && desc_space;
            request_pop = atomic_free && desc_space;
          end
        end
      end
      TARGET_DROP: begin
        request_pop = request_valid;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= TARGET_HEAD;
    end else begin
      case (state_q)
        TARGET_HEAD: begin
          if (request_valid && head) begin
            if (op == OP_PUT) begin
              state_q <= TARGET_PUT;
            end else if (op == OP_FAA || op == OP_SWAP || op == OP_CAS) begin
              state_q <= TARGET_ATOMIC;
            end else if (op != OP_GET && !tail) begin
              state_q <= TARGET_DROP;
            end
          end
        end
        TARGET_PUT: begin
          if (request_valid) begin
            if (error) begin
              state_q <= TARGET_HEAD;
            end else if (flit_index_q[0] && write_free && last_put_flit) begin
              state_q <= TARGET_PUT_ACK;
            end
          end
        end
        TARGET_PUT_ACK: begin
          if (desc_push) begin
            state_q <= TARGET_HEAD;
          end
        end
        TARGET_ATOMIC: begin
          if (request_valid && (error || (last_atomic_flit && request_pop))) begin
            state_q <= TARGET_HEAD;
          end
        end
        TARGET_DROP: begin
          if (request_valid && tail) begin
            state_q <= TARGET_HEAD;
          end
        end
        default: begin
          state_q <= TARGET_HEAD;
        end
      endcase
    end
  end

  // Header and data registers, no reset
  always_ff @(posedge clk) begin
    if (state_q == TARGET_HEAD) begin
      source_q     <= request_flit[H_SRC_LO +: TILE_W];
      tag_q        <= request_flit[H_TAG_LO +: TAG_W];
      gen_q        <= request_flit[H_GEN_LO +: GEN_W];
      line_q       <= address[RADDR_W-1:4];
      word_q       <= address[3];
      lines_q      <= request_flit[H_LEN_LO +: 2];
      op_q         <= op;
      flit_index_q <= 3'd0;
    end else if (request_pop) begin
      flit_index_q <= flit_index_q + 3'd1;
    end
    if (request_pop && !flit_index_q[0]) begin
      low_q <= payload;
    end
  end

  // Put line write
  always_ff @(posedge clk) begin
    if (rst) begin
      write_req_q <= 1'b0;
    end else if (state_q == TARGET_PUT && request_valid && !error && flit_index_q[0] && write_free) begin
      write_req_q <= 1'b1;
    end else if (write_gnt) begin
      write_req_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == TARGET_PUT && write_free) begin
      write_line <= line_q + LS_ADDR_W'(flit_index_q[2:1]);
      write_data <= {payload, low_q};
    end
  end

  assign write_req = write_req_q;

  // Atomic hand-off; the CAS compare value is the first operand flit
  always_ff @(posedge clk) begin
    if (rst) begin
      atomic_valid_q <= 1'b0;
    end else if (state_q == TARGET_ATOMIC && request_valid && !error && last_atomic_flit && atomic_free
                 && desc_space) begin
      atomic_valid_q <= 1'b1;
    end else if (atomic_gnt) begin
      atomic_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == TARGET_ATOMIC && atomic_free) begin
      atomic_op      <= op_q;
      atomic_line    <= line_q;
      atomic_word    <= word_q;
      atomic_operand <= payload;
      atomic_compare <= low_q;
    end
  end

  assign atomic_valid = atomic_valid_q;

endmodule
