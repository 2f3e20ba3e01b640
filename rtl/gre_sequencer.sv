// Group sequencer
module gre_sequencer (
  input  logic         clk,
  input  logic         rst,
  input  logic         list_start,
  input  logic [7:0]   list_count,
  input  logic [63:0]  user_loaded,
  output logic         cand_ce,
  output logic [6:0]   cand_addr,
  input  logic [63:0]  cand_rdata,
  output logic         chan_read,
  output logic [6:0]   chan_addr,
  output logic         open_request,
  output logic [3:0]   open_slot,
  input  logic         open_grant,
  output logic         op_valid,
  output logic [1:0]   op_kind,
  output logic [2:0]   op_column,
  output logic [1:0]   op_row,
  output logic         op_half,
  output logic         op_qsel,
  output logic         op_first,
  output logic         op_last,
  output logic         load_valid,
  output logic [2:0]   load_column,
  output logic         load_word,
  output logic         load_half,
  output logic         load_used,
  output logic         want_pick,
  output logic         want_set,
  input  logic         pick_valid,
  input  logic [2:0]   pick_column,
  input  logic [35:0]  pick_norm,
  input  logic         entry_valid,
  input  logic [47:0]  entry,
  input  logic         root_valid,
  input  logic [16:0]  root_z,
  input  logic [4:0]   root_shift,
  input  logic         root_saturated,
  input  logic [23:0]  root_diagonal,
  output logic [16:0]  z,
  output logic [4:0]   shift,
  output logic         saturated,
  output logic         group_start,
  output logic         layer_valid,
  output logic [2:0]   layer_index,
  output logic [35:0]  layer_norm,
  output logic         layer_active,
  input  logic         group_done,
  input  logic [127:0] layer_rates,
  input  logic [18:0]  group_rate,
  output logic         rs_wr_en,
  output logic [8:0]   rs_wr_addr,
  output logic [63:0]  rs_wr_data,
  output logic         result_valid,
  output logic [63:0]  result_header,
  output logic [63:0]  result_layers,
  input  logic         result_ready,
  output logic         rsqrt_saturation,
  output logic [7:0]   finish_active
);

  localparam int LATENCY_LIMIT = 420;

  // Load of the next group starts once the current one has made this many picks and issued an inner product
  localparam logic [3:0] LOAD_PICKS = 4'd6;

  typedef enum logic [2:0] {
    LOAD_IDLE,
    LOAD_FETCH,
    LOAD_CAPTURE,
    LOAD_DECODE,
    LOAD_WAIT,
    LOAD_OPEN,
    LOAD_READ,
    LOAD_FULL
  } load_state_t;

  load_state_t load_state;

  // List
  logic        list_running;
  logic [7:0]  list_total;
  logic [7:0]  fetch_index;
  logic [6:0]  fetch_position;
  logic [63:0] candidate;
  logic [3:0]  slot_counter;

  // Group contexts: loading, computing, finishing
  logic [47:0] load_users;
  logic [3:0]  load_count;
  logic [7:0]  load_tag;
  logic [6:0]  load_position;
  logic        load_good;
  logic [7:0]  load_active;
  logic [3:0]  load_slot;
  logic [3:0]  read_count;
  logic [8:0]  load_age;

  logic        compute_busy;
  logic [47:0] compute_users;
  logic [3:0]  compute_count;
  logic [7:0]  compute_tag;
  logic [6:0]  compute_position;
  logic        compute_good;
  logic [7:0]  compute_active;
  logic [3:0]  compute_slot;
  logic [8:0]  compute_age;

  logic        finish_busy;
  logic [3:0]  finish_count;
  logic [7:0]  finish_tag;
  logic [6:0]  finish_position;
  logic        finish_good;
  logic [3:0]  finish_slot;
  logic [23:0] finish_order;
  logic [47:0] finish_users;
  logic [7:0]  finish_saturation;
  logic        finish_root;
  logic        finish_rates;
  logic        finish_formed;
  logic [7:0]  finish_words;
  logic [8:0]  finish_age;
  logic [8:0]  age_step;

  // Steps of the computing group
  logic [3:0]  picks;
  logic        waiting_pick;
  logic [7:0]  remaining;
  logic [2:0]  pivot;
  logic        normalize_todo;
  logic [7:0]  update_todo;
  logic [7:0]  inner_todo;
  logic        inner_first;
  logic        z_ready;
  logic [2:0]  since_pivot_update;
  logic [2:0]  since_normalize;
  logic [2:0]  since_update;
  logic [2:0]  last_update;
  logic [20:0] order;
  logic [41:0] layer_users;
  logic [6:0]  saturation;
  logic [2:0]  pass_step;
  logic        previous_update;

  logic        start_group;
  logic        load_trigger;
  logic        read_allowed;
  logic        op_free;
  logic [7:0]  picked_mask;
  logic [2:0]  inner_column;
  logic [2:0]  update_column;
  logic        normalize_ok;
  logic        inner_ok;
  logic        update_ok;
  logic        issue;
  logic [1:0]  issue_kind;
  logic [2:0]  issue_column;

  // Reciprocal square roots in flight, oldest first
  logic [1:0]  root_count;
  logic [2:0]  root_step [2];
  logic [2:0]  root_head;

  // Capacity feed
  logic        capacity_busy;
  logic        hold_valid;
  logic [2:0]  hold_index;
  logic [35:0] hold_norm;
  logic        hold_active;
  logic        feed;

  // R-store words
  logic [1:0]  entry_phase;
  logic [4:0]  entry_word;
  logic [47:0] entry_residual;
  logic [55:0] diagonal_residual;
  logic        entry_pending;
  logic [8:0]  entry_addr;
  logic [63:0] entry_data;
  logic        diagonal_pending;
  logic [8:0]  diagonal_addr;
  logic [63:0] diagonal_data;
  logic        finish_write;
  logic [2:0]  finish_select;
  logic [4:0]  finish_word;
  logic [63:0] finish_data;

  function automatic logic [2:0] lowest(input logic [7:0] mask);
    lowest = 3'd0;
    for (int column = 7; column >= 0; column--) begin
      if (mask[column]) begin
        lowest = 3'(column);
      end
    end
  endfunction

  // Run the list
  always_ff @(posedge clk) begin
    if (rst) begin
      list_running <= 1'b0;
      list_total <= '0;
    end else if (list_start) begin
      list_running <= 1'b1;
      list_total <= list_count;
    end else if (load_state == LOAD_IDLE && fetch_index == list_total) begin
      list_running <= 1'b0;
    end
  end

  // Fetch, check and load the next group
  assign load_trigger = !compute_busy || picks > LOAD_PICKS || (picks == LOAD_PICKS && !inner_first);
  assign read_allowed = !load_valid && !(op_valid && op_kind == gre_pkg::OP_UPDATE) && !previous_update;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_state <= LOAD_IDLE;
      fetch_index <= '0;
      slot_counter <= '0;
      cand_ce <= 1'b0;
      open_request <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      cand_ce <= 1'b0;
      load_valid <= 1'b0;
      if (list_start) begin
        fetch_index <= '0;
      end
      case (load_state)
        LOAD_IDLE: begin
          if (list_running && !list_start && fetch_index != list_total) begin
            cand_ce <= 1'b1;
            fetch_index <= fetch_index + 8'd1;
            load_state <= LOAD_FETCH;
          end
        end
        LOAD_FETCH: begin
          load_state <= LOAD_CAPTURE;
        end
        LOAD_CAPTURE: begin
          load_state <= LOAD_DECODE;
        end
        LOAD_DECODE: begin
          slot_counter <= slot_counter + 4'd1;
          load_state <= LOAD_WAIT;
        end
        LOAD_WAIT: begin
          if (load_trigger) begin
            open_request <= 1'b1;
            load_state <= LOAD_OPEN;
          end
        end
        LOAD_OPEN: begin
          if (open_grant) begin
            open_request <= 1'b0;
            load_state <= LOAD_READ;
          end
        end
        LOAD_READ: begin
          if (read_allowed) begin
            load_valid <= 1'b1;
            if (read_count == 4'd15) begin
              load_state <= LOAD_FULL;
            end
          end
        end
        default: begin
          if (start_group) begin
            load_state <= LOAD_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (load_state == LOAD_IDLE) begin
      cand_addr <= fetch_index[6:0];
      fetch_position <= fetch_index[6:0];
    end
    if (load_state == LOAD_CAPTURE) begin
      candidate <= cand_rdata;
    end
  end

  // Decode the group entry
  always_ff @(posedge clk) begin
    if (load_state == LOAD_DECODE) begin
      load_users <= candidate[47:0];
      load_count <= candidate[51:48];
      load_tag <= candidate[59:52];
      load_position <= fetch_position;
      load_slot <= slot_counter;
      load_good <= 1'b1;
      load_active <= '0;
      if (candidate[51:48] == 4'd0 || candidate[51:48] > 4'd8) begin
        load_good <= 1'b0;
      end
      for (int position = 0; position < 8; position++) begin
        if (position < candidate[51:48] && !user_loaded[candidate[6*position +: 6]]) begin
          load_good <= 1'b0;
        end
      end
    end
    if (load_state == LOAD_WAIT) begin
      for (int position = 0; position < 8; position++) begin
        load_active[position] <= load_good && position < load_count;
      end
    end
  end

  assign open_slot = load_slot;

  // Issue the channel reads, two samples a read, never onto a cycle of update write-back
  always_ff @(posedge clk) begin
    if (load_state == LOAD_OPEN) begin
      read_count <= '0;
    end else if (load_state == LOAD_READ && read_allowed) begin
      read_count <= read_count + 4'd1;
      load_column <= read_count[3:1];
      load_word <= read_count[0];
      load_half <= load_slot[0];
      load_used <= load_active[read_count[3:1]];
      chan_addr <= {load_users[6*read_count[3:1] +: 6], read_count[0]};
    end
  end

  assign chan_read = load_valid && load_used;

  always_ff @(posedge clk) begin
    if (load_state == LOAD_READ && read_allowed && read_count == 4'd0) begin
      load_age <= '0;
    end else if (load_age != '1) begin
      load_age <= load_age + age_step;
    end
  end

  // Start the loaded group once the previous one has taken its last pivot
  assign start_group = !compute_busy && load_state == LOAD_FULL;

  always_ff @(posedge clk) begin
    if (start_group) begin
      compute_users <= load_users;
      compute_count <= load_count;
      compute_tag <= load_tag;
      compute_position <= load_position;
      compute_good <= load_good;
      compute_active <= load_active;
      compute_slot <= load_slot;
      compute_age <= load_age + age_step;
    end else if (compute_age != '1) begin
      compute_age <= compute_age + age_step;
    end
  end

  assign want_pick = compute_busy && waiting_pick && (picks != 4'd7 || !finish_busy);
  assign want_set = compute_slot[0];
  assign pass_step = picks[2:0] - 3'd1;
  assign picked_mask = 8'd1 << pick_column;

  // Schedule the pass: normalize first, then inner products, then updates
  assign op_free = !op_valid || op_row == 2'd3;
  assign inner_column = lowest(inner_todo);
  assign update_column = lowest(update_todo);
  assign normalize_ok = normalize_todo && z_ready && (pass_step == 3'd0 || since_pivot_update >= 3'd5);
  assign inner_ok = !normalize_todo && inner_todo != '0 && since_normalize >= 3'd4
                  && !update_todo[inner_column]
                  && !(pass_step != 3'd0 && inner_column == last_update && since_update < 3'd5);
  assign update_ok = update_todo != '0;

  always_comb begin
    issue = 1'b0;
    issue_kind = gre_pkg::OP_UPDATE;
    issue_column = pivot;
    if (pick_valid) begin
      issue = picks != 4'd0 && picks != 4'd7;
      issue_column = pick_column;
    end else if (compute_busy && op_free) begin
      if (normalize_ok) begin
        issue = 1'b1;
        issue_kind = gre_pkg::OP_NORMALIZE;
      end else if (inner_ok) begin
        issue = 1'b1;
        issue_kind = gre_pkg::OP_INNER;
        issue_column = inner_column;
      end else if (update_ok) begin
        issue = 1'b1;
        issue_column = update_column;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      previous_update <= 1'b0;
    end else begin
      previous_update <= op_valid && op_kind == gre_pkg::OP_UPDATE;
      if (issue) begin
        op_valid <= 1'b1;
      end else if (op_free) begin
        op_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      op_kind <= issue_kind;
      op_column <= issue_column;
      op_row <= 2'd0;
      op_half <= compute_slot[0];
      op_qsel <= pick_valid ? picks[0] : pass_step[0];
      op_first <= inner_first;
      op_last <= inner_todo == (8'd1 << issue_column);
    end else if (op_valid && !op_free) begin
      op_row <= op_row + 2'd1;
    end
  end

  // Step through the pivots
  always_ff @(posedge clk) begin
    if (rst) begin
      compute_busy <= 1'b0;
      waiting_pick <= 1'b0;
      picks <= '0;
      normalize_todo <= 1'b0;
      update_todo <= '0;
      inner_todo <= '0;
    end else if (start_group) begin
      compute_busy <= 1'b1;
      waiting_pick <= 1'b1;
      picks <= '0;
    end else if (pick_valid) begin
      picks <= picks + 4'd1;
      if (picks == 4'd7) begin
        compute_busy <= 1'b0;
        waiting_pick <= 1'b0;
      end else begin
        waiting_pick <= 1'b1;
        normalize_todo <= 1'b1;
        inner_todo <= remaining & ~picked_mask;
        update_todo <= picks == 4'd0 ? 8'd0 : remaining & ~picked_mask;
      end
    end else if (issue) begin
      case (issue_kind)
        gre_pkg::OP_NORMALIZE: begin
          normalize_todo <= 1'b0;
        end
        gre_pkg::OP_INNER: begin
          inner_todo[issue_column] <= 1'b0;
        end
        default: begin
          update_todo[issue_column] <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_group) begin
      remaining <= '1;
      inner_first <= 1'b0;
    end else if (pick_valid) begin
      remaining <= remaining & ~picked_mask;
      pivot <= pick_column;
      order <= {pick_column, order[20:3]};
      layer_users <= {compute_users[6*pick_column +: 6], layer_users[41:6]};
      inner_first <= 1'b1;
    end else if (issue && issue_kind == gre_pkg::OP_INNER) begin
      inner_first <= 1'b0;
    end
  end

  // Time the hazards between operations
  always_ff @(posedge clk) begin
    if (rst) begin
      since_pivot_update <= '1;
      since_normalize <= '1;
      since_update <= '1;
      last_update <= '0;
    end else begin
      if (issue && pick_valid) begin
        since_pivot_update <= '0;
      end else if (since_pivot_update != '1) begin
        since_pivot_update <= since_pivot_update + 3'd1;
      end
      if (issue && issue_kind == gre_pkg::OP_NORMALIZE) begin
        since_normalize <= '0;
      end else if (since_normalize != '1) begin
        since_normalize <= since_normalize + 3'd1;
      end
      if (issue && issue_kind == gre_pkg::OP_UPDATE && !pick_valid) begin
        since_update <= '0;
        last_update <= issue_column;
      end else if (since_update != '1) begin
        since_update <= since_update + 3'd1;
      end
    end
  end

  // Track reciprocal square roots in flight
  assign root_head = root_step[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      root_count <= '0;
    end else begin
      case ({pick_valid, root_valid})
        2'b10: root_count <= root_count + 2'd1;
        2'b01: root_count <= root_count - 2'd1;
        default: root_count <= root_count;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (root_valid) begin
      root_step[0] <= root_step[1];
    end
    if (pick_valid) begin
      if (root_count == 2'd0 || (root_count == 2'd1 && root_valid)) begin
        root_step[0] <= picks[2:0];
      end else begin
        root_step[1] <= picks[2:0];
      end
    end
  end

  // Keep the root for the normalize
  always_ff @(posedge clk) begin
    if (rst) begin
      z_ready <= 1'b0;
    end else if (root_valid && root_head != 3'd7) begin
      z_ready <= 1'b1;
    end else if (pick_valid) begin
      z_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (root_valid && root_head != 3'd7) begin
      z <= root_z;
      shift <= root_shift;
      saturated <= root_saturated;
    end
  end

  // Flag saturated roots of active layers
  always_ff @(posedge clk) begin
    if (rst) begin
      rsqrt_saturation <= 1'b0;
    end else begin
      rsqrt_saturation <= root_valid && root_saturated
                        && (root_head == 3'd7 ? finish_active[7] : compute_active[root_head]);
    end
  end

  always_ff @(posedge clk) begin
    if (start_group) begin
      saturation <= '0;
    end else if (root_valid && root_head != 3'd7) begin
      saturation[root_head] <= root_saturated && compute_active[root_head];
    end
  end

  // Feed each pivot norm to the capacity unit
  // A group start clears the capacity results, so it waits until the previous group's rates are written.
  assign feed = hold_valid && (hold_index != 3'd0 || (!capacity_busy && !(finish_busy && |finish_words[3:2])));

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      capacity_busy <= 1'b0;
      layer_valid <= 1'b0;
      group_start <= 1'b0;
    end else begin
      layer_valid <= feed;
      group_start <= feed && hold_index == 3'd0;
      if (feed) begin
        hold_valid <= 1'b0;
      end
      if (pick_valid) begin
        hold_valid <= 1'b1;
      end
      if (feed && hold_index == 3'd7) begin
        capacity_busy <= 1'b1;
      end else if (group_done) begin
        capacity_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      hold_index <= picks[2:0];
      hold_norm <= pick_norm;
      hold_active <= compute_active[picks[2:0]];
    end
    if (feed) begin
      layer_index <= hold_index;
      layer_norm <= hold_norm;
      layer_active <= hold_active;
    end
  end

  // Finish the group after its last pivot
  always_ff @(posedge clk) begin
    if (rst) begin
      finish_busy <= 1'b0;
      result_valid <= 1'b0;
      finish_root <= 1'b0;
      finish_rates <= 1'b0;
      finish_formed <= 1'b0;
      finish_words <= '0;
    end else begin
      if (pick_valid && picks == 4'd7) begin
        finish_busy <= 1'b1;
        finish_root <= 1'b0;
        finish_rates <= 1'b0;
        finish_formed <= 1'b0;
        finish_words <= '1;
      end
      if (root_valid && root_head == 3'd7) begin
        finish_root <= 1'b1;
      end
      if (group_done) begin
        finish_rates <= 1'b1;
      end
      if (finish_busy && finish_root && finish_rates && !finish_formed) begin
        finish_formed <= 1'b1;
      end
      if (finish_write) begin
        finish_words[finish_select] <= 1'b0;
      end
      if (finish_busy && finish_formed && finish_words == '0 && !diagonal_pending && !result_valid) begin
        result_valid <= 1'b1;
      end
      if (result_valid && result_ready) begin
        result_valid <= 1'b0;
        finish_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid && picks == 4'd7) begin
      finish_count <= compute_count;
      finish_tag <= compute_tag;
      finish_position <= compute_position;
      finish_good <= compute_good;
      finish_active <= compute_active;
      finish_slot <= compute_slot;
      finish_order <= {pick_column, order};
      finish_users <= {compute_users[6*pick_column +: 6], layer_users};
      finish_saturation <= {1'b0, saturation};
      finish_age <= compute_age + age_step;
    end else begin
      if (root_valid && root_head == 3'd7) begin
        finish_saturation[7] <= root_saturated && finish_active[7];
      end
      if (finish_age != '1) begin
        finish_age <= finish_age + age_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish_busy && finish_root && finish_rates && !finish_formed) begin
      result_header <= {13'd0, group_rate, 4'd1, finish_slot, finish_count, !finish_good,
                        |finish_saturation, 3'd0, finish_position, finish_tag};
      result_layers <= {finish_saturation, finish_active, finish_users};
    end
  end

  // Check the latency of every group
  // Cycles in which the result writer refuses a result are not counted, because output back-pressure
  // delays every group behind it and no schedule can bound that.
  assign age_step = {8'd0, !(result_valid && !result_ready)};

  always_ff @(posedge clk) begin
    if (!rst && result_valid && result_ready) begin
      assert (finish_age <= 9'(LATENCY_LIMIT))
        else $error("gre_sequencer: group took %0d cycles from its first channel read", finish_age);
    end
  end

  // Pack off-diagonal entries, three words for every four entries
  always_ff @(posedge clk) begin
    if (start_group) begin
      entry_phase <= '0;
      entry_word <= 5'd8;
    end else if (entry_valid) begin
      entry_phase <= entry_phase + 2'd1;
      if (entry_phase != 2'd0) begin
        entry_word <= entry_word + 5'd1;
      end
      case (entry_phase)
        2'd0: entry_residual <= entry;
        2'd1: entry_residual <= {16'd0, entry[47:16]};
        2'd2: entry_residual <= {32'd0, entry[47:32]};
        default: entry_residual <= '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_pending <= 1'b0;
    end else if (entry_valid && entry_phase != 2'd0) begin
      entry_pending <= 1'b1;
    end else begin
      entry_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      entry_addr <= {compute_slot, entry_word};
      case (entry_phase)
        2'd1: entry_data <= {entry[15:0], entry_residual};
        2'd2: entry_data <= {entry[31:0], entry_residual[31:0]};
        default: entry_data <= {entry, entry_residual[15:0]};
      endcase
    end
  end

  // Pack diagonals, three words for eight entries
  always_ff @(posedge clk) begin
    if (rst) begin
      diagonal_pending <= 1'b0;
    end else if (root_valid && (root_head == 3'd2 || root_head == 3'd5 || root_head == 3'd7)) begin
      diagonal_pending <= 1'b1;
    end else if (!entry_pending) begin
      diagonal_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (root_valid) begin
      case (root_head)
        3'd0: diagonal_residual <= {32'd0, root_diagonal};
        3'd1: diagonal_residual <= {8'd0, root_diagonal, diagonal_residual[23:0]};
        3'd2: diagonal_residual <= {48'd0, root_diagonal[23:16]};
        3'd3: diagonal_residual <= {24'd0, root_diagonal, diagonal_residual[7:0]};
        3'd4: diagonal_residual <= {root_diagonal, diagonal_residual[31:0]};
        3'd5: diagonal_residual <= {40'd0, root_diagonal[23:8]};
        3'd6: diagonal_residual <= {16'd0, root_diagonal, diagonal_residual[15:0]};
        default: diagonal_residual <= '0;
      endcase
    end
    if (root_valid && (root_head == 3'd2 || root_head == 3'd5 || root_head == 3'd7)) begin
      case (root_head)
        3'd2: begin
          diagonal_addr <= {compute_slot, 5'd5};
          diagonal_data <= {root_diagonal[15:0], diagonal_residual[47:0]};
        end
        3'd5: begin
          diagonal_addr <= {compute_slot, 5'd6};
          diagonal_data <= {root_diagonal[7:0], diagonal_residual};
        end
        default: begin
          diagonal_addr <= {finish_slot, 5'd7};
          diagonal_data <= {root_diagonal, diagonal_residual[39:0]};
        end
      endcase
    end
  end

  // Write the words that wait for the last pivot and the rates
  always_comb begin
    finish_select = 3'd0;
    for (int word = 7; word >= 0; word--) begin
      if (finish_words[word] && (word >= 4 || finish_formed)) begin
        finish_select = 3'(word);
      end
    end
  end

  assign finish_write = finish_busy && !entry_pending && !diagonal_pending
                      && finish_words[finish_select] && (finish_select >= 3'd4 || finish_formed);

  always_comb begin
    case (finish_select)
      3'd0: begin
        finish_word = 5'd0;
        finish_data = {result_header[63:32], 8'd1, result_header[23:0]};
      end
      3'd1: begin
        finish_word = 5'd1;
        finish_data = result_layers;
      end
      3'd2: begin
        finish_word = 5'd2;
        finish_data = layer_rates[63:0];
      end
      3'd3: begin
        finish_word = 5'd3;
        finish_data = layer_rates[127:64];
      end
      3'd4: begin
        finish_word = 5'd4;
        finish_data = {40'd0, finish_order};
      end
      3'd5: begin
        finish_word = 5'd29;
        finish_data = '0;
      end
      3'd6: begin
        finish_word = 5'd30;
        finish_data = '0;
      end
      default: begin
        finish_word = 5'd31;
        finish_data = '0;
      end
    endcase
  end

  // Register the R-store port
  always_ff @(posedge clk) begin
    if (rst) begin
      rs_wr_en <= 1'b0;
    end else begin
      rs_wr_en <= entry_pending || diagonal_pending || finish_write;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_pending) begin
      rs_wr_addr <= entry_addr;
      rs_wr_data <= entry_data;
    end else if (diagonal_pending) begin
      rs_wr_addr <= diagonal_addr;
      rs_wr_data <= diagonal_data;
    end else begin
      rs_wr_addr <= {finish_slot, finish_word};
      rs_wr_data <= finish_data;
    end
  end

endmodule
