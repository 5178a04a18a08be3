// ============================================================================
// pca_axi_regs.sv : AXI4-Lite slave and configuration registers
// ============================================================================
module pca_axi_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        core_active,
  input  logic        core_rst_n,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [3:0]  cfg_enable,
  output logic [2:0]  cfg_alpha,
  output logic [7:0]  cfg_cpi_count,
  output logic [4:0]  cfg_pwr_shift,
  output logic [4:0]  cfg_rpt_shift,
  output logic        clear_strobe,
  output logic [3:0]  clear_mask,
  output logic        w1c_strobe,
  output logic [11:0] w1c_mask,
  input  logic [11:0] status,
  input  logic [15:0] results,
  input  logic [15:0] pulses [4],
  input  logic [15:0] drops [4],
  input  logic [8:0]  interval [4]
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [31:0] ID_VALUE = 32'h5043_4101;

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CTRL    = 12'h004;
  localparam logic [11:0] ADDR_CLEAR   = 12'h008;
  localparam logic [11:0] ADDR_ALPHA   = 12'h00C;
  localparam logic [11:0] ADDR_ACCUM   = 12'h010;
  localparam logic [11:0] ADDR_STATUS  = 12'h014;
  localparam logic [11:0] ADDR_RESULTS = 12'h018;
  localparam logic [11:0] ADDR_CHANNEL = 12'h020;
  localparam logic [11:0] ADDR_END     = 12'h060;

  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  // ==========================================================================
  // Port readiness
  // ==========================================================================
  // The ready outputs stay low while the core is in reset. core_active falls
  // before the core reset asserts, and core_released rises only after the
  // core reset has been released.
  logic core_released;
  logic open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_released <= 1'b0;
    end else begin
      core_released <= core_rst_n;
    end
  end

  assign open = core_active && core_released;

  // ==========================================================================
  // Write channel
  // ==========================================================================
  logic        address_handshake;
  logic        data_handshake;
  logic        response_handshake;
  logic        address_full;
  logic        data_full;
  logic [11:0] write_address;
  logic [20:0] write_data;
  logic [3:0]  write_strobe;
  logic        commit;
  logic        address_full_next;
  logic        data_full_next;
  logic        bvalid_next;

  assign address_handshake  = axi_awvalid && axi_awready;
  assign data_handshake     = axi_wvalid && axi_wready;
  assign response_handshake = axi_bvalid && axi_bready;
  assign commit             = address_full && data_full && !axi_bvalid;

  assign address_full_next = address_handshake || (address_full && !commit);
  assign data_full_next    = data_handshake || (data_full && !commit);
  assign bvalid_next       = commit || (axi_bvalid && !response_handshake);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_full  <= 1'b0;
      data_full     <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
      write_strobe  <= '0;
    end else begin
      address_full <= address_full_next;
      data_full    <= data_full_next;
      if (address_handshake) begin
        write_address <= axi_awaddr;
      end
      if (data_handshake) begin
        write_data   <= axi_wdata[20:0];
        write_strobe <= axi_wstrb;
      end
    end
  end

  // Output registers
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_bvalid  <= 1'b0;
    end else begin
      axi_bvalid  <= bvalid_next;
      axi_awready <= open && !address_full_next && !bvalid_next;
      axi_wready  <= open && !data_full_next && !bvalid_next;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  // Byte lanes whose strobe is low are left as they are, and command bits in
  // such lanes read as 0.
  logic [11:0] write_word;
  logic [11:0] lane_data;
  logic        gclk;

  assign write_word = write_address & 12'hFFC;
  assign lane_data  = {write_strobe[1] ? write_data[11:8] : 4'd0,
                       write_strobe[0] ? write_data[7:0]  : 8'd0};

  // Clock gate
  pca_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || commit),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable    <= '0;
      cfg_alpha     <= 3'd3;
      cfg_cpi_count <= 8'd1;
      cfg_pwr_shift <= '0;
      cfg_rpt_shift <= '0;
    end else if (commit) begin
      if ((write_word == ADDR_CTRL) && write_strobe[0]) begin
        cfg_enable <= write_data[3:0];
      end
      if ((write_word == ADDR_ALPHA) && write_strobe[0]) begin
        cfg_alpha <= write_data[2:0];
      end
      if ((write_word == ADDR_ACCUM) && write_strobe[0]) begin
        cfg_cpi_count <= write_data[7:0];
      end
      if ((write_word == ADDR_ACCUM) && write_strobe[1]) begin
        cfg_pwr_shift <= write_data[12:8];
      end
      if ((write_word == ADDR_ACCUM) && write_strobe[2]) begin
        cfg_rpt_shift <= write_data[20:16];
      end
    end
  end

  // Commands, one cfg_clk cycle each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_strobe <= 1'b0;
      clear_mask   <= '0;
      w1c_strobe   <= 1'b0;
      w1c_mask     <= '0;
    end else begin
      clear_strobe <= commit && (write_word == ADDR_CLEAR);
      w1c_strobe   <= commit && (write_word == ADDR_STATUS);
      if (commit) begin
        clear_mask <= lane_data[3:0];
        w1c_mask   <= lane_data[11:0];
      end
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================
  // A read takes its data one cycle after its address is accepted, at the
  // edge where a write accepted in the same cycle commits, so the read
  // returns the value from before that write.
  logic        read_handshake;
  logic        result_handshake;
  logic        read_full;
  logic [11:0] read_address;
  logic        read_full_next;
  logic        rvalid_next;
  logic [31:0] read_value;
  logic [3:0]  channel_offset;

  assign read_handshake   = axi_arvalid && axi_arready;
  assign result_handshake = axi_rvalid && axi_rready;
  assign read_full_next   = read_handshake;
  assign rvalid_next      = read_full || (axi_rvalid && !result_handshake);

  assign channel_offset = read_address[5:2] - ADDR_CHANNEL[5:2];

  always_comb begin
    read_value = '0;
    case (read_address & 12'hFFC)
      ADDR_ID      : read_value = ID_VALUE;
      ADDR_CTRL    : read_value = {28'd0, cfg_enable};
      ADDR_ALPHA   : read_value = {29'd0, cfg_alpha};
      ADDR_ACCUM   : read_value = {11'd0, cfg_rpt_shift, 3'd0, cfg_pwr_shift, cfg_cpi_count};
      ADDR_STATUS  : read_value = {20'd0, status};
      ADDR_RESULTS : read_value = {16'd0, results};
      default      : read_value = '0;
    endcase
    if ((read_address >= ADDR_CHANNEL) && (read_address < ADDR_END)) begin
      case (channel_offset[1:0])
        2'd0    : read_value = {16'd0, pulses[channel_offset[3:2]]};
        2'd1    : read_value = {16'd0, drops[channel_offset[3:2]]};
        2'd2    : read_value = {23'd0, interval[channel_offset[3:2]]};
        default : read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_full    <= 1'b0;
      read_address <= '0;
      axi_rdata    <= '0;
    end else begin
      read_full   <= read_full_next;
      if (read_handshake) begin
        read_address <= axi_araddr;
      end
      if (read_full) begin
        axi_rdata <= read_value;
      end
    end
  end

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      axi_arready <= 1'b0;
      axi_rvalid  <= 1'b0;
    end else begin
      axi_rvalid  <= rvalid_next;
      axi_arready <= open && !read_full_next && !rvalid_next;
    end
  end

endmodule
