// One 128 x 64 two-port macro with its MBIST port and comparator.
module cgm_sram_2p (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,

  input  logic        mbist_active,
  input  logic        mbist_ren,
  input  logic [6:0]  mbist_raddr,
  input  logic        mbist_wen,
  input  logic [6:0]  mbist_waddr,
  input  logic        mbist_wdata,
  input  logic        mbist_compare,
  input  logic        mbist_expect,
  input  logic        mbist_clear,
  output logic        mbist_fail
);

  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        mismatch;

  // TEST MUXES
  assign macro_ren   = mbist_active ? mbist_ren : ren;
  assign macro_raddr = mbist_active ? mbist_raddr : raddr;
  assign macro_wen   = mbist_active ? mbist_wen : wen;
  assign macro_waddr = mbist_active ? mbist_waddr : waddr;
  assign macro_wdata = mbist_active ? {64{mbist_wdata}} : wdata;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

  // READ COMPARE
  assign mismatch = rdata != {64{mbist_expect}};

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_clear) begin
      mbist_fail <= 1'b0;
    end else if (mbist_compare && mismatch) begin
      mbist_fail <= 1'b1;
    end
  end

endmodule
