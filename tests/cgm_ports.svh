// DUT PORTS
logic         clk_core;
logic         rst_core_n;
logic         ring_clk;
logic         ring_rst_n;
logic         cin_tvalid;
logic         cin_tready;
logic [511:0] cin_tdata;
logic [63:0]  cin_tkeep;
logic [2:0]   cin_tdest;
logic [3:0]   cin_credit_valid;
logic [11:0]  cin_credit_run;
logic         rin_tvalid;
logic         rin_tready;
logic [127:0] rin_tdata;
logic [2:0]   rin_tdest;
logic         rin_tlast;
logic         rin_credit_valid;
logic [2:0]   rin_credit_run;
logic         fam0_tvalid, fam1_tvalid, fam2_tvalid, fam3_tvalid;
logic         fam0_tready, fam1_tready, fam2_tready, fam3_tready;
logic [127:0] fam0_tdata, fam1_tdata, fam2_tdata, fam3_tdata;
logic [15:0]  fam0_tkeep, fam1_tkeep, fam2_tkeep, fam3_tkeep;
logic         fam0_tlast, fam1_tlast, fam2_tlast, fam3_tlast;
logic [47:0]  fam0_tuser, fam1_tuser, fam2_tuser, fam3_tuser;
logic         ring_in_valid;
logic [15:0]  ring_in_data;
logic         ring_out_valid;
logic [15:0]  ring_out_data;
logic         tck;
logic         trst_n;
logic         tms;
logic         tdi;
logic         tdo;
logic         test_mode;
logic         scan_en;
logic [15:0]  scan_in;
logic [15:0]  scan_out;

cgm dut (.*);

// Functional inputs idle
task automatic idle_inputs();
  cin_tvalid    = 1'b0;
  cin_tdata     = '0;
  cin_tkeep     = '0;
  cin_tdest     = '0;
  rin_tvalid    = 1'b0;
  rin_tdata     = '0;
  rin_tdest     = '0;
  rin_tlast     = 1'b0;
  {fam3_tready, fam2_tready, fam1_tready, fam0_tready} = 4'hF;
  ring_in_valid = 1'b0;
  ring_in_data  = '0;
  tms           = 1'b1;
  tdi           = 1'b0;
  scan_in       = '0;
endtask
