// Core side of context save and restore: command framing and the two-word slice requests.
module npa_ctx_engine (
  input  logic             clk_core,
  input  logic             reset,
  input  logic             link_stop,         // either reset seen, FIFOs stopped

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [63:0]      in_data,

  output logic [7:0]       ctx_req_valid,
  input  logic [7:0]       ctx_req_ready,
  output logic             ctx_req_write,
  output logic             ctx_req_sel,
  output logic             ctx_req_last,
  output logic [6:0]       ctx_req_addr,
  output logic [63:0]      ctx_req_wdata,
  input  logic [7:0]       ctx_rsp_valid,
  input  logic [7:0][63:0] ctx_rsp_rdata,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [127:0]     out_data,          // {taps word, matrix word}

  output logic             abandoned          // sticky
);

  localparam logic [2:0] OP_SAVE = 3'd0;
  localparam logic [2:0] OP_RESTORE = 3'd1;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_MATRIX,
    WAIT_TAPS,
    FIRST_REQUEST,
    LAST_REQUEST,
    WAIT_ANSWER,
    SEND_ANSWER
  } state_t;

  state_t       state;
  logic [2:0]   slice;
  logic         save;
  logic         discard;          // a reset was seen after the first request
  logic [1:0]   answers;
  logic [127:0] words;            // restore data or save answer, first word low

  logic         take;
  logic         marked;
  logic         start_save;
  logic         start_restore;
  logic         accepted;
  logic         answer_word;
  logic         cut_short;

  // INPUT WORDS
  assign in_ready = ~reset & ~link_stop & ((state == IDLE) | (state == WAIT_MATRIX) | (state == WAIT_TAPS));
  assign take = in_valid & in_ready;
  assign marked = in_data[63];
  assign start_save = take & marked & (in_data[62:60] == OP_SAVE);
  assign start_restore = take & marked & (in_data[62:60] == OP_RESTORE);

  // A marked word in place of a data word cuts the restore short, and the marked word is then
  // decoded as the next command. A reset seen before the first slice request does the same.
  assign cut_short = ((state == WAIT_MATRIX) | (state == WAIT_TAPS)) & (link_stop | (take & marked));

  // SLICE HANDSHAKE
  assign accepted = |(ctx_req_valid & ctx_req_ready);
  assign answer_word = save & ctx_rsp_valid[slice] & ((state == LAST_REQUEST) | (state == WAIT_ANSWER));

  // COMMAND STATE
  always_ff @(posedge clk_core) begin
    if (reset) begin
      state <= IDLE;
      ctx_req_valid <= 8'h00;
      abandoned <= 1'b0;
    end else begin
      case (state)
        IDLE, WAIT_MATRIX, WAIT_TAPS: begin
          if (start_save) begin
            state <= FIRST_REQUEST;
            ctx_req_valid <= 8'h01 << in_data[10:8];
          end else if (start_restore) begin
            state <= WAIT_MATRIX;
          end else if (cut_short) begin
            state <= IDLE;
          end else if (take & (state == WAIT_MATRIX)) begin
            state <= WAIT_TAPS;
          end else if (take & (state == WAIT_TAPS)) begin
            state <= FIRST_REQUEST;
            ctx_req_valid <= 8'h01 << slice;
          end
          if (cut_short) begin
            abandoned <= 1'b1;
          end
        end
        FIRST_REQUEST: begin
          if (accepted) begin
            state <= LAST_REQUEST;
          end else if (link_stop) begin
            state <= IDLE;
            ctx_req_valid <= 8'h00;
            abandoned <= 1'b1;
          end
        end
        LAST_REQUEST: begin
          if (accepted & save) begin
            state <= WAIT_ANSWER;
          end else if (accepted) begin
            state <= IDLE;
          end
          if (accepted) begin
            ctx_req_valid <= 8'h00;
          end
        end
        WAIT_ANSWER: begin
          if (answers == 2'd2) begin
            state <= SEND_ANSWER;
          end
        end
        default: begin
          if (discard | link_stop | out_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // COMMAND FIELDS AND REQUEST WORDS
  always_ff @(posedge clk_core) begin
    if (start_save | start_restore) begin
      slice <= in_data[10:8];
      ctx_req_addr <= in_data[6:0];
      save <= start_save;
    end

    if (start_save) begin
      ctx_req_write <= 1'b0;
    end else if (start_restore) begin
      ctx_req_write <= 1'b1;
    end

    if (start_save | start_restore) begin
      ctx_req_sel <= 1'b0;
      ctx_req_last <= 1'b0;
    end else if (accepted) begin
      ctx_req_sel <= 1'b1;
      ctx_req_last <= 1'b1;
    end

    if (start_save | start_restore) begin
      discard <= 1'b0;
    end else if (link_stop) begin
      discard <= 1'b1;
    end

    if (start_save | start_restore) begin
      answers <= 2'd0;
    end else if (answer_word) begin
      answers <= answers + 2'd1;
    end

    if (take & ~marked) begin
      words <= {in_data, words[127:64]};
    end else if (answer_word) begin
      words <= {ctx_rsp_rdata[slice], words[127:64]};
    end else if (accepted & (state == FIRST_REQUEST)) begin
      words[63:0] <= words[127:64];
    end
  end

  assign ctx_req_wdata = words[63:0];

  // SAVE ANSWER
  // After a reset was seen the answer is dropped, because the FIFO it would join was cleared.
  assign out_valid = (state == SEND_ANSWER) & ~discard & ~link_stop;
  assign out_data = {1'b0, words[126:64], 1'b0, words[62:0]};

endmodule
