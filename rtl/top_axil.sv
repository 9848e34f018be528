module top_axil (
  input  logic        axil_clk,
  input  logic        reset_n,
  input  logic        enable,
  input  logic        open,

  // AXI4-Lite slave
  // the byte offset within a word is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // register file
  output logic        write,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  output logic [9:0]  read_address,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  logic write_ready;
  logic read_ready;
  logic read;

  // Ready rises for one cycle once both address and data wait and the slave is
  // enabled at that edge. The ports are also gated by the axil_clk side of the core
  // reset, which stops a transfer at the edge after the slave has been disabled.
  always_ff @(posedge axil_clk) begin
    if (!reset_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= s_axil_awvalid & s_axil_wvalid & !write_ready & !s_axil_bvalid & enable;
      read_ready <= s_axil_arvalid & !read_ready & !s_axil_rvalid & enable;
    end
  end

  assign s_axil_awready = write_ready & open;
  assign s_axil_wready = write_ready & open;
  assign s_axil_arready = read_ready & open;

  assign write = s_axil_awready & s_axil_awvalid & s_axil_wvalid;
  assign read = s_axil_arready & s_axil_arvalid;

  // Address and data are taken from the edge that raises ready, since the master holds
  // them until the transfer, so the register decode starts from flops.
  always_ff @(posedge axil_clk) begin
    if (!write_ready) begin
      write_address <= s_axil_awaddr[11:2];
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
    if (!read_ready) begin
      read_address <= s_axil_araddr[11:2];
    end
  end

  // responses
  always_ff @(posedge axil_clk) begin
    if (!reset_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= 2'b00;
    end else if (write) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp <= {write_error, 1'b0};
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!reset_n) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= 2'b00;
      s_axil_rdata <= 32'd0;
    end else if (read) begin
      s_axil_rvalid <= 1'b1;
      s_axil_rresp <= {read_error, 1'b0};
      s_axil_rdata <= read_data;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

endmodule
