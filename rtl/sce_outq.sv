// Output register of the corrected stream with a queue bypassed when empty.
module sce_outq
  import sce_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        new_valid,
  input  logic [33:0] new_data,       // {tlast, tuser, Q, I}
  input  logic        out_tready,
  output logic        out_tvalid,
  output logic [31:0] out_tdata,
  output logic        out_tuser,
  output logic        out_tlast,
  output logic        taken_q,        // a sample left in the previous cycle
  output logic        empty
);

  logic [33:0]            queue [OUTQ_DEPTH];
  logic [OUTQ_DEPTH-1:0]  entry_clk;
  logic [4:0]             read_pointer;
  logic [4:0]             write_pointer;
  logic                   queue_empty;
  logic [33:0]            head;
  logic                   taken;
  logic [33:0]            data_if_taken;
  logic                   load_if_taken;
  logic                   push_if_taken;
  logic                   load_if_held;
  logic                   push_if_held;
  logic                   load;
  logic [33:0]            out_data;

  // QUEUE
  // The new sample is written at the tail whether or not it is kept there,
  // so out_tready only steers the pointers and the output register.
  assign queue_empty = read_pointer == write_pointer;

  assign head = queue[read_pointer[3:0]];

  for (genvar e = 0; e < OUTQ_DEPTH; e++) begin : g_entry
    sce_clock_gate u_gate (
      .clk       (clk),
      .enable    (new_valid && (write_pointer[3:0] == 4'(e))),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [33:0] entry;

    always_ff @(posedge entry_clk[e]) begin
      entry <= new_data;
    end

    assign queue[e] = entry;
  end

  // CHOICES
  // Both outcomes of the handshake are formed from registers, and the
  // out_tready pin only selects between them, because its input delay
  // leaves little of the cycle.
  assign data_if_taken = queue_empty ? new_data : head;

  assign load_if_taken = !queue_empty || new_valid;

  assign push_if_taken = new_valid && !queue_empty;

  assign load_if_held = !out_tvalid && new_valid;

  assign push_if_held = new_valid && out_tvalid;

  assign taken = out_tvalid && out_tready;

  assign load = taken ? load_if_taken : load_if_held;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      out_tvalid <= 1'b0;
      out_data <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      taken_q <= 1'b0;
    end else begin
      out_tvalid <= taken ? load_if_taken : (out_tvalid || new_valid);
      if (load) begin
        out_data <= taken ? data_if_taken : new_data;
      end
      if (taken && !queue_empty) begin
        read_pointer <= read_pointer + 5'd1;
      end
      if (taken ? push_if_taken : push_if_held) begin
        write_pointer <= write_pointer + 5'd1;
      end
      taken_q <= taken;
    end
  end

  assign out_tdata = out_data[31:0];

  assign out_tuser = out_data[32];

  assign out_tlast = out_data[33];

  assign empty = queue_empty && !out_tvalid;

endmodule
