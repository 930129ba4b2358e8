module check_block (
  input             clk,
  input             ring_clk,
  input             rst_n,
  input      [15:0] din,
  output reg [15:0] dout,
  input             ring_si,
  output            ring_so
);

  // core domain around one SRAM macro
  reg  [6:0]  addr;
  reg  [63:0] wdata;
  reg         we;
  reg  [63:0] sum;
  wire [63:0] rdata;

  always @(posedge clk) begin
    if (!rst_n) begin
      addr  <= 7'd0;
      wdata <= 64'd1;
      we    <= 1'b0;
      sum   <= 64'd0;
    end else begin
      addr  <= addr + 7'd1;
      wdata <= {wdata[62:0], wdata[63] ^ wdata[62] ^ din[addr[3:0]]};
      we    <= ~we;
      sum   <= sum + rdata;
    end
  end

  fakeram7_128x64 u_ram (
    .clk     (clk),
    .ce_in   (1'b1),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // falling-edge capture
  reg [15:0] fold;

  always @(negedge clk) begin
    fold <= sum[63:48] ^ sum[47:32] ^ sum[31:16] ^ sum[15:0];
  end

  always @(posedge clk) begin
    dout <= fold;
  end

  // ring domain
  reg [31:0] ring;

  always @(posedge ring_clk) begin
    ring <= {ring[30:0], ring_si};
  end

  assign ring_so = ring[31];

endmodule
