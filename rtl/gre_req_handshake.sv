// Readback request handshake
module gre_req_handshake (
  input  logic       clk_sched,
  input  logic       sched_rst,
  input  logic       rb_req_valid,
  input  logic [3:0] rb_req_slot,
  output logic       rb_req_ready,
  input  logic       clk_core,
  input  logic       core_rst,
  output logic       request_valid,
  output logic [3:0] request_slot,
  input  logic       request_done
);

  logic       valid_pin;
  logic [3:0] slot_pin;
  logic       ready_last;
  logic       accepted;
  logic       request_toggle;
  logic [3:0] slot_held;
  logic       done_toggle_synced;

  logic       request_toggle_synced;
  logic       done_toggle;

  // Register the request pins
  always_ff @(posedge clk_sched) begin
    slot_pin <= rb_req_slot;
  end

  always_ff @(posedge clk_sched) begin
    if (sched_rst) begin
      valid_pin <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      valid_pin <= rb_req_valid;
      ready_last <= rb_req_ready;
    end
  end

  assign accepted = valid_pin & ready_last;

  // Toggle the request and hold its slot
  always_ff @(posedge clk_sched) begin
    if (sched_rst) begin
      request_toggle <= 1'b0;
      slot_held <= '0;
    end else if (accepted) begin
      request_toggle <= ~request_toggle;
      slot_held <= slot_pin;
    end
  end

  // Drop ready on the transfer, raise it when the core answers
  // Ready falls on the edge that takes the transfer, so that a held rb_req_valid is taken once.
  always_ff @(posedge clk_sched) begin
    if (sched_rst) begin
      rb_req_ready <= 1'b0;
    end else begin
      rb_req_ready <= ~(rb_req_valid & rb_req_ready) & ~accepted & (request_toggle == done_toggle_synced);
    end
  end

  gre_sync u_done_sync (
    .clk (clk_sched),
    .rst (sched_rst),
    .d   (done_toggle),
    .q   (done_toggle_synced)
  );

  // Take the request in clk_core
  gre_sync u_request_sync (
    .clk (clk_core),
    .rst (core_rst),
    .d   (request_toggle),
    .q   (request_toggle_synced)
  );

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      request_valid <= 1'b0;
      request_slot <= '0;
      done_toggle <= 1'b0;
    end else if (request_valid) begin
      if (request_done) begin
        request_valid <= 1'b0;
        done_toggle <= ~done_toggle;
      end
    end else if (request_toggle_synced != done_toggle) begin
      request_valid <= 1'b1;
      request_slot <= slot_held;
    end
  end

endmodule
