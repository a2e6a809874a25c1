// ----------------------------------------------------------------------------
// rae_packetizer.sv
// Request packets and response packets
// ----------------------------------------------------------------------------

module rae_packetizer
  import rae_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic [TILE_W-1:0]            cfg_tile_id,
  input  logic [GEN_W-1:0]             cfg_generation,

  // Request issue from the tracker
  output logic                         request_busy,
  input  logic                         issue_valid,
  input  logic [3:0]                   issue_op,
  input  logic [TILE_W-1:0]            issue_dest,
  input  logic [TAG_W-1:0]             issue_tag,
  input  logic [RADDR_W-1:0]           issue_raddr,
  input  logic [1:0]                   issue_lines,
  input  logic [LS_ADDR_W-1:0]         issue_laddr,
  input  logic [63:0]                  issue_operand,
  input  logic [63:0]                  issue_compare,

  // Response descriptors from the target decoder
  input  logic                         descriptor_valid,
  input  logic [1:0]                   descriptor_kind,
  input  logic [TILE_W-1:0]            descriptor_dest,
  input  logic [TAG_W-1:0]             descriptor_tag,
  input  logic [GEN_W-1:0]             descriptor_gen,
  input  logic [LS_ADDR_W-1:0]         descriptor_line,
  input  logic [1:0]                   descriptor_lines,
  output logic                         descriptor_pop,

  // Atomic old values
  input  logic                         value_valid,
  input  logic [63:0]                  value_data,
  output logic                         value_pop,

  // Local-store reads
  output logic                         read_req,
  output logic [LS_ADDR_W-1:0]         read_line,
  input  logic                         read_gnt,
  input  logic [BANKS-1:0][LINE_W-1:0] bank_rdata,

  // Outbound flits
  output logic                         req_valid,
  output logic [FLIT_W-1:0]            req_flit,
  input  logic                         req_taken,
  output logic                         rsp_valid,
  output logic [FLIT_W-1:0]            rsp_flit,
  input  logic                         rsp_taken
);

  function automatic logic [FLIT_W-1:0] head_flit(
    input logic               response,
    input logic               tail,
    input logic [TILE_W-1:0]  dest,
    input logic [3:0]         op,
    input logic [TILE_W-1:0]  source,
    input logic [TAG_W-1:0]   tag,
    input logic [GEN_W-1:0]   gen,
    input logic [RADDR_W-1:0] address,
    input logic [1:0]         lines
  );
    logic [FLIT_W-1:0] flit;
    flit = '0;
    flit[F_CLASS]                = response;
    flit[F_HEAD]                 = 1'b1;
    flit[F_TAIL]                 = tail;
    flit[F_DEST_LO +: TILE_W]    = dest;
    flit[H_OP_LO +: 4]           = op;
    flit[H_SRC_LO +: TILE_W]     = source;
    flit[H_TAG_LO +: TAG_W]      = tag;
    flit[H_GEN_LO +: GEN_W]      = gen;
    flit[H_ADDR_LO +: RADDR_W]   = address;
    flit[H_LEN_LO +: 2]          = lines;
    return flit;
  endfunction

  function automatic logic [FLIT_W-1:0] data_flit(
    input logic              response,
    input logic              tail,
    input logic [TILE_W-1:0] dest,
    input logic [63:0]       data
  );
    logic [FLIT_W-1:0] flit;
    flit = '0;
    flit[F_CLASS]             = response;
    flit[F_TAIL]              = tail;
    flit[F_DEST_LO +: TILE_W] = dest;
    flit[63:0]                = data;
    return flit;
  endfunction

  // --------------------------------------------------------------------------
  // Read return, tagged with the buffer and line that asked for it
  // --------------------------------------------------------------------------

  logic       response_read;
  logic       request_read;
  logic [1:0] response_read_index;
  logic [1:0] request_read_index;
  logic       return_first_q;
  logic       return_second_q;
  logic       return_first_response_q;
  logic       return_second_response_q;
  logic [1:0] return_first_index_q;
  logic [1:0] return_second_index_q;
  logic [1:0] return_first_bank_q;
  logic [1:0] return_second_bank_q;
  logic [LS_ADDR_W-1:0] response_read_line;
  logic [LS_ADDR_W-1:0] request_read_line;
  logic [LINE_W-1:0]    return_data;

  // Response reads go first
  assign read_req  = response_read || request_read;
  assign read_line = response_read ? response_read_line : request_read_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_first_q  <= 1'b0;
      return_second_q <= 1'b0;
    end else begin
      return_first_q  <= read_gnt;
      return_second_q <= return_first_q;
    end
  end

  always_ff @(posedge clk) begin
    return_first_response_q  <= response_read;
    return_first_index_q     <= response_read ? response_read_index : request_read_index;
    return_first_bank_q      <= read_line[1:0];
    return_second_response_q <= return_first_response_q;
    return_second_index_q    <= return_first_index_q;
    return_second_bank_q     <= return_first_bank_q;
  end

  assign return_data = bank_rdata[return_second_bank_q];

  // --------------------------------------------------------------------------
  // Request packets
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    REQUEST_IDLE,
    REQUEST_FETCH,
    REQUEST_SEND
  } request_state_t;

  request_state_t       request_state_q;
  logic                 req_valid_q;
  logic [FLIT_W-1:0]    req_flit_q;
  logic [FLIT_W-1:0]    request_head_q;
  logic [TILE_W-1:0]    request_dest_q;
  logic [3:0]           request_op_q;
  logic [1:0]           request_lines_q;
  logic [LS_ADDR_W-1:0] request_laddr_q;
  logic [63:0]          request_operand_q;
  logic [63:0]          request_compare_q;
  logic [2:0]           request_next_q;
  logic [2:0]           request_last;
  logic [2:0]           fetch_index_q;
  logic [3:0]           put_present_q;
  logic [LINE_W-1:0]    put_buffer_q [4];
  logic                 request_free;
  logic                 fetch_done;
  logic [63:0]          request_data;
  logic                 busy_next;
  logic [1:0]           head_lines;

  assign request_free = !req_valid_q || req_taken;
  assign request_last = (request_op_q == OP_PUT) ? {request_lines_q, 1'b1}
                      : (request_op_q == OP_CAS) ? 3'd1
                      : 3'd0;
  assign fetch_done   = put_present_q[request_lines_q];

  // Put data is fetched whole before the head goes, so the packet never stalls on a bank
  assign request_read       = (request_state_q == REQUEST_FETCH) && (fetch_index_q <= {1'b0, request_lines_q})
                              && !response_read;
  assign request_read_line  = request_laddr_q + LS_ADDR_W'(fetch_index_q);
  assign request_read_index = fetch_index_q[1:0];

  always_comb begin
    if (request_op_q == OP_PUT) begin
      request_data = request_next_q[0] ? put_buffer_q[request_next_q[2:1]][127:64]
                                       : put_buffer_q[request_next_q[2:1]][63:0];
    end else if (request_op_q == OP_CAS && !request_next_q[0]) begin
      request_data = request_compare_q;
    end else begin
      request_data = request_operand_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_state_q <= REQUEST_IDLE;
      req_valid_q     <= 1'b0;
      request_busy    <= 1'b0;
    end else begin
      request_busy <= busy_next;
      case (request_state_q)
        REQUEST_IDLE: begin
          if (request_free) begin
            req_valid_q <= 1'b0;
          end
          if (issue_valid) begin
            if (issue_op == OP_PUT) begin
              request_state_q <= REQUEST_FETCH;
            end else begin
              req_valid_q <= 1'b1;
              if (issue_op != OP_GET) begin
                request_state_q <= REQUEST_SEND;
              end
            end
          end
        end
        REQUEST_FETCH: begin
          if (fetch_done && request_free) begin
            req_valid_q     <= 1'b1;
            request_state_q <= REQUEST_SEND;
          end
        end
        REQUEST_SEND: begin
          if (request_free) begin
            req_valid_q <= 1'b1;
            if (request_next_q == request_last) begin
              request_state_q <= REQUEST_IDLE;
            end
          end
        end
        default: begin
          request_state_q <= REQUEST_IDLE;
        end
      endcase
    end
  end

  // Only puts and gets carry a length
  assign head_lines = ((issue_op == OP_PUT) || (issue_op == OP_GET)) ? issue_lines : 2'd0;

  // Busy until the last flit has left the output register
  always_comb begin
    busy_next = 1'b1;
    if (request_state_q == REQUEST_IDLE && !issue_valid) begin
      busy_next = req_valid_q && !req_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (request_state_q == REQUEST_IDLE && issue_valid) begin
      request_head_q    <= head_flit(CLASS_REQ, issue_op == OP_GET, issue_dest, issue_op, cfg_tile_id,
                                     issue_tag, cfg_generation, issue_raddr, head_lines);
      request_dest_q    <= issue_dest;
      request_op_q      <= issue_op;
      request_lines_q   <= issue_lines;
      request_laddr_q   <= issue_laddr;
      request_operand_q <= issue_operand;
      request_compare_q <= issue_compare;
      request_next_q    <= 3'd0;
      fetch_index_q     <= 3'd0;
      req_flit_q        <= head_flit(CLASS_REQ, issue_op == OP_GET, issue_dest, issue_op, cfg_tile_id,
                                     issue_tag, cfg_generation, issue_raddr, head_lines);
    end else if (request_state_q == REQUEST_FETCH) begin
      if (request_read && read_gnt) begin
        fetch_index_q <= fetch_index_q + 3'd1;
      end
      if (fetch_done && request_free) begin
        req_flit_q <= request_head_q;
      end
    end else if (request_state_q == REQUEST_SEND && request_free) begin
      req_flit_q     <= data_flit(CLASS_REQ, request_next_q == request_last, request_dest_q, request_data);
      request_next_q <= request_next_q + 3'd1;
    end
  end

  // Put buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      put_present_q <= '0;
    end else if (request_state_q == REQUEST_IDLE) begin
      put_present_q <= '0;
    end else if (return_second_q && !return_second_response_q) begin
      put_present_q[return_second_index_q] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (return_second_q && !return_second_response_q) begin
      put_buffer_q[return_second_index_q] <= return_data;
    end
  end

  assign req_valid = req_valid_q;
  assign req_flit  = req_flit_q;

  // --------------------------------------------------------------------------
  // Response packets
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    RESPONSE_IDLE,
    RESPONSE_VALUE,
    RESPONSE_GET
  } response_state_t;

  response_state_t      response_state_q;
  logic                 rsp_valid_q;
  logic [FLIT_W-1:0]    rsp_flit_q;
  logic [TILE_W-1:0]    response_dest_q;
  logic [TAG_W-1:0]     response_tag_q;
  logic [GEN_W-1:0]     response_gen_q;
  logic [LS_ADDR_W-1:0] response_line_q;
  logic [1:0]           response_lines_q;
  logic [2:0]           read_index_q;
  logic [2:0]           send_index_q;
  logic                 head_sent_q;
  logic [3:0]           get_present_q;
  logic [LINE_W-1:0]    get_buffer_q [4];
  logic                 response_free;
  logic                 first_line_ready;
  logic                 send_head;
  logic                 send_data;
  logic                 last_data;
  logic                 start_get;
  logic [2:0]           response_last;
  logic [LINE_W-1:0]    send_line;

  assign response_free = !rsp_valid_q || rsp_taken;
  assign response_last = {response_lines_q, 1'b1};

  // Reads: the first line straight from the descriptor, the rest from the state
  assign start_get           = (response_state_q == RESPONSE_IDLE) && descriptor_valid
                               && (descriptor_kind == RSP_GET);
  assign response_read       = start_get
                               || ((response_state_q == RESPONSE_GET) && (read_index_q <= {1'b0, response_lines_q}));
  assign response_read_line  = start_get ? descriptor_line : response_line_q + LS_ADDR_W'(read_index_q);
  assign response_read_index = start_get ? 2'd0 : read_index_q[1:0];

  // The head leaves as the first line comes out of the bank, so the data follows without a gap
  assign first_line_ready = get_present_q[0] || (return_second_q && return_second_response_q
                                                 && (return_second_index_q == 2'd0));
  assign send_head        = (response_state_q == RESPONSE_GET) && !head_sent_q && first_line_ready
                            && response_free;
  assign send_data        = (response_state_q == RESPONSE_GET) && head_sent_q && response_free
                            && get_present_q[send_index_q[2:1]];
  assign last_data        = send_index_q == response_last;
  assign send_line        = get_buffer_q[send_index_q[2:1]];

  always_comb begin
    descriptor_pop = 1'b0;
    value_pop      = 1'b0;
    case (response_state_q)
      RESPONSE_IDLE: begin
        if (descriptor_valid) begin
          case (descriptor_kind)
            RSP_PUT_ACK: descriptor_pop = response_free;
            RSP_ATOMIC:  descriptor_pop = response_free && value_valid;
            default:     descriptor_pop = read_gnt;
          endcase
        end
      end
      RESPONSE_VALUE: begin
        value_pop = response_free;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_state_q <= RESPONSE_IDLE;
      rsp_valid_q      <= 1'b0;
    end else begin
      if (response_free) begin
        rsp_valid_q <= 1'b0;
      end
      case (response_state_q)
        RESPONSE_IDLE: begin
          if (descriptor_pop) begin
            if (descriptor_kind == RSP_GET) begin
              response_state_q <= RESPONSE_GET;
            end else begin
              rsp_valid_q <= 1'b1;
              if (descriptor_kind == RSP_ATOMIC) begin
                response_state_q <= RESPONSE_VALUE;
              end
            end
          end
        end
        RESPONSE_VALUE: begin
          if (response_free) begin
            rsp_valid_q      <= 1'b1;
            response_state_q <= RESPONSE_IDLE;
          end
        end
        RESPONSE_GET: begin
          if (send_head || send_data) begin
            rsp_valid_q <= 1'b1;
          end
          if (send_data && last_data) begin
            response_state_q <= RESPONSE_IDLE;
          end
        end
        default: begin
          response_state_q <= RESPONSE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (response_state_q == RESPONSE_IDLE && descriptor_pop) begin
      response_dest_q  <= descriptor_dest;
      response_tag_q   <= descriptor_tag;
      response_gen_q   <= descriptor_gen;
      response_line_q  <= descriptor_line;
      response_lines_q <= descriptor_lines;
      read_index_q     <= 3'd1;
      send_index_q     <= 3'd0;
      head_sent_q      <= 1'b0;
      case (descriptor_kind)
        RSP_PUT_ACK: rsp_flit_q <= head_flit(CLASS_RSP, 1'b1, descriptor_dest, OP_PUT_ACK, cfg_tile_id,
                                             descriptor_tag, descriptor_gen, {descriptor_line, 4'd0},
                                             2'd0);
        RSP_ATOMIC:  rsp_flit_q <= head_flit(CLASS_RSP, 1'b0, descriptor_dest, OP_ATOMIC_DATA, cfg_tile_id,
                                             descriptor_tag, descriptor_gen, {descriptor_line, 4'd0},
                                             2'd0);
        default: begin
        end
      endcase
    end else if (response_state_q == RESPONSE_VALUE && response_free) begin
      rsp_flit_q <= data_flit(CLASS_RSP, 1'b1, response_dest_q, value_data);
    end else if (response_state_q == RESPONSE_GET) begin
      if (response_read && read_gnt) begin
        read_index_q <= read_index_q + 3'd1;
      end
      if (send_head) begin
        head_sent_q <= 1'b1;
        rsp_flit_q  <= head_flit(CLASS_RSP, 1'b0, response_dest_q, OP_GET_DATA, cfg_tile_id, response_tag_q,
                                 response_gen_q, {response_line_q, 4'd0}, response_lines_q);
      end else if (send_data) begin
        send_index_q <= send_index_q + 3'd1;
        rsp_flit_q   <= data_flit(CLASS_RSP, last_data, response_dest_q,
                                  send_index_q[0] ? send_line[127:64] : send_line[63:0]);
      end
    end
  end

  // Get buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      get_present_q <= '0;
    end else if (response_state_q == RESPONSE_IDLE) begin
      get_present_q <= '0;
    end else if (return_second_q && return_second_response_q) begin
      get_present_q[return_second_index_q] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (return_second_q && return_second_response_q) begin
      get_buffer_q[return_second_index_q] <= return_data;
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_flit  = rsp_flit_q;

endmodule
