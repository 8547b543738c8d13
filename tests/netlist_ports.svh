// CLOCKS AND RESETS
logic         clk = 1'b0;
logic         pclk = 1'b0;
logic         tck = 1'b0;
logic         rst_n, presetn, trst_n;

// EQUALIZER
logic         eq0_valid, eq0_ready, eq1_valid, eq1_ready;
logic [11:0]  eq0_i0, eq0_q0, eq0_i1, eq0_q1, eq1_i0, eq1_q0, eq1_i1, eq1_q1;
logic [7:0]   eq0_gain0, eq0_gain1, eq1_gain0, eq1_gain1;
logic [12:0]  eq0_index, eq1_index;
logic [3:0]   eq0_symbol, eq1_symbol;
logic         eq0_ncp_valid, eq0_ncp_ready, eq1_ncp_valid, eq1_ncp_ready;
logic [12:0]  eq0_ncp_start, eq1_ncp_start;
logic [1:0]   eq0_ncp_profile, eq1_ncp_profile;
logic [3:0]   eq0_ncp_symbol, eq1_ncp_symbol;
logic         eq0_ncp_last, eq0_ncp_none, eq1_ncp_last, eq1_ncp_none;

// LDPC PORT
logic         ldpc_cw_valid, ldpc_cw_ready, ldpc_cw_channel, ldpc_cw_half;
logic [13:0]  ldpc_cw_count;
logic [1:0]   ldpc_cw_profile, ldpc_cw_flags;
logic         ldpc_rd_valid, ldpc_rd_ready, ldpc_rd_channel, ldpc_rd_half;
logic [7:0]   ldpc_rd_row;
logic         ldpc_rd_data_valid, ldpc_rd_error;
logic [255:0] ldpc_rd_data;
logic         ldpc_release_valid, ldpc_release_ready, ldpc_release_channel, ldpc_release_half;
logic         ldpc_pl_valid, ldpc_pl_ready, ldpc_pl_channel, ldpc_pl_first, ldpc_pl_last, ldpc_pl_failed;
logic [63:0]  ldpc_pl_data;
logic [1:0]   ldpc_pl_profile;
logic [2:0]   ldpc_pl_bytes;

// DESCRIPTORS, PASS-THROUGH, APB
logic         desc_valid, desc_ready;
logic [63:0]  desc_data;
logic         pt_in_valid, pt_out_valid;
logic [287:0] pt_in_data, pt_out_data;
logic         apb_psel, apb_penable, apb_pwrite, apb_pready, apb_pslverr;
logic [15:0]  apb_paddr;
logic [31:0]  apb_pwdata, apb_prdata;

// TAP AND SCAN
logic         tms, tdi, tdo;
logic         scan_en;
logic [15:0]  scan_in, scan_out;

ocm dut (.*);

// Every data input is held at 0, and traffic stays idle.
task automatic idle_inputs();
  {eq0_valid, eq0_i0, eq0_q0, eq0_gain0, eq0_i1, eq0_q1, eq0_gain1, eq0_index, eq0_symbol} = '0;
  {eq1_valid, eq1_i0, eq1_q0, eq1_gain0, eq1_i1, eq1_q1, eq1_gain1, eq1_index, eq1_symbol} = '0;
  {eq0_ncp_valid, eq0_ncp_start, eq0_ncp_profile, eq0_ncp_symbol, eq0_ncp_last, eq0_ncp_none} = '0;
  {eq1_ncp_valid, eq1_ncp_start, eq1_ncp_profile, eq1_ncp_symbol, eq1_ncp_last, eq1_ncp_none} = '0;
  {ldpc_cw_ready, ldpc_rd_valid, ldpc_rd_channel, ldpc_rd_half, ldpc_rd_row} = '0;
  {ldpc_release_valid, ldpc_release_channel, ldpc_release_half} = '0;
  {ldpc_pl_valid, ldpc_pl_data, ldpc_pl_channel, ldpc_pl_profile, ldpc_pl_first, ldpc_pl_last} = '0;
  {ldpc_pl_bytes, ldpc_pl_failed} = '0;
  desc_ready = 1'b1;
  {pt_in_valid, pt_in_data} = '0;
  {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = '0;
  {tms, tdi} = 2'b10;
  {scan_en, scan_in} = '0;
endtask

// TAP
// TDO is read at the falling edge of tck, half a period after the rising edge that launched it,
// and TMS and TDI change there.
task automatic tap_step(input bit mode, input bit data_in, output logic data_out);
  @(negedge tck);
  data_out = tdo;
  tms = mode;
  tdi = data_in;
  @(posedge tck);
endtask

// from Run-Test/Idle back to Run-Test/Idle, least significant bit first
task automatic tap_shift(input bit instruction, input int length, input logic [63:0] data_in,
                         output logic [63:0] data_out);
  logic unused;
  tap_step(1'b1, 1'b0, unused);
  if (instruction)
    tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  data_out = '0;
  for (int k = 0; k < length; k++)
    tap_step(k == length - 1, data_in[k], data_out[k]);
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
endtask

task automatic tap_reset_to_idle();
  logic unused;
  repeat (5) tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
endtask

// Returns the Capture-IR value, which must be 0001.
task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
  logic [63:0] shifted;
  tap_shift(1'b1, 4, {60'd0, code}, shifted);
  captured = shifted[3:0];
endtask
