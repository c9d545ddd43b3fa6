module rsu_out_packet import rsu_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic packet_valid,
  input  logic packet_slot,
  input  logic [8:0] packet_point,
  input  logic packet_host,
  input  logic [7:0] packet_mask,
  input  logic packet_flag,
  input  logic [2:0] packet_count,
  output logic packet_done,
  output logic read_slot,
  output logic [2:0] read_k,
  output logic [1:0] read_pair,
  output logic read_terms,
  input  logic [63:0] read_word,
  input  logic drain_start,
  output logic drain_issue,
  output logic [10:0] drain_addr,
  input  logic drain_valid,
  input  logic [63:0] drain_word,
  output logic active,
  output logic out_valid,
  input  logic out_ready,
  output logic [63:0] out_data,
  output logic out_last
);

  localparam int DEPTH = 8;
  localparam int HOST_WORDS = 826;

  typedef enum logic [2:0] {
    IDLE,
    DEPTH_BEATS,
    DRAIN_HEADER,
    DRAIN_WORDS,
    DRAIN_WAIT,
    DRAIN_PAD
  } state_t;

  state_t state;
  logic [5:0] beat;
  logic [5:0] beat_total;
  logic drain_host;
  logic [4:0] region;
  logic [4:0] region_word;
  logic [9:0] words_sent;
  logic [2:0] in_flight;
  logic [10:0] region_base;

  logic push;
  logic [64:0] push_data;
  logic [64:0] head;
  logic empty;
  logic [$clog2(DEPTH):0] count;
  logic room;
  logic direct;
  logic [1:0] m;
  logic [63:0] header_word;

  assign m = beat[1:0];
  assign beat_total = {packet_count, 2'b00} + 6'd8;

  // room is registered from the next count and words in flight, so the buffer's write enables stay shallow
  logic pop;
  logic [2:0] in_flight_next;

  assign pop = out_valid && out_ready;
  assign in_flight_next = in_flight + (drain_issue ? 3'd1 : 3'd0) - (drain_valid ? 3'd1 : 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b1;
    end else begin
      room <= 32'(count) + 32'(push) - 32'(pop) + 32'(in_flight_next) < DEPTH - 1;
    end
  end

  // beat 3 of a header carries bits 255:192 of the solver header
  always_comb begin
    header_word = 64'd0;
    if (state == DEPTH_BEATS) begin
      header_word[63:60] = SOL_DEPTH;
      header_word[57] = packet_host;
      header_word[56:48] = packet_point;
      header_word[47:40] = packet_mask;
      header_word[39] = packet_flag;
    end else begin
      header_word[63:60] = SOL_DRAIN;
      header_word[57] = drain_host;
    end
  end

  assign read_slot = packet_slot;
  assign read_k = 3'(beat[5:2] - 4'd2);
  assign read_pair = m;
  assign read_terms = beat[5:2] >= 4'd2;

  // direct beats: headers, depth terms and the drain padding
  always_comb begin
    direct = 1'b0;
    push_data = {1'b0, 64'd0};
    case (state)
      DEPTH_BEATS: begin
        direct = room;
        if (beat[5:2] == 4'd0) begin
          push_data[63:0] = (m == 2'd3) ? header_word : 64'd0;
        end else if (beat[5:2] == 4'd1) begin
          push_data[63:0] = (m == 2'd0) ? read_word : 64'd0;
        end else begin
          push_data[63:0] = read_word;
        end
        push_data[64] = beat == beat_total - 6'd1;
      end
      DRAIN_HEADER: begin
        direct = room;
        push_data[63:0] = (m == 2'd3) ? header_word : 64'd0;
      end
      DRAIN_PAD: begin
        direct = room;
        push_data[64] = beat[0];
      end
      default: begin
      end
    endcase
  end

  assign push = direct || drain_valid;

  rsu_out_fifo #(.WIDTH(65), .DEPTH(DEPTH)) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data(drain_valid ? {1'b0, drain_word} : push_data),
    .pop(pop),
    .head(head),
    .empty(empty),
    .count(count)
  );

  assign out_valid = !empty;
  assign out_data = head[63:0];
  assign out_last = head[64];

  // drain walk, 22 words of each 24-word region then blocks of 32
  assign region_base = (drain_host ? 11'd840 : 11'd0) + ((region < 5'd7) ? 11'(region) * 11'd24 : 11'd168 + 11'(region - 5'd7) * 11'd32);
  assign drain_addr = region_base + 11'(region_word);
  assign drain_issue = state == DRAIN_WORDS && room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      beat <= 6'd0;
      in_flight <= 3'd0;
      drain_host <= 1'b0;
      region <= 5'd0;
      region_word <= 5'd0;
      words_sent <= 10'd0;
    end else begin
      in_flight <= in_flight_next;
      case (state)
        IDLE: begin
          beat <= 6'd0;
          if (drain_start) begin
            state <= DRAIN_HEADER;
            drain_host <= 1'b0;
          end else if (packet_valid) begin
            state <= DEPTH_BEATS;
          end
        end
        DEPTH_BEATS: begin
          if (direct) begin
            beat <= beat + 6'd1;
            if (beat == beat_total - 6'd1) begin
              state <= IDLE;
            end
          end
        end
        DRAIN_HEADER: begin
          if (direct) begin
            beat <= beat + 6'd1;
            if (m == 2'd3) begin
              state <= DRAIN_WORDS;
              region <= 5'd0;
              region_word <= 5'd0;
              words_sent <= 10'd0;
            end
          end
        end
        DRAIN_WORDS: begin
          if (drain_issue) begin
            words_sent <= words_sent + 10'd1;
            if (region_word == ((region < 5'd7) ? 5'd21 : 5'd31)) begin
              region <= region + 5'd1;
              region_word <= 5'd0;
            end else begin
              region_word <= region_word + 5'd1;
            end
            if (words_sent == 10'(HOST_WORDS - 1)) begin
              state <= DRAIN_WAIT;
            end
          end
        end
        DRAIN_WAIT: begin
          beat <= 6'd0;
          if (in_flight == 3'd0 && !drain_valid) begin
            state <= DRAIN_PAD;
          end
        end
        DRAIN_PAD: begin
          if (direct) begin
            beat <= beat + 6'd1;
            if (beat[0]) begin
              beat <= 6'd0;
              if (drain_host) begin
                state <= IDLE;
              end else begin
                drain_host <= 1'b1;
                state <= DRAIN_HEADER;
              end
            end
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign packet_done = state == DEPTH_BEATS && direct && beat == beat_total - 6'd1;
  assign active = state != IDLE || !empty || in_flight != 3'd0;

`ifndef SYNTHESIS
  // Registers power up at random, so the checks start once a reset has been seen.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(direct && drain_valid))
    else $error("drained word and direct beat pushed together");
`endif

endmodule
