// AXI4-Lite slave with the top configuration registers and the clk_cfg side of the core bridge.
module eoc_config_slave (
  input  logic        clk_cfg,
  input  logic        cfg_reset_n,
  input  logic        core_reset_n,   // clk_core status, sampled as a timed path
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,  // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_araddr,  // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        request,        // held for one clk_cfg cycle
  output logic        request_write,
  output logic [2:0]  request_target,
  output logic [5:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic [31:0] return_data,
  output logic        return_wait     // a core read waits for return_data
);

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [1:0]  RESP_DECERR = 2'b11;
  localparam logic [31:0] ID_VALUE    = 32'h454F_4331;

  // Five clk_cfg cycles cover the relays out, the register read and the
  // return stages back, with one clk_core cycle to spare.
  localparam logic [2:0]  WAIT_CYCLES = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    CORE_WAIT,
    RESPONSE
  } state_t;

  state_t      state_q;
  logic [2:0]  wait_q;
  logic        reset_seen_q;
  logic [31:0] scratch_q;
  logic [1:0]  resp_q;

  // ADDRESS DECODE
  logic [11:2] address;
  logic        is_write;
  logic        config_hit;
  logic        core_hit;
  logic        partition_hit;
  logic [31:0] config_data;

  assign is_write      = state_q == WRITE_ACCEPT;
  assign address       = is_write ? s_axil_awaddr[11:2] : s_axil_araddr[11:2];
  assign config_hit    = address[11:4] == 8'h00 && address[3:2] != 2'b11;
  assign core_hit      = address[11:4] == 8'h10 && address[3:2] != 2'b11;
  assign partition_hit = address[11:10] == 2'b01;

  always_comb begin
    case (address[3:2])
      2'd0:    config_data = ID_VALUE;
      2'd1:    config_data = scratch_q;
      default: config_data = {31'd0, !core_reset_n};
    endcase
  end

  // CONTROL
  always_ff @(posedge clk_cfg or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      state_q         <= IDLE;
      s_axil_awready  <= 1'b0;
      s_axil_wready   <= 1'b0;
      s_axil_arready  <= 1'b0;
      s_axil_bvalid   <= 1'b0;
      s_axil_rvalid   <= 1'b0;
      s_axil_rdata    <= 32'd0;
      resp_q          <= RESP_OKAY;
      scratch_q       <= 32'd0;
      wait_q          <= 3'd0;
      reset_seen_q    <= 1'b0;
      request         <= 1'b0;
      request_write   <= 1'b0;
      request_target  <= 3'd0;
      request_address <= 6'd0;
      request_wdata   <= 32'd0;
    end else begin
      case (state_q)
        IDLE: begin
          // A write whose address is pending goes first, even if the read
          // arrived earlier, and waits for its data.
          if (s_axil_awvalid) begin
            if (s_axil_wvalid) begin
              s_axil_awready <= 1'b1;
              s_axil_wready  <= 1'b1;
              state_q        <= WRITE_ACCEPT;
            end
          end else if (s_axil_arvalid) begin
            s_axil_arready <= 1'b1;
            state_q        <= READ_ACCEPT;
          end
        end

        WRITE_ACCEPT, READ_ACCEPT: begin
          s_axil_awready <= 1'b0;
          s_axil_wready  <= 1'b0;
          s_axil_arready <= 1'b0;
          // The valids fall before the handshake only when the master is
          // reset. The access is then dropped without any effect.
          if (is_write ? !(s_axil_awvalid && s_axil_wvalid) : !s_axil_arvalid) begin
            state_q <= IDLE;
          end else if (config_hit) begin
            if (is_write && address[3:2] == 2'd1) begin
              scratch_q <= s_axil_wdata;
            end
            resp_q        <= RESP_OKAY;
            s_axil_rdata  <= is_write ? 32'd0 : config_data;
            s_axil_bvalid <= is_write;
            s_axil_rvalid <= !is_write;
            state_q       <= RESPONSE;
          end else if ((core_hit || partition_hit) && core_reset_n) begin
            request         <= 1'b1;
            request_write   <= is_write;
            request_target  <= partition_hit ? {1'b0, address[9:8]} : 3'd4;
            request_address <= address[7:2];
            request_wdata   <= s_axil_wdata;
            wait_q          <= WAIT_CYCLES;
            reset_seen_q    <= 1'b0;
            state_q         <= CORE_WAIT;
          end else begin
            resp_q        <= (core_hit || partition_hit) ? RESP_SLVERR : RESP_DECERR;
            s_axil_rdata  <= 32'd0;
            s_axil_bvalid <= is_write;
            s_axil_rvalid <= !is_write;
            state_q       <= RESPONSE;
          end
        end

        CORE_WAIT: begin
          request      <= 1'b0;
          reset_seen_q <= reset_seen_q || !core_reset_n;
          if (wait_q == 3'd0) begin
            if (reset_seen_q || !core_reset_n) begin
              resp_q       <= RESP_SLVERR;
              s_axil_rdata <= 32'd0;
            end else begin
              resp_q       <= RESP_OKAY;
              s_axil_rdata <= request_write ? 32'd0 : return_data;
            end
            s_axil_bvalid <= request_write;
            s_axil_rvalid <= !request_write;
            state_q       <= RESPONSE;
          end else begin
            wait_q <= wait_q - 3'd1;
          end
        end

        RESPONSE: begin
          if (s_axil_bvalid && s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
            state_q       <= IDLE;
          end
          if (s_axil_rvalid && s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
            state_q       <= IDLE;
          end
        end

        default: state_q <= IDLE;
      endcase
    end
  end

  assign s_axil_bresp = resp_q;
  assign s_axil_rresp = resp_q;

  // The relays' return stages load only while this is high.
  assign return_wait = state_q == CORE_WAIT && !request_write;

endmodule
