// Hardened partition of the scatter engine: two depth bins with their banks, splat, slice and blur.
module sce_part
  import sce_pkg::*;
(
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,
  input  logic         splat_valid,
  input  logic         splat_bin,
  input  logic [3:0]   splat_x,
  input  logic [3:0]   splat_y,
  input  logic [35:0]  splat_weight,
  input  logic [15:0]  splat_i,
  input  logic [15:0]  splat_q,
  input  logic         slice_valid,
  input  logic [3:0]   slice_x,
  input  logic [3:0]   slice_y,
  input  logic [35:0]  slice_weight,
  output logic         psum_valid,
  output logic [27:0]  psum_i,
  output logic [27:0]  psum_q,
  input  logic         ctl_buffer,
  input  logic         ctl_blur_start,
  input  logic         ctl_clear_start,
  output logic         ctl_blur_done,
  output logic         ctl_clear_done,
  output logic         ctl_idle,
  input  logic         cbus_select,
  input  logic         cbus_valid,
  input  logic         cbus_write,
  input  logic [12:0]  cbus_addr,
  input  logic [31:0]  cbus_wdata,
  output logic         cbus_rvalid,
  output logic [31:0]  cbus_rdata,
  input  logic [255:0] fsbus_in_data,
  input  logic [15:0]  fsbus_in_ctrl,
  output logic [255:0] fsbus_out_data,
  output logic [15:0]  fsbus_out_ctrl,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  localparam int SUM_BITS = ACC_BITS + COEF_BITS + 3;

  // RESETS
  logic core_reset;
  logic fab_reset;

  always_ff @(posedge core_clk) begin
    core_reset <= ~core_rst_n;
  end

  always_ff @(posedge fab_clk) begin
    fab_reset <= ~fab_rst_n;
  end

  // PASS-THROUGH
  sce_passthrough u_passthrough (
    .clk      (fab_clk),
    .reset    (fab_reset),
    .in_data  (fsbus_in_data),
    .in_ctrl  (fsbus_in_ctrl),
    .out_data (fsbus_out_data),
    .out_ctrl (fsbus_out_ctrl)
  );

  // SCAN
  // Chains are stitched after synthesis
  assign scan_out = '0;

  // BANK DATA REGISTERS
  logic [7:0][WORD_BITS-1:0] bank_data;

  // REGISTER BUS
  logic                           readback_valid;
  logic [2:0]                     readback_bank;
  logic [BANK_ADDR_BITS-1:0]      readback_address;
  logic [1:0][31:0]               weight_total;
  logic [1:0][3:0][COEF_BITS-1:0] blur_coefficient;
  logic [1:0][SHIFT_BITS-1:0]     blur_shift;
  logic                           regs_busy;

  sce_part_regs u_regs (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .cbus_select      (cbus_select),
    .cbus_valid       (cbus_valid),
    .cbus_write       (cbus_write),
    .cbus_addr        (cbus_addr),
    .cbus_wdata       (cbus_wdata),
    .cbus_rvalid      (cbus_rvalid),
    .cbus_rdata       (cbus_rdata),
    .readback_valid   (readback_valid),
    .readback_bank    (readback_bank),
    .readback_address (readback_address),
    .bank_data        (bank_data),
    .weight_total     (weight_total),
    .blur_coefficient (blur_coefficient),
    .blur_shift       (blur_shift),
    .busy             (regs_busy)
  );

  // BANK CLEAR
  logic                      clear_valid;
  logic                      clear_all;
  logic                      clear_buffer;
  logic [BANK_ADDR_BITS-1:0] clear_address;

  sce_bank_clear u_clear (
    .clk             (core_clk),
    .reset           (core_reset),
    .ctl_clear_start (ctl_clear_start),
    .ctl_buffer      (ctl_buffer),
    .clear_valid     (clear_valid),
    .clear_all       (clear_all),
    .clear_buffer    (clear_buffer),
    .clear_address   (clear_address),
    .ctl_clear_done  (ctl_clear_done)
  );

  // SPLAT
  logic                           splat_read_valid;
  logic                           splat_read_buffer;
  logic [3:0][BANK_ADDR_BITS-1:0] splat_read_address;
  logic                           splat_write_valid;
  logic                           splat_write_buffer;
  logic [3:0][BANK_ADDR_BITS-1:0] splat_write_address;
  logic [3:0][WORD_BITS-1:0]      splat_write_data;
  logic                           splat_busy;

  sce_splat u_splat (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .splat_valid   (splat_valid),
    .splat_bin     (splat_bin),
    .splat_x       (splat_x),
    .splat_y       (splat_y),
    .splat_weight  (splat_weight),
    .splat_i       (splat_i),
    .splat_q       (splat_q),
    .splat_buffer  (ctl_buffer),
    .bank_data     (bank_data),
    .read_valid    (splat_read_valid),
    .read_buffer   (splat_read_buffer),
    .read_address  (splat_read_address),
    .write_valid   (splat_write_valid),
    .write_buffer  (splat_write_buffer),
    .write_address (splat_write_address),
    .write_data    (splat_write_data),
    .busy          (splat_busy)
  );

  // SLICE
  logic                                slice_read_valid;
  logic                                slice_read_buffer;
  logic [3:0][BANK_ADDR_BITS-1:0]      slice_read_address;
  logic                                slice_lane_load;
  logic                                slice_lane_first;
  logic [MAC_LANES-1:0][ACC_BITS-1:0]  slice_lane_i;
  logic [MAC_LANES-1:0][ACC_BITS-1:0]  slice_lane_q;
  logic [MAC_LANES-1:0][COEF_BITS-1:0] slice_lane_coefficient;
  logic                                slice_take;
  logic                                slice_busy;

  sce_slice u_slice (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .slice_valid      (slice_valid),
    .slice_x          (slice_x),
    .slice_y          (slice_y),
    .slice_weight     (slice_weight),
    .slice_buffer     (~ctl_buffer),
    .bank_data        (bank_data),
    .read_valid       (slice_read_valid),
    .read_buffer      (slice_read_buffer),
    .read_address     (slice_read_address),
    .lane_load        (slice_lane_load),
    .lane_first       (slice_lane_first),
    .lane_i           (slice_lane_i),
    .lane_q           (slice_lane_q),
    .lane_coefficient (slice_lane_coefficient),
    .sum_take         (slice_take),
    .busy             (slice_busy)
  );

  // BLUR
  logic                                blur_buffer;
  logic                                blur_read_valid;
  logic [3:0]                          blur_read_mask;
  logic [BANK_ADDR_BITS-1:0]           blur_read_address;
  logic                                blur_write_valid;
  logic [1:0]                          blur_write_parity;
  logic [BANK_ADDR_BITS-1:0]           blur_write_address;
  logic [WORD_BITS-1:0]                blur_write_data;
  logic [MAC_LANES-1:0]                blur_lane_load;
  logic [MAC_LANES-1:0]                blur_lane_first;
  logic [MAC_LANES-1:0][ACC_BITS-1:0]  blur_lane_i;
  logic [MAC_LANES-1:0][ACC_BITS-1:0]  blur_lane_q;
  logic [MAC_LANES-1:0][COEF_BITS-1:0] blur_lane_coefficient;
  logic [MAC_LANES-1:0]                blur_take;
  logic [SHIFT_BITS-1:0]               blur_take_shift;
  logic [ACC_BITS-1:0]                 blur_result_i;
  logic [ACC_BITS-1:0]                 blur_result_q;
  logic                                blur_busy;

  sce_blur u_blur (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .ctl_blur_start   (ctl_blur_start),
    .ctl_buffer       (ctl_buffer),
    .ctl_blur_done    (ctl_blur_done),
    .busy             (blur_busy),
    .coefficient      (blur_coefficient),
    .shift            (blur_shift),
    .bank_data        (bank_data),
    .buffer           (blur_buffer),
    .read_valid       (blur_read_valid),
    .read_mask        (blur_read_mask),
    .read_address     (blur_read_address),
    .write_valid      (blur_write_valid),
    .write_parity     (blur_write_parity),
    .write_address    (blur_write_address),
    .write_data       (blur_write_data),
    .lane_load        (blur_lane_load),
    .lane_first       (blur_lane_first),
    .lane_i           (blur_lane_i),
    .lane_q           (blur_lane_q),
    .lane_coefficient (blur_lane_coefficient),
    .take             (blur_take),
    .take_shift       (blur_take_shift),
    .result_i         (blur_result_i),
    .result_q         (blur_result_q),
    .weight_total     (weight_total)
  );

  // MAC LANES
  // Slice and blur never use the lanes at once
  logic [MAC_LANES-1:0]                lane_load;
  logic [MAC_LANES-1:0]                lane_first;
  logic [MAC_LANES-1:0][ACC_BITS-1:0]  lane_i;
  logic [MAC_LANES-1:0][ACC_BITS-1:0]  lane_q;
  logic [MAC_LANES-1:0][COEF_BITS-1:0] lane_coefficient;
  logic [MAC_LANES-1:0][SUM_BITS-1:0]  accumulator_i_sum;
  logic [MAC_LANES-1:0][SUM_BITS-1:0]  accumulator_i_carry;
  logic [MAC_LANES-1:0][SUM_BITS-1:0]  accumulator_q_sum;
  logic [MAC_LANES-1:0][SUM_BITS-1:0]  accumulator_q_carry;

  always_comb begin
    for (int lane = 0; lane < MAC_LANES; lane++) begin
      lane_load[lane] = slice_lane_load | blur_lane_load[lane];

      if (slice_lane_load) begin
        lane_first[lane] = slice_lane_first;
        lane_i[lane] = slice_lane_i[lane];
        lane_q[lane] = slice_lane_q[lane];
        lane_coefficient[lane] = slice_lane_coefficient[lane];
      end else begin
        lane_first[lane] = blur_lane_first[lane];
        lane_i[lane] = blur_lane_i[lane];
        lane_q[lane] = blur_lane_q[lane];
        lane_coefficient[lane] = blur_lane_coefficient[lane];
      end
    end
  end

  for (genvar lane = 0; lane < MAC_LANES; lane++) begin : g_lane
    sce_mac_lane #(
      .SUM_BITS (SUM_BITS)
    ) u_lane (
      .clk                 (core_clk),
      .reset               (core_reset),
      .scan_en             (scan_en),
      .load                (lane_load[lane]),
      .first               (lane_first[lane]),
      .operand_i           (lane_i[lane]),
      .operand_q           (lane_q[lane]),
      .coefficient         (lane_coefficient[lane]),
      .accumulator_i_sum   (accumulator_i_sum[lane]),
      .accumulator_i_carry (accumulator_i_carry[lane]),
      .accumulator_q_sum   (accumulator_q_sum[lane]),
      .accumulator_q_carry (accumulator_q_carry[lane])
    );
  end

  // LANE SUM
  logic sum_busy;

  sce_lane_sum #(
    .SUM_BITS (SUM_BITS)
  ) u_lane_sum (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .accumulator_i_sum   (accumulator_i_sum),
    .accumulator_i_carry (accumulator_i_carry),
    .accumulator_q_sum   (accumulator_q_sum),
    .accumulator_q_carry (accumulator_q_carry),
    .slice_take          (slice_take),
    .blur_take           (blur_take),
    .blur_shift          (blur_take_shift),
    .psum_valid          (psum_valid),
    .psum_i              (psum_i),
    .psum_q              (psum_q),
    .blur_i              (blur_result_i),
    .blur_q              (blur_result_q),
    .busy                (sum_busy)
  );

  // BANK PORTS
  logic [7:0]                     ram_enable;
  logic [7:0]                     ram_write;
  logic [7:0][BANK_ADDR_BITS-1:0] ram_address;
  logic [7:0][WORD_BITS-1:0]      ram_wdata;
  logic [7:0][WORD_BITS-1:0]      ram_rdata;

  for (genvar bank = 0; bank < 8; bank++) begin : g_port
    sce_bank_port #(
      .BANK (bank)
    ) u_port (
      .clk                 (core_clk),
      .reset               (core_reset),
      .scan_en             (scan_en),
      .clear_valid         (clear_valid),
      .clear_all           (clear_all),
      .clear_buffer        (clear_buffer),
      .clear_address       (clear_address),
      .splat_write_valid   (splat_write_valid),
      .splat_write_buffer  (splat_write_buffer),
      .splat_write_address (splat_write_address[bank%4]),
      .splat_write_data    (splat_write_data[bank%4]),
      .splat_read_valid    (splat_read_valid),
      .splat_read_buffer   (splat_read_buffer),
      .splat_read_address  (splat_read_address[bank%4]),
      .slice_read_valid    (slice_read_valid),
      .slice_read_buffer   (slice_read_buffer),
      .slice_read_address  (slice_read_address[bank%4]),
      .blur_buffer         (blur_buffer),
      .blur_write_valid    (blur_write_valid),
      .blur_write_parity   (blur_write_parity),
      .blur_write_address  (blur_write_address),
      .blur_write_data     (blur_write_data),
      .blur_read_valid     (blur_read_valid),
      .blur_read_mask      (blur_read_mask),
      .blur_read_address   (blur_read_address),
      .readback_valid      (readback_valid),
      .readback_bank       (readback_bank),
      .readback_address    (readback_address),
      .ram_enable          (ram_enable[bank]),
      .ram_write           (ram_write[bank]),
      .ram_address         (ram_address[bank]),
      .ram_wdata           (ram_wdata[bank]),
      .ram_rdata           (ram_rdata[bank]),
      .data                (bank_data[bank])
    );
  end

  // BANKS
  // Bank 4f + r holds buffer f and parity r
  sce_bank_ram u_bank0 (
    .clk    (core_clk),
    .enable (ram_enable[0]),
    .write  (ram_write[0]),
    .addr   (ram_address[0]),
    .wdata  (ram_wdata[0]),
    .rdata  (ram_rdata[0])
  );

  sce_bank_ram u_bank1 (
    .clk    (core_clk),
    .enable (ram_enable[1]),
    .write  (ram_write[1]),
    .addr   (ram_address[1]),
    .wdata  (ram_wdata[1]),
    .rdata  (ram_rdata[1])
  );

  sce_bank_ram u_bank2 (
    .clk    (core_clk),
    .enable (ram_enable[2]),
    .write  (ram_write[2]),
    .addr   (ram_address[2]),
    .wdata  (ram_wdata[2]),
    .rdata  (ram_rdata[2])
  );

  sce_bank_ram u_bank3 (
    .clk    (core_clk),
    .enable (ram_enable[3]),
    .write  (ram_write[3]),
    .addr   (ram_address[3]),
    .wdata  (ram_wdata[3]),
    .rdata  (ram_rdata[3])
  );

  sce_bank_ram u_bank4 (
    .clk    (core_clk),
    .enable (ram_enable[4]),
    .write  (ram_write[4]),
    .addr   (ram_address[4]),
    .wdata  (ram_wdata[4]),
    .rdata  (ram_rdata[4])
  );

  sce_bank_ram u_bank5 (
    .clk    (core_clk),
    .enable (ram_enable[5]),
    .write  (ram_write[5]),
    .addr   (ram_address[5]),
    .wdata  (ram_wdata[5]),
    .rdata  (ram_rdata[5])
  );

  sce_bank_ram u_bank6 (
    .clk    (core_clk),
    .enable (ram_enable[6]),
    .write  (ram_write[6]),
    .addr   (ram_address[6]),
    .wdata  (ram_wdata[6]),
    .rdata  (ram_rdata[6])
  );

  sce_bank_ram u_bank7 (
    .clk    (core_clk),
    .enable (ram_enable[7]),
    .write  (ram_write[7]),
    .addr   (ram_address[7]),
    .wdata  (ram_wdata[7]),
    .rdata  (ram_rdata[7])
  );

  // IDLE
  // Requests at the pins count at once, so ctl_idle is low from the cycle after any arrives
  logic activity;

  assign activity = splat_valid | slice_valid | (cbus_valid & cbus_select) | ctl_blur_start | ctl_clear_start
                  | splat_busy | slice_busy | sum_busy | regs_busy | blur_busy | clear_valid;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ctl_idle <= 1'b0;
    end else begin
      ctl_idle <= ~activity;
    end
  end

endmodule
