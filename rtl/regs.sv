// Register file: compute-domain registers, status and the memory accesses of the port.
module regs #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                acc_pending,
  input  logic                acc_we,
  input  logic [11:0]         acc_addr,
  input  logic [31:0]         acc_wdata,
  output logic                acc_done,
  output logic [31:0]         acc_rdata,
  input  logic                idle,
  input  logic                sweep,
  input  logic                start,
  input  logic                init_done,
  input  logic                running,
  output logic                run,
  output logic                adapt,
  output logic [16:0]         step,
  output logic [31:0]         regularization,
  input  logic                tx_missing,
  input  logic                tx_extra,
  input  logic                rx_missing,
  input  logic                rx_extra,
  output logic [29*LANES-1:0] cfg_map,
  output logic [18*LANES-1:0] cfg_shift,
  output logic [LANES-1:0]    coef_open,
  output logic [LANES-1:0]    coef_req,
  output logic [5:0]          coef_addr,
  input  logic [LANES-1:0]    coef_ack,
  input  logic [32*LANES-1:0] coef_rdata,
  input  logic [LANES-1:0]    step_valid,
  input  logic [8*LANES-1:0]  step_cycles,
  output logic [2:0]          tap_open,   // TX analysis, RX analysis, synthesis
  output logic [2:0]          tap_req,
  output logic                tap_we,
  output logic [5:0]          tap_addr,
  output logic [20:0]         tap_wdata,
  input  logic [2:0]          tap_ack,
  input  logic [62:0]         tap_rdata
);

  typedef enum logic [1:0] {
    ACC_IDLE,
    ACC_OPEN,
    ACC_WAIT,
    ACC_RELEASE
  } acc_state_t;

  acc_state_t  acc_state;
  logic        idle_q;
  logic        sweep_q;
  logic        start_q;
  logic        init_done_q;
  logic        running_q;
  logic [4:0]  sticky;       // rx_extra, rx_missing, tx_extra, tx_missing, cfg_err
  logic [4:0]  sticky_set;
  logic [4:0]  sticky_clear;
  logic        aborted;
  logic [5:0]  mem_addr;
  logic        answer_valid;
  logic [31:0] answer_data;
  logic [3:0]  stream_err;   // rx_extra, rx_missing, tx_extra, tx_missing
  logic [7:0]  step_max;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_q      <= 1'b0;
      sweep_q     <= 1'b1;
      start_q     <= 1'b0;
      init_done_q <= 1'b0;
      running_q   <= 1'b0;
      stream_err  <= '0;
    end else begin
      idle_q      <= idle;
      sweep_q     <= sweep;
      start_q     <= start;
      init_done_q <= init_done;
      running_q   <= running;
      stream_err  <= {rx_extra, rx_missing, tx_extra, tx_missing};
    end
  end

  // DECODE
  logic       is_ctrl;
  logic       is_status;
  logic       is_step;
  logic       is_reg;
  logic       is_info;
  logic       is_cycles;
  logic       is_lane_word;
  logic       is_tap;
  logic       is_coef;
  logic       perform;
  logic       to_memory;
  logic       simple;
  logic [2:0] word_lane;
  logic [2:0] coef_lane;

  assign word_lane    = acc_addr[3:1];
  assign coef_lane    = acc_addr[8:6];
  assign is_ctrl      = acc_addr == 12'h000;
  assign is_status    = acc_addr == 12'h001;
  assign is_step      = acc_addr == 12'h002;
  assign is_reg       = acc_addr == 12'h003;
  assign is_info      = acc_addr == 12'h004;
  assign is_cycles    = acc_addr == 12'h005;
  assign is_lane_word = acc_addr[11:4] == 8'h01 && 32'(word_lane) < LANES;
  assign is_tap       = acc_addr[11:8] == 4'h1 && acc_addr[7:6] != 2'd3;
  assign is_coef      = acc_addr[11:9] == 3'b001 && 32'(coef_lane) < LANES && acc_addr[5:0] < 6'd48 && !acc_we;

  assign perform   = acc_state == ACC_IDLE && acc_pending && !sweep_q;
  assign to_memory = perform && ((is_tap && idle_q) || is_coef);
  assign simple    = perform && !to_memory;

  // READ VALUE
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_ctrl)
      read_value = {30'b0, adapt, run};
    if (is_status)
      read_value = {24'b0, running_q, sticky, init_done_q, idle_q};
    if (is_step)
      read_value = {15'b0, step};
    if (is_reg)
      read_value = regularization;
    if (is_info)
      read_value = 32'(LANES);
    if (is_cycles)
      read_value = {24'b0, step_max};
    for (int i = 0; i < LANES; i++) begin
      if (is_lane_word && 32'(word_lane) == i)
        read_value = acc_addr[0] ? {14'b0, cfg_shift[18*i +: 18]} : {3'b0, cfg_map[29*i +: 29]};
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      run            <= 1'b0;
      adapt          <= 1'b0;
      step           <= '0;
      regularization <= '0;
      cfg_map        <= '0;
      cfg_shift      <= '0;
    end else if (simple && acc_we) begin
      if (is_ctrl) begin
        run   <= acc_wdata[0];
        adapt <= acc_wdata[1];
      end
      if (is_step)
        step <= acc_wdata[16:0];
      if (is_reg)
        regularization <= acc_wdata;
      for (int i = 0; i < LANES; i++) begin
        if (is_lane_word && idle_q && 32'(word_lane) == i) begin
          if (acc_addr[0])
            cfg_shift[18*i +: 18] <= acc_wdata[17:0];
          else
            cfg_map[29*i +: 29] <= acc_wdata[28:0];
        end
      end
    end
  end

  // STATUS
  assign sticky_set   = {stream_err, simple && !idle_q && (is_tap || (is_lane_word && acc_we))};
  assign sticky_clear  = (simple && acc_we && is_status) ? acc_wdata[6:2] : 5'b0;

  // A new error wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (rst)
      sticky <= '0;
    else
      sticky <= (sticky & ~sticky_clear) | sticky_set;
  end

  // ACCESS SEQUENCE
  // A tap or coefficient access first opens the unit's clock gate, then sends
  // a one-cycle request and waits for the answer. An access that the port
  // dropped (register-port reset) still waits for its answer, so that the
  // answer cannot be taken for the next access.
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_state <= ACC_IDLE;
      acc_done  <= 1'b0;
      aborted   <= 1'b0;
      coef_open <= '0;
      coef_req  <= '0;
      tap_open  <= '0;
      tap_req   <= '0;
    end else begin
      acc_done <= 1'b0;
      coef_req <= '0;
      tap_req  <= '0;
      case (acc_state)
        ACC_IDLE: begin
          aborted <= 1'b0;
          if (simple) begin
            acc_done  <= 1'b1;
            acc_state <= ACC_RELEASE;
          end
          if (to_memory) begin
            acc_state <= ACC_OPEN;
            for (int i = 0; i < LANES; i++)
              coef_open[i] <= is_coef && 32'(coef_lane) == i;
            for (int k = 0; k < 3; k++)
              tap_open[k] <= is_tap && 32'(acc_addr[7:6]) == k;
          end
        end
        ACC_OPEN: begin
          if (!acc_pending) begin
            acc_state <= ACC_IDLE;
            coef_open <= '0;
            tap_open  <= '0;
          end else if (!sweep_q) begin
            acc_state <= ACC_WAIT;
            coef_req  <= coef_open;
            tap_req   <= tap_open;
          end
        end
        ACC_WAIT: begin
          if (!acc_pending)
            aborted <= 1'b1;
          if (answer_valid) begin
            acc_done  <= acc_pending && !aborted;
            acc_state <= (acc_pending && !aborted) ? ACC_RELEASE : ACC_IDLE;
            coef_open <= '0;
            tap_open  <= '0;
          end
        end
        ACC_RELEASE:
          if (!acc_pending)
            acc_state <= ACC_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (to_memory) begin
      mem_addr  <= acc_addr[5:0];
      tap_we    <= acc_we;
      tap_wdata <= acc_wdata[20:0];
    end
  end

  assign coef_addr = mem_addr;
  assign tap_addr  = mem_addr;

  always_ff @(posedge clk) begin
    if (simple)
      acc_rdata <= acc_we ? 32'b0 : read_value;
    else if (acc_state == ACC_WAIT && answer_valid)
      acc_rdata <= tap_we && |tap_open ? 32'b0 : answer_data;
  end

  // ANSWER INPUT REGISTER
  logic        answer_any;
  logic [31:0] answer_word;

  always_comb begin
    answer_any  = |(coef_ack & coef_open) | |(tap_ack & tap_open);
    answer_word = '0;
    for (int i = 0; i < LANES; i++)
      answer_word = answer_word | ({32{coef_open[i]}} & coef_rdata[32*i +: 32]);
    for (int k = 0; k < 3; k++)
      answer_word = answer_word | ({32{tap_open[k]}} & {{11{tap_rdata[21*k+20]}}, tap_rdata[21*k +: 21]});
  end

  always_ff @(posedge clk) begin
    if (rst)
      answer_valid <= 1'b0;
    else
      answer_valid <= answer_any;
  end

  always_ff @(posedge clk)
    answer_data <= answer_word;

  // STEP CYCLES
  // Each lane's pulse is held until it is compared, one lane a cycle, so
  // lanes that finish in the same cycle are all counted.
  logic [LANES-1:0] step_pending;
  logic [7:0]       step_slot [LANES];
  logic [LANES-1:0] step_served;
  logic [7:0]       step_value;

  assign step_served = step_pending & (~step_pending + 1'b1);

  always_comb begin
    step_value = '0;
    for (int i = 0; i < LANES; i++)
      step_value = step_value | ({8{step_served[i]}} & step_slot[i]);
  end

  always_ff @(posedge clk) begin
    if (rst || start_q) begin
      step_pending <= '0;
      step_max     <= '0;
    end else begin
      step_pending <= (step_pending & ~step_served) | step_valid;
      if (step_value > step_max)
        step_max <= step_value;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++)
      if (step_valid[i])
        step_slot[i] <= step_cycles[8*i +: 8];
  end

endmodule
