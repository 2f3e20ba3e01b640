// Input unpack and configuration decode
module gre_unpack (
  input  logic         clk,
  input  logic         rst,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic         chan_wr_en,
  output logic [6:0]   chan_wr_addr,
  output logic [255:0] chan_wr_data,
  output logic         cand_wr_en,
  output logic [6:0]   cand_wr_addr,
  output logic [63:0]  cand_wr_data,
  output logic [35:0]  noise_variance,
  output logic         table_wr_en,
  output logic [5:0]   table_wr_addr,
  output logic [27:0]  table_wr_data,
  output logic [63:0]  user_loaded,
  output logic         list_start,
  output logic [7:0]   list_count,
  input  logic         list_done
);

  localparam logic [1:0] KIND_DROP = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_CHANNEL = 2'd2;
  localparam logic [1:0] KIND_CANDIDATES = 2'd3;

  // Pin registers
  logic [127:0] pin_data;
  logic         pin_last;
  logic         pin_valid;
  logic         ready_last;
  logic         pin_beat;

  // Packet position of arriving beats
  logic [1:0]   pin_kind;
  logic [7:0]   pin_count;
  logic [6:0]   pin_body_beats;
  logic         arrive_header;
  logic [1:0]   arrive_kind;
  logic [6:0]   arrive_left;
  logic [5:0]   arrive_index;
  logic         arrive_header_next;
  logic [1:0]   arrive_kind_next;
  logic [6:0]   arrive_left_next;
  logic [5:0]   arrive_index_next;
  logic         final_next;

  // Held beat
  logic         hold_valid;
  logic [127:0] hold_data;
  logic         hold_last;
  logic         hold_header;
  logic [1:0]   hold_kind;
  logic [5:0]   hold_index;
  logic         hold_in_range;
  logic         hold_load;
  logic         hold_valid_next;

  // Beat being consumed
  logic         cur_valid;
  logic [127:0] cur_data;
  logic         cur_last;
  logic         cur_header;
  logic [1:0]   cur_kind;
  logic [5:0]   cur_index;
  logic         cur_in_range;
  logic [7:0]   cur_count;
  logic         consume_ok;
  logic         consume;
  logic         header_beat;
  logic         body_beat;
  logic         config_beat;
  logic         channel_beat;
  logic         cand_beat;
  logic         arm;

  // Writes and list state
  logic [127:0] stage;
  logic [2:0]   table_left;
  logic [2:0]   table_left_next;
  logic [5:0]   table_addr;
  logic         cand_pending;
  logic [5:0]   pending_index;
  logic [5:0]   user;
  logic [7:0]   list_groups;
  logic [35:0]  noise;
  logic [63:0]  loaded;
  logic         running;
  logic         running_next;
  logic         list_armed;
  logic         list_armed_next;
  logic         consume_ok_next;

  // Register the pins
  always_ff @(posedge clk) begin
    pin_data <= s_axis_tdata;
    pin_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      pin_valid <= s_axis_tvalid;
      ready_last <= s_axis_tready;
    end
  end

  assign pin_beat = pin_valid & ready_last;

  // Decode an arriving header
  assign pin_kind = (pin_data[3:0] == 4'd1 || pin_data[3:0] == 4'd2 || pin_data[3:0] == 4'd3) ? pin_data[1:0]
                                                                                                : KIND_DROP;
  assign pin_count = pin_data[15] ? 8'd128 : pin_data[15:8];

  always_comb begin
    case (pin_kind)
      KIND_CONFIG: pin_body_beats = 7'd16;
      KIND_CHANNEL: pin_body_beats = 7'd4;
      KIND_CANDIDATES: pin_body_beats = 7'((pin_count + 8'd1) >> 1);
      default: pin_body_beats = 7'd0;
    endcase
  end

  // Follow the packet position as beats arrive
  // Beats past the expected count keep arrive_left at zero, so they are dropped up to tlast.
  always_comb begin
    arrive_header_next = arrive_header;
    arrive_kind_next = arrive_kind;
    arrive_left_next = arrive_left;
    arrive_index_next = arrive_index;
    if (pin_beat) begin
      arrive_header_next = pin_last;
      if (arrive_header) begin
        arrive_kind_next = pin_kind;
        arrive_left_next = pin_body_beats;
        arrive_index_next = '0;
      end else if (arrive_left != 7'd0) begin
        arrive_left_next = arrive_left - 7'd1;
        arrive_index_next = arrive_index + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_header <= 1'b1;
      arrive_kind <= KIND_DROP;
      arrive_left <= '0;
      arrive_index <= '0;
    end else begin
      arrive_header <= arrive_header_next;
      arrive_kind <= arrive_kind_next;
      arrive_left <= arrive_left_next;
      arrive_index <= arrive_index_next;
    end
  end

  // Flag the last expected beat of a candidate list
  assign final_next = ~arrive_header_next & (arrive_kind_next == KIND_CANDIDATES) & (arrive_left_next == 7'd1);

  // Choose the held beat first
  assign cur_valid = hold_valid | pin_beat;
  assign cur_data = hold_valid ? hold_data : pin_data;
  assign cur_last = hold_valid ? hold_last : pin_last;
  assign cur_header = hold_valid ? hold_header : arrive_header;
  assign cur_kind = hold_valid ? hold_kind : (arrive_header ? pin_kind : arrive_kind);
  assign cur_index = hold_valid ? hold_index : arrive_index;
  assign cur_in_range = hold_valid ? hold_in_range : (arrive_left != 7'd0);
  assign cur_count = cur_data[15] ? 8'd128 : cur_data[15:8];

  // Consume one beat a cycle unless writes or a list are pending
  assign consume_ok = ~running & ~list_armed & ~cand_pending & ~(table_left[2] | table_left[1]);
  assign consume = cur_valid & consume_ok;
  assign header_beat = consume & cur_header;
  assign body_beat = consume & ~cur_header & cur_in_range;
  assign config_beat = body_beat & (cur_kind == KIND_CONFIG);
  assign channel_beat = body_beat & (cur_kind == KIND_CHANNEL);
  assign cand_beat = body_beat & (cur_kind == KIND_CANDIDATES);
  assign arm = consume & (cur_kind == KIND_CANDIDATES) & cur_last
             & (cur_header ? (cur_data[15:8] != 8'd0) : (list_groups != 8'd0));

  // Hold a beat that arrives while consumption waits
  assign hold_load = pin_beat & ~consume_ok;
  assign hold_valid_next = hold_load | (hold_valid & ~consume);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_data <= pin_data;
      hold_last <= pin_last;
      hold_header <= arrive_header;
      hold_kind <= arrive_header ? pin_kind : arrive_kind;
      hold_index <= arrive_index;
      hold_in_range <= arrive_left != 7'd0;
    end
  end

  // Capture header fields
  always_ff @(posedge clk) begin
    if (rst) begin
      noise <= '0;
    end else if (header_beat && cur_kind == KIND_CONFIG) begin
      noise <= cur_data[99:64];
    end
  end

  always_ff @(posedge clk) begin
    if (header_beat && cur_kind == KIND_CHANNEL) begin
      user <= cur_data[13:8];
    end
    if (header_beat && cur_kind == KIND_CANDIDATES) begin
      list_groups <= cur_count;
    end
  end

  // Stage a beat for later writes
  always_ff @(posedge clk) begin
    if (config_beat || cand_beat || (channel_beat && !cur_index[0])) begin
      stage <= cur_data;
    end else if (table_left != 3'd0) begin
      stage <= stage >> 32;
    end
  end

  // Write four table entries a beat
  assign table_left_next = config_beat ? 3'd4 : table_left - 3'(table_left != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      table_left <= '0;
    end else begin
      table_left <= table_left_next;
    end
  end

  always_ff @(posedge clk) begin
    if (config_beat) begin
      table_addr <= {cur_index[3:0], 2'b00};
    end else if (table_left != 3'd0) begin
      table_addr <= table_addr + 6'd1;
    end
  end

  assign table_wr_en = table_left != 3'd0;
  assign table_wr_addr = table_addr;
  assign table_wr_data = stage[27:0];

  // Write two samples a word to every bank
  // The even beat waits in the stage, and the odd beat writes rows 2h and 2h+1 of the bank as word 2u+h.
  assign chan_wr_en = channel_beat & cur_index[0];
  assign chan_wr_addr = {user, cur_index[1]};

  for (genvar bank = 0; bank < 4; bank++) begin : g_sample
    assign chan_wr_data[64*bank +: 64] = {cur_data[32*bank +: 32], stage[32*bank +: 32]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= '0;
    end else if (chan_wr_en && cur_index[1]) begin
      loaded[user] <= 1'b1;
    end
  end

  // Write two group entries a beat
  always_ff @(posedge clk) begin
    if (rst) begin
      cand_pending <= 1'b0;
    end else begin
      cand_pending <= cand_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_beat) begin
      pending_index <= cur_index;
    end
  end

  assign cand_wr_en = cand_beat | cand_pending;
  assign cand_wr_addr = cand_pending ? {pending_index, 1'b1} : {cur_index, 1'b0};
  assign cand_wr_data = cand_pending ? stage[127:64] : cur_data[63:0];

  // Start the list after its last entry is written
  assign list_start = list_armed & ~cand_pending;
  assign list_armed_next = arm | (list_armed & ~list_start);
  assign running_next = list_start | (running & ~list_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      list_armed <= 1'b0;
      running <= 1'b0;
    end else begin
      list_armed <= list_armed_next;
      running <= running_next;
    end
  end

  // Raise ready only when the next beat can be taken
  // Ready comes from a flop and cannot see an arriving beat. Behind the last expected beat of a list it drops for one
  // cycle, until the pin registers show whether that beat arrived, so no beat after it is accepted.
  assign consume_ok_next = ~running_next & ~list_armed_next & ~cand_beat & ~(table_left_next[2] | table_left_next[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ~hold_valid_next & consume_ok_next & ~(s_axis_tready & final_next);
    end
  end

  assign noise_variance = noise;
  assign user_loaded = loaded;
  assign list_count = list_groups;

endmodule
