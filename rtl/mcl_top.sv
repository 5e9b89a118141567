// Top level of the multicast lookup engine: datapath, register port, resets and eight bank slices.
module mcl_top #(
  parameter int WINDOW = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  // request link
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [31:0] req_group,
  input  logic [31:0] req_source,
  input  logic [9:0]  req_iif,
  input  logic [15:0] req_tag,
  // result link
  output logic        res_valid,
  input  logic        res_ready,
  output logic [15:0] res_tag,
  output logic [2:0]  res_match,
  output logic        res_rpf_ok,
  output logic [9:0]  res_rpf_iif,
  output logic [15:0] res_index,
  output logic        res_error,
  // register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_async_reset_n;
  logic core_reset_n;
  logic west_reset_n;
  logic south_reset_n;
  logic port_async_reset_n;
  logic port_reset_n;

  // REGISTER PORT CROSSING
  logic        port_request;
  logic        port_echo;
  logic        port_write;
  logic [15:0] port_address;
  logic [31:0] port_write_data;
  logic        port_ack;
  logic        core_ack;
  logic        core_abort;
  logic [31:0] core_read_data;

  // DATAPATH CONTROL
  logic             lookup_req_ready;
  logic             lookup_res_valid;
  logic [4:0]       cfg_group_len;
  logic             hold;
  logic             idle;
  logic             credits_full;
  logic             tbl_valid;
  logic [7:0]       tbl_slices;
  logic             tbl_long;
  logic [31:0]      tbl_header;
  logic [31:0]      tbl_data_lo;
  logic [31:0]      tbl_data_hi;
  logic             tbl_sent;
  logic [7:0]       tbl_resp_valid;
  logic [7:0][1:0]  tbl_resp_beat;
  logic [7:0]       tbl_resp_last;
  logic [7:0][15:0] tbl_resp_data;

  // SLICE LINKS
  logic [7:0]       fq_valid;
  logic [7:0][1:0]  fq_cmd;
  logic [7:0][31:0] fq_data;
  logic [7:0][5:0]  fq_slot;
  logic [7:0]       fq_credit;
  logic [7:0]       xq_valid;
  logic [7:0][1:0]  xq_kind;
  logic [7:0][23:0] xq_key;
  logic [7:0][5:0]  xq_slot;
  logic [7:0]       xq_credit;
  logic [7:0]       fr_valid;
  logic [7:0][1:0]  fr_kind;
  logic [7:0][5:0]  fr_slot;
  logic [7:0]       fr_hit;
  logic [7:0]       fr_error;
  logic [7:0][15:0] fr_data;
  logic [7:0]       xr_valid;
  logic [7:0][1:0]  xr_kind;
  logic [7:0][5:0]  xr_slot;
  logic [7:0]       xr_hit;
  logic [7:0]       xr_error;
  logic [7:0][9:0]  xr_rpf_iif;
  logic [7:0][15:0] xr_index;

  // RESET CONTROL
  mcl_core_reset u_core_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .async_reset_n (core_async_reset_n),
    .core_reset_n  (core_reset_n),
    .west_reset_n  (west_reset_n),
    .south_reset_n (south_reset_n)
  );

  mcl_reg_reset u_reg_reset (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .test_mode     (test_mode),
    .async_reset_n (port_async_reset_n),
    .port_reset_n  (port_reset_n)
  );

  // HANDSHAKE OUTPUTS
  // The registered outputs reset only at a clock edge, so each is also cut by
  // its own domain's asynchronously asserted reset.
  assign req_ready = lookup_req_ready && core_async_reset_n;
  assign res_valid = lookup_res_valid && core_async_reset_n;
  assign reg_ack = port_ack && port_async_reset_n;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // REGISTER PORT
  mcl_reg_port u_reg_port (
    .reg_clk         (reg_clk),
    .reset_n         (port_reset_n),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_ack         (port_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .port_request    (port_request),
    .port_echo       (port_echo),
    .port_write      (port_write),
    .port_address    (port_address),
    .port_write_data (port_write_data),
    .core_ack        (core_ack),
    .core_abort      (core_abort),
    .core_read_data  (core_read_data)
  );

  mcl_reg_core u_reg_core (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .port_request    (port_request),
    .port_echo       (port_echo),
    .port_write      (port_write),
    .port_address    (port_address),
    .port_write_data (port_write_data),
    .core_ack        (core_ack),
    .core_abort      (core_abort),
    .core_read_data  (core_read_data),
    .cfg_group_len   (cfg_group_len),
    .hold            (hold),
    .idle            (idle),
    .credits_full    (credits_full),
    .tbl_valid       (tbl_valid),
    .tbl_slices      (tbl_slices),
    .tbl_long        (tbl_long),
    .tbl_header      (tbl_header),
    .tbl_data_lo     (tbl_data_lo),
    .tbl_data_hi     (tbl_data_hi),
    .tbl_sent        (tbl_sent),
    .tbl_resp_valid  (tbl_resp_valid),
    .tbl_resp_beat   (tbl_resp_beat),
    .tbl_resp_last   (tbl_resp_last),
    .tbl_resp_data   (tbl_resp_data)
  );

  // LOOKUP DATAPATH
  mcl_lookup #(
    .WINDOW (WINDOW)
  ) u_lookup (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_ready      (lookup_req_ready),
    .req_group      (req_group),
    .req_source     (req_source),
    .req_iif        (req_iif),
    .req_tag        (req_tag),
    .res_valid      (lookup_res_valid),
    .res_ready      (res_ready),
    .res_tag        (res_tag),
    .res_match      (res_match),
    .res_rpf_ok     (res_rpf_ok),
    .res_rpf_iif    (res_rpf_iif),
    .res_index      (res_index),
    .res_error      (res_error),
    .cfg_group_len  (cfg_group_len),
    .hold           (hold),
    .idle           (idle),
    .credits_full   (credits_full),
    .tbl_valid      (tbl_valid),
    .tbl_slices     (tbl_slices),
    .tbl_long       (tbl_long),
    .tbl_header     (tbl_header),
    .tbl_data_lo    (tbl_data_lo),
    .tbl_data_hi    (tbl_data_hi),
    .tbl_sent       (tbl_sent),
    .tbl_resp_valid (tbl_resp_valid),
    .tbl_resp_beat  (tbl_resp_beat),
    .tbl_resp_last  (tbl_resp_last),
    .tbl_resp_data  (tbl_resp_data),
    .fq_valid       (fq_valid),
    .fq_cmd         (fq_cmd),
    .fq_data        (fq_data),
    .fq_slot        (fq_slot),
    .fq_credit      (fq_credit),
    .xq_valid       (xq_valid),
    .xq_kind        (xq_kind),
    .xq_key         (xq_key),
    .xq_slot        (xq_slot),
    .xq_credit      (xq_credit),
    .fr_valid       (fr_valid),
    .fr_kind        (fr_kind),
    .fr_slot        (fr_slot),
    .fr_hit         (fr_hit),
    .fr_error       (fr_error),
    .fr_data        (fr_data),
    .xr_valid       (xr_valid),
    .xr_kind        (xr_kind),
    .xr_slot        (xr_slot),
    .xr_hit         (xr_hit),
    .xr_error       (xr_error),
    .xr_rpf_iif     (xr_rpf_iif),
    .xr_index       (xr_index)
  );

  // WEST ARM
  mcl_slice u_slice0 (
    .clk        (clk),
    .rst_n      (west_reset_n),
    .scan_en    (scan_en),
    .scan_in    (4'b0),
    .scan_out   (),
    .fq_valid   (fq_valid[0]),
    .fq_cmd     (fq_cmd[0]),
    .fq_data    (fq_data[0]),
    .fq_slot    (fq_slot[0]),
    .fq_credit  (fq_credit[0]),
    .xq_valid   (xq_valid[0]),
    .xq_kind    (xq_kind[0]),
    .xq_key     (xq_key[0]),
    .xq_slot    (xq_slot[0]),
    .xq_credit  (xq_credit[0]),
    .fr_valid   (fr_valid[0]),
    .fr_kind    (fr_kind[0]),
    .fr_slot    (fr_slot[0]),
    .fr_hit     (fr_hit[0]),
    .fr_error   (fr_error[0]),
    .fr_data    (fr_data[0]),
    .xr_valid   (xr_valid[0]),
    .xr_kind    (xr_kind[0]),
    .xr_slot    (xr_slot[0]),
    .xr_hit     (xr_hit[0]),
    .xr_error   (xr_error[0]),
    .xr_rpf_iif (xr_rpf_iif[0]),
    .xr_index   (xr_index[0])
  );

  mcl_slice u_slice1 (
    .clk        (clk),
    .rst_n      (west_reset_n),
    .scan_en    (scan_en),
    .scan_in    (4'b0),
    .scan_out   (),
    .fq_valid   (fq_valid[1]),
    .fq_cmd     (fq_cmd[1]),
    .fq_data    (fq_data[1]),
    .fq_slot    (fq_slot[1]),
    .fq_credit  (fq_credit[1]),
    .xq_valid   (xq_valid[1]),
    .xq_kind    (xq_kind[1]),
    .xq_key     (xq_key[1]),
    .xq_slot    (xq_slot[1]),
    .xq_credit  (xq_credit[1]),
    .fr_valid   (fr_valid[1]),
    .fr_kind    (fr_kind[1]),
    .fr_slot    (fr_slot[1]),
    .fr_hit     (fr_hit[1]),
    .fr_error   (fr_error[1]),
    .fr_data    (fr_data[1]),
    .xr_valid   (xr_valid[1]),
    .xr_kind    (xr_kind[1]),
    .xr_slot    (xr_slot[1]),
    .xr_hit     (xr_hit[1]),
    .xr_error   (xr_error[1]),
    .xr_rpf_iif (xr_rpf_iif[1]),
    .xr_index   (xr_index[1])
  );

  mcl_slice u_slice2 (
    .clk        (clk),
    .rst_n      (west_reset_n),
    .scan_en    (scan_en),
    .scan_in    (4'b0),
    .scan_out   (),
    .fq_valid   (fq_valid[2]),
    .fq_cmd     (fq_cmd[2]),
    .fq_data    (fq_data[2]),
    .fq_slot    (fq_slot[2]),
    .fq_credit  (fq_credit[2]),
    .xq_valid   (xq_valid[2]),
    .xq_kind    (xq_kind[2]),
    .xq_key     (xq_key[2]),
    .xq_slot    (xq_slot[2]),
    .xq_credit  (xq_credit[2]),
    .fr_valid   (fr_valid[2]),
    .fr_kind    (fr_kind[2]),
    .fr_slot    (fr_slot[2]),
    .fr_hit     (fr_hit[2]),
    .fr_error   (fr_error[2]),
    .fr_data    (fr_data[2]),
    .xr_valid   (xr_valid[2]),
    .xr_kind    (xr_kind[2]),
    .xr_slot    (xr_slot[2]),
    .xr_hit     (xr_hit[2]),
    .xr_error   (xr_error[2]),
    .xr_rpf_iif (xr_rpf_iif[2]),
    .xr_index   (xr_index[2])
  );

  mcl_slice u_slice3 (
    .clk        (clk),
    .rst_n      (west_reset_n),
    .scan_en    (scan_en),
    .scan_in    (4'b0),
    .scan_out   (),
    .fq_valid   (fq_valid[3]),
    .fq_cmd     (fq_cmd[3]),
    .fq_data    (fq_data[3]),
    .fq_slot    (fq_slot[3]),
    .fq_credit  (fq_credit[3]),
    .xq_valid   (xq_valid[3]),
    .xq_kind    (xq_kind[3]),
    .xq_key     (xq_key[3]),
    .xq_slot    (xq_slot[3]),
    .xq_credit  (xq_credit[3]),
    .fr_valid   (fr_valid[3]),
    .fr_kind    (fr_kind[3]),
    .fr_slot    (fr_slot[3]),
    .fr_hit     (fr_hit[3]),
    .fr_error   (fr_error[3]),
    .fr_data    (fr_data[3]),
    .xr_valid   (xr_valid[3]),
    .xr_kind    (xr_kind[3]),
    .xr_slot    (xr_slot[3]),
    .xr_hit     (xr_hit[3]),
    .xr_error   (xr_error[3]),
    .xr_rpf_iif (xr_rpf_iif[3]),
    .xr_index   (xr_index[3])
  );

  // SOUTH ARM
  mcl_slice u_slice4 (
    .clk        (clk),
    .rst_n      (south_reset_n),
    .scan_en    (scan_en),
    .scan_in    (4'b0),
    .scan_out   (),
    .fq_valid   (fq_valid[4]),
    .fq_cmd     (fq_cmd[4]),
    .fq_data    (fq_data[4]),
    .fq_slot    (fq_slot[4]),
    .fq_credit  (fq_credit[4]),
    .xq_valid   (xq_valid[4]),
    .xq_kind    (xq_kind[4]),
    .xq_key     (xq_key[4]),
    .xq_slot    (xq_slot[4]),
    .xq_credit  (xq_credit[4]),
    .fr_valid   (fr_valid[4]),
    .fr_kind    (fr_kind[4]),
    .fr_slot    (fr_slot[4]),
    .fr_hit     (fr_hit[4]),
    .fr_error   (fr_error[4]),
    .fr_data    (fr_data[4]),
    .xr_valid   (xr_valid[4]),
    .xr_kind    (xr_kind[4]),
    .xr_slot    (xr_slot[4]),
    .xr_hit     (xr_hit[4]),
    .xr_error   (xr_error[4]),
    .xr_rpf_iif (xr_rpf_iif[4]),
    .xr_index   (xr_index[4])
  );

  mcl_slice u_slice5 (
    .clk        (clk),
    .rst_n      (south_reset_n),
    .scan_en    (scan_en),
    .scan_in    (4'b0),
    .scan_out   (),
    .fq_valid   (fq_valid[5]),
    .fq_cmd     (fq_cmd[5]),
    .fq_data    (fq_data[5]),
    .fq_slot    (fq_slot[5]),
    .fq_credit  (fq_credit[5]),
    .xq_valid   (xq_valid[5]),
    .xq_kind    (xq_kind[5]),
    .xq_key     (xq_key[5]),
    .xq_slot    (xq_slot[5]),
    .xq_credit  (xq_credit[5]),
    .fr_valid   (fr_valid[5]),
    .fr_kind    (fr_kind[5]),
    .fr_slot    (fr_slot[5]),
    .fr_hit     (fr_hit[5]),
    .fr_error   (fr_error[5]),
    .fr_data    (fr_data[5]),
    .xr_valid   (xr_valid[5]),
    .xr_kind    (xr_kind[5]),
    .xr_slot    (xr_slot[5]),
    .xr_hit     (xr_hit[5]),
    .xr_error   (xr_error[5]),
    .xr_rpf_iif (xr_rpf_iif[5]),
    .xr_index   (xr_index[5])
  );

  mcl_slice u_slice6 (
    .clk        (clk),
    .rst_n      (south_reset_n),
    .scan_en    (scan_en),
    .scan_in    (4'b0),
    .scan_out   (),
    .fq_valid   (fq_valid[6]),
    .fq_cmd     (fq_cmd[6]),
    .fq_data    (fq_data[6]),
    .fq_slot    (fq_slot[6]),
    .fq_credit  (fq_credit[6]),
    .xq_valid   (xq_valid[6]),
    .xq_kind    (xq_kind[6]),
    .xq_key     (xq_key[6]),
    .xq_slot    (xq_slot[6]),
    .xq_credit  (xq_credit[6]),
    .fr_valid   (fr_valid[6]),
    .fr_kind    (fr_kind[6]),
    .fr_slot    (fr_slot[6]),
    .fr_hit     (fr_hit[6]),
    .fr_error   (fr_error[6]),
    .fr_data    (fr_data[6]),
    .xr_valid   (xr_valid[6]),
    .xr_kind    (xr_kind[6]),
    .xr_slot    (xr_slot[6]),
    .xr_hit     (xr_hit[6]),
    .xr_error   (xr_error[6]),
    .xr_rpf_iif (xr_rpf_iif[6]),
    .xr_index   (xr_index[6])
  );

  mcl_slice u_slice7 (
    .clk        (clk),
    .rst_n      (south_reset_n),
    .scan_en    (scan_en),
    .scan_in    (4'b0),
    .scan_out   (),
    .fq_valid   (fq_valid[7]),
    .fq_cmd     (fq_cmd[7]),
    .fq_data    (fq_data[7]),
    .fq_slot    (fq_slot[7]),
    .fq_credit  (fq_credit[7]),
    .xq_valid   (xq_valid[7]),
    .xq_kind    (xq_kind[7]),
    .xq_key     (xq_key[7]),
    .xq_slot    (xq_slot[7]),
    .xq_credit  (xq_credit[7]),
    .fr_valid   (fr_valid[7]),
    .fr_kind    (fr_kind[7]),
    .fr_slot    (fr_slot[7]),
    .fr_hit     (fr_hit[7]),
    .fr_error   (fr_error[7]),
    .fr_data    (fr_data[7]),
    .xr_valid   (xr_valid[7]),
    .xr_kind    (xr_kind[7]),
    .xr_slot    (xr_slot[7]),
    .xr_hit     (xr_hit[7]),
    .xr_error   (xr_error[7]),
    .xr_rpf_iif (xr_rpf_iif[7]),
    .xr_index   (xr_index[7])
  );

endmodule
