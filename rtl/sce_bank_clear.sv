// Bank clear: every word of all eight banks after reset, and of the splat buffer on request.
module sce_bank_clear
  import sce_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      ctl_clear_start,
  input  logic                      ctl_buffer,
  output logic                      clear_valid,
  output logic                      clear_all,
  output logic                      clear_buffer,
  output logic [BANK_ADDR_BITS-1:0] clear_address,
  output logic                      ctl_clear_done
);

  logic requested;
  logic last_word;

  assign last_word = (clear_address == BANK_ADDR_BITS'(BANK_WORDS - 1));

  // The clear after reset starts while reset is still asserted, writing word 0 until it ends.
  // A start during that clear keeps all eight banks in it.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_valid <= 1'b1;
      clear_all <= 1'b1;
      requested <= 1'b0;
      clear_address <= '0;
      ctl_clear_done <= 1'b0;
    end else if (ctl_clear_start) begin
      clear_valid <= 1'b1;
      clear_all <= clear_all & clear_valid;
      requested <= 1'b1;
      clear_address <= '0;
      ctl_clear_done <= 1'b0;
    end else if (clear_valid) begin
      clear_address <= clear_address + BANK_ADDR_BITS'(1);
      ctl_clear_done <= 1'b0;

      if (last_word) begin
        clear_valid <= 1'b0;
        clear_all <= 1'b0;
        requested <= 1'b0;
        ctl_clear_done <= requested;
      end
    end else begin
      ctl_clear_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_clear_start) begin
      clear_buffer <= ctl_buffer;
    end
  end

endmodule
