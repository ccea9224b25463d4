// AHB-Lite configuration slave

module amo_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        hreset_core_n,
  input  logic        core_reset_hclk,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        core_busy,
  input  logic [31:0] count_read_data,
  output logic        count_read_req,
  output logic [5:0]  count_read_addr,
  output logic        req_enable,
  output logic        count_enable,
  output logic        count_clear
);

  // register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_CTRL_CORE   = 12'h00C;
  localparam logic [11:0] ADDR_COUNT_CLEAR = 12'h010;
  localparam logic [11:0] ADDR_COUNT_FIRST = 12'h100;
  localparam logic [11:0] ADDR_COUNT_LAST  = 12'h120;

  localparam logic [31:0] ID_VALUE   = 32'h414D_4F01;
  localparam logic [1:0]  CTRL_RESET = 2'b11;
  localparam logic [2:0]  SIZE_WORD  = 3'b010;

  // core-domain operations carried by the handshake
  typedef enum logic [1:0] {
    OP_WRITE_CTRL,
    OP_CLEAR,
    OP_READ_CTRL,
    OP_READ_COUNT
  } core_op_t;

  // data phase states
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_START,
    STATE_WAIT,
    STATE_ERROR
  } state_t;

  // hclk side
  state_t      state;
  logic        access;
  logic        decode_error;
  logic        decode_core;
  core_op_t    decode_op;
  logic [31:0] local_read_data;
  core_op_t    access_op;
  logic [5:0]  access_index;
  logic [1:0]  ctrl;
  logic        core_busy_hclk;
  logic        request_toggle;
  logic        request_start;
  core_op_t    request_op;
  logic [5:0]  request_index;
  logic [1:0]  request_data;
  logic        acknowledge_hclk;
  logic        handshake_busy;

  // core side
  logic        request_core;
  logic        core_run;
  logic        request_armed;
  logic        request_new;
  logic        acknowledge_toggle;
  logic        count_read_capture;
  logic [31:0] read_data;
  logic [1:0]  ctrl_core;
  logic        core_busy_sample;
  logic        read_load;
  logic        read_clk;

  // Ignore burst, protection, lock and SEQ, because every register is a single word.
  logic unused_inputs;
  assign unused_inputs = &{1'b0, ahb_htrans[0], ahb_hburst, ahb_hprot, ahb_hmastlock, ahb_hwdata[31:2]};

  // sample the address phase
  assign access = ahb_hsel && ahb_htrans[1] && ahb_hready && state == STATE_IDLE;

  // decode the address phase
  always_comb begin
    decode_error = 1'b0;
    decode_core = 1'b0;
    decode_op = OP_READ_COUNT;
    local_read_data = '0;
    if (ahb_hsize != SIZE_WORD) begin
      decode_error = 1'b1;
    end else if (ahb_haddr == ADDR_ID) begin
      decode_error = ahb_hwrite;
      local_read_data = ID_VALUE;
    end else if (ahb_haddr == ADDR_CTRL) begin
      decode_core = ahb_hwrite;
      decode_op = OP_WRITE_CTRL;
      local_read_data = {30'b0, ctrl};
    end else if (ahb_haddr == ADDR_STATUS) begin
      decode_error = ahb_hwrite;
      local_read_data = {30'b0, handshake_busy, core_busy_hclk};
    end else if (ahb_haddr == ADDR_CTRL_CORE) begin
      decode_error = ahb_hwrite;
      decode_core = !ahb_hwrite;
      decode_op = OP_READ_CTRL;
    end else if (ahb_haddr == ADDR_COUNT_CLEAR) begin
      decode_core = ahb_hwrite;
      decode_op = OP_CLEAR;
    end else if (ahb_haddr >= ADDR_COUNT_FIRST && ahb_haddr <= ADDR_COUNT_LAST && ahb_haddr[1:0] == 2'b00) begin
      decode_error = ahb_hwrite;
      decode_core = !ahb_hwrite;
    end else begin
      decode_error = 1'b1;
    end
  end

  // run the data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= STATE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      ctrl <= CTRL_RESET;
    end else begin
      unique case (state)
        STATE_IDLE: begin
          ahb_hresp <= 1'b0;
          if (access) begin
            ahb_hrdata <= '0;
            if (decode_error) begin
              state <= STATE_ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end else if (decode_core) begin
              state <= STATE_START;
              ahb_hreadyout <= 1'b0;
            end else begin
              ahb_hrdata <= local_read_data;
            end
          end
        end
        STATE_START: begin
          if (core_reset_hclk) begin
            state <= STATE_ERROR;
            ahb_hresp <= 1'b1;
          end else if (!handshake_busy) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (core_reset_hclk) begin
            state <= STATE_ERROR;
            ahb_hresp <= 1'b1;
          end else if (!handshake_busy) begin
            state <= STATE_IDLE;
            ahb_hreadyout <= 1'b1;
            if (request_op == OP_READ_CTRL || request_op == OP_READ_COUNT) begin
              ahb_hrdata <= read_data;
            end
            if (request_op == OP_WRITE_CTRL) begin
              ctrl <= request_data;
            end
          end
        end
        STATE_ERROR: begin
          state <= STATE_IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // hold the decoded access
  always_ff @(posedge hclk) begin
    if (access && decode_core) begin
      access_op <= decode_op;
      access_index <= ahb_haddr[7:2];
    end
  end

  // start the request toggle
  // Clear the toggle in either reset, as the acknowledge is cleared in the core domain.
  assign handshake_busy = request_toggle != acknowledge_hclk;
  assign request_start = hresetn && state == STATE_START && !core_reset_hclk && !handshake_busy;

  always_ff @(posedge hclk) begin
    if (!hresetn || core_reset_hclk) begin
      request_toggle <= 1'b0;
    end else if (request_start) begin
      request_toggle <= !request_toggle;
    end
  end

  // hold request data for the core
  // Take write data in the data phase. It stays put until the next request starts.
  always_ff @(posedge hclk) begin
    if (request_start) begin
      request_op <= access_op;
      request_index <= access_index;
      request_data <= ahb_hwdata[1:0];
    end
  end

  // bring the acknowledge and the busy flag to hclk
  synchronizer u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_hclk)
  );

  synchronizer u_core_busy_sync (
    .clk (hclk),
    .d   (core_busy_sample),
    .q   (core_busy_hclk)
  );

  // bring the request toggle to core_clk
  synchronizer u_request_sync (
    .clk (core_clk),
    .d   (request_toggle),
    .q   (request_core)
  );

  // detect a new request
  // After a core reset, requests are taken only once the toggle has been seen low. A request toggled
  // before the reset may still be on its way, and its access has already ended with ERROR.
  assign core_run = core_rst_n && hreset_core_n;
  assign request_new = core_run && request_armed && request_core != acknowledge_toggle &&
                       !count_read_req && !count_read_capture;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_armed <= 1'b0;
    end else if (!request_core) begin
      request_armed <= 1'b1;
    end
  end

  // return the acknowledge toggle
  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      acknowledge_toggle <= 1'b0;
    end else if ((request_new && request_op != OP_READ_COUNT) || count_read_capture) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // read a counter
  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      count_read_req <= 1'b0;
      count_read_capture <= 1'b0;
    end else begin
      count_read_req <= request_new && request_op == OP_READ_COUNT;
      count_read_capture <= count_read_req;
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_new) begin
      count_read_addr <= request_index;
    end
  end

  // hold read data for hclk
  assign read_load = (request_new && request_op == OP_READ_CTRL) || count_read_capture;

  clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= count_read_capture ? count_read_data : {30'b0, ctrl_core};
  end

  // update the core copy of CTRL
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ctrl_core <= CTRL_RESET;
    end else if (request_new && request_op == OP_WRITE_CTRL) begin
      ctrl_core <= request_data;
    end
  end

  assign req_enable = ctrl_core[0];
  assign count_enable = ctrl_core[1];

  // pulse the counter clear
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_clear <= 1'b0;
    end else begin
      count_clear <= request_new && request_op == OP_CLEAR && request_data[0];
    end
  end

  // register the busy flag before it crosses
  always_ff @(posedge core_clk) begin
    core_busy_sample <= core_busy;
  end

endmodule
