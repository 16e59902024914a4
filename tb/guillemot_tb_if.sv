`timescale 1ns / 1ps

interface guillemot_tb_if;

  logic        clk_pix = 1'b0;
  logic        rst_pix_n = 1'b0;
  logic        clk_apb = 1'b0;
  logic        rst_apb_n = 1'b0;

  logic        src_valid = 1'b0;
  logic        src_ready;
  logic [29:0] src_data = '0;
  logic        src_sof = 1'b0;
  logic        src_eol = 1'b0;

  logic        pix_line_req = 1'b0;
  logic        pix_frame_req = 1'b0;
  logic        pix_valid;
  logic [79:0] pix_data;
  logic        pix_sof;
  logic        pix_eol;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

endinterface
