// Register port handshake and access engine.
module sce_regport
  import sce_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      cfg_clk,
  input  logic                      reset,            // registered core reset
  input  logic                      core_rst_sync_n,  // core synchroniser output, cleared asynchronously
  input  logic                      cfg_rst_sync_n,   // cfg synchroniser output, cleared asynchronously
  input  logic                      scan_en,

  // PORT
  input  logic                      reg_req,
  output logic                      reg_ack,
  input  logic                      reg_we,
  input  logic [15:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic [31:0]               reg_rdata,

  // REGISTER FILE
  output logic                      file_write,
  output logic [3:0]                file_index,
  output logic [31:0]               file_wdata,
  input  logic [31:0]               file_rdata,
  input  logic                      file_busy,

  // PARTITION BUS
  output logic                      cbus_start,
  output logic [1:0]                cbus_part,
  output logic                      cbus_write,
  output logic [CBUS_ADDR_BITS-1:0] cbus_addr,
  output logic [31:0]               cbus_wdata,
  input  logic                      cbus_done,
  input  logic [31:0]               cbus_rdata,

  // BANK READ GUARD
  input  logic                      idle,
  output logic                      bank_hold
);

  typedef enum logic [2:0] {
    WAIT_REQUEST,
    DECODE,
    DIVIDE,
    HOLD,
    PARTITION,
    ACKNOWLEDGE
  } state_t;

  localparam logic [2:0] HOLD_CYCLES = 3'd4;

  state_t      state;
  logic        port_reset;
  logic        reset_seen;
  logic        request_held;
  logic        link_reset;
  logic        core_ready_cfg;
  logic        pending;
  logic        acknowledge;
  logic        issue;
  logic        link_request;
  logic        link_return;
  logic        link_free;
  logic        link_done;
  logic        field_clk;
  logic        field_we;
  logic [15:0] field_addr;
  logic [31:0] field_wdata;
  logic        result_clk;
  logic        request;
  logic        done;
  logic        done_cfg;
  logic        capture;
  logic        capture_clk;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        is_file;
  logic        is_cell_size;
  logic        is_blur;
  logic        is_weight;
  logic        is_bank;
  logic [1:0]  part;
  logic [CBUS_ADDR_BITS-1:0] local_addr;
  logic [4:0]  blur_offset;
  logic [2:0]  hold_count;
  logic        read_load;
  logic [31:0] read_next;
  logic [31:0] read_data;
  logic        read_clk;

  // CFG RESETS
  // The port side is cleared by a cfg reset, from the synchroniser output
  // itself so that the port takes nothing at the first edge after the pin
  // falls. The link to the core side is cleared by a core reset instead, so
  // that an access that the core is still serving after a cfg reset is
  // finished and returns before the next one is passed on.
  assign port_reset = !cfg_rst_sync_n;

  always_ff @(posedge cfg_clk) begin
    reset_seen <= port_reset;
  end

  // A request still high at the first edge of a cfg reset may already have
  // been served or acknowledged, and the host may lower it at any time. It
  // is not taken until reg_req has been seen low, so that no later
  // acknowledge can answer it.
  always_ff @(posedge cfg_clk) begin
    if (!reg_req) begin
      request_held <= 1'b0;
    end else if (port_reset && !reset_seen) begin
      request_held <= 1'b1;
    end
  end

  sce_sync u_link_reset_sync (
    .clk      (cfg_clk),
    .async_in (core_rst_sync_n),
    .sync_out (core_ready_cfg)
  );

  assign link_reset = !core_ready_cfg;

  // PORT HANDSHAKE
  // The request and its fields are inputs on cfg_clk. A request is taken
  // once the link is free, and acknowledged only after its own access.
  assign link_free = !link_request && !link_return && !link_reset && !done_cfg;

  assign issue = reg_req && !request_held && !port_reset && !pending && !acknowledge && link_free;

  always_ff @(posedge cfg_clk) begin
    if (port_reset) begin
      pending <= 1'b0;
      acknowledge <= 1'b0;
    end else if (issue) begin
      pending <= 1'b1;
    end else if (pending && link_done) begin
      pending <= 1'b0;
      acknowledge <= 1'b1;
    end else if (acknowledge && !reg_req) begin
      acknowledge <= 1'b0;
    end
  end

  assign reg_ack = acknowledge & cfg_rst_sync_n;

  // Not opened by the cfg reset. The core side may still be taking the
  // fields of an access that it serves across that reset.
  sce_clock_gate u_field_gate (
    .clk       (cfg_clk),
    .enable    (issue),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (field_clk)
  );

  always_ff @(posedge field_clk) begin
    field_we <= reg_we;
    field_addr <= reg_addr;
    field_wdata <= reg_wdata;
  end

  // LINK TO THE CORE SIDE
  // A four-phase handshake of its own. A request dropped by a core reset
  // is raised again while the port still waits for it.
  always_ff @(posedge cfg_clk) begin
    if (link_reset) begin
      link_request <= 1'b0;
      link_return <= 1'b0;
    end else if (link_request) begin
      if (done_cfg) begin
        link_request <= 1'b0;
        link_return <= 1'b1;
      end
    end else if (link_return) begin
      if (!done_cfg) begin
        link_return <= 1'b0;
      end
    end else if ((issue || pending) && !port_reset && !done_cfg) begin
      link_request <= 1'b1;
    end
  end

  assign link_done = link_request && done_cfg && !link_reset;

  sce_sync u_request_sync (
    .clk      (core_clk),
    .async_in (link_request),
    .sync_out (request)
  );

  sce_sync u_done_sync (
    .clk      (cfg_clk),
    .async_in (done),
    .sync_out (done_cfg)
  );

  // READ RESULT
  sce_clock_gate u_result_gate (
    .clk       (cfg_clk),
    .enable    (pending && link_done),
    .reset     (port_reset),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (port_reset) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_data;
    end
  end

  // CORE CAPTURE
  // The fields are held from the issue until the link has returned, so
  // they are settled once the synchronised request is seen.
  assign capture = (state == WAIT_REQUEST) && request && !done;

  sce_clock_gate u_capture_gate (
    .clk       (core_clk),
    .enable    (capture),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (reset) begin
      access_we <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      access_we <= field_we;
      access_addr <= field_addr;
      access_wdata <= field_wdata;
    end
  end

  // ADDRESS DECODE
  assign is_file = (access_addr[15:4] == 12'd0) && (access_addr[3:0] <= 4'hA);

  assign is_cell_size = access_addr == REG_CELL_SIZE;

  // BLUR_COEF_LO, BLUR_COEF_HI and BLUR_SHIFT of bins 0 to 7, every fourth index unused
  assign is_blur = (access_addr >= REG_BLUR_BASE) && (access_addr < REG_BLUR_BASE + 16'd32) && (access_addr[1:0] != 2'd3);

  assign is_weight = access_addr[15:3] == REG_WEIGHT_BASE[15:3];

  assign is_bank = access_addr[15:13] == REG_BANK_BASE[15:13];

  assign blur_offset = 5'(access_addr - REG_BLUR_BASE);

  always_comb begin
    part = access_addr[2:1];
    local_addr = PREG_WEIGHT_BASE | CBUS_ADDR_BITS'(access_addr[0]);
    if (is_blur) begin
      part = blur_offset[4:3];
      local_addr = CBUS_ADDR_BITS'(blur_offset[2:0]);
    end else if (is_bank) begin
      part = access_addr[12:11];
      local_addr = PREG_BANK_BASE | CBUS_ADDR_BITS'(access_addr[10:0]);
    end
  end

  // REGISTER FILE ACCESS
  assign file_write = (state == DECODE) && is_file && access_we;

  assign file_index = access_addr[3:0];

  assign file_wdata = access_wdata;

  // PARTITION ACCESS
  always_comb begin
    cbus_start = 1'b0;
    if (state == DECODE) begin
      cbus_start = is_blur || (is_weight && !access_we);
    end else if (state == HOLD) begin
      cbus_start = (hold_count == 3'd0) && idle;
    end
  end

  assign cbus_part = part;

  assign cbus_write = access_we;

  assign cbus_addr = local_addr;

  assign cbus_wdata = access_wdata;

  // ACCESS SEQUENCE
  always_ff @(posedge core_clk) begin
    if (reset) begin
      state <= WAIT_REQUEST;
      done <= 1'b0;
      bank_hold <= 1'b0;
      hold_count <= '0;
    end else begin
      case (state)
        WAIT_REQUEST: begin
          if (capture) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (is_file && access_we && is_cell_size) begin
            state <= DIVIDE;
          end else if (cbus_start) begin
            state <= PARTITION;
          end else if (is_bank && !access_we && idle) begin
            // Close both stream ports and look at IDLE again once a sample
            // accepted before the ports closed would have cleared it.
            state <= HOLD;
            bank_hold <= 1'b1;
            hold_count <= HOLD_CYCLES;
          end else begin
            state <= ACKNOWLEDGE;
            done <= 1'b1;
          end
        end

        DIVIDE: begin
          if (!file_busy) begin
            state <= ACKNOWLEDGE;
            done <= 1'b1;
          end
        end

        HOLD: begin
          if (hold_count != 3'd0) begin
            hold_count <= hold_count - 3'd1;
          end else if (idle) begin
            state <= PARTITION;
          end else begin
            state <= ACKNOWLEDGE;
            done <= 1'b1;
            bank_hold <= 1'b0;
          end
        end

        PARTITION: begin
          if (cbus_done) begin
            state <= ACKNOWLEDGE;
            done <= 1'b1;
            bank_hold <= 1'b0;
          end
        end

        ACKNOWLEDGE: begin
          if (!request) begin
            state <= WAIT_REQUEST;
            done <= 1'b0;
          end
        end

        default: begin
          state <= WAIT_REQUEST;
          done <= 1'b0;
        end
      endcase
    end
  end

  // READ DATA
  always_comb begin
    read_load = 1'b0;
    read_next = '0;
    if (state == DECODE) begin
      read_load = !cbus_start && !(is_bank && !access_we && idle);
      if (is_file && !access_we) begin
        read_next = file_rdata;
      end
    end else if (state == HOLD) begin
      read_load = (hold_count == 3'd0) && !idle;
    end else if (state == PARTITION) begin
      read_load = cbus_done;
      if (!access_we) begin
        read_next = cbus_rdata;
      end
    end
  end

  // Not opened by the core reset. The result must outlast a core reset
  // that falls while its done flag is still crossing to cfg_clk.
  sce_clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (read_load),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_next;
  end

endmodule
