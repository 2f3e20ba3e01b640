// R store and readback engine
module gre_rstore (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         rs_wr_en,
  input  logic [8:0]   rs_wr_addr,
  input  logic [63:0]  rs_wr_data,
  input  logic         open_request,
  input  logic [3:0]   open_slot,
  output logic         open_grant,
  input  logic         slot_complete,
  input  logic [3:0]   complete_slot,
  input  logic         request_valid,
  input  logic [3:0]   request_slot,
  output logic         request_done,
  input  logic         fifo_full,
  input  logic         fifo_almost_full,
  output logic         fifo_wr_en,
  output logic [128:0] fifo_wr_data
);

  logic [15:0] slot_open;
  logic [15:0] slot_valid;

  logic        gated_clk;
  logic        reading;
  logic [3:0]  read_slot;
  logic        read_zero;
  logic [3:0]  read_beat;
  logic        read_all_issued;
  logic        beat_pending;
  logic        beat_last;

  logic        start;
  logic        space;
  logic        issue;
  logic        write_lo;
  logic        write_hi;
  logic        read_banks;
  logic [7:0]  bank_addr;
  logic [63:0] rdata_lo;
  logic [63:0] rdata_hi;

  // Grant a slot that no readback holds
  assign open_grant = open_request & ~(reading & (read_slot == open_slot));

  // Track open and completed slots
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_open <= '0;
      slot_valid <= '0;
    end else begin
      for (int slot = 0; slot < 16; slot++) begin
        if (open_grant && open_slot == 4'(slot)) begin
          slot_open[slot] <= 1'b1;
        end else if (slot_complete && complete_slot == 4'(slot)) begin
          slot_open[slot] <= 1'b0;
        end
        if (slot_complete && complete_slot == 4'(slot)) begin
          slot_valid[slot] <= 1'b1;
        end
      end
    end
  end

  // Start a readback on a closed slot
  // A slot that the sequencer asks for in the same cycle goes to the sequencer, and the request waits for that group.
  assign start = request_valid & ~reading & ~slot_open[request_slot]
               & ~(open_request & (open_slot == request_slot));

  // Issue a beat when the FIFO has room on arrival
  // Engine writes own the banks, so a read waits out every write cycle.
  assign space = beat_pending ? ~fifo_almost_full : ~fifo_full;
  assign issue = reading & ~read_all_issued & ~rs_wr_en & space;

  // Gate the readback engine while idle
  gre_clock_gate u_gate (
    .clk         (clk),
    .enable      (request_valid | reading | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_slot <= '0;
      read_zero <= 1'b0;
      read_beat <= '0;
      read_all_issued <= 1'b0;
      beat_pending <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      if (start) begin
        reading <= 1'b1;
        read_slot <= request_slot;
        read_zero <= ~slot_valid[request_slot];
        read_beat <= '0;
        read_all_issued <= 1'b0;
      end else if (request_done) begin
        reading <= 1'b0;
      end
      if (issue) begin
        read_beat <= read_beat + 4'd1;
        read_all_issued <= &read_beat;
      end
      beat_pending <= issue;
      beat_last <= issue & (&read_beat);
    end
  end

  // Share the banks between writes and readback
  assign write_lo = rs_wr_en & ~rs_wr_addr[0];
  assign write_hi = rs_wr_en & rs_wr_addr[0];
  assign read_banks = issue & ~read_zero;
  assign bank_addr = rs_wr_en ? rs_wr_addr[8:1] : {read_slot, read_beat};

  gre_sram_256x64 u_bank_lo (
    .clk   (clk),
    .ce    (write_lo | read_banks),
    .we    (write_lo),
    .addr  (bank_addr),
    .wdata (rs_wr_data),
    .rdata (rdata_lo)
  );

  gre_sram_256x64 u_bank_hi (
    .clk   (clk),
    .ce    (write_hi | read_banks),
    .we    (write_hi),
    .addr  (bank_addr),
    .wdata (rs_wr_data),
    .rdata (rdata_hi)
  );

  // Push the beat read in the previous cycle
  // A slot that never completed reads as zeros without touching the banks.
  assign fifo_wr_en = beat_pending;
  assign fifo_wr_data = {beat_last, read_zero ? 128'd0 : {rdata_hi, rdata_lo}};
  assign request_done = beat_pending & beat_last;

endmodule
