// Driftwood-SIC top level: units, reset distribution, clock gates and the shared buses.
module driftwood_sic #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        clk_reg,
  input  logic        rst_n,
  input  logic        rst_reg_n,
  input  logic        txref_tvalid,
  input  logic [31:0] txref_tdata,
  input  logic        rxin_tvalid,
  input  logic [31:0] rxin_tdata,
  output logic        rxout_tvalid,
  output logic [31:0] rxout_tdata,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched by the layout flow.
  assign scan_out = '0;

  // RESET SYNCHRONIZERS
  logic rst_compute;
  logic rst_handshake_sync;
  logic rst_port;

  reset_sync u_rst_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst    (rst_compute)
  );

  reset_sync u_rst_reg_sync (
    .clk    (clk),
    .arst_n (rst_reg_n),
    .rst    (rst_handshake_sync)
  );

  reset_sync u_rst_port_sync (
    .clk    (clk_reg),
    .arst_n (rst_reg_n),
    .rst    (rst_port)
  );

  // RESET DISTRIBUTION
  logic             rst_seq;
  logic             rst_regs;
  logic             rst_afb_tx;
  logic             rst_afb_rx;
  logic             rst_sfb;
  logic             rst_basis;
  logic             rst_recip;
  logic [LANES-1:0] rst_lane;
  logic             rst_handshake;

  always_ff @(posedge clk) begin
    rst_seq       <= rst_compute;
    rst_regs      <= rst_compute;
    rst_afb_tx    <= rst_compute;
    rst_afb_rx    <= rst_compute;
    rst_sfb       <= rst_compute;
    rst_basis     <= rst_compute;
    rst_recip     <= rst_compute;
    rst_lane      <= {LANES{rst_compute}};
    rst_handshake <= rst_handshake_sync;
  end

  // SEQUENCER
  logic        run;
  logic        adapt;
  logic [16:0] step;
  logic [31:0] regularization;
  logic        rx_beat;
  logic [7:0]  fc;
  logic        grid;
  logic        accept;
  logic        proc_frame;
  logic        clr_active;
  logic [7:0]  clr_addr;
  logic        sh_adapt;
  logic [16:0] sh_step;
  logic [31:0] sh_reg;
  logic        sweep;
  logic        start;
  logic        idle;
  logic        init_done;
  logic        running;

  seq u_seq (
    .clk            (clk),
    .rst            (rst_seq),
    .run            (run),
    .adapt          (adapt),
    .step           (step),
    .regularization (regularization),
    .rx_beat        (rx_beat),
    .fc             (fc),
    .grid           (grid),
    .accept         (accept),
    .proc_frame     (proc_frame),
    .clr_active     (clr_active),
    .clr_addr       (clr_addr),
    .sh_adapt       (sh_adapt),
    .sh_step        (sh_step),
    .sh_reg         (sh_reg),
    .sweep          (sweep),
    .start          (start),
    .idle           (idle),
    .init_done      (init_done),
    .running        (running)
  );

  // REGISTER PORT AND REGISTER FILE
  logic                acc_pending;
  logic                acc_we;
  logic [11:0]         acc_addr;
  logic [31:0]         acc_wdata;
  logic                acc_done;
  logic [31:0]         acc_rdata;
  logic [29*LANES-1:0] cfg_map;
  logic [18*LANES-1:0] cfg_shift;
  logic [LANES-1:0]    coef_open;
  logic [LANES-1:0]    coef_req;
  logic [5:0]          coef_addr;
  logic [LANES-1:0]    coef_ack;
  logic [32*LANES-1:0] coef_rdata;
  logic [LANES-1:0]    step_valid;
  logic [8*LANES-1:0]  step_cycles;
  logic [2:0]          tap_open;
  logic [2:0]          tap_req;
  logic                tap_we;
  logic [5:0]          tap_addr;
  logic [20:0]         tap_wdata;
  logic [2:0]          tap_ack;
  logic [62:0]         tap_rdata;
  logic                tx_missing;
  logic                tx_extra;
  logic                rx_missing;
  logic                rx_extra;

  regport u_regport (
    .clk_reg     (clk_reg),
    .rst_port    (rst_port),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .clk         (clk),
    .rst         (rst_handshake),
    .acc_pending (acc_pending),
    .acc_we      (acc_we),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_done    (acc_done),
    .acc_rdata   (acc_rdata)
  );

  regs #(
    .LANES (LANES)
  ) u_regs (
    .clk            (clk),
    .rst            (rst_regs),
    .acc_pending    (acc_pending),
    .acc_we         (acc_we),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata),
    .idle           (idle),
    .sweep          (sweep),
    .start          (start),
    .init_done      (init_done),
    .running        (running),
    .run            (run),
    .adapt          (adapt),
    .step           (step),
    .regularization (regularization),
    .tx_missing     (tx_missing),
    .tx_extra       (tx_extra),
    .rx_missing     (rx_missing),
    .rx_extra       (rx_extra),
    .cfg_map        (cfg_map),
    .cfg_shift      (cfg_shift),
    .coef_open      (coef_open),
    .coef_req       (coef_req),
    .coef_addr      (coef_addr),
    .coef_ack       (coef_ack),
    .coef_rdata     (coef_rdata),
    .step_valid     (step_valid),
    .step_cycles    (step_cycles),
    .tap_open       (tap_open),
    .tap_req        (tap_req),
    .tap_we         (tap_we),
    .tap_addr       (tap_addr),
    .tap_wdata      (tap_wdata),
    .tap_ack        (tap_ack),
    .tap_rdata      (tap_rdata)
  );

  // CLOCK GATES
  // Each enable is registered, so that the gate's latch takes it from a flop.
  // Reset uses the synchronizer output, one cycle ahead of the units' reset.
  logic             afb_tx_open;
  logic             afb_rx_open;
  logic             sfb_open;
  logic [LANES-1:0] lane_open;
  logic             clk_afb_tx;
  logic             clk_afb_rx;
  logic             clk_sfb;

  always_ff @(posedge clk) begin
    afb_tx_open <= rst_compute | !idle | tap_open[0];
    afb_rx_open <= rst_compute | !idle | tap_open[1];
    sfb_open    <= rst_compute | !idle | tap_open[2];
    for (int i = 0; i < LANES; i++)
      lane_open[i] <= rst_compute | sweep | coef_open[i] | (cfg_map[29*i] & !idle);
  end

  clock_gate u_cg_afb_tx (
    .clk     (clk),
    .en      (afb_tx_open),
    .test_en (scan_en),
    .gclk    (clk_afb_tx)
  );

  clock_gate u_cg_afb_rx (
    .clk     (clk),
    .en      (afb_rx_open),
    .test_en (scan_en),
    .gclk    (clk_afb_rx)
  );

  clock_gate u_cg_sfb (
    .clk     (clk),
    .en      (sfb_open),
    .test_en (scan_en),
    .gclk    (clk_sfb)
  );

  // ANALYSIS FILTERBANKS
  logic        tx_sb_valid;
  logic [3:0]  tx_sb_idx;
  logic [31:0] tx_sb_data;
  logic        rx_sb_valid;
  logic [3:0]  rx_sb_idx;
  logic [31:0] rx_sb_data;

  afb #(
    .IS_RX (0)
  ) u_afb_tx (
    .clk         (clk_afb_tx),
    .rst         (rst_afb_tx),
    .tvalid      (txref_tvalid),
    .tdata       (txref_tdata),
    .accept      (accept),
    .grid        (grid),
    .fc          (fc),
    .proc_frame  (proc_frame),
    .clr_active  (clr_active),
    .clr_addr    (clr_addr),
    .tap_req     (tap_req[0]),
    .tap_we      (tap_we),
    .tap_addr    (tap_addr),
    .tap_wdata   (tap_wdata),
    .tap_ack     (tap_ack[0]),
    .tap_rdata   (tap_rdata[20:0]),
    .beat        (),
    .sb_valid    (tx_sb_valid),
    .sb_idx      (tx_sb_idx),
    .sb_data     (tx_sb_data),
    .err_missing (tx_missing),
    .err_extra   (tx_extra)
  );

  afb #(
    .IS_RX (1)
  ) u_afb_rx (
    .clk         (clk_afb_rx),
    .rst         (rst_afb_rx),
    .tvalid      (rxin_tvalid),
    .tdata       (rxin_tdata),
    .accept      (accept),
    .grid        (grid),
    .fc          (fc),
    .proc_frame  (proc_frame),
    .clr_active  (clr_active),
    .clr_addr    (clr_addr),
    .tap_req     (tap_req[1]),
    .tap_we      (tap_we),
    .tap_addr    (tap_addr),
    .tap_wdata   (tap_wdata),
    .tap_ack     (tap_ack[1]),
    .tap_rdata   (tap_rdata[41:21]),
    .beat        (rx_beat),
    .sb_valid    (rx_sb_valid),
    .sb_idx      (rx_sb_idx),
    .sb_data     (rx_sb_data),
    .err_missing (rx_missing),
    .err_extra   (rx_extra)
  );

  // BASIS GENERATOR AND RECIPROCAL
  logic        prod_valid;
  logic [2:0]  prod_lane;
  logic [1:0]  prod_term;
  logic [27:0] prod_data;
  logic        req_valid;
  logic        req_kind;
  logic [2:0]  req_lane;
  logic [32:0] req_value;
  logic        rsp_valid;
  logic        rsp_kind;
  logic [2:0]  rsp_lane;
  logic [17:0] rsp_mant;
  logic [5:0]  rsp_exp;

  basis #(
    .LANES (LANES)
  ) u_basis (
    .clk        (clk),
    .rst        (rst_basis),
    .fc         (fc),
    .proc_frame (proc_frame),
    .sb_valid   (tx_sb_valid),
    .sb_idx     (tx_sb_idx),
    .sb_data    (tx_sb_data),
    .cfg_map    (cfg_map),
    .cfg_shift  (cfg_shift),
    .prod_valid (prod_valid),
    .prod_lane  (prod_lane),
    .prod_term  (prod_term),
    .prod_data  (prod_data)
  );

  recip u_recip (
    .clk       (clk),
    .rst       (rst_recip),
    .req_valid (req_valid),
    .req_kind  (req_kind),
    .req_lane  (req_lane),
    .req_value (req_value),
    .sh_step   (sh_step),
    .sh_reg    (sh_reg),
    .rsp_valid (rsp_valid),
    .rsp_kind  (rsp_kind),
    .rsp_lane  (rsp_lane),
    .rsp_mant  (rsp_mant),
    .rsp_exp   (rsp_exp)
  );

  // LANES
  logic [LANES-1:0] lane_req_valid;
  logic [LANES-1:0] lane_req_kind;
  logic [2:0]       lane_req_lane [LANES];
  logic [32:0]      lane_req_value [LANES];
  logic [LANES-1:0] lane_clean_valid;
  logic [3:0]       lane_clean_idx [LANES];
  logic [31:0]      lane_clean_data [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic clk_lane;

    clock_gate u_cg (
      .clk     (clk),
      .en      (lane_open[i]),
      .test_en (scan_en),
      .gclk    (clk_lane)
    );

    lane #(
      .INDEX (i)
    ) u_lane (
      .clk         (clk_lane),
      .rst         (rst_lane[i]),
      .fc          (fc),
      .proc_frame  (proc_frame),
      .sh_adapt    (sh_adapt),
      .clr_active  (clr_active),
      .clr_addr    (clr_addr),
      .cfg_enable  (cfg_map[29*i]),
      .cfg_k       (cfg_map[29*i+1 +: 4]),
      .sb_tx_valid (tx_sb_valid),
      .sb_tx_idx   (tx_sb_idx),
      .sb_tx_data  (tx_sb_data),
      .sb_rx_valid (rx_sb_valid),
      .sb_rx_idx   (rx_sb_idx),
      .sb_rx_data  (rx_sb_data),
      .prod_valid  (prod_valid),
      .prod_lane   (prod_lane),
      .prod_term   (prod_term),
      .prod_data   (prod_data),
      .rsp_valid   (rsp_valid),
      .rsp_kind    (rsp_kind),
      .rsp_lane    (rsp_lane),
      .rsp_mant    (rsp_mant),
      .rsp_exp     (rsp_exp),
      .coef_req    (coef_req[i]),
      .coef_addr   (coef_addr),
      .req_valid   (lane_req_valid[i]),
      .req_kind    (lane_req_kind[i]),
      .req_lane    (lane_req_lane[i]),
      .req_value   (lane_req_value[i]),
      .clean_valid (lane_clean_valid[i]),
      .clean_idx   (lane_clean_idx[i]),
      .clean_data  (lane_clean_data[i]),
      .coef_ack    (coef_ack[i]),
      .coef_rdata  (coef_rdata[32*i +: 32]),
      .step_valid  (step_valid[i]),
      .step_cycles (step_cycles[8*i +: 8])
    );
  end

  // Lanes drive 0 when they have nothing to send, so the shared buses are ORs.
  logic        clean_valid;
  logic [3:0]  clean_idx;
  logic [31:0] clean_data;

  always_comb begin
    req_valid   = 1'b0;
    req_kind    = 1'b0;
    req_lane    = '0;
    req_value   = '0;
    clean_valid = 1'b0;
    clean_idx   = '0;
    clean_data  = '0;
    for (int i = 0; i < LANES; i++) begin
      req_valid   = req_valid | lane_req_valid[i];
      req_kind    = req_kind | lane_req_kind[i];
      req_lane    = req_lane | lane_req_lane[i];
      req_value   = req_value | lane_req_value[i];
      clean_valid = clean_valid | lane_clean_valid[i];
      clean_idx   = clean_idx | lane_clean_idx[i];
      clean_data  = clean_data | lane_clean_data[i];
    end
  end

  // SYNTHESIS FILTERBANK
  sfb u_sfb (
    .clk         (clk_sfb),
    .rst         (rst_sfb),
    .fc          (fc),
    .proc_frame  (proc_frame),
    .clr_active  (clr_active),
    .clr_addr    (clr_addr),
    .sb_valid    (rx_sb_valid),
    .sb_idx      (rx_sb_idx),
    .sb_data     (rx_sb_data),
    .clean_valid (clean_valid),
    .clean_idx   (clean_idx),
    .clean_data  (clean_data),
    .tap_req     (tap_req[2]),
    .tap_we      (tap_we),
    .tap_addr    (tap_addr),
    .tap_wdata   (tap_wdata),
    .tap_ack     (tap_ack[2]),
    .tap_rdata   (tap_rdata[62:42]),
    .out_valid   (rxout_tvalid),
    .out_data    (rxout_tdata)
  );

endmodule
